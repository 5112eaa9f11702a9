# Clock trees for core_clk and fab_clk, then setup and hold repair at both
# corners with the tree's latencies

source flow/scripts/corners.tcl

load_corner_stage 3_4_place 0
estimate_parasitics -placement

# Signoff limits clock-pin slew to 60 ps at the typical corner. The tree is
# built to that figure at the slow corner, so it holds at every corner.
set_max_transition 60 -clock_path [all_clocks]

# clock trees
# Every SRAM clock comes from its wrapper's clock gate, which is a sink of
# the register tree, so the SRAMs need no tree of their own. Leaf clusters
# of at most 25 um gave a shorter tree than the default (359 against 372 ps
# at the slow corner) and a tenth less hold to repair.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets
report_cts -out_file $reports/4_1_cts.cts.txt

# SRAM clock drivers, which should be their own gates
foreach pin [get_pins */u_macro/clk] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts "SRAM clock: [get_full_name $pin] from [get_full_name $driver]"
}

# Port delays move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_corners 4_1_cts_before_repair

# setup and hold repair
# The HB delay cells are freed for hold repair. One of them takes the place
# of two or three BUFx2, which cut the hold buffers from 4,600 to 1,500 and
# the legaliser's moves with them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80

# About 4,600 hold buffers crowd the areas around the SRAM inputs and the
# host and stream-out registers, where the default reach of 27 um left 24
# cells without a site.
fence_regfile_all
detailed_placement -max_displacement {2000 400}
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_corners 4_1_cts
report_checks -path_delay min_max -to [get_pins */u_macro/*] -format full_clock_expanded -digits 1 \
  > $reports/4_1_cts.sram.txt
save_stage 4_1_cts
