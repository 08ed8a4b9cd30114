# SRAM output loads of pet_trainer, for the stages on global and detailed routes

# Limit from the Liberty
# The kit's SRAM models give the 64 fF limit on the A_DOUT bus group, not on its pins, and the timer
# does not pass a bus's limit down to the pins. repair_design and report_check_types therefore never
# see it: run W7's ECO reported no capacitance violation while its own extraction read 64.92 fF on
# u_mem_avg3/u_macro/A_DOUT[63], as sign-off did. The limit is read from the Liberty files here, and a
# file without it stops the stage.
proc sram_cap_limit {} {
  set limit ""
  foreach lib [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_TYP_LIBS) $::env(ADDITIONAL_FAST_LIBS)] {
    set in [open $lib]
    set text [read $in]
    close $in
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
      error "$lib does not give capacitance in pF"
    }
    if {![regexp {bus\s*\(\s*A_DOUT\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text -> value]} {
      error "$lib has no max_capacitance on the A_DOUT bus"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}
set ::sram_cap_limit [sram_cap_limit]

# Load of an SRAM output in pF, the largest over the corners
# report_net adds up the net's wire and pin capacitance as sign-off does. The timer's capacitance check
# with a design limit standing in for the SRAMs' is not used: on W7's final database and sign-off's
# extraction it listed no SRAM output over a 64 fF design limit, and only A_DOUT[63] of the two over
# 60.8 fF, while its own verbose report gave 64.92 fF for that pin.
proc sram_output_load {inst_name pin_name} {
  set net [get_full_name [get_nets -of_objects [get_pins $inst_name/$pin_name]]]
  set worst 0
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_net -corner $corner -digits 6 $net
    set text [utl::redirectStringEnd]
    # A range (rise-fall) gives the larger value last.
    if {![regexp {Total capacitance: ([0-9.]+)(-[0-9.]+)?\s} $text -> load range]} {
      error "no total capacitance for $inst_name/$pin_name in: $text"
    }
    if {$range ne ""} {
      set load [string range $range 1 end]
    }
    set worst [expr {max($worst, $load)}]
  }
  return $worst
}

# SRAM outputs over a load in pF, worst first, as {instance pin load}
proc sram_outputs_over {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match {A_DOUT\[*\]} $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set load [sram_output_load [$inst getName] $pin_name]
      if {$load > $limit} {
        lappend over [list [$inst getName] $pin_name $load]
      }
    }
  }
  lsort -real -decreasing -index 2 $over
}

# Repair of SRAM outputs near the limit
# Each output over the given fraction of the limit gets one buffer just outside the SRAM, below or
# above the pin as the pin faces, if the pin has 0.3 ns of setup slack for the buffer's delay. Where it
# has less, the buffers and inverters that it drives move to that spot instead, which takes the wire
# off the SRAM and adds no cell. On W7, u_mem_avg3/u_macro/A_DOUT[63] had 0.225 ns and drove a wire
# buffer 204 um away over Metal3, beside three other outputs and a clock leaf net (61.3 of its
# 64.9 fF). The legalizer puts a moved sink just outside the SRAM's 20 um halo, so a sink within 30 um
# of the pin stays where it is. An output with no sink to move is reported and left to the stage's
# check.
set ::sram_buffer_slack 0.3
set ::sram_sink_reach 30000
set ::sram_buffer_count 0
proc sram_output_repair {prefix fraction} {
  set buffered 0
  set moved 0
  foreach entry [sram_outputs_over [expr {$fraction * $::sram_cap_limit}]] {
    lassign $entry inst_name pin_name load
    set load [expr {$load * 1000}]
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {([$box yMin] + [$box yMax]) / 2 < ([$macro yMin] + [$macro yMax]) / 2} {
      set y [expr {[$macro yMin] - 4000}]
    } else {
      set y [expr {[$macro yMax] + 1000}]
    }
    set slack [get_property [get_pins $inst_name/$pin_name] slack_max]

    # Buffer
    if {$slack >= $::sram_buffer_slack} {
      incr ::sram_buffer_count
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${prefix}_sram_out_$::sram_buffer_count -net_name ${prefix}_sram_out_net_$::sram_buffer_count
      set cell ""
      foreach other [[$iterm getNet] getITerms] {
        if {[string match *${prefix}_sram_out_* [[$other getInst] getName]]} {
          set cell [$other getInst]
        }
      }
      if {$cell eq ""} {
        stage_fail "no buffer found on $inst_name/$pin_name after its insertion"
        continue
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr buffered
      puts [format "%s: %s/%s %.2f fF, buffered by %s, setup slack %.3f ns before" $prefix $inst_name \
        $pin_name $load [$cell getName] $slack]
      continue
    }

    # Sinks moved beside the pin
    set names {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      set sink [$other getInst]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$sink getMaster] getName]]
          || [$sink getPlacementStatus] ni {PLACED LOCKED}} {
        continue
      }
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $::sram_sink_reach} {
        continue
      }
      $sink setLocation $x $y
      $sink setPlacementStatus PLACED
      lappend names [format "%s (%.0f um)" [$sink getName] [ord::dbu_to_microns $distance]]
      incr moved
    }
    if {[llength $names]} {
      puts [format "%s: %s/%s %.2f fF, only %.3f ns of setup slack for a buffer; moved beside the pin: %s" \
        $prefix $inst_name $pin_name $load $slack [join $names ", "]]
    } else {
      puts [format "%s: %s/%s %.2f fF, only %.3f ns of setup slack for a buffer and no sink to move" \
        $prefix $inst_name $pin_name $load $slack]
    }
  }
  puts "$prefix: $buffered SRAM outputs buffered, $moved sinks of SRAM outputs moved"
}

# SRAM outputs over the limit, for the stage's checks
proc check_sram_outputs {stage key} {
  set over [sram_outputs_over $::sram_cap_limit]
  puts [format "%s: %d SRAM outputs over %.1f fF" $stage [llength $over] [expr {$::sram_cap_limit * 1000}]]
  foreach entry [lrange $over 0 9] {
    lassign $entry inst_name pin_name load
    puts [format "%s:   %s/%s %.2f fF" $stage $inst_name $pin_name [expr {$load * 1000}]]
  }
  if {![llength $over]} {
    return
  }
  set reason [pending_reason $key]
  if {$reason ne ""} {
    puts "$stage: SRAM outputs over their limit, pending ($key): $reason"
  } else {
    stage_fail "[llength $over] SRAM outputs over their capacitance limit"
  }
}
