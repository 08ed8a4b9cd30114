# Figures of the integration notes (ODB, SDC, CHAINS, LIBS_<CORNER> and SPEF_<CORNER> for slow, typ, fast)

proc fail {message} {
  puts stderr "integration_figures: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
      fail "$name names $path, which is missing or empty"
    }
  }
  return $::env($name)
}

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

# Distinct values with their counts, as in 1429.06 (22), 1429.47 (7)
proc tally {values} {
  set counts {}
  foreach value [lsort -real $values] {
    dict incr counts $value
  }
  if {[dict size $counts] == 1} {
    return [lindex [dict keys $counts] 0]
  }
  return [join [lmap {value count} $counts { format "%s (%d)" $value $count }] ", "]
}

# Smallest distance between neighbours, in um
proc pitch {positions} {
  set sorted [lsort -integer $positions]
  set smallest ""
  foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    if {$smallest eq "" || $right - $left < $smallest} {
      set smallest [expr {$right - $left}]
    }
  }
  if {$smallest eq ""} {
    return -
  }
  return [microns $smallest]
}

# Bus bits folded into ranges, as in scan_in[7:0]
proc ports {names} {
  set buses {}
  set order {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit ""
    }
    if {![dict exists $buses $base]} {
      lappend order $base
    }
    dict lappend buses $base $bit
  }
  set words {}
  foreach base $order {
    set bits [dict get $buses $base]
    if {[lindex $bits 0] eq ""} {
      lappend words $base
      continue
    }
    set bits [lsort -integer -decreasing $bits]
    set runs {}
    set high [lindex $bits 0]
    set low $high
    foreach bit [lrange $bits 1 end] {
      if {$bit == $low - 1} {
        set low $bit
        continue
      }
      lappend runs [expr {$high == $low ? $high : "$high:$low"}]
      set high $bit
      set low $bit
    }
    lappend runs [expr {$high == $low ? $high : "$high:$low"}]
    foreach run $runs {
      lappend words "$base\[$run\]"
    }
  }
  return [join $words " "]
}

# SRAM clock advance at one corner
# A corner is timed in a session of its own, which this script starts for itself with CORNER set.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set upper [string toupper $corner]
  set odb [input ODB]
  set sdc [input SDC]
  set libs [input LIBS_$upper]
  set spef [input SPEF_$upper]

  # The extraction may write the tree's escaped slashes plain, and its divider must be known before
  # the SPEF is read, or no net is annotated.
  set divider ""
  set escaped 0
  set in [open $spef]
  while {[gets $in line] >= 0 && ![regexp {^\*(D_NET|PORTS|POWER_NETS|GROUND_NETS)\s} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[string first "\\/" $line] >= 0} {
      set escaped 1
    }
  }
  close $in
  if {$divider eq ""} {
    fail "$spef has no *DIVIDER line"
  }

  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set block [ord::get_db_block]
  if {!$escaped} {
    foreach object [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$object getName] / name] && ![$object rename $name]} {
        fail "[$object getName] cannot be renamed $name"
      }
    }
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Without derates the arrival is the one that sign-off takes for its mean, midway between the
  # early and late arrivals of the derated timing.
  unset_timing_derate

  # Clock pins of clk
  set scene [sta::find_scene [lindex [sta::scenes] 0]]
  set flops {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL" || [$net wire_capacitance $scene max] <= 0} {
      fail "the net to [get_full_name $pin] carries no parasitics at $corner"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no rising arrival of clk at [get_full_name $pin] at $corner (read '$arrival')"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend srams [list [get_full_name [$pin instance]] $arrival]
    } else {
      lappend flops $arrival
    }
  }
  if {![llength $flops] || ![llength $srams]} {
    fail "clk reaches [llength $flops] registers and [llength $srams] SRAMs at $corner"
  }

  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "corner %s: clk mean arrival %.3f ns over %d registers, no derates" $corner $mean [llength $flops]]
  set advances {}
  foreach entry [lsort -index 0 $srams] {
    lassign $entry name arrival
    set advance [expr {$mean - $arrival}]
    lappend advances [list $name $advance]
    puts [format "corner %s: sram %s arrival %.3f ns advance %.3f ns" $corner $name $arrival $advance]
  }
  set advances [lsort -real -index 1 $advances]
  puts [format "corner %s: advance %.3f (%s) to %.3f (%s) ns over %d SRAMs" $corner \
    [lindex $advances 0 1] [lindex $advances 0 0] [lindex $advances end 1] [lindex $advances end 0] \
    [llength $advances]]
  exit 0
}

