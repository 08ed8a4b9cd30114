# Clock tree helpers of pet_trainer, for the clock-tree and global-route stages: the logic bands
# between the macro rows, the tree's buffers, clock arrivals, and the port registers' leaves.
# Placement takes the bands and the groups for its tie cells.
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

# Sinks {iterm x y} in groups of at most size, halved along the longer side of their box
proc sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set parts [expr {int(ceil([llength $sinks] / double($size)))}]
  set half [expr {int(round([llength $sinks] * ($parts / 2) / double($parts)))}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [sink_groups [lrange $sorted $half end] $size]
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
# Sign-off holds every register on a port path to within 0.5 ns of the mean clock arrival over the
# port registers of its clock, each arrival taken midway between the early and late paths. The tree
# builder's tail can miss that: in F4 the last register of a scan chain beside AVG1 hung on a leaf
# whose branch point had been moved into the band below, 1 mm away, and arrived 0.97 ns late at the
# slow corner. A port register whose arrival lies more than PORT_CLOCK_WINDOW_NS from that mean is
# moved to a nearby leaf in the same band and the same gating domain (the same clock gate or a clone
# of it, or none) whose registers arrive within half the window of the mean. Where no such leaf has a
# free load, the register gets a leaf of its own: a buffer at the centre of its group, fed from a tree
# net of its domain whose arrival plus one leaf stage lands at the mean.
# The ungated tree arrives about 0.4 ns before the gated subtrees, which hold most port registers, so
# the ungated leaves near the west edge's bin registers all lie far from the mean.
# The clock-tree stage does this on placement estimates, where each new leaf is timed before it is
# kept, and the global-route stage again on the global routes, where the detours round the macro
# rows show.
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

# Clock arrival at a pin midway between its early and late paths, in ns, as the mean is taken
proc midway_clock_arrival {name corner {clock_name clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner && $clock eq $clock_name} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {[dict size $times] < 2} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2 * 1e9}
}

