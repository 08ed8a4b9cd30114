# Setup and hold ECO of pet_trainer on the routed database
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

read_db $::stage_dir/5_route.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
source_rc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extraction
# With the flow's rules and the technology LEF's via resistance, as sign-off extracts. The rules give
# one nominal model, and each corner scales its capacitance through the SPEF's C_UNIT as sign-off's
# corners do (max RC at slow, min RC at fast).
# OpenRCX rewrites every net's wire in its own order and drops the router's patches (the RECT shapes
# that meet the minimum-area rules): after one extraction the routed design wrote 2 RECT shapes instead
# of 129,599, and a sign-off after the ECO found 76,414 minimum-area errors (run F3). Each wire is copied
# to the net's global-wire slot before the extraction and copied back after it, unchanged.
proc save_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      error "net [$net getName] already has a global wire"
    }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    incr count
  }
  return $count
}

proc restore_wires {saved} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net 0]
    $wire append $copy
    odb::dbWire_destroy $copy
    incr count
  }
  if {$count != $saved} {
    error "$saved wires saved before the extraction but $count restored"
  }
  puts "eco: $count wires restored after the extraction"
}

proc extract {name} {
  foreach {layer ohms} $::env(RCX_VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set saved [save_wires]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::stage_dir/eco_$name.spef
  write_spef $nominal
  restore_wires $saved
  foreach {corner scale} $::env(RCX_CAP_SCALE) {
    set in [open $nominal]
    set spef $::stage_dir/eco_${name}_$corner.spef
    set out [open $spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "$nominal has '$line' where *C_UNIT 1 PF is expected"
        }
        puts $out "*C_UNIT $scale PF"
        set scaled 1
        break
      }
      puts $out $line
    }
    if {!$scaled} {
      error "$nominal has no *C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $spef
  }
}
extract before

# Worst slacks
proc worst_hold {} {
  set worst ""
  foreach mode {func shift} {
    read_mode $mode
    foreach corner $::env(CORNERS) {
      set slack [worst_slack -corner $corner -min]
      puts [format "eco: worst hold slack %.3f ns at the %s corner (%s)" $slack $corner $mode]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  read_mode func
  return $worst
}

# Repair
# Setup first, by sizing only, in both modes, then hold in both modes; hold repair may take setup slack
# down to zero. Rebuffering on the routed database stops with RSZ-0074 (no route tree from the global
# routes), and removing a buffer from a routed net crashes the router. Only new and resized cells may
# move: the others are locked around legalization. Every net whose pins changed or whose cells moved
# loses its wires and is routed again. The new wires and hold buffers move the slacks again, so the
# pass repeats on the new extraction, up to three times (one pass left -0.007 ns of hold at the fast
# corner in run E1, and a second pass took it to +0.050 ns in run E2).
proc worst_setup {} {
  set worst ""
  foreach mode {func shift} {
    read_mode $mode
    set slack [worst_slack -corner slow -max]
    puts [format "eco: worst setup slack %.3f ns at the slow corner (%s)" $slack $mode]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  read_mode func
  return $worst
}

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set hold [worst_hold]
  set setup [worst_setup]
  if {$hold >= $::env(HOLD_MARGIN_NS) && $setup >= 0} {
    break
  }
  if {$pass > 1 && $setup <= $last_setup + 0.001 &&
      ($hold >= $::env(HOLD_MARGIN_NS) || $hold <= $last_hold + 0.001)} {
    puts "eco: pass [expr {$pass - 1}] gained nothing that is left to repair, no further pass"
    break
  }
  set last_setup $setup
  set last_hold $hold
  puts "eco: pass $pass"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    foreach mode {func shift} {
      read_mode $mode
      repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal
    }
  }
  foreach mode {func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
  }
  read_mode func
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $before $inst_name] || [lindex [dict get $before $inst_name] 0] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets routed again"
  # Without the layer adjustments the incremental route stopped with GRT-0116, and with them it left
  # one Metal2 edge over in a trial; the detailed router settles that.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  filler_placement $::env(FILL_MASTERS)
  global_connect
  extract pass$pass
}

# Antennas and markers on the rerouted nets
# The reroute puts no diodes on the nets that it changes, and two of them broke the antenna rules after
# the ECO of run E4. The route stage's rounds run here too, and a round that routed is followed by a
# new extraction, on which the checks below are made.
set eco_route_args [list -output_drc $::report_dir/eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
if {[repair_rounds eco $::env(ROUTE_ROUNDS) $::report_dir/eco_drc.rpt $eco_route_args]} {
  extract rounds
}

# Checks
check_hold eco hold_eco extracted
check_shift eco extracted 1
check_electrical eco electrical_eco extracted
check_margin eco margin_eco ""

set nets [antenna_nets eco final]
puts "eco: $nets nets break the antenna rules"
if {$nets != 0} {
  set reason [pending_reason eco_antennas]
  if {$reason ne ""} {
    puts "eco: antenna nets left, pending (eco_antennas): $reason"
  } else {
    stage_fail "antenna rules broken on $nets nets"
  }
}
set count [markers $::report_dir/eco_drc.rpt]
puts "eco: $count router markers"
if {$count} {
  set reason [pending_reason eco_markers]
  if {$reason ne ""} {
    puts "eco: router markers left, pending (eco_markers): $reason"
  } else {
    stage_fail "$count router markers, see $::report_dir/eco_drc.rpt"
  }
}
check_macros
check_supplies all
finish_stage eco 5_eco.odb
