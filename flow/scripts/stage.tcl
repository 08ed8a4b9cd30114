# Shared steps of the own flow stages

set ::stage_dir $::env(STAGE_DIR)
set ::script_dir [file dirname [file normalize [info script]]]
set ::report_dir $::env(STAGE_DIR)/reports
file mkdir $::report_dir
set ::stage_failures {}

# Resistance-aware global routes
# Where GRT_RESISTANCE_AWARE is 1, every global route of the flow, full or incremental, assigns layers
# by resistance, so that long nets go up to the thicker metals. The flag must come with every call,
# since global_route sets the router's mode from it each time.
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE) == 1
    && [info commands global_route_plain] eq ""} {
  rename global_route global_route_plain
  proc global_route {args} {
    global_route_plain -resistance_aware {*}$args
  }
}

proc stage_fail {message} {
  puts "FAIL: $message"
  lappend ::stage_failures $message
}

# Kit and SRAM views
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_libs {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints of one mode
# Functional mode holds scan_en and test_mode low by case analysis, as sign-off does. Any STA warning
# that an object was not found fails the stage, since the constraint behind it then matches nothing.
proc read_mode {mode} {
  set file [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
  set ::leave_scan_free 0
  utl::teeStringBegin
  set code [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$code} {
    stage_fail "reading $file: $message"
  }
  foreach line [split $log "\n"] {
    if {[string match -nocase "*not found*" $line]} {
      stage_fail "constraint matches nothing: $line"
    }
  }
  set ::mode $mode
}

proc read_constraints {} {
  read_mode func
}

# check_setup, except that the scan inputs and enables of scan flops may float until the chains
# are stitched
proc unstitched_scan_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] ne "NULL"} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || [$cell test_cell] eq "NULL"} {
    return 0
  }
  set port [[$cell test_cell] find_liberty_port [[$pin liberty_port] name]]
  expr {$port ne "NULL" && [$port scan_signal_type] ne "none"}
}

proc check_constrained {stage} {
  set file $::report_dir/${stage}_check_setup.rpt
  set out [open $file w]
  set unstitched 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*unconstrained endpoints*" [lindex $error 0]]} {
      set open_pins {}
      foreach name $objects {
        if {[unstitched_scan_pin $name]} {
          incr unstitched
        } else {
          lappend open_pins $name
        }
      }
      set objects $open_pins
    }
    if {[llength $objects]} {
      puts $out [lindex $error 0]
      puts $out "  [join $objects "\n  "]"
      stage_fail "[lindex $error 0] ([llength $objects]), see $file"
    }
  }
  if {$unstitched} {
    puts $out "$unstitched scan inputs and enables float until the chains are stitched"
    puts "$stage: $unstitched scan inputs and enables float until the chains are stitched"
  }
  close $out
}

# Per-layer RC for estimates before extraction, each corner's as sign-off extracts it
source [file join $::script_dir corner_rc.tcl]

proc source_rc {} {
  source_corner_rc $::env(LAYER_RC_FILE) $::env(RCX_CAP_SCALE)
}

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on a side path. Every one that a
# rebuffer cell drives goes again, which leaves one buffer where a chain was, and the path is then
# repaired by sizing alone.
proc remove_rebuffer_chains {stage margin} {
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
  puts "$stage: [llength $chained] chained rebuffer cells to remove"
  if {[llength $cells] != [llength $chained]} {
    stage_fail "only [llength $cells] of [llength $chained] chained rebuffer cells found"
  } elseif {[llength $cells]} {
    remove_buffers {*}$cells
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $margin -skip_buffering
  }
}

# Parasitics of the stage: placement estimates, global route, or the extraction read in
proc estimate {source} {
  if {$source ne "extracted"} {
    estimate_parasitics -$source
  }
}

# Electrical repair
# Every timing repair is followed by this, since sizing and buffering for slack can leave a weak
# driver on a long net (a 5 ns slew on a clock-gate enable in an earlier run).
proc repair_electrical {source} {
  estimate $source
  with_scan_ports_free repair_design {*}[design_margins]
}

# Margins of the electrical repair
# The Liberty limits let a slew reach 2.5 ns, and F4 signed off its worst paths with one such stage
# on a long net: 2.2 ns on an xor2_1 into u_ifft/partial_ic_high[23] (1.7 ns of cell delay and 0.7 ns
# more setup time at the flip-flop) and 2.4 ns on a nand3_1 in the APB read path. Repair therefore works
# to fractions of the limits, so that extracted wires and routing detours round the macro rows stay
# well inside them; the capacitance margin also keeps the SRAM outputs under their 64 fF.
proc design_margins {} {
  list -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_CAP_MARGIN_PCT)
}

# scan_en and test_mode switch on the tester, but both modes hold them by case analysis, under which
# buffer_ports and repair_design leave their nets alone. They are let free while buffering.
proc with_scan_ports_free {args} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  uplevel 1 $args
  set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] $ports
}

