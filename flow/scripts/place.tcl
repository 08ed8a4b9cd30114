# Placement of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/3_pdn.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
source_rc

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Electrical repair
estimate_parasitics -placement
with_scan_ports_free buffer_ports
repair_electrical placement

# Legal placement
detailed_placement
optimize_mirroring

# Timing repair
# Sizing and buffering on the legal placement win back what the removed buffers of ABC and the
# wires took from the long multiply stages. The kit has no stronger XOR, so buffering is needed.
estimate_parasitics -placement
set margin [expr {$::env(MARGIN_PLACE_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $margin

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on a side path. Every one that a
# rebuffer cell drives goes again, which leaves one buffer where a chain was.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *rebuffer* [[$driver getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
}
# An empty or partly unmatched list would make remove_buffers strip every buffer.
set chained [lsort -unique $chained]
set cells [lmap name $chained {
  # Exact lookup: get_cells reads brackets in an escaped name as a pattern and can miss the cell.
  set cell [sta::find_instance $name]
  if {$cell eq "NULL"} continue
  set cell
}]
puts "place: [llength $chained] chained rebuffer cells to remove"
if {[llength $cells] != [llength $chained]} {
  stage_fail "only [llength $cells] of [llength $chained] chained rebuffer cells found"
} elseif {[llength $cells]} {
  remove_buffers {*}$cells
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $margin -skip_buffering
}
repair_electrical placement
global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $::report_dir/place_check.rpt} message]} {
  stage_fail "check_placement: $message"
}

# Checks
save_stage_db 4_place.odb
if {[checks_apart]} {
  puts "place: closing checks left to make check-place"
} else {
  closing_checks place margin_place $::env(MARGIN_PLACE_PCT) $::stage_dir/4_place.odb.partial
}

# Global route for the records
# Metal2 and Metal3 keep most of their capacity for pin access, which halves detailed routing here.
# The landing test leaves it out (PLACE_RECORD_ROUTE = 0), since it checks nothing and takes two minutes.
if {![info exists ::env(PLACE_RECORD_ROUTE)] || $::env(PLACE_RECORD_ROUTE)} {
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
  # With the timer loaded, the router's critical-net mode stopped this route in its extra iterations
  # with GRT-0229 (an edge usage of 65,535). The record needs only the overflow, so no net is routed
  # as critical here.
  utl::teeStringBegin
  set code [catch {global_route -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file $::report_dir/place_congestion.rpt -verbose} message]
  set log [utl::teeStringEnd]
  set out [open $::report_dir/place_global_route.rpt w]
  puts $out $log
  if {$code} {
    puts $out "global route stopped: $message"
  }
  close $out
  if {$code} {
    # A stop of the router is a failed record, listed under its key in signoff/pending or failing the stage.
    set reason [pending_reason place_record_route]
    if {$reason ne ""} {
      puts "place: global route for the records stopped ($message), pending (place_record_route): $reason"
    } else {
      stage_fail "global route for the records stopped: $message"
    }
  } elseif {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    stage_fail "no overflow total in the global route report"
  } else {
    puts "place: global route overflow $overflow"
  }
}

finish_stage place 4_place.odb
