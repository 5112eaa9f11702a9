# Clock trees for core_clk and fab_clk, then setup and hold repair at both
# corners with the tree's latencies

source flow/scripts/corners.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_restitch.tcl

load_corner_stage 3_4_place 0
estimate_parasitics -placement

# Signoff limits clock-pin slew to 60 ps at the typical corner. The tree is
# built to that figure at the slow corner, so it holds at every corner.
set_max_transition 60 -clock_path [all_clocks]

# SRAM clock gates
# The placer puts each SRAM wrapper's clock gate beside its enable logic,
# up to 110 um from the SRAM, and the clock pin then needed a chain of
# split buffers (466 ps of latency at SS against 388 ps for the registers).
# Each gate moves beside its SRAM's clock pin instead, and its enable takes
# the long wire.
foreach pin [get_pins */u_macro/clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getBBox]
  set step [expr {round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {$x - $step}]
  } else {
    set x [expr {$x + $step}]
  }
  $gate setLocation $x $y
}
detailed_placement -max_displacement {2000 400}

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
  -apply_ndr none \
  -repair_clock_nets
report_cts -out_file $reports/4_1_cts.cts.txt

# port drivers
# Each clock port sits on the south edge, up to 130 um from the tree's root
# buffer, and the port's driving cell gave 122 ps of slew at the root's
# input. A BUFx16f beside the port drives that wire instead.
set block [ord::get_db_block]
foreach port {core_clk fab_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  insert_buffer -net $port -load_pins $loads -buffer_cell $clock_root_buffer \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
  [$iterm getNet] setSigType CLOCK
}

# long clock wires
# The tree builder splits a gated clock's sinks coarsely and can leave a
# long net behind a clock gate. Signoff limits clock-pin slew to 60 ps at
# the typical corner. A net with a pin over that figure at the slow corner
# has its loads split in two at the widest gap between them, and each part
# gets a buffer at its centre, or halfway from the driver for a single
# load.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc split_clock_net {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok x0 y0
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }

  # the widest gap along either axis
  set groups [list $loads]
  if {[llength $loads] > 1} {
    set best 0
    foreach axis {1 2} {
      set sorted [lsort -integer -index $axis $loads]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $best} {
          set best $gap
          set groups [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
        }
      }
    }
  }

  foreach group $groups {
    set x1 0.0
    set y1 0.0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      set x1 [expr {$x1 + $x / double([llength $group])}]
      set y1 [expr {$y1 + $y / double([llength $group])}]
      lappend pins [pin_of $iterm]
    }
    if {[llength $group] == 1} {
      set x1 [expr {($x0 + $x1) / 2}]
      set y1 [expr {($y0 + $y1) / 2}]
    }
    set location [list [ord::dbu_to_microns [expr {round($x1)}]] [ord::dbu_to_microns [expr {round($y1)}]]]
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location $location -buffer_name clock_split -net_name clock_split_net
    [[lindex $group 0 0] getNet] setSigType CLOCK
    puts "clock net [$net getName]: [llength $group] loads behind a buffer at $location"
  }
}

# A short net that one of these buffers drives or loads is not split
# again. Its slew is set by its pins, not its wire, so a further buffer only
# adds a stage. The slews read back after a round can also be stale: after
# the first round, u_in_bank1/u_gate/u_icg/GCLK read 162.5 ps, its slew from
# before its split, and the next two rounds put four more BUFx12 in front of
# each of two SRAMs (runs/route_5.rst).
set ::short_clock_net 10.0

proc short_split_net {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match *clock_split* [[$iterm getInst] getName]]} {
      set split 1
    }
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {!$split || [llength $xs] == 0} {
    return 0
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {$span < $::short_clock_net}]
}

proc split_clock_wires {limit} {
  set nets {}
  foreach item [clock_pin_slews] {
    lassign $item iterm slew
    if {$slew > $limit && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  set count 0
  foreach net $nets {
    if {[short_split_net $net]} {
      puts "clock net [$net getName]: not split again, its pins lie within $::short_clock_net um"
      continue
    }
    split_clock_net $net
    incr count
  }
  return $count
}

estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  if {[split_clock_wires 60.0] == 0} {
    break
  }
  estimate_parasitics -placement
}

# The chains are restitched once the leaves are final, so that each
# chain's ends are chosen on the arrivals that the tree keeps.
restitch_by_leaf

# SRAM clock drivers, which should be their own gates
foreach pin [get_pins */u_macro/clk] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts "SRAM clock: [get_full_name $pin] from [get_full_name $driver]"
}

# The tree's buffers are legalised before repair, so that repair sees
# their final wires.
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# Port delays move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
scan_enable_hold_only
estimate_parasitics -placement
report_corners 4_1_cts_before_repair

# setup and hold repair
# The HB delay cells are freed for hold repair. One of them takes the place
# of two or three BUFx2, which cut the hold buffers from 4,600 to 1,500 and
# the legaliser's moves with them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 30 -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80

# Hold buffers crowd the areas around the SRAM inputs and the host and
# stream-out registers, where the default reach of 27 um left cells without
# a site. Legalisation moved cells by 2 um on average and undid the repair
# (+0.8 to -26.4 ps), so a second round repairs what it broke.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80
detailed_placement -max_displacement {2000 400}
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_corners 4_1_cts
report_checks -path_delay min_max -to [get_pins */u_macro/*] -format full_clock_expanded -digits 1 \
  > $reports/4_1_cts.sram.txt
save_stage 4_1_cts
