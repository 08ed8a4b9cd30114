# Floorplan and scan targets of pet_trainer, held against the placed and the stitched database
#
# openroad -exit -no_init scripts/check_floorplan.tcl, from the project's root (or PROJECT_DIR).
# PLACED_ODB, FLOORPLAN_ODB and SCAN_ODB name other databases than those of build/pet_trainer/.

set root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set placed_db [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$root/build/pet_trainer/4_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$root/build/pet_trainer/2_floorplan.odb"}]
set scan_db [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$root/build/pet_trainer/4_scan.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

# Flow settings
set settings {}
set in [open $root/flow/config.mk]
foreach line [split [read $in] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in
foreach name {CORE_UTILIZATION OUTLINE_ASPECT_RATIO MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_EXEMPT TIE_FANOUT} {
  if {![dict exists $settings $name]} {
    error "flow/config.mk sets no $name"
  }
}
set exempt [dict get $settings SCAN_EXEMPT]

proc area_um2 {box} {
  expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

proc cell_and_macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Tie cells of a database
# Every tie drives one to TIE_FANOUT loads, antenna diodes aside. The pins that the ties drive are
# returned, so that a later database can be held to the floorplan's: a pin that only the later one
# ties belongs to a cell that a repair has put on a tie net.
proc check_ties {block stage limit} {
  set ties 0
  set largest 0
  set problems {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    incr ties
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] has an open output"
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr loads
      dict set pins "[$load getName]/[[$iterm getMTerm] getName]" [$inst getName]
    }
    set largest [expr {max($largest, $loads)}]
    if {$loads == 0} {
      lappend problems "[$inst getName] drives nothing"
    } elseif {$loads > $limit} {
      lappend problems "[$inst getName] drives $loads loads, more than $limit"
    }
  }
  if {!$ties} {
    fail "$stage: no tie cells found"
  } elseif {[llength $problems]} {
    fail "$stage: [llength $problems] tie problems, such as [join [lrange $problems 0 4] {; }]"
  } else {
    pass "$stage: $ties tie cells, at most $largest loads each (limit $limit)"
  }
  return $pins
}

foreach path [list $floorplan_db $placed_db $scan_db] {
  if {![file exists $path]} {
    error "no database $path"
  }
}

# Placed database
read_db $placed_db
read_liberty $root/build/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set target [dict get $settings CORE_UTILIZATION]
set utilization [expr {100 * [cell_and_macro_area $block] / [area_um2 [$block getCoreArea]]}]
if {abs($utilization - $target) > 1.5} {
  fail [format "utilization at the floorplan is %.1f%%, not within 1.5 points of %s%%" $utilization $target]
} else {
  pass [format "utilization at the floorplan %.1f%% (target %s%%)" $utilization $target]
}
set floorplan_tied [check_ties $block floorplan [dict get $settings TIE_FANOUT]]
odb::dbDatabase_destroy $floorplan

# Outline
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization after placement %.1f%%" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [expr {100 * [cell_and_macro_area $block] / [area_um2 $core]}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
set wanted [dict get $settings OUTLINE_ASPECT_RATIO]
if {abs($aspect / $wanted - 1) > 0.01} {
  fail [format "outline is %.3f:1, not %s:1" $aspect $wanted]
} else {
  pass [format "outline %.3f:1" $aspect]
}

# Macros: rows top to bottom, west before east, pins facing their band
set rows {
  {u_mem_avg0 u_mem_avg1 R0}
  {u_mem_avg2 u_mem_avg3 MX}
  {u_mem_ifft_x u_mem_ifft_y R0}
  {u_mem_prior u_mem_state MX}
}
set failures_before $failures
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is turned [$inst getOrient]"
    }
  }
}
if {$macro_count != 8} {
  fail "$macro_count macros, not eight"
}
set previous_bottom ""
set row_boxes {}
foreach row $rows {
  lassign $row west east orient
  set boxes {}
  foreach name [list $west $east] {
    set inst [$block findInst $name/u_macro]
    if {$inst eq "NULL"} {
      fail "no macro $name/u_macro"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      fail "macro $name is [$inst getOrient], its row needs $orient"
    }
    lappend boxes [$inst getBBox]
  }
  if {[llength $boxes] != 2} {
    continue
  }
  lassign $boxes west_box east_box
  if {[$west_box xMax] > [$east_box xMin]} {
    fail "$west does not lie west of $east"
  }
  set bottom [expr {min([$west_box yMin], [$east_box yMin])}]
  set top [expr {max([$west_box yMax], [$east_box yMax])}]
  if {$previous_bottom ne "" && $top > $previous_bottom} {
    fail "row of $west and $east is not below the row above it"
  }
  set previous_bottom $bottom
  lappend row_boxes [list $bottom $top]
}
if {$failures == $failures_before} {
  pass "macros in four rows of two, R0 and MX as planned"
}