# Inputs of every part, checked before the long sessions start
set corners {slow typ fast}
set odb [input ODB]
set chains_file [input CHAINS]
input SDC
foreach corner $corners {
  input LIBS_[string toupper $corner]
  input SPEF_[string toupper $corner]
}

read_db $odb
set block [ord::get_db_block]

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die ([microns [$die xMin]], [microns [$die yMin]]) to ([microns [$die xMax]], [microns [$die yMax]]) um,\
  [microns [$die dx]] x [microns [$die dy]] um"
puts "core ([microns [$core xMin]], [microns [$core yMin]]) to ([microns [$core xMax]], [microns [$core yMax]]) um,\
  [microns [$core dx]] x [microns [$core dy]] um"

# Signal pins by edge and layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] != 1 || [$box dx] == 0} {
    fail "port [$bterm getName] has [llength [$bterm getBPins]] pins or no shape"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0 ] getTechLayer]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    fail "port [$bterm getName] is off the die edge"
  }
  if {$edge in {west east}} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set size "[microns [$box dy]] um wide, [microns [$box dx]] um deep"
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set size "[microns [$box dx]] um wide, [microns [$box dy]] um deep"
  }
  dict lappend pins [list $edge [$layer getName]] [list [$bterm getName] $centre $size]
}
if {![dict size $pins]} {
  fail "$odb has no signal pins"
}

# A group ends where the next pin is more than 10 um away, as between the scan and APB pins on
# the south edge.
set gap [expr {10 * [$block getDbUnitsPerMicron]}]
foreach edge {west east south north} {
  set found 0
  dict for {key members} $pins {
    lassign $key side layer
    if {$side ne $edge} {
      continue
    }
    incr found [llength $members]
    set members [lsort -integer -index 1 $members]
    puts "pins $edge $layer: [llength $members], smallest spacing [pitch [lmap member $members { lindex $member 1 }]] um,\
      pin [join [lsort -unique [lmap member $members { lindex $member 2 }]] {; }]"
    set groups [list [list [lindex $members 0]]]
    foreach previous [lrange $members 0 end-1] member [lrange $members 1 end] {
      if {[lindex $member 1] - [lindex $previous 1] > $gap} {
        lappend groups [list $member]
      } else {
        lset groups end [concat [lindex $groups end] [list $member]]
      }
    }
    foreach group $groups {
      set positions [lmap member $group { lindex $member 1 }]
      puts "  group of [llength $group] from [microns [lindex $positions 0]] to [microns [lindex $positions end]] um,\
        smallest spacing [pitch $positions] um: [ports [lsort -dictionary [lmap member $group { lindex $member 0 }]]]"
    }
  }
  if {!$found} {
    puts "pins $edge: none"
  }
}

