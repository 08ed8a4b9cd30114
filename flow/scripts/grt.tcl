# Global route of pet_trainer, with repair on its parasitics and antenna repair
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/4_cts.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
source_rc
set block [ord::get_db_block]

# Layer capacity
# Metal2 and Metal3 keep most of their capacity for pin access, which halves detailed routing here.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Overflow from the router's log, for every global route of the stage
proc routed {name args} {
  utl::teeStringBegin
  set code [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  set out [open $::report_dir/grt_$name.rpt w]
  puts $out $log
  close $out
  if {$code} {
    stage_fail "global route ($name): $message"
    return
  }
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    puts "grt: overflow $overflow after $name"
    if {$overflow > 0} {
      stage_fail "global route ($name) leaves an overflow of $overflow"
    }
  } elseif {![string match *-end_incremental* $args]} {
    stage_fail "no overflow total in the global route report ($name)"
  }
}

# Clock nets route on the default rule. With the tree's double-spacing rule on its upper levels, the
# route of C4 did not converge even at a Metal2 adjustment of 0.65, and without it it did (run G2).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
routed first -congestion_report_file $::report_dir/grt_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
routed design -end_incremental

# Chained rebuffer cells stay here: remove_buffers on a routed net crashes the router (GRT removeNet),
# inside an incremental route too.
estimate_parasitics -global_routing
set margin [expr {$::env(MARGIN_GRT_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_buffer_removal
repair_design
repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal
detailed_placement
routed timing -end_incremental

# Hold in both modes, at every corner
# Hold repair may take setup slack down to zero.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
shift_pass grt global_routing 1 0
repair_design
detailed_placement
routed hold -end_incremental

# Antennas
# Diodes go in where the technology LEF's ratios are broken on the global route; each round routes
# the changed nets again.
estimate_parasitics -global_routing
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(ANTENNA_CELL)]]
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
routed antennas -end_incremental

# Repair after the diodes
# A diode loads a net that may already stand near its slew or fanout limit, and the antenna pass routes
# the nets it changes again: in run G3 the diodes left a 4.38 ns slew and fanouts of 9 to 11, and took
# setup from +0.07 to -1.6 ns and hold from +0.05 to -0.20 ns, with no repair after them. Electrical
# repair comes first, then setup and hold in both modes as before the diodes, then electrical repair
# of what they changed.
estimate_parasitics -global_routing
global_route -start_incremental
with_scan_ports_free repair_design
repair_timing -setup -setup_margin $margin -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
shift_pass grt global_routing 1 0
with_scan_ports_free repair_design
detailed_placement
routed electrical -end_incremental
set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(ANTENNA_CELL)]]
puts "grt: [expr {$diodes - $diodes_before}] antenna diodes added"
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