# Fanout pins over their limit, antenna diodes aside
# The timer counts each diode as a load (the kit's Liberty gives it the default fanout load), while
# sign-off sets antenna diodes aside. The diodes' capacitance still counts in the capacitance and
# slew checks. The pins come from the report's max fanout section, which must parse line by line.
proc fanout_violations {report} {
  set timer_count [sta::max_fanout_violation_count]
  set lines [split [read [set stream [open $report]]] "\n"]
  close $stream
  set start [lsearch -exact $lines "max fanout"]
  if {$start < 0} {
    if {$timer_count > 0} {
      error "$report has no max fanout section, but the timer counts $timer_count fanout violations"
    }
    return 0
  }
  set pins 0
  set count 0
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      if {$pins > 0 && [string trim $line] eq ""} {
        break
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+)?\s*\(VIOLATED\)$} $line -> name limit loads]} {
      error "$report: unparsed max fanout line: $line"
    }
    incr pins
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      error "$report: no connected pin $name"
    }
    set diodes 0
    foreach load [get_pins -of_objects [$pin net]] {
      if {[get_property [$load instance] ref_name] eq $::env(ANTENNA_CELL)} {
        incr diodes
      }
    }
    if {$loads - $diodes > $limit} {
      incr count
    }
  }
  if {$pins != $timer_count} {
    error "$report lists $pins fanout violations, the timer counts $timer_count"
  }
  if {$count < $pins} {
    puts "fanout: [expr {$pins - $count}] of $pins pins over the limit only through antenna diodes"
  }
  return $count
}

# Slew, capacitance and fanout left at every corner
# A caller that has just estimated the parasitics and changed nothing since passes estimated 1, which
# saves a second estimate and the full timing update after it.
proc check_electrical {stage key source {estimated 0}} {
  if {!$estimated} {
    estimate $source
  }
  # The report goes first, because in a session that has run no repair the fanout count crashes
  # until report_check_types has set up the fanout checks.
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${stage}_electrical_$::mode.rpt
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [fanout_violations $::report_dir/${stage}_electrical_$::mode.rpt]
  puts "$stage: $slew slew, $capacitance capacitance and $fanout fanout violations ($::mode)"
  if {$slew + $capacitance + $fanout == 0} {
    return
  }
  set reason [pending_reason $key]
  if {$reason ne ""} {
    puts "$stage: electrical violations left, pending ($key): $reason"
  } else {
    stage_fail "$slew slew, $capacitance capacitance and $fanout fanout violations in $::mode, see $::report_dir/${stage}_electrical_$::mode.rpt"
  }
}

# Hold at every loaded corner
proc check_hold {stage key source {estimated 0}} {
  if {!$estimated} {
    estimate $source
  }
  set worst ""
  foreach corner $::env(CORNERS) {
    set slack [worst_slack -corner $corner -min]
    puts [format "%s: worst hold slack %.3f ns at the %s corner (%s)" $stage $slack $corner $::mode]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  report_checks -path_delay min -group_path_count 10 -format end > $::report_dir/${stage}_hold_$::mode.rpt
  if {$worst >= 0} {
    return
  }
  set reason [pending_reason $key]
  if {$reason ne ""} {
    puts "$stage: hold missed, pending ($key): $reason"
  } else {
    stage_fail [format "hold slack %.3f ns in %s" $worst $::mode]
  }
}

# Shift pass
# Scan shift has its own constraints: scan_en and test_mode high and a 40 ns shift clock. The chains,
# the scan_en tree and the reset bypass get their electrical, setup and hold repair here, and the
# functional constraints are read again afterwards. Inside an incremental global route the checks
# wait for the route.
proc shift_pass {stage source {hold 1} {checks 1}} {
  read_mode shift
  repair_electrical $source
  # The reset bypass is timed in shift alone, from rst_n to every register under the 7.14 ns bound.
  estimate $source
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  if {$hold} {
    estimate $source
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
  }
  if {$checks} {
    check_shift $stage $source $hold
  }
  read_mode func
}

proc check_shift {stage source hold} {
  read_mode shift
  estimate $source
  set setup [worst_slack -corner slow -max]
  puts [format "%s: worst setup slack %.3f ns at the slow corner (shift)" $stage $setup]
  report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::report_dir/${stage}_setup_shift.rpt
  if {$setup < 0} {
    set reason [pending_reason shift_setup_$stage]
    if {$reason ne ""} {
      puts "$stage: shift setup missed, pending (shift_setup_$stage): $reason"
    } else {
      stage_fail [format "setup slack %.3f ns in shift" $setup]
    }
  }
  check_electrical $stage electrical_$stage $source 1
  if {$hold} {
    check_hold $stage hold_$stage $source 1
  }
  read_mode func
}

# Pending list: one line 'KEY reason'
proc pending_reason {key} {
  set path $::env(PROJECT_DIR)/signoff/pending
  if {![file exists $path]} {
    return ""
  }
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(.*\S)} $line -> name reason] && $name eq $key} {
      return $reason
    }
  }
  return ""
}

