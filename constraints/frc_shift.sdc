# CLOCKS
# The tester drives both clock ports at 100 MHz during shift.
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift runs with test_mode high: reset synchronizers are bypassed and clock gates are open.
set_case_analysis 1 [get_ports test_mode]
# Shift runs with scan_en high: every scan flop loads from its chain, and the SRAMs are held off.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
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

# CORE_CLK PORTS
set tester_budget 1250.0
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_input_names {test_mode scan_en vec_valid vec_data* pix_ready
                      prev_fill_req_ready prev_fill_rsp_valid prev_fill_rsp_data*
                      next_fill_req_ready next_fill_rsp_valid next_fill_rsp_data*}
set core_output_names {vec_ready pix_valid pix_data*
                       prev_fill_req_valid prev_fill_req_addr* prev_fill_rsp_ready
                       next_fill_req_valid next_fill_req_addr* next_fill_rsp_ready}
set core_inputs [get_ports [concat $core_input_names [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat $core_output_names [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# HCLK PORTS
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata* scan_in[16]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[16]}]
set_input_delay {*}$fabric -max $tester_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $tester_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# RESETS
# With test_mode high core_rst_n reaches the flops directly, but the tester holds
# it released during shift, so its paths are only bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $shift_period
# No register captures the reset during shift, so its hold side is not checked.
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is held released during shift as well and is bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $shift_period
# No register captures the reset during shift, so its hold side is not checked.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# No chain crosses between the clocks, so functional crossings carry no shift
# data and are only bounded to one shift cycle.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $shift_period
# The receiving synchronizer resolves the hold side of the core_clk to hclk crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# The same holds from hclk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $shift_period
# The receiving synchronizer resolves the hold side of the hclk to core_clk crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
