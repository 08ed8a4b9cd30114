# Clock tree of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/4_scan.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
source_rc
set block [ord::get_db_block]

# SRAM clock pins
# The register tree is built without them. Each SRAM is then fed from a point of that tree that
# arrives about SRAM_CLOCK_ADVANCE_NS ahead of the registers, through a buffer of its own, so that
# the read paths gain that time.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set srams [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

source [file join [file dirname [info script]] clock_taps.tcl]

# Clock gates at their sinks
# A gate whose registers span more than one leaf cluster is cloned, and each copy stands at the
# centre of its group of registers, so that the gated branches are short and the gate's clock
# arrives close to its registers' time, which is what its enable is checked against. With one copy
# for every 8 registers (C2) the enables fanned out to up to 150 gates through buffer trees and
# missed setup by 1.5 ns, so the group size still comes from the gate's whole fanout and
# CTS_GATE_CLONES. The sinks are first split by band and each band's share is then halved along the
# longer side of its box until the groups are small enough. A gate that reaches k bands thus gets at
# most CTS_GATE_CLONES + k - 1 copies.
proc band_groups {sinks size} {
  set shares {}
  foreach sink $sinks {
    dict lappend shares [band_of [lindex $sink 2]] $sink
  }
  set groups {}
  foreach band [lsort -integer [dict keys $shares]] {
    lappend groups {*}[sink_groups [dict get $shares $band] $size]
  }
  return $groups
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set size [expr {max($::env(CTS_CLUSTER_SIZE), int(ceil([llength $sinks] / double($::env(CTS_GATE_CLONES)))))}]
  set groups [band_groups $sinks $size]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $clones clock gates cloned"
detailed_placement

# Register tree
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -buf_list $buffers -root_buf $::env(CTS_ROOT_BUF) \
  -repair_clock_nets -dont_use_dummy_load

# Long tree nets
# Where the macro rows and the channel keep tree buffers away from their sinks, a net of the tree ran
# 800 um with registers on it and a 0.41 ns clock slew (C2). Such nets get buffers along their length.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
detailed_placement

# Propagated clocks
# The constraints are read again with the tree built, which replaces the SRAMs' modelled advance by
# propagated clocks and moves the port budgets to the registers' mean arrival.
unset_clock_latency [get_pins */u_macro/A_CLK]
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement

# Whether a clock buffer is fed from the clk port through buffers alone, never through a clock gate
proc ungated {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ni $::buffers} {
      return 0
    }
  }
  return 0
}

# SRAM taps
# Candidates are the tree's buffers that reach the target time less one buffer's delay. The nearest
# one in the band that the SRAM's clock pin faces and that gives an advance inside the window is
# kept. Taps from other bands come last, since their leaf net would cross a macro row (C5: avg1 and
# avg3 were fed from below the ifft row).
set mean [mean_clock_arrival clk slow]
set advance $::env(SRAM_CLOCK_ADVANCE_NS)
lassign $::env(SRAM_CLOCK_ADVANCE_WINDOW_NS) least most
set target [expr {$mean - $advance}]
puts [format "cts: mean register clock arrival %.3f ns at the slow corner, SRAM target %.3f ns" $mean $target]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ni $buffers} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set name "[$inst getName]/X"
  set arrival [clock_arrival $name slow]
  if {$arrival eq ""} {
    continue
  }
  set arrival [expr {$arrival * 1e9}]
  if {$arrival < $target - 0.05 && $arrival > $target - 0.6 && [ungated $inst]} {
    lassign [$inst getLocation] x y
    lappend taps [list $inst $arrival $x $y]
  }
}
puts "cts: [llength $taps] candidate taps for the SRAM clocks"
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUF)]
set advances {}
dict for {name old_net} $srams {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pin_band [band_of $pin_y]
  set ranked [lsort -integer -index 0 [lsort -real -index 1 [lmap tap $taps {
    lassign $tap inst arrival x y
    list [expr {[band_of $y] != $pin_band}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst $arrival
  }]]]
  set leaf_name "[string map {/ _} $name]_clock"
  set leaf [odb::dbNet_create $block $leaf_name]
  $leaf setSigType CLOCK
  $clock_pin connect $leaf
  set buffer [odb::dbInst_create $block $sram_buffer "${leaf_name}_buffer"]
  [$buffer findITerm X] connect $leaf
  set kept ""
  foreach candidate [lrange $ranked 0 24] {
    lassign $candidate other_band distance tap arrival
    set tap_net [[$tap findITerm X] getNet]
    lassign [$tap getLocation] x y
    # The SRAM buffer first stands an eighth of the way from its tap to the pin, and drives the wire
    # to the pin. Its pin's slew is held below SRAM_CLOCK_SLEW_NS as well as the advance inside the
    # window: in the tree of run C7 (on P12's placement) STATE's clock pin had a slew of 0.54 ns against
    # the SRAM's limit of 0.38 ns, and the stage failed. Where only the slew misses, the buffer moves
    # to seven eighths of the way, so that the tap's stronger buffer drives the long wire; with the
    # slew test alone, C8 found no tap for IFFT_Y among its 25 nearest.
    [$buffer findITerm A] connect $tap_net
    foreach eighths {1 7} {
      $buffer setLocation [expr {$x + ($pin_x - $x) * $eighths / 8}] [expr {$y + ($pin_y - $y) * $eighths / 8}]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set sram_arrival [clock_arrival "$name/A_CLK" slow]
      if {$sram_arrival eq ""} {
        stage_fail "no clock arrives at $name/A_CLK"
        break
      }
      set sram_arrival [expr {$sram_arrival * 1e9}]
      set early [expr {$mean - $sram_arrival}]
      # Repair later moves the advance by a few picoseconds, so a tap must land inside a guard band.
      set in_window [expr {$early >= $least + $::env(SRAM_CLOCK_ADVANCE_GUARD_NS)
        && $early <= $most - $::env(SRAM_CLOCK_ADVANCE_GUARD_NS)}]
      set slew [get_property [get_pins $name/A_CLK] slew_max]
      if {$in_window && $slew <= $::env(SRAM_CLOCK_SLEW_NS)} {
        set kept [list [$tap getName] $early $slew $eighths]
        break
      }
      if {$slew <= $::env(SRAM_CLOCK_SLEW_NS)} {
        break
      }
    }
    if {$kept ne ""} {
      break
    }
    [$buffer findITerm A] disconnect
  }
  if {$kept eq ""} {
    stage_fail "no tap gives $name an advance of $least to $most ns with a clock-pin slew up to $::env(SRAM_CLOCK_SLEW_NS) ns"
  } else {
    lassign $kept tap early slew eighths
    puts [format "cts: %s clocked from %s, %.3f ns ahead of the registers, pin slew %.3f ns, buffer %d/8 of the way" \
      $name $tap $early $slew $eighths]
    dict set advances $name $early
  }
}
if {[dict size $srams]} {
  set old_net [lindex [dict values $srams] 0]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
detailed_placement

# Fanout of the tree
# Liberty's fanout limit of 8 binds clock buffers too. The tree builder left the root buffers of some
# gated subtrees with 16 loads, and each SRAM tap adds a load to a tree buffer (C3). Such a buffer gets
# copies on the same input, each at the centre of its share of the loads, and the pass repeats for
# the buffers above.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set split 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $::buffers} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $iterm $x $y]
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set index 0
      foreach group [sink_groups $loads $limit] {
        if {$index > 0} {
          set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
          [$copy findITerm A] connect [[$inst findITerm A] getNet]
          set net [odb::dbNet_create $block "[$output getName]_split_$index"]
          $net setSigType CLOCK
          [$copy findITerm X] connect $net
          foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
          }
          set xs [lmap load $group {lindex $load 1}]
          set ys [lmap load $group {lindex $load 2}]
          $copy setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
          $copy setPlacementStatus PLACED
          incr copies
        }
        incr index
      }
      incr split
    }
    if {!$split} {
      break
    }
  }
  puts "cts: $copies clock buffers added to keep the tree's fanout to $limit"
}
split_clock_fanout $::env(CTS_CLUSTER_SIZE)
detailed_placement

