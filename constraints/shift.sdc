# pet_trainer, scan shift mode

# Clocks
# The tester drives both clock ports with the shift clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAM clock pins are modelled 0.7 ns early until the tree is built, as in functional mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -0.7 [get_pins */u_macro/A_CLK]
}

# Mode
# Shift, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_coef_* -filter "direction == output"]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]
set outside [expr {0.4 * 40.0}]

# Ports of the core domain
# Chain 7 is stitched in the apb_pclk domain and the other chains in clk.
set core_inputs [get_ports {s_axis_bin_* m_axis_coef_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_coef_tvalid m_axis_coef_tdata* m_axis_coef_tuser* m_axis_coef_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ports of the APB domain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max $outside $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $outside $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Crossings
# The two clock ports stay asynchronous at the tester, and every chain keeps to one domain. The
# functional crossings keep their bound of one core period without clock latency.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Resets
# With the synchronizers bypassed, rst_n and apb_presetn reach the flops directly. They are
# asynchronous, so they arrive at the port edge and are bounded by one core period without clock
# latency, with no hold check.
set resets [get_ports {rst_n apb_presetn}]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports apb_presetn]
set_max_delay 7.14 -ignore_clock_latency -from $resets
# The resets have no clock to hold against
set_false_path -hold -from $resets
