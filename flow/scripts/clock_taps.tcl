# Clock tree helpers of pet_trainer, for the clock-tree and global-route stages: the logic bands
# between the macro rows, the tree's buffers, clock arrivals, and the port registers' leaves.
# Sourced after the database is read.

set block [ord::get_db_block]

# Logic bands
# The SRAMs obstruct Metal1 to Metal4 and Metal5 runs horizontally, so a clock net with sinks on
# both sides of a macro row is routed round through the central channel. In C5 such nets ran up to
# 1.7 mm at global route. The bands are the spans of y between macro rows, and every group that the
# tree is built from below stays inside one band. A point inside a row belongs to the nearer band.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set core [$block getCoreArea]
set bands {}
set low [$core yMin]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row bottom top
  if {$bottom > $low} {
    lappend bands [list $low $bottom]
  }
  set low [expr {max($low, $top)}]
}
if {[$core yMax] > $low} {
  lappend bands [list $low [$core yMax]]
}
puts "clock taps: bands [join [lmap band $bands {format %.0f-%.0f [expr {[lindex $band 0] / 1000.0}] [expr {[lindex $band 1] / 1000.0}]}] {, }] um"

proc band_of {y} {
  set nearest ""
  set index 0
  foreach band $::bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$nearest eq "" || $distance < $least} {
      set nearest $index
      set least $distance
    }
    incr index
  }
  return $nearest
}

# Clock buffers that the tree may use, from the platform's clock cell list
set buffers [lmap line [split [string trim [exec grep -v {^#} $::env(PLATFORM_DIR)/clock_cells.txt]] "\n"] {
  if {[lindex $line 1] ne "buffer"} continue
  lindex $line 0
}]

# Latest arrival of a rising clock at a pin, at one corner
proc clock_arrival {name corner {clock_name clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner && $clock eq $clock_name} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Port registers
# Sign-off holds every register on a port path to within 0.5 ns of the mean clock arrival. The tree
# builder's tail can miss that: in F4 the last register of a scan chain beside AVG1 hung on a leaf
# whose branch point had been moved into the band below, 1 mm away, and arrived 0.97 ns late at the
# slow corner. A port register whose arrival lies more than PORT_CLOCK_WINDOW_NS from the mean is moved
# to the leaf of a nearby tree buffer in the same band and the same gating domain (the same clock gate
# or a clone of it, or none) whose arrival is closest to the mean, among buffers with a free load.
# The clock-tree stage does this on placement estimates and the global-route stage again on the
# global routes, where the detours round the macro rows show: F4's late register arrived at 3.09 ns
# against a mean of 3.33 ns on the tree's estimates.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return "gate:[[[$driver findITerm GATE] getNet] getName]"
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set registers {}
  # Ports among the end and start points have no cell and are passed over.
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

proc retap_port_registers {source window limit} {
  set block [ord::get_db_block]
  # On the global routes the caller has just estimated, before its incremental session.
  if {$source eq "placement"} {
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival clk slow]
  set registers [port_registers]
  set late {}
  foreach inst $registers {
    set arrival [clock_arrival "[$inst getName]/CLK" slow]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival * 1e9}]
    if {abs($arrival - $mean) > $window} {
      lappend late [list $inst $arrival]
    }
  }
  puts [format "clock taps: %d port registers, %d more than %.2f ns from the mean arrival %.3f ns" \
    [llength $registers] [llength $late] $window $mean]
  if {![llength $late]} {
    return
  }
  set candidates {}
  set moved {}
  set free [dict create]
  foreach buffer [$block getInsts] {
    if {[[$buffer getMaster] getName] ni $::buffers} {
      continue
    }
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $limit} {
      continue
    }
    set arrival [clock_arrival "[$buffer getName]/X" slow]
    if {$arrival eq ""} {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend candidates [list $buffer [expr {$arrival * 1e9}] $x $y $output]
    dict set free [$buffer getName] [expr {$limit - $loads}]
  }
  foreach entry $late {
    lassign $entry inst arrival
    set clock_pin [$inst findITerm CLK]
    set domain [clock_domain $clock_pin]
    lassign [$inst getLocation] rx ry
    set band [band_of $ry]
    set best ""
    foreach candidate $candidates {
      lassign $candidate buffer buffer_arrival x y output
      set distance [expr {(abs($x - $rx) + abs($y - $ry)) / 1000.0}]
      if {$distance > 200 || [band_of $y] != $band || $output eq [$clock_pin getNet]
          || [dict get $free [$buffer getName]] <= 0} {
        continue
      }
      # About 0.1 ns of leaf buffer and wire after the buffer's output, and a small cost for distance
      set cost [expr {abs($buffer_arrival + 0.1 - $mean) + $distance * 0.0005}]
      if {$best ne "" && $cost >= $best_cost} {
        continue
      }
      if {[clock_domain [$buffer findITerm A]] ne $domain} {
        continue
      }
      set best $candidate
      set best_cost $cost
    }
    if {$best eq ""} {
      puts [format "clock taps: no leaf for port register %s (%.3f ns)" [$inst getName] $arrival]
      continue
    }
    lassign $best buffer buffer_arrival x y output
    $clock_pin disconnect
    $clock_pin connect $output
    lappend moved [list $inst $buffer $arrival]
    dict incr free [$buffer getName] -1
  }
  # One estimate for all the moves. Inside the global route's incremental session an estimate after
  # a change of pins stops with EST-0104, so there the moves are only listed and the stage's clock
  # report shows the result.
  if {$source ne "placement"} {
    foreach entry $moved {
      lassign $entry inst buffer arrival
      puts [format "clock taps: port register %s moved to %s, clock arrival %.3f ns (mean %.3f)" \
        [$inst getName] [$buffer getName] $arrival $mean]
    }
    return
  }
  estimate_parasitics -$source
  foreach entry $moved {
    lassign $entry inst buffer arrival
    set now [expr {[clock_arrival "[$inst getName]/CLK" slow] * 1e9}]
    puts [format "clock taps: port register %s moved to %s, clock arrival %.3f -> %.3f ns (mean %.3f)" \
      [$inst getName] [$buffer getName] $arrival $now $mean]
  }
}