# Keep-outs
set halos 0
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getTransformedHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  incr halos
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set blockages [llength [$block getBlockages]]
if {!$blockages} {
  fail "no placement blockage in the channels"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro halos"
}
if {$halos == $macro_count && $blockages && !$intruders} {
  pass "$halos macro halos kept clear, $blockages channel blockages"
}

# Pin sides
# Bins on the west within band A, taps on the east within band B, everything else on the south.
if {[llength $row_boxes] == 4} {
  set band_a [list [lindex $row_boxes 1 1] [lindex $row_boxes 0 0]]
  set band_b [list [lindex $row_boxes 3 1] [lindex $row_boxes 2 0]]
} else {
  set band_a {0 0}
  set band_b {0 0}
}
set low [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set high [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne "TopMetal1"} {
          fail "supply pin $name on $layer, not TopMetal1"
        }
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        fail "pin $name on $layer, outside the signal layers"
      }
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match s_axis_bin_* $name]} {
        set good [expr {[$box xMin] == [$die xMin] && $middle_y > [lindex $band_a 0] && $middle_y < [lindex $band_a 1]}]
      } elseif {[string match m_axis_coef_* $name]} {
        set good [expr {[$box xMax] == [$die xMax] && $middle_y > [lindex $band_b 0] && $middle_y < [lindex $band_b 1]}]
      } else {
        set good [expr {[$box yMin] == [$die yMin]}]
      }
      if {!$good} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin $name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off its side"
        }
      }
    }
  }
}
if {!$misplaced} {
  pass "signal pins on their sides and layers"
}
if {!$supply_pins} {
  fail "no supply pins"
}

# Routing layers
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
if {[dict get $settings MIN_ROUTING_LAYER] ne "Metal2" || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not Metal2 to Metal5"
} elseif {$min_layer != $low || $max_layer != $high} {
  fail "database routes signals on levels $min_layer to $max_layer, not $low to $high"
} else {
  pass "signals on Metal2 to Metal5"
}
set top_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
}
if {$top_metal} {
  fail "$top_metal supply shapes on TopMetal2"
} else {
  pass "$supply_pins supply pins on TopMetal1, nothing on TopMetal2"
}

# Scan
# Once stitched, the design has eight chains. Before that, every flop is a scan flop except those
# that SCAN_EXEMPT names.
set chains 0
set dft [$block getDft]
if {$dft ne "NULL"} {
  set chains [llength [$dft getScanChains]]
}
if {$chains} {
  if {$chains != 8} {
    fail "$chains scan chains, not eight"
  } else {
    pass "eight scan chains"
  }
} else {
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
      continue
    }
    set register 0
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q"} {
        set register 1
      }
    }
    if {!$register} {
      continue
    }
    incr flops
    if {[$cell test_cell] ne "NULL"} {
      continue
    }
    set excused 0
    foreach pattern $exempt {
      if {[string match $pattern [$inst getName]]} {
        set excused 1
      }
    }
    if {!$excused} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    fail "[llength $plain] of $flops flops are no scan flops, such as [lrange $plain 0 4]"
  } elseif {!$flops} {
    fail "no flops found"
  } else {
    pass "chains not stitched yet, all $flops flops are scan flops"
  }
}

# Stitched chains
# Each chain is traced in the stitched database from scan_in through SCD to Q links to
# scan_out. Buffers, delay cells and inverters may sit between, but a link must not invert.
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set block [[$scan_database getChip] getBlock]

# Input of a cell that a chain or a clock may pass, with its inversion
proc data_input {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern inverts} {sg13g2_buf_* 0 sg13g2_dlygate* 0 sg13g2_inv_* 1} {
    if {[string match $pattern $master]} {
      return [list [$inst findITerm A] $inverts]
    }
  }
  return {}
}

proc clock_input {inst} {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  set through [data_input $inst]
  expr {[llength $through] ? [lindex $through 0] : "NULL"}
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan_out ports that a net reaches through buffers, as {kind object inversions}
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set through [data_input $inst]
      if {[llength $through] && [lindex $through 0] eq $iterm} {
        set output [cell_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [lindex $through 1]}]]
        }
      }
    }
  }
  return $found
}

