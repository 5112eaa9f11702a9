# Setup repair at the slow corner in functional mode

source flow/scripts/flow.tcl

load_stage 3_2_repair_design
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_utilization 80

fence_regfile
global_connect

report_stage 3_3_repair_timing
save_stage 3_3_repair_timing