# Worst setup slack at the slow corner against the stage's margin
# Before placement the reset trees and scan_en are not buffered yet, so those stages judge the setup
# checks of data pins and outputs alone and leave recovery to placement. A stage without a margin
# only reports.
proc check_margin {stage key percent {scope all}} {
  set period [get_property [get_clocks clk] period]
  set ::sta_recovery_removal_checks_enabled [expr {$scope eq "all"}]
  set slack [worst_slack -corner slow -max]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5 -sort_by_slack]
  set worst {}
  foreach end [lrange $ends 0 4] {
    set start [get_full_name [[[$end path] start_path] pin]]
    lappend worst [format "  %-50s %-50s %8.3f" $start [get_full_name [$end pin]] [get_property $end slack]]
  }
  set tns [total_negative_slack -corner slow -max]
  set file $::report_dir/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $file
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $file
  puts [format "%s: worst setup slack %.3f ns at the slow corner (%s), TNS %.3f ns" $stage $slack \
    [expr {$scope eq "all" ? "every check" : "recovery left out"}] $tns]
  puts "$stage: worst paths (start, end, slack)"
  puts [join $worst "\n"]
  set record [open $::report_dir/margin_$stage.txt w]
  if {$percent eq ""} {
    puts $record [format "stage=%s key=%s period_ns=%.3f margin_pct=- margin_ns=- wns_ns=%.3f tns_ns=%.3f corner=slow" \
      $stage $key $period $slack $tns]
    close $record
    return
  }
  set margin [expr {$percent / 100.0 * $period}]
  puts $record [format "stage=%s key=%s period_ns=%.3f margin_pct=%s margin_ns=%.3f wns_ns=%.3f tns_ns=%.3f corner=slow" \
    $stage $key $period $percent $margin $slack $tns]
  close $record
  puts [format "%s: margin %.3f ns (%s%% of %.2f ns)" $stage $margin $percent $period]
  if {$slack < $margin} {
    set reason [pending_reason $key]
    if {$reason ne ""} {
      puts [format "%s: margin missed by %.3f ns, pending (%s): %s" $stage [expr {$margin - $slack}] $key $reason]
    } else {
      stage_fail [format "worst setup slack %.3f ns does not hold the margin of %.3f ns (%s)" $slack $margin $key]
    }
  }
}

# Macros: placed, inside the core, on the grid, R0 or MX, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {![$inst isFixed]} {
      stage_fail "macro $name is not placed and fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      stage_fail "macro $name is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      stage_fail "macro $name lies off the manufacturing grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        stage_fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# Every supply pin of every instance on a supply net. With a grid (floorplan: macros only, or all),
# each net's grid must be joined.
proc check_supplies {with_grid} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins are not connected"
  }
  if {$with_grid ne "none"} {
    set scope [expr {$with_grid eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net {*}$scope -error_file $::report_dir/grid_$net.rpt} message]} {
        stage_fail "power grid of $net: $message"
      }
    }
  }
}

# Power grid checks
# check_power_grid takes about half a minute a net on the placed design, on one thread. Each net is
# checked by a process of its own on the saved database, while the timing checks go on here.
proc start_grid_checks {database} {
  set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set script [file join $::script_dir grid_check.tcl]
  set ::grid_checks {}
  foreach net {VDD VSS} {
    set ::env(GRID_DATABASE) $database
    set ::env(GRID_NET) $net
    set ::env(GRID_REPORT) $::report_dir/grid_$net.rpt
    lappend ::grid_checks $net [open "|[list $exe -exit -no_init -no_splash -threads 1 $script] 2>@1" r]
  }
}

proc finish_grid_checks {} {
  foreach {net pipe} $::grid_checks {
    puts -nonewline [read $pipe]
    if {[catch {close $pipe}]} {
      stage_fail "power grid check of $net failed, see the lines above and $::report_dir/grid_$net.rpt"
    }
  }
  set ::grid_checks {}
}

# Closing checks of a placed database
# The database must be saved already, for the power grid checks. With STAGE_CHECKS=apart the stage
# leaves these checks out, and flow/scripts/checks.tcl runs them on the published database beside
# the next stage.
proc checks_apart {} {
  set mode [expr {[info exists ::env(STAGE_CHECKS)] ? $::env(STAGE_CHECKS) : "inline"}]
  if {$mode ni {inline apart}} {
    error "STAGE_CHECKS is '$mode', not inline or apart"
  }
  expr {$mode eq "apart"}
}

proc closing_checks {stage key percent database} {
  start_grid_checks $database
  estimate_parasitics -placement
  check_macros
  check_supplies none
  check_constrained $stage
  check_electrical $stage electrical_$stage placement 1
  check_margin $stage $key $percent
  report_design_area
  finish_grid_checks
}

# Database out, published only when the stage has passed
proc save_stage_db {database} {
  write_db $::stage_dir/$database.partial
  set ::stage_saved $database
}

proc finish_stage {stage database} {
  if {![info exists ::stage_saved]} {
    save_stage_db $database
  }
  set path $::stage_dir/$database
  if {[llength $::stage_failures]} {
    puts "$stage failed ([llength $::stage_failures]): the database is left in $path.partial"
    foreach failure $::stage_failures {
      puts "  $failure"
    }
    exit 1
  }
  file rename -force $path.partial $path
  puts "$stage passed: $path"
}
