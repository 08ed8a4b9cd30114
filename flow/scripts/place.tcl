# Placement of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/3_pdn.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
source_rc

# Tied pins off during global placement
# A tie net with several loads would pull them together like a signal net (run TS2: 11% more global
# route wire than W8), so the tied pins leave their ties for global placement and join them again
# by position afterwards. Ports keep their own tie.
set block [ord::get_db_block]
set tied {}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lappend ties $inst
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  foreach load $loads {
    $load disconnect
  }
  dict set tied $cell [list $port $ties $loads]
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Tie groups by position
# The tied pins of each kind of tie are grouped within each logic band, TIE_FANOUT to a tie and
# halved along the longer side as the clock taps are. An SRAM's tied pins form groups of their own,
# along its pin edge: grouped with the band's other pins, a group of eight could join pins of SRAMs
# in two rows and a tie between them over 1 mm of wire. Each tie is set in the middle of its group,
# ties left without a load are removed, and where the groups outnumber the ties, new ties are added.
source [file join [file dirname [info script]] clock_taps.tcl]
dict for {cell entry} $tied {
  lassign $entry port ties loads
  set band_loads {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set macro ""
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro [[$load getInst] getName]
    }
    dict lappend band_loads [list [band_of $y] $macro] [list $load $x $y]
  }
  set groups {}
  dict for {key band_group} $band_loads {
    lappend groups {*}[sink_groups $band_group $::env(TIE_FANOUT)]
  }
  set added 0
  set master [[ord::get_db] findMaster $cell]
  while {[llength $groups] > [llength $ties]} {
    set inst [odb::dbInst_create $block $master ${cell}_grouped_$added]
    set net [odb::dbNet_create $block ${cell}_grouped_net_$added]
    [$inst findITerm $port] connect $net
    lappend ties $inst
    incr added
  }
  foreach group $groups inst [lrange $ties 0 [llength $groups]-1] {
    set net [[$inst findITerm $port] getNet]
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry load load_x load_y
      $load connect $net
      incr x $load_x
      incr y $load_y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach inst [lrange $ties [llength $groups] end] {
    set net [[$inst findITerm $port] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "place: [llength $loads] pins of $cell in [llength $groups] groups by position,\
 $added ties added, [expr {[llength $ties] - [llength $groups]}] removed"
}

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