# TopMetal1 straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend boxes $wire
      }
    }
  }
  if {![llength $boxes]} {
    fail "supply net [$net getName] has no TopMetal1 strap"
  }
  set centres [lsort -integer [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]]
  foreach centre $centres {
    lappend straps [list $centre [$net getName]]
  }
  set vertical [llength [lmap box $boxes { if {[$box getDY] > [$box getDX]} { set box } else continue }]]
  set lefts [lsort -integer [lmap box $boxes { $box xMin }]]
  set rights [lsort -integer [lmap box $boxes { $box xMax }]]
  puts "straps [$net getName] TopMetal1: [llength $boxes] ($vertical vertical), width [tally [lmap box $boxes { microns [$box getDX] }]] um,\
    pitch [tally [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] { microns [expr {$right - $left}] }]] um,\
    centres x [microns [lindex $centres 0]] to [microns [lindex $centres end]] um,\
    edges x [microns [lindex $lefts 0]] to [microns [lindex $rights end]] um,\
    bottom y [tally [lmap box $boxes { microns [$box yMin] }]] um, top y [tally [lmap box $boxes { microns [$box yMax] }]] um"
}
if {![llength $straps]} {
  fail "$odb has no supply net"
}
set straps [lsort -integer -index 0 $straps]
set alternate 1
foreach previous [lrange $straps 0 end-1] strap [lrange $straps 1 end] {
  if {[lindex $previous 1] eq [lindex $strap 1]} {
    set alternate 0
  }
}
puts "straps in turn: [expr {$alternate ? "yes" : "no"}], neighbours [tally [lmap previous [lrange $straps 0 end-1] strap [lrange $straps 1 end] { microns [expr {[lindex $strap 0] - [lindex $previous 0]}] }]] um apart,\
  first [lindex $straps 0 1] at x [microns [lindex $straps 0 0]] um, last [lindex $straps end 1] at x [microns [lindex $straps end 0]] um"

# Scan chains
set chains {}
set in [open $chains_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^chain (\d+) (\d+) (.*)$} $line -> index length names]} {
    fail "$chains_file: cannot read '[string range $line 0 60]'"
  }
  set names [split [string trim $names]]
  if {[llength $names] != $length} {
    fail "$chains_file: chain $index lists [llength $names] flops, not $length"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      fail "$chains_file: flop $name of chain $index is not in $odb"
    }
  }
  dict set chains $index [list $length [lindex $names 0] [lindex $names end]]
}
close $in
if {![dict size $chains]} {
  fail "$chains_file holds no chain"
}

# Each port is followed through the buffers at the chain's ends to the flop on the other side.
proc through_buffers {iterm direction} {
  set cells {}
  while {1} {
    set inst [$iterm getInst]
    set signals [lmap pin [$inst getITerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {[llength $signals] != 2} {
      return [list $inst $cells]
    }
    lappend cells [[$inst getMaster] getName]
    set other [lindex [lmap pin $signals { if {$pin eq $iterm} continue; set pin }] 0]
    set next {}
    foreach pin [[$other getNet] getITerms] {
      if {$pin ne $other && (($direction eq "out" && [$pin isInputSignal]) || ($direction eq "in" && [$pin isOutputSignal]))} {
        lappend next $pin
      }
    }
    if {[llength $next] != 1} {
      fail "[$other getName] reaches [llength $next] pins"
    }
    set iterm [lindex $next 0]
  }
}

proc chain_end {bterm} {
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "port [$bterm getName] reaches [llength $found] pins"
  }
  lassign [through_buffers [lindex $found 0] [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]] inst cells
  return [list [$inst getName] $cells]
}

set ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName] -> side]} {
    continue
  }
  lassign [chain_end $bterm] flop cells
  dict set ends $side $flop [list [$bterm getName] $cells]
}
set total 0
dict for {index chain} $chains {
  lassign $chain length first last
  if {![dict exists $ends in $first] || ![dict exists $ends out $last]} {
    fail "chain $index: no scan port reaches $first or $last"
  }
  lassign [dict get $ends in $first] port_in cells_in
  lassign [dict get $ends out $last] port_out cells_out
  puts "chain $index: $length flops, in $port_in through [join $cells_in ,], out $port_out through [join $cells_out ,]"
  incr total $length
}
puts "chains [dict size $chains], $total flops"

# One session per corner
foreach corner $corners {
  if {[catch {exec env CORNER=$corner openroad -exit -no_init -threads [ord::thread_count] [info script] \
      | grep -E {^(corner |Error|\[ERROR)} >@ stdout 2>@ stderr} message]} {
    fail "the $corner session failed: $message"
  }
}
