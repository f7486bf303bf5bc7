# CLOCKS
set core_period 740.74
set fabric_period 2500.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The layout flow sets SCAN_CONTROLS_FREE to 1 and leaves both controls live,
# so that the shift paths get hold repair in the same run as the functional ones.
set scan_controls_free [expr {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)}]
if {!$scan_controls_free} {
  # Functional operation holds test_mode low, so the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation holds scan_en low, so every scan flop captures its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# A quarter of the core period keeps slew-driven delay small at SS, and the
# fanout limit makes the flow buffer scan_en, resets and the fill fan-out.
set_max_transition 180 [current_design]
set_max_fanout 32 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# VECTOR INGEST, WEST EDGE
set vec_budget [expr {ceil(0.40 * $core_period * 10.0) / 10.0}]
set_input_delay {*}$core -max $vec_budget [get_ports {vec_valid vec_data*}]
set_input_delay {*}$core -min 0 [get_ports {vec_valid vec_data*}]
set_output_delay {*}$core -max $vec_budget [get_ports vec_ready]
set_output_delay {*}$core -min 0 [get_ports vec_ready]

# FILL PORTS, NORTH EDGE
set fill_budget [expr {ceil(0.65 * $core_period * 10.0) / 10.0}]
set fill_inputs [get_ports {prev_fill_req_ready prev_fill_rsp_valid prev_fill_rsp_data*
                            next_fill_req_ready next_fill_rsp_valid next_fill_rsp_data*}]
set fill_outputs [get_ports {prev_fill_req_valid prev_fill_req_addr* prev_fill_rsp_ready
                             next_fill_req_valid next_fill_req_addr* next_fill_rsp_ready}]
set_input_delay {*}$core -max $fill_budget $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $fill_budget $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# PIXEL OUTPUT, EAST EDGE
set pix_budget [expr {ceil(0.45 * $core_period * 10.0) / 10.0}]
set_input_delay {*}$core -max $pix_budget [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max $pix_budget [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core -min 0 [get_ports {pix_valid pix_data*}]

# AHB-LITE, SOUTH EDGE
set ahb_budget [expr {0.50 * $fabric_period}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TEST PORTS, SOUTH EDGE
# Each test port takes half the period of the clock that its flops run on.
# Half of hclk is longer than a core cycle, so the core chains cannot take it.
set core_test_budget [expr {ceil(0.50 * $core_period * 10.0) / 10.0}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_test_inputs [get_ports [concat test_mode scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_test_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max $core_test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_test_budget $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$fabric -max $ahb_budget [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max $ahb_budget [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

if {$scan_controls_free} {
  # Left live in the flow only. The tester changes both controls while the
  # clocks are stopped, so their paths get one hclk period, which also covers
  # test_mode through the gate of scan_out[16].
  set_max_delay -ignore_clock_latency -from [get_ports {test_mode scan_en}] $fabric_period
}

# RESETS
# core_rst_n asserts at any time and is released through its synchronizer, so
# its recovery there, and the scan bypass when test_mode is live, are bounded
# to one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Removal at the synchronizer is settled by its two stages, not by timing.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is released through its own synchronizer and clears the bus port's
# ERROR mask directly, both bounded to one hclk cycle.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_period
# Removal is not timed. The synchronizer settles it in two stages, and the mask
# changes a response only for a non-word access sampled at the release edge.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# core_clk to hclk goes through synchronizers and handshake words that are held
# until acknowledged. One core period is well inside the synchronizer latency.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $core_period
# The receiving synchronizer resolves the hold side of the core_clk to hclk crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# hclk to core_clk carries the held configuration word and the handshake levels,
# which the core samples two synchronizer stages after the request.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
# The receiving synchronizer resolves the hold side of the hclk to core_clk crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
