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
source [file join [file dirname [info script]] clock_taps.tcl]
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

# Clock-side and SRAM-output repairs
# Each cell that these steps add stands beside the pin that it serves; the pass's legalization moves it
# to a free site and its nets are routed with the others.
proc registers {} {
  set list {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
      lappend list $inst
    }
  }
  return $list
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Useful skew
# F5's worst setup paths lost most of their slack to clock skew, not logic: u_ifft/partial_ic_high[23]
# was captured 1.0 ns before its launch and u_compound/g_product[2].partial_high_low[13] 0.65 ns before,
# while the paths out of every failing register had 0.83 ns or more to spare (sign-off timing of F5).
# A register with less than 0.02 ns of setup slack gets delay cells in front of its clock pin, up to the
# slack that it lacks plus 0.08 ns, and never more than the setup slack of the paths that it launches
# (in both modes, less 0.1 ns) or twice its hold slack above the hold margin (the cells' delay at the
# fast corner was 40 to 45% of the slow one on F5). A port register's clock moves only as far as
# PORT_CLOCK_WINDOW_NS after the mean arrival, since sign-off holds it within 0.5 ns of the mean; in
# run E7, which left port registers alone, the last register of a scan chain,
# u_ifft/partial_ic_high[20], kept the worst setup slack (-0.037 ns). The cells' slow-corner delays, measured beside
# u_ifft/partial_ic_high[23] on F5: buf_1 0.10, dlygate4sd1_1 0.20, dlygate4sd2_1 0.28,
# dlygate4sd3_1 0.58 ns, each with a clock-pin slew under 60 ps at typical.
# The cell that drives the clock pin is a sg13g2_buf_4, and the delay cells go in front of it. The
# legalizer cannot always put the cells beside their register: on trial SK6's route, the skew cells of
# eight registers of the compounding engine landed 20 to 54 um away. Around
# u_compound/g_product[2].partial_high_low[11] the rows are full, and the channel below it, between the
# PRIOR and STATE SRAMs, has a placement blockage (at most 50%) that the legalizer does not fill; the
# dlygate4sd1_1 driving 51 um to that register gave 491 ps at its clock pin at typical in sign-off,
# against 150 ps. A buf_4 carries such a wire; its own delay counts
# into the move like the other cells'.
set ::eco_skew_driver sg13g2_buf_4
set ::eco_skew_margin 0.08
set ::eco_skew_engage 0.02
set ::eco_skew_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_1 0.10}
set ::eco_skew_count 0
# Registers whose data pin has less than 0.02 ns of setup slack at the slow corner, from the
# timer's path ends as repair_timing sees them. (Run E6 read each pin's slack_max property instead, and
# in its second and third passes found no register below zero while repair_timing reported
# u_ifft/partial_ic_high[20] at -0.029 ns; the pass ended at -0.038 ns.) The small positive threshold
# gives registers that sizing left just above zero the same margin, since the reroute after each pass
# moves slacks by a few tens of picoseconds.
proc skew_candidates {} {
  set ports [lmap inst [port_registers] {$inst getName}]
  set failing {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::eco_skew_engage -sort_by_slack] {
    set pin [$end pin]
    if {[get_name $pin] ne "D"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lappend failing [list $inst [get_property $end slack] [expr {[$inst getName] in $ports}]]
  }
  return $failing
}

# Worst slack of the paths into a register's data pin (setup at slow, or hold at every corner), or of
# the paths that it launches (setup at slow); 9.9 where no path is timed.
proc path_slack {args} {
  set end [lindex [find_timing_paths {*}$args] 0]
  if {$end eq ""} {
    return 9.9
  }
  get_property $end slack
}

proc data_slack {inst} {
  path_slack -to [get_pins [$inst getName]/D] -path_delay max -corner slow
}

proc useful_skew {pass} {
  set failing [skew_candidates]
  puts "eco: pass $pass, [llength $failing] registers under $::eco_skew_engage ns of setup slack"
  if {![llength $failing]} {
    return
  }
  read_mode shift
  set shift_out [dict create]
  foreach entry $failing {
    set name [[lindex $entry 0] getName]
    dict set shift_out $name [path_slack -from [get_pins $name/CLK] -path_delay max -corner slow]
  }
  read_mode func
  set mean [mean_clock_arrival clk slow]
  foreach entry $failing {
    lassign $entry inst - port
    set name [$inst getName]
    set slack [data_slack $inst]
    if {$slack >= $::eco_skew_engage} {
      continue
    }
    set out [expr {min([path_slack -from [get_pins $name/CLK] -path_delay max -corner slow],
      [dict get $shift_out $name])}]
    set hold [path_slack -to [get_pins $name/D] -path_delay min]
    set start [clock_arrival $name/CLK slow]
    set target [expr {min(-$slack + $::eco_skew_margin, $out - 0.1, 2 * ($hold - $::env(HOLD_MARGIN_NS)))}]
    if {$port} {
      set target [expr {min($target, $mean + $::env(PORT_CLOCK_WINDOW_NS) - $start * 1e9)}]
    }
    if {$target < 0.03} {
      puts [format "eco: %s setup %.3f ns, no room for skew (launch %.3f, hold %.3f ns, port register %d)" \
        $name $slack $out $hold $port]
      continue
    }
    lassign [$inst getLocation] x y
    incr ::eco_skew_count
    insert_buffer -buffer_cell $::eco_skew_driver -load_pins [get_pins $name/CLK] \
      -buffer_name eco_skew_$::eco_skew_count -net_name eco_skew_net_$::eco_skew_count
    set driver [driver_of [$inst findITerm CLK]]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set driver_input [get_pins [$driver getName]/A]
    set added [list $::eco_skew_driver]
    for {set cells 0} {$cells < 4} {incr cells} {
      set remaining [expr {$target - ([clock_arrival $name/CLK slow] - $start) * 1e9}]
      set chosen ""
      foreach {cell delay} $::eco_skew_cells {
        if {$delay <= $remaining + 0.03} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq "" && $remaining >= 0.03} {
        set chosen sg13g2_buf_1
      }
      if {$chosen eq ""} {
        break
      }
      incr ::eco_skew_count
      insert_buffer -buffer_cell $chosen -load_pins $driver_input \
        -buffer_name eco_skew_$::eco_skew_count -net_name eco_skew_net_$::eco_skew_count
      set cell [driver_of [$driver findITerm A]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend added $chosen
    }
    set moved [expr {([clock_arrival $name/CLK slow] - $start) * 1e9}]
    puts [format "eco: %s setup %.3f ns, clock %.3f ns later by %s, setup now %.3f ns" $name $slack \
      $moved [join $added " + "] [data_slack $inst]]
  }
}

# Port registers late on the tree
# Sign-off holds every register on a port path to within 0.5 ns of the mean clock arrival. In F5 the
# last register of scan chain 6 (u_mem_avg1/rdata[60], driving scan_out[6]) hung at the end of five
# wire buffers (buf_2 to buf_16, 1.1 ns) and was 0.606 ns late at sign-off. A port register later
# than PORT_CLOCK_WINDOW_NS after the mean gets the wire buffers between its leaf and the tree's next
# level (clkbuf_*) resized to sg13g2_buf_16 where weaker; on F5 that took 0.23 ns off its arrival.
# The climb stops at the tree's own buffers, because resizing the shared trunk (tried on F5) moved
# every register and took u_sequencer/drop_count[12] from -0.010 to -0.124 ns.
proc port_clock_paths {} {
  set mean [mean_clock_arrival clk slow]
  set resized 0
  foreach inst [port_registers] {
    set name [$inst getName]
    set arrival [clock_arrival $name/CLK slow]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival * 1e9}]
    if {$arrival - $mean <= $::env(PORT_CLOCK_WINDOW_NS)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set names {}
    for {set depth 0} {$depth < 40} {incr depth} {
      set buffer [driver_of $iterm]
      if {$buffer eq "" || [[$buffer getMaster] getName] ni $::buffers
          || ($depth > 0 && [string match clkbuf_* [$buffer getName]])} {
        break
      }
      if {[[$buffer getMaster] getName] ne "sg13g2_buf_16"} {
        replace_cell [get_cells [$buffer getName]] sg13g2_buf_16
        lappend names [$buffer getName]
        incr resized
      }
      set iterm [$buffer findITerm A]
    }
    puts [format "eco: port register %s %.3f ns after the mean (%.3f ns), now %.3f ns; resized %s" $name \
      [expr {$arrival - $mean}] $mean [expr {[clock_arrival $name/CLK slow] * 1e9 - $mean}] [join $names ", "]]
  }
  puts "eco: $resized clock buffers resized on late port registers' paths"
}

# Clock-pin slew
# Sign-off holds register clock pins to 150 ps at typical, and F5 had 250 ps on u_mem_state/rdata[41],
# at the far end of its leaf net (0.304 ns at the slow corner). A register whose clock-pin slew reads
# over 0.15 ns at the slow corner, about 0.125 ns at typical, gets a buffer of its own beside it.
# The buffers go in on the first pass, and on each later pass for the pins that the previous pass's
# extraction shows over, and the stage fails on a pin that is over after the last one.
set ::eco_clock_slew 0.15
set ::eco_clock_count 0
proc clock_pins_over {} {
  set over {}
  foreach inst [registers] {
    set name [$inst getName]
    set slew [get_property [get_pins $name/CLK] slew_max]
    if {$slew ne "" && $slew > $::eco_clock_slew} {
      lappend over [list $name $slew]
    }
  }
  return $over
}

proc clock_pin_buffers {} {
  set count 0
  foreach entry [clock_pins_over] {
    lassign $entry name slew
    set inst [[ord::get_db_block] findInst $name]
    incr count
    incr ::eco_clock_count
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] \
      -buffer_name eco_clock_$::eco_clock_count -net_name eco_clock_net_$::eco_clock_count
    set cell [driver_of [$inst findITerm CLK]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "eco: %s clock-pin slew %.3f ns, buffer %s beside it" $name $slew [$cell getName]]
  }
  puts "eco: $count clock pins buffered"
}

