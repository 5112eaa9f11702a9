# Global routing, and repair at both corners with its parasitics

source flow/scripts/corners.tcl

load_corner_stage 4_1_cts

# layer capacity
# The lower layers carry the M1 pin access and the rails' vias, so they
# keep more room free. With 0.50, 0.35 and 0.15 the router was still
# removing overflow after 15 of its extra iterations on the placed tree;
# with these it had none after 9 (M2 59%, M3 53%, M4 55%).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# repair with global-route parasitics
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# Slew is repaired to 75% of the limit. With 10%, the extracted slew of
# fan-out nets came out up to 18% over the global-route estimate: 339 ps
# against 320 ps on a memory-unit net in the first release run, 321.5 ps
# after the ECO's swap, and 327 ps on a host-core net in route_6, both
# failing signoff (runs/release_1_0.rst).
repair_design -slew_margin 25
repair_timing -setup -setup_margin 15 -hold -hold_margin $hold_margin -repair_tns 100 -max_utilization 80

# Cells that repair moved or added are legalised, and only their nets are
# routed again.
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_repair.rpt

estimate_parasitics -global_routing
report_corners 5_1_grt
save_stage 5_1_grt
