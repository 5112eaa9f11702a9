# Oilfish-SCE constraints that both modes share

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ports
set clock_ports [get_ports {core_clk fab_clk}]
set stream_in_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest*}]
set stream_in_outputs [get_ports s_axis_tready]
set stream_out_inputs [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fab_test_inputs [get_ports {scan_in[0]}]
set fab_test_outputs [get_ports {scan_out[0]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $stream_out_outputs

source /opt/signoff/sdc.tcl

# core_clk interfaces
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0 $stream_in_inputs
set_input_delay {*}$core_outside -max $stream_in_delay $stream_in_inputs
set_output_delay {*}$core_outside -min 0 $stream_in_outputs
set_output_delay {*}$core_outside -max $stream_in_delay $stream_in_outputs

set_input_delay {*}$core_outside -min 0 $stream_out_inputs
set_input_delay {*}$core_outside -max $stream_out_delay $stream_out_inputs
set_output_delay {*}$core_outside -min 0 $stream_out_outputs
set_output_delay {*}$core_outside -max $stream_out_delay $stream_out_outputs

set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$core_outside -max $core_test_delay $core_test_inputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_output_delay {*}$core_outside -max $core_test_delay $core_test_outputs

# fab_clk interfaces
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_input_delay {*}$fab_outside -max $ahb_delay $ahb_inputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs
set_output_delay {*}$fab_outside -max $ahb_delay $ahb_outputs

set_input_delay {*}$fab_outside -min 0 $fab_test_inputs
set_input_delay {*}$fab_outside -max $fab_test_delay $fab_test_inputs
set_output_delay {*}$fab_outside -min 0 $fab_test_outputs
set_output_delay {*}$fab_outside -max $fab_test_delay $fab_test_outputs

# crossings
# The two clocks are unrelated, so each path between them is bounded by one
# core_clk period instead. From core_clk to fab_clk, the acknowledge and the
# ready status enter two-flop synchronisers, and the held read data and error
# are sampled only after the synchronised acknowledge.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# From fab_clk to core_clk, the request enters a two-flop synchroniser, and
# the held address, write flag and data are sampled only after it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold is not checked into fab_clk, because the synchronisers and the held
# registers make the crossing safe at any phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold is not checked into core_clk, for the same reason.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
