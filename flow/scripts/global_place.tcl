# Timing-driven global placement, the scan chains by placement, and a first
# legal placement

source flow/scripts/flow.tcl
source flow/scripts/scan_stitch.tcl

load_stage 2_3_scan

# The placer weights nets by slack. Its own repair buffered the free scan
# enable's 5,943 pins as a critical net, which made the placement diverge
# (overflow 0.23) and left the register-file fence half empty, so the
# enable is held at 0 here as in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Synthesis buffers go first, so that the placer's own repair starts from a
# clean netlist and takes a third less time. Timing-driven placement alone
# diverged at its second repair (overflow 0.19) and legalisation then
# lengthened the wiring from 474 to 770 mm, with the fence's centre half
# empty. Routability mode ended at the same overflow but legalised at
# 507 mm with the fence evenly filled.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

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