retap_port_registers placement $::env(PORT_CLOCK_WINDOW_NS) $::env(CTS_CLUSTER_SIZE)
remove_idle_clock_cells

# Timing repair
# Setup keeps the stage's margin. Hold is repaired at every corner with a small margin of its own,
# and may take setup slack down to zero.
# The electrical repair goes first, and timing repair ends with a pass of sizing alone, so that the
# weak fanout buffers of repair_design are never left on a critical path (C2: 1 ns slews on a clock
# gate's enable tree).
repair_electrical placement
estimate_parasitics -placement
set margin [expr {$::env(MARGIN_CTS_PCT) / 100.0 * [get_property [get_clocks clk] period]}]
repair_timing -setup -setup_margin $margin -skip_buffer_removal
remove_rebuffer_chains cts $margin
repair_electrical placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal
detailed_placement

# Useful skew
# After sizing, the tree stage's misses are registers captured early by the tree, whose launched paths
# have several nanoseconds to spare (W1's tree database: 123 registers under the margin, the worst
# launching with 3.9 ns or more of slack). Their clocks move later before hold repair, which then mends
# the hold paths that the moves shorten, so this first pass is not bound by hold slack.
source [file join [file dirname [info script]] useful_skew.tcl]
estimate_parasitics -placement
useful_skew cts $margin [expr {$margin + 0.08}] [expr {$margin + 0.1}] 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -setup_margin 0
repair_electrical placement
detailed_placement

# Useful skew after hold repair
# Hold repair may take setup slack down to zero: in trial SK1 it left the averager's fill pointer into
# u_sequencer/drop_count at -0.004 ns, while those registers still had room on both sides.
estimate_parasitics -placement
useful_skew cts $margin [expr {$margin + 0.08}] [expr {$margin + 0.1}]
detailed_placement
shift_pass cts placement
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $::report_dir/cts_check.rpt} message]} {
  stage_fail "check_placement: $message"
}

# Reports
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $::report_dir/cts_skew.rpt
report_clock_min_period >> $::report_dir/cts_skew.rpt
dict for {name early} $advances {
  set early [expr {$mean - [clock_arrival "$name/A_CLK" slow] * 1e9}]
  puts [format "cts: %s advance %.3f ns after repair" $name $early]
  if {$early < $least || $early > $most} {
    stage_fail [format "%s advance %.3f ns lies outside %s to %s ns" $name $early $least $most]
  }
}
check_hold cts hold_cts placement

# Clock tree figures
# Insertion delay, skew and clock-pin slew of each clock at every corner. The tree fails on a
# clock-pin slew over the limit that sign-off reads at the typical corner.
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
estimate_parasitics -placement
set over [clock_report cts $::report_dir/cts_clocks.txt $::env(CLOCK_SLEW_LIMIT_NS) typ]
if {$over} {
  set reason [pending_reason clock_slew_cts]
  if {$reason ne ""} {
    puts "cts: $over clock pins over the slew limit, pending (clock_slew_cts): $reason"
  } else {
    stage_fail "$over clock pins over the slew limit of $::env(CLOCK_SLEW_LIMIT_NS) ns at typical"
  }
}
check_macros
check_supplies all
check_constrained cts
check_electrical cts electrical_cts placement
check_margin cts margin_cts $::env(MARGIN_CTS_PCT)
report_design_area
finish_stage cts 4_cts.odb
