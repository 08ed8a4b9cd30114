# Useful skew for the clock tree and global route stages
# A register that misses the stage's margin while the paths that it launches have slack to spare gets
# delay cells in front of its clock pin, by the rule that the ECO applies on the routed database. The
# clock moves by the slack that the register lacks below the goal, never by more than the launched
# paths' slack above their reserve (in both modes) or, unless hold repair follows, twice its hold slack
# above the hold margin. A port register's clock stays within PORT_CLOCK_WINDOW_NS after the mean
# arrival.
set ::skew_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.28 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_1 0.10}
set ::skew_count 0

proc skew_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc skew_path_slack {args} {
  set end [lindex [find_timing_paths {*}$args] 0]
  if {$end eq ""} {
    return 9.9
  }
  get_property $end slack
}

proc skew_data_slack {inst} {
  skew_path_slack -to [get_pins [$inst getName]/D] -path_delay max -corner slow
}

# Registers whose data pin has less than the engage slack at the slow corner
proc skew_candidates {engage} {
  set ports [lmap inst [port_registers] {$inst getName}]
  set candidates {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $engage -sort_by_slack] {
    set pin [$end pin]
    if {[get_name $pin] ne "D"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lappend candidates [list $inst [get_property $end slack] [expr {[$inst getName] in $ports}]]
  }
  return $candidates
}

proc useful_skew {stage engage goal reserve {hold_bound 1}} {
  set candidates [skew_candidates $engage]
  puts "$stage: [llength $candidates] registers under $engage ns of setup slack"
  if {![llength $candidates]} {
    return 0
  }
  read_mode shift
  set shift_out [dict create]
  foreach entry $candidates {
    set name [[lindex $entry 0] getName]
    dict set shift_out $name [skew_path_slack -from [get_pins $name/CLK] -path_delay max -corner slow]
  }
  read_mode func
  set mean [mean_clock_arrival clk slow]
  set moved_registers 0
  foreach entry $candidates {
    lassign $entry inst - port
    set name [$inst getName]
    set slack [skew_data_slack $inst]
    if {$slack >= $engage} {
      continue
    }
    set out [expr {min([skew_path_slack -from [get_pins $name/CLK] -path_delay max -corner slow],
      [dict get $shift_out $name])}]
    set hold [skew_path_slack -to [get_pins $name/D] -path_delay min]
    set start [clock_arrival $name/CLK slow]
    set target [expr {min($goal - $slack, $out - $reserve)}]
    if {$hold_bound} {
      set target [expr {min($target, 2 * ($hold - $::env(HOLD_MARGIN_NS)))}]
    }
    if {$port} {
      set target [expr {min($target, $mean + $::env(PORT_CLOCK_WINDOW_NS) - $start * 1e9)}]
    }
    if {$target < 0.03} {
      puts [format "%s: %s setup %.3f ns, no room for skew (launch %.3f, hold %.3f ns, port register %d)" \
        $stage $name $slack $out $hold $port]
      continue
    }
    lassign [$inst getLocation] x y
    set added {}
    for {set cells 0} {$cells < 4} {incr cells} {
      set remaining [expr {$target - ([clock_arrival $name/CLK slow] - $start) * 1e9}]
      set chosen ""
      foreach {cell delay} $::skew_cells {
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
      incr ::skew_count
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/CLK] \
        -buffer_name ${stage}_skew_$::skew_count -net_name ${stage}_skew_net_$::skew_count
      set cell [skew_driver [$inst findITerm CLK]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend added $chosen
    }
    if {[llength $added]} {
      incr moved_registers
    }
    set moved [expr {([clock_arrival $name/CLK slow] - $start) * 1e9}]
    puts [format "%s: %s setup %.3f ns, clock %.3f ns later by %s, setup now %.3f ns" $stage $name $slack \
      $moved [join $added " + "] [skew_data_slack $inst]]
  }
  puts "$stage: $moved_registers registers clocked later, $::skew_count delay cells so far"
  return $moved_registers
}
