# Timing-driven global placement, the scan chains by placement, and a first
# legal placement

source flow/scripts/flow.tcl
source flow/scripts/scan_stitch.tcl

load_stage 2_3_scan

# Synthesis buffers go first, so that the placer's own repair starts from a
# clean netlist and takes a third less time. Routability mode is left out:
# it added six minutes, and congestion is judged at global routing.
remove_buffers
global_placement -timing_driven -density $place_density

stitch_scan_chains
check_constraints

# Repair buffers that joined the fence can stand far outside it, so this
# first legalisation may move cells across the whole core.
fence_regfile
detailed_placement -max_displacement {4000 500}
global_connect
check_placement -verbose
check_supplies

report_stage 3_1_global_place
save_stage 3_1_global_place
