# Hand-off views of the routed block at one corner (VIEW_CORNER = ss or
# ff): its Liberty timing model, and at ss the abstract LEF

source flow/scripts/corners.tcl

set corner $::env(VIEW_CORNER)
set views build/oilfish_sce/views
file mkdir $views

foreach lef $lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/6_final.odb

# One corner is loaded, since with both the fast model gets the slow
# clock-to-output. Port drivers are left out of the constraints, because
# write_timing_model would add the clock port's driver to every arc.
set ::clock_tree_built 1
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
read_spef $results/6_final.spef

write_timing_model -library_name oilfish_sce_$corner -cell_name oilfish_sce $views/oilfish_sce_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/oilfish_sce.lef
}
