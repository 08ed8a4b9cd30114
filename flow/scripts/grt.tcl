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

source [file join [file dirname [info script]] grt_routed.tcl]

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
repair_design {*}[design_margins]
detailed_placement
routed design -end_incremental

# Chained rebuffer cells stay here: remove_buffers on a routed net crashes the router (GRT removeNet),
# inside an incremental route too.
estimate_parasitics -global_routing
set margin [expr {$::env(MARGIN_GRT_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_buffer_removal
repair_design {*}[design_margins]
repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal
detailed_placement
routed timing -end_incremental

# Hold in both modes, at every corner
# Hold repair may take setup slack down to zero.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
shift_pass grt global_routing 1 0
repair_design {*}[design_margins]
detailed_placement
routed hold -end_incremental

# Port registers' leaves
# Port registers whose clock arrives far from the mean on the global routes move to a closer leaf or
# a new one (clock_taps.tcl), and their clock nets are routed again. In trials on F4's database every
# repair after these moves in the same session stopped with EST-0104, in the moves' own incremental
# route and in the next, so they are made here, where only the antenna pass follows, and the repair
# stage (grt_repair.tcl, a new session) repairs setup and hold round them. The moves are timed only
# once their nets are routed, so each round is checked by the next. The stage fails on a port register
# further than PORT_CLOCK_LIMIT_NS from the mean after the last round, and lists those outside the
# window.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_taps.tcl]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set outside [retap_port_registers global_routing $::env(PORT_CLOCK_WINDOW_NS) $::env(CTS_CLUSTER_SIZE)]
  detailed_placement
  routed leaves_$round -end_incremental
  estimate_parasitics -global_routing
  if {!$outside} {
    break
  }
}
set arrivals [port_arrivals [port_registers] slow]
set mean [average [dict values $arrivals]]
set spread 0.0
dict for {inst arrival} $arrivals {
  set offset [expr {$arrival - $mean}]
  if {abs($offset) > $::env(PORT_CLOCK_WINDOW_NS)} {
    puts [format "clock taps: port register %s %+.3f ns from the mean %.3f ns" [$inst getName] $offset $mean]
  }
  set spread [expr {max($spread, abs($offset))}]
}
puts [format "clock taps: port registers of clk within %.3f ns of the mean %.3f ns after %d rounds" $spread $mean [expr {min($round, 3)}]]
if {$spread > $::env(PORT_CLOCK_LIMIT_NS)} {
  stage_fail [format "a port register of clk %.3f ns from the mean, over %s ns" $spread $::env(PORT_CLOCK_LIMIT_NS)]
}

# Antennas
# Diodes go in where the technology LEF's ratios are broken on the global route; each round routes
# the changed nets again.
estimate_parasitics -global_routing
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(ANTENNA_CELL)]]
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
routed antennas -end_incremental

set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(ANTENNA_CELL)]]
puts "grt: [expr {$diodes - $diodes_before}] antenna diodes added"
finish_stage grt 5_grt_diodes.odb