# SRAM outputs
# F5's sign-off found five SRAM outputs driving 65 to 73 fF of wire against their 64 fF. Repair on the
# routed database does not rebuffer (RSZ-0074), so sram_output_repair puts one buffer beside each
# SRAM output over 95% of the limit, or moves the output's sinks there where the path has no slack
# for a buffer. The 5% leaves room for the pass's reroute beside the outputs. Each pass repairs the
# outputs of the previous extraction, and a pass runs again while an output is over the limit itself.
source [file join [file dirname [info script]] sram_outputs.tcl]

set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set hold [worst_hold]
  set setup [worst_setup]
  set slews [llength [clock_pins_over]]
  set srams [llength [sram_outputs_over $::sram_cap_limit]]
  # The first pass always runs, for the clock pins and SRAM outputs.
  if {$pass > 1 && $hold >= $::env(HOLD_MARGIN_NS) && $setup >= 0 && !$slews && !$srams} {
    break
  }
  if {$pass > 1 && !$slews && !$srams && $setup <= $last_setup + 0.001 &&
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
  if {$pass == 1} {
    port_clock_paths
    clock_pin_buffers
  } elseif {$slews} {
    clock_pin_buffers
  }
  sram_output_repair eco 0.95
  if {$setup < $::eco_skew_engage} {
    useful_skew $pass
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
check_sram_outputs eco eco_sram_capacitance
check_margin eco margin_eco ""

# Register clock pins over the slew that stands for sign-off's 150 ps at typical
read_mode func
set over [clock_pins_over]
puts "eco: [llength $over] register clock pins over $::eco_clock_slew ns at the slow corner"
foreach entry [lrange $over 0 9] {
  puts [format "eco:   %s %.3f ns" {*}$entry]
}
if {[llength $over]} {
  set reason [pending_reason eco_clock_slew]
  if {$reason ne ""} {
    puts "eco: clock pins over, pending (eco_clock_slew): $reason"
  } else {
    stage_fail "[llength $over] register clock pins over $::eco_clock_slew ns at the slow corner"
  }
}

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
