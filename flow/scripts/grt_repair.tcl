# Repair of pet_trainer after the antenna diodes, on a new global route, and the global-route checks
# After the antenna pass every repair in the same session stopped with EST-0104 (inconsistent
# parasitics state), with or without jumpers, so the repair runs in a session of its own on a fresh
# global route of the saved database.
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] grt_routed.tcl]

read_db $::stage_dir/5_grt_diodes.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
source_rc
set block [ord::get_db_block]

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
routed diodes -verbose

# Repair after the diodes
# A diode loads a net that may already stand near its slew or fanout limit, and the antenna pass routes
# the nets it changes again: in run G3 the diodes left a 4.38 ns slew and fanouts of 9 to 11, and took
# setup from +0.07 to -1.6 ns and hold from +0.05 to -0.20 ns, with no repair after them. Electrical
# repair comes first, then setup and hold in both modes as before the diodes, then electrical repair
# of what they changed.
estimate_parasitics -global_routing
set margin [expr {$::env(MARGIN_GRT_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
global_route -start_incremental
with_scan_ports_free repair_design {*}[design_margins]
repair_timing -setup -setup_margin $margin -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
shift_pass grt global_routing 1 0
with_scan_ports_free repair_design {*}[design_margins]
detailed_placement
routed electrical -end_incremental
global_connect
if {[catch {check_placement -verbose -report_file_name $::report_dir/grt_check.rpt} message]} {
  stage_fail "check_placement: $message"
}

# Checks
check_hold grt hold_grt global_routing
check_shift grt global_routing 1
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
estimate_parasitics -global_routing
clock_report grt $::report_dir/grt_clocks.txt $::env(CLOCK_SLEW_LIMIT_NS) typ
check_macros
check_supplies all
check_constrained grt
check_electrical grt electrical_grt global_routing
check_margin grt margin_grt $::env(MARGIN_GRT_PCT)
report_design_area
finish_stage grt 5_grt.odb
