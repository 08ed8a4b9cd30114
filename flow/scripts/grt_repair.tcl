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

# SRAM outputs
# repair_design does not see the SRAMs' limit (sram_outputs.tcl), so their outputs are held to 65% of
# it here, ahead of the setup repair that absorbs a new buffer. The global routes read these loads up
# to 1.42 times low, since the wires run beside each other and beside clock leaves, and the 80% that
# repair_design holds other nets to is not enough.
# insert_buffer stops with a floating point exception in the legalizer (pointOffMacro) when no
# legalization has run in the session, so one runs first.
source [file join [file dirname [info script]] sram_outputs.tcl]
detailed_placement
estimate_parasitics -global_routing
sram_output_repair grt 0.65

repair_timing -setup -setup_margin $margin -skip_buffer_removal
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
useful_skew grt $margin [expr {$margin + 0.08}] [expr {$margin + 0.1}] 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
useful_skew grt $margin [expr {$margin + 0.08}] [expr {$margin + 0.1}]
shift_pass grt global_routing 1 0
with_scan_ports_free repair_design {*}[design_margins]
detailed_placement
routed electrical -end_incremental

# Drivers of long detours
# The incremental route can send a changed net round an SRAM: in G5 a nor2_1 under u_mem_state's SRAM
# reached its load above it over 1.4 mm at a 3.05 ns slew. repair_design buffers along the Steiner
# tree (150 um there), not the route, and two more rounds of it left the slew as it was. A buf_8 next
# to each driver still over its slew limit on the new routes drives the detour instead.
proc detour_buffers {} {
  estimate_parasitics -global_routing
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set count 0
  foreach line [split $log "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$driver getBBox]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -buffer_name grt_detour_$count \
      -net_name grt_detour_net_$count \
      -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    set found 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[string match *grt_detour_$count* [get_full_name $load]]} {
        set found 1
      }
    }
    if {!$found} {
      stage_fail "no buffer found on $name after its insertion"
      continue
    }
    puts "grt: $name drives a detour, buffered next to its driver"
  }
  return $count
}
global_route -start_incremental
set buffered [detour_buffers]
detailed_placement
routed detours -end_incremental
puts "grt: $buffered detour buffers"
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