proc clock_pin_slew {name corner} {
  set scene [sta::find_scene $corner]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set slews {}
  foreach transition {rise fall} {
    lappend slews [sta::time_ui_sta [$vertex slew_scenes_string $transition [list $scene] max false 6]]
  }
  expr {[tcl::mathfunc::max {*}$slews] * 1e9}
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc port_arrivals {registers corner} {
  set arrivals [dict create]
  foreach inst $registers {
    set arrival [midway_clock_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree nets within reach of a point of the list, with room for one more load
# Each is {net driver_x driver_y band domain free output_arrival register_arrival stage}; the
# register arrival is the mean over the net's registers, and the stage is that less the arrival
# at the output above the net's driver, both empty where the net has no registers.
proc tree_nets {points reach limit} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::buffers} {
      set output [$inst findITerm X]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach point $points {
      if {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / 1000.0 <= $reach} {
        set near 1
        break
      }
    }
    set loads [input_loads $net]
    if {!$near || ![llength $loads] || [llength $loads] >= $limit} {
      continue
    }
    set output_arrival [midway_clock_arrival "[$inst getName]/[[$output getMTerm] getName]" slow]
    if {$output_arrival eq ""} {
      continue
    }
    set times {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$load getMaster] getName] ne "sg13g2_slgcp_1"} {
        set time [midway_clock_arrival "[$load getName]/CLK" slow]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set register_arrival ""
    set stage ""
    if {[llength $times]} {
      set register_arrival [average $times]
      set input [$inst findITerm [expr {$master in $::buffers ? "A" : "CLK"}]]
      set above [expr {[$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
      if {$above ne ""} {
        set above_arrival [midway_clock_arrival "[[$above getInst] getName]/[[$above getMTerm] getName]" slow]
        if {$above_arrival ne ""} {
          set stage [expr {$register_arrival - $above_arrival}]
        }
      }
    }
    lappend found [list $net $x $y [band_of $y] [clock_domain [lindex $loads 0]] \
      [expr {$limit - [llength $loads]}] $output_arrival $register_arrival $stage]
  }
  return $found
}

# Taps {name output_arrival distance}, the one predicted closest to the target first
proc tap_order {taps stage bias target} {
  lsort -real -index 3 [lmap tap $taps {
    lassign $tap name arrival distance
    list $name $arrival $distance [expr {abs($arrival + $stage + $bias - $target) + $distance * 0.0005}]
  }]
}

proc new_leaf_name {block} {
  set index 0
  while {[$block findInst port_clock_leaf_$index] ne "NULL" || [$block findNet port_clock_leaf_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# One pass over the port registers of clk at the slow corner; returns how many lay outside the window
# Moves to existing leaves come first, then new leaves for the rest, grouped by band and domain. On
# placement estimates each new leaf tries its candidate taps until every register lands within half
# the window and no clock pin on the leaf or the tap is over the slew limit at typical. On the global
# routes the caller's incremental session allows no estimate after a change of pins, so the best
# predicted tap is taken, and the caller routes the leaves and calls again to check.
proc retap_pass {source window limit registers} {
  set block [ord::get_db_block]
  set arrivals [port_arrivals $registers slow]
  set mean [average [dict values $arrivals]]
  set inside [lmap arrival [dict values $arrivals] {expr {abs($arrival - $mean) <= $window ? $arrival : [continue]}}]
  set target [expr {[llength $inside] ? [average $inside] : $mean}]
  set outliers {}
  dict for {inst arrival} $arrivals {
    if {abs($arrival - $target) > $window} {
      lappend outliers [list $inst $arrival]
    }
  }
  puts [format "clock taps: %d port registers of clk, mean arrival %.3f ns, target %.3f ns, %d more than %.2f ns away" \
    [dict size $arrivals] $mean $target [llength $outliers] $window]
  if {![llength $outliers]} {
    return 0
  }

  # Tree nets near the outliers
  set leaf_reach 200
  set tap_reach $::env(CTS_MAX_WIRE_LENGTH)
  set points [lmap entry $outliers {[lindex $entry 0] getLocation}]
  set nets [dict create]
  foreach entry [tree_nets $points $tap_reach $limit] {
    dict set nets [[lindex $entry 0] getName] $entry
  }
  # The stage of a new leaf is timed on the leaves built here before, where there are any.
  set stages [lmap {name entry} $nets {expr {[string match port_clock_leaf_net_* $name] && [lindex $entry 8] ne "" ? [lindex $entry 8] : [continue]}}]
  if {![llength $stages]} {
    set stages [lmap entry [dict values $nets] {expr {[lindex $entry 8] ne "" ? [lindex $entry 8] : [continue]}}]
  }
  if {![llength $stages]} {
    stage_fail "clock taps: no leaf near the port registers to time a leaf stage on"
    return [llength $outliers]
  }
  set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]
  set bias 0

  # Existing leaves
  set moved {}
  set pending {}
  foreach entry [lsort -real -decreasing -index 1 [lmap entry $outliers {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $target)}] [lindex $entry 1]}]] {
    lassign $entry inst - arrival
    set clock_pin [$inst findITerm CLK]
    set domain [clock_domain $clock_pin]
    lassign [$inst getLocation] rx ry
    set band [band_of $ry]
    set best ""
    dict for {name candidate} $nets {
      lassign $candidate net x y net_band net_domain free - register_arrival
      set distance [expr {(abs($x - $rx) + abs($y - $ry)) / 1000.0}]
      if {$register_arrival eq "" || $free <= 0 || $distance > $leaf_reach || $net_band != $band
          || $net_domain ne $domain || $net eq [$clock_pin getNet]
          || abs($register_arrival - $target) > $window / 2} {
        continue
      }
      set cost [expr {abs($register_arrival - $target) + $distance * 0.0005}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      lappend pending [list [$clock_pin getNet] $clock_pin $rx $ry $band $domain $inst $arrival]
      continue
    }
    set old [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect [lindex [dict get $nets $best] 0]
    dict set nets $best [lreplace [dict get $nets $best] 5 5 [expr {[lindex [dict get $nets $best] 5] - 1}]]
    if {[dict exists $nets $old]} {
      dict set nets $old [lreplace [dict get $nets $old] 5 5 [expr {[lindex [dict get $nets $old] 5] + 1}]]
    }
    lappend moved [list $inst $best $arrival]
  }

  # New leaves
  set shares [dict create]
  foreach entry $pending {
    lassign $entry - clock_pin rx ry band domain
    dict lappend shares [list $band $domain] [list $clock_pin $rx $ry]
  }
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
  dict for {key share} $shares {
    lassign $key band domain
    foreach group [sink_groups $share $limit] {
      set cx [expr {int([average [lmap sink $group {lindex $sink 1}]])}]
      set cy [expr {int([average [lmap sink $group {lindex $sink 2}]])}]
      set ranked {}
      dict for {name candidate} $nets {
        lassign $candidate net x y net_band net_domain free output_arrival
        set distance [expr {(abs($x - $cx) + abs($y - $cy)) / 1000.0}]
        if {$free <= 0 || $distance > $tap_reach || $net_band != $band || $net_domain ne $domain} {
          continue
        }
        if {abs($output_arrival + $stage + $bias - $target) <= $window} {
          lappend ranked [list $name $output_arrival $distance]
        }
      }
      set names [lmap sink $group {[[lindex $sink 0] getInst] getName}]
      if {![llength $ranked]} {
        puts "clock taps: no tap within $tap_reach um and $window ns of the target for [join $names {, }]"
        continue
      }
      set index [new_leaf_name $block]
      set leaf_net [odb::dbNet_create $block port_clock_leaf_net_$index]
      $leaf_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $leaf_master port_clock_leaf_$index]
      [$buffer findITerm X] connect $leaf_net
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set old_nets [lmap sink $group {[lindex $sink 0] getNet}]
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf_net
      }
      if {$source ne "placement"} {
        set kept [lindex [tap_order $ranked $stage $bias $target] 0 0]
        [$buffer findITerm A] connect [lindex [dict get $nets $kept] 0]
        puts [format "clock taps: %s fed from %s for %s, predicted %.3f ns" port_clock_leaf_$index $kept \
          [join $names {, }] [expr {[lindex [dict get $nets $kept] 6] + $stage}]]
      } else {
        # Each try times the whole design again, so at most four are made, and each one's error
        # corrects the predicted stage for the next.
        set kept ""
        set fallback ""
        for {set try 0} {$try < 4 && [llength $ranked]} {incr try} {
          set candidate [lindex [tap_order $ranked $stage $bias $target] 0]
          set ranked [lsearch -all -inline -not -index 0 $ranked [lindex $candidate 0]]
          set tap [lindex [dict get $nets [lindex $candidate 0]] 0]
          [$buffer findITerm A] connect $tap
          estimate_parasitics -placement
          set times [lmap name $names {midway_clock_arrival $name/CLK slow}]
          set bias [expr {[average $times] - [lindex $candidate 1] - $stage}]
          set offsets [lmap time $times {expr {abs($time - $target)}}]
          set pins [concat [lmap iterm [input_loads $leaf_net] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
            [lmap iterm [input_loads $tap] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
          set slew [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_slew $pin typ}]]
          set worst [tcl::mathfunc::max {*}$offsets]
          if {$slew <= $::env(CLOCK_SLEW_LIMIT_NS) && $worst <= $window / 2} {
            set kept [list [lindex $candidate 0] $worst $slew]
            break
          }
          if {$slew <= $::env(CLOCK_SLEW_LIMIT_NS) && $worst <= $window && ($fallback eq "" || $worst < [lindex $fallback 1])} {
            set fallback [list [lindex $candidate 0] $worst $slew]
          }
          [$buffer findITerm A] disconnect
        }
        if {$kept eq ""} {
          set kept $fallback
          if {$kept ne ""} {
            [$buffer findITerm A] connect [lindex [dict get $nets [lindex $kept 0]] 0]
          }
        }
        if {$kept eq ""} {
          foreach sink $group old_net $old_nets {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $old_net
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $leaf_net
          puts "clock taps: no tap tried lands [join $names {, }] within $window ns of the target"
          continue
        }
        puts [format "clock taps: %s fed from %s for %s, worst %.3f ns from the target, clock-pin slew %.3f ns at typical" \
          port_clock_leaf_$index [lindex $kept 0] [join $names {, }] [lindex $kept 1] [lindex $kept 2]]
        set kept [lindex $kept 0]
      }
      dict set nets $kept [lreplace [dict get $nets $kept] 5 5 [expr {[lindex [dict get $nets $kept] 5] - 1}]]
      foreach sink $group old_net $old_nets {
        set inst [[lindex $sink 0] getInst]
        lappend moved [list $inst port_clock_leaf_$index [dict get $arrivals $inst]]
      }
    }
  }

  if {$source eq "placement"} {
    estimate_parasitics -placement
  }
  foreach entry $moved {
    lassign $entry inst leaf arrival
    if {$source eq "placement"} {
      puts [format "clock taps: port register %s moved to %s, clock arrival %.3f -> %.3f ns (target %.3f)" \
        [$inst getName] $leaf $arrival [midway_clock_arrival "[$inst getName]/CLK" slow] $target]
    } else {
      puts [format "clock taps: port register %s moved to %s, clock arrival %.3f ns (target %.3f)" \
        [$inst getName] $leaf $arrival $target]
    }
  }
  return [llength $outliers]
}

# On placement estimates the passes repeat until every port register lies inside the window, since each
# pass moves the mean a little. On the global routes the caller routes the leaves between passes.
proc retap_port_registers {source window limit} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
  }
  set registers [port_registers]
  if {$source ne "placement"} {
    return [retap_pass $source $window $limit $registers]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set outside [retap_pass $source $window $limit $registers]
    if {!$outside} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $outside
}

# Clock cells without loads
# A tap can empty a leaf, and with it a gate copy and the buffers above it. Cells whose output reaches
# no load and no port are removed, from the leaves up.
proc remove_idle_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $::buffers && $master ne "sg13g2_slgcp_1"} {
        continue
      }
      set driver [net_driver_of $inst]
      if {$driver eq ""} {
        continue
      }
      set net [$driver getNet]
      if {$net eq "NULL" || (![llength [input_loads $net]] && ![llength [$net getBTerms]])} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set nets [lsort -unique [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]]
      puts "clock taps: [[$inst getMaster] getName] [$inst getName] drives no load, removed"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    incr removed [llength $idle]
  }
  puts "clock taps: $removed clock cells without loads removed"
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