# Clock port of a flop, back through the clock tree and clock gates, with the reason if there is none
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" "[[$iterm getInst] getName] has an open clock pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" "clock net [$net getName] has no driver"]
    }
    set iterm [clock_input $driver]
    if {$iterm eq "NULL"} {
      return [list "" "clock passes [$driver getName] ([[$driver getMaster] getName])"]
    }
  }
  return [list "" "clock tree deeper than $depth cells"]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set excused 0
  foreach pattern $exempt {
    if {[string match $pattern [$inst getName]]} {
      set excused 1
    }
  }
  if {!$excused} {
    dict set scan_flops [$inst getName] ""
  }
}

set failures_before $failures
set in_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set out_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
if {$in_ports != 8 || $out_ports != 8} {
  fail "$in_ports scan_in and $out_ports scan_out ports, not eight each"
}
set lengths {}
set chain_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in\[$chain\]"
    lappend chain_flops $flops
    continue
  }
  set net [$in_port getNet]
  set from "scan_in\[$chain\]"
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} {
      fail "chain $chain ends after $from"
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $from into [lmap load [lrange $loads 0 3] {[lindex $load 1] getName}]"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    if {$inversions % 2} {
      fail "chain $chain inverts between $from and [$object getName]"
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain leaves at [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain passes $name, which SCAN_EXEMPT keeps out of the chains"
    } elseif {[dict get $scan_flops $name] ne ""} {
      fail "chain $chain passes $name, which chain [dict get $scan_flops $name] holds already"
      break
    }
    dict set scan_flops $name $chain
    lappend flops $object
    set net [[$object findITerm Q] getNet]
    set from $name
    if {$net eq "NULL"} {
      fail "chain $chain ends at the open Q of $name"
      break
    }
  }
  lappend lengths [llength $flops]
  lappend chain_flops $flops
}
if {$failures == $failures_before} {
  pass "eight chains from scan_in to scan_out without inversion, [join $lengths {, }] flops"
}

# Every scan flop on a chain
set unchained [dict keys [dict filter $scan_flops value ""]]
if {[llength $unchained]} {
  fail "[llength $unchained] of [dict size $scan_flops] scan flops are on no chain, such as [join [lrange $unchained 0 4] {, }]"
} else {
  pass "all [dict size $scan_flops] scan flops on exactly one chain"
}

# One clock per chain: apb_pclk on chain 7, clk on the others
set chained [tcl::mathop::+ {*}[lmap flops $chain_flops {llength $flops}]]
if {!$chained} {
  fail "no flop traced on any chain, so neither clocks nor chain ends are checked"
}
set failures_before $failures
set chain 0
foreach flops $chain_flops {
  set wanted [expr {$chain == 7 ? "apb_pclk" : "clk"}]
  set strays 0
  foreach inst $flops {
    lassign [clock_port $inst] port reason
    if {$port ne $wanted} {
      incr strays
      if {$strays <= 3} {
        fail "chain $chain flop [$inst getName] is clocked from [expr {$port eq "" ? "no port: $reason" : $port}], not $wanted"
      }
    }
  }
  if {$strays > 3} {
    fail "chain $chain has $strays flops off $wanted"
  }
  incr chain
}
if {$chained && $failures == $failures_before} {
  pass "one clock per chain over $chained flops, clk on chains 0 to 6 and apb_pclk on chain 7"
}

# Chain ends
# The flop before scan_out must not be a synchronizer's first stage.
set failures_before $failures
set chain 0
foreach flops $chain_flops {
  if {[llength $flops] && [string match "*/first_stage*" [[lindex $flops end] getName]]} {
    fail "chain $chain ends on [[lindex $flops end] getName], a synchronizer's first stage"
  }
  incr chain
}
if {$chained && $failures == $failures_before} {
  pass "no chain ends on a synchronizer's first stage"
}

# Ties after repair
set stage [file rootname [file tail $scan_db]]
set tied [check_ties $block $stage [dict get $settings TIE_FANOUT]]
set added {}
foreach pin [dict keys $tied] {
  if {![dict exists $floorplan_tied $pin]} {
    lappend added $pin
  }
}
set lost {}
foreach pin [dict keys $floorplan_tied] {
  if {![dict exists $tied $pin]} {
    lappend lost $pin
  }
}
if {[llength $added] || [llength $lost]} {
  fail "$stage: [llength $added] pins tied that the floorplan did not tie, such as [join [lrange $added 0 4] {, }];\
 [llength $lost] pins of the floorplan's ties not tied any more, such as [join [lrange $lost 0 4] {, }]"
} else {
  pass "$stage: the [dict size $tied] tied pins are those of the floorplan"
}
odb::dbDatabase_destroy $scan_database

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets held"
