# pet_trainer, functional mode

# Clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAM clock pins will be taken from the tree about 0.7 ns ahead of the registers. Until the tree
# exists, that advance is modelled as a negative latency on the pins so that the read paths are judged
# as they will be built. Once the tree is built, propagated clocks replace it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -0.7 [get_pins */u_macro/A_CLK]
}

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Bins in
set bins [get_ports s_axis_bin_*]
set_input_delay {*}$core -max 2.9 $bins
set_input_delay {*}$core -min 0.0 $bins

# Taps out
set taps [get_ports m_axis_coef_* -filter "direction == output"]
set_output_delay {*}$core -max 3.6 $taps
set_output_delay {*}$core -min 0.0 $taps
set_input_delay {*}$core -max 3.6 [get_ports m_axis_coef_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_coef_tready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan
# Chain 7 is stitched in the apb_pclk domain and the other chains in clk. Every scan port has 40% of
# its clock's period outside.
set core_scan [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * 7.14}] $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max [expr {0.4 * 7.14}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max [expr {0.4 * 25.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.4 * 25.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Crossings
# clk and apb_pclk are asynchronous. Every crossing goes through a four-phase handshake with two-flop
# synchronizers, and the held data must arrive within one core period, so the paths are bounded by
# a max delay without clock latency, and hold does not apply between the clocks.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Resets
# rst_n and apb_presetn are asserted asynchronously and released through reset synchronizers. They
# arrive at the port edge and are bounded by one core period without clock latency, with no hold check.
set resets [get_ports {rst_n apb_presetn}]
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports apb_presetn]
set_max_delay 7.14 -ignore_clock_latency -from $resets
# The resets have no clock to hold against
set_false_path -hold -from $resets
