# Scan stitching of pet_trainer, on the placed database
#
# Eight chains, one clock domain each: chain 7 holds every apb_pclk flop, chains 0 to 6 share the clk
# flops by location. The clk flops are cut into seven columns of equal count; each chain runs up
# its column in a serpentine of horizontal strips, from scan_in at the south edge. No chain ends on
# the first stage of a synchronizer. Every scan enable joins scan_en, each scan port gets a buffer,
# and the scan_out ports leave their tie cells. The chains are written to scan_chains.txt for the
# scan shift simulation.
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/4_place.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
source_rc
set block [ord::get_db_block]

# Clock domain of a register: its clock pin traced back through clock gates and buffers to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$inst findITerm A]
    }
    if {$clock_in eq "NULL"} {
      return ""
    }
    set iterm $clock_in
  }
  return ""
}

set exempt $::env(SCAN_EXEMPT)
set flops {clk {} apb_pclk {}}
set scan_count 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![$master isBlock]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exempt {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
    stage_fail "scan flop $name is stitched already"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    stage_fail "scan flop $name is clocked from '$root', not a clock port"
    continue
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr scan_count
}
if {[llength $plain]} {
  stage_fail "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts [format "scan: %d scan flops, %d in clk and %d in apb_pclk" $scan_count \
  [llength [dict get $flops clk]] [llength [dict get $flops apb_pclk]]]

# Serpentine order of points {inst x y}: strips of the given height, alternately west to east and
# east to west, from the south
proc serpentine {points strip} {
  set ordered {}
  set strips {}
  foreach point $points {
    dict lappend strips [expr {int([lindex $point 2] / $strip)}] $point
  }
  set east 1
  foreach index [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $index]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

# Strip height: about the spacing of the points over their bounding box, times sqrt(2)
proc strip_height {points} {
  set xs [lsort -real [lmap p $points {lindex $p 1}]]
  set ys [lsort -real [lmap p $points {lindex $p 2}]]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0])) * max(1.0, double([lindex $ys end] - [lindex $ys 0]))}]
  expr {max(1, int(sqrt(2.0 * $area / [llength $points])))}
}

set chains {}
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  set column [lrange $clk_flops $first $last]
  lappend chains [serpentine $column [strip_height $column]]
}
set apb_flops [dict get $flops apb_pclk]
lappend chains [serpentine $apb_flops [strip_height $apb_flops]]

# No chain ends on a synchronizer's first stage: the last flop that is not one closes the chain.
proc is_first_stage {point} {
  string match "*/first_stage*" [[lindex $point 0] getName]
}
set fixed {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [is_first_stage [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lrange $chain $end+1 end]
    set chain [concat [lrange $chain 0 $end-1] $tail [list [lindex $chain $end]]]
  }
  lappend fixed $chain
}
set chains $fixed

# Stitching
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  stage_fail "no net scan_en"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
proc port_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc bterm_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set report [open $::stage_dir/scan_chains.txt w]
puts $report "# Scan chains of pet_trainer, written by flow/scripts/scan.tcl: chain, length, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    stage_fail "no port scan_in\[$index\] or scan_out\[$index\]"
    break
  }
  # Input: port, buffer, first scan input
  lassign [bterm_point $in_port] x y
  set in_buffer [port_buffer scan_in_buffer_$index $x $y]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [new_net scan_in_buffered_$index]
  [$in_buffer findITerm X] connect $previous
  # Links
  foreach point $chain {
    set inst [lindex $point 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en_net
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  # Output: last Q, buffer, port; the port's tie cell goes if nothing else uses it
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL"} {
    set others 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [$block findNet "scan_out\[$index\]"]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$index\]"]
  }
  $out_port connect $out_net
  lassign [bterm_point $out_port] x y
  set out_buffer [port_buffer scan_out_buffer_$index $x $y]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  puts $report "chain $index [llength $chain] [join [lmap p $chain {[lindex $p 0] getName}] { }]"
  puts [format "scan: chain %d holds %d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}
close $report

# Buffer trees for scan_en and the chain ends
# scan_en is held by case analysis in both modes, so its tree is built for fanout and capacitance
# alone. The shift pass then repairs the chains under the shift constraints.
repair_electrical placement
detailed_placement
shift_pass scan placement 0
detailed_placement
estimate_parasitics -placement
set margin [expr {$::env(MARGIN_PLACE_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $margin -skip_buffer_removal
remove_rebuffer_chains scan $margin
repair_electrical placement
detailed_placement

# Legalizing can move a repaired path's cells apart, so a second round repairs what that cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -skip_buffer_removal
remove_rebuffer_chains scan $margin
repair_electrical placement
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $::report_dir/scan_check.rpt} message]} {
  stage_fail "check_placement: $message"
}

# scan_en tree
set scan_en_buffers 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      incr scan_en_buffers
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "scan: $scan_en_buffers buffers in the scan_en tree"

# Checks: every scan pin is driven now
set open 0
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  stage_fail "$open scan pins are not connected"
}
save_stage_db 4_scan.odb
if {[checks_apart]} {
  puts "scan: closing checks left to make check-scan"
} else {
  closing_checks scan margin_place $::env(MARGIN_PLACE_PCT) $::stage_dir/4_scan.odb.partial
}
finish_stage scan 4_scan.odb
