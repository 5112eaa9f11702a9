# Oilfish-SCE functional mode (ps, fF)

set core_period 889
set fab_period 2500

create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Scan is off in functional operation, so the flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The resets come from their synchronisers in functional operation.
set_case_analysis 0 [get_ports test_mode]

set stream_in_delay 355
set stream_out_delay 445
set ahb_delay 1100
set core_test_delay [expr {0.3 * $core_period}]
set fab_test_delay [expr {0.3 * $fab_period}]

source constraints/oilfish_sce.sdc

# resets
# The reset pins are asynchronous and reach only the reset synchronisers. A
# zero input delay clocks them, so that the one-period crossing bound below
# times them.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# Asynchronous reset pins are bounded by one core_clk period, like a crossing.
set_max_delay 889 -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold check, because the synchronisers
# resolve them.
set_false_path -hold -from $reset_ports
