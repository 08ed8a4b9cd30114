# Floorplan of pet_trainer: outline, macros, rows, pins and scan flops
source [file join [file dirname [info script]] stage.tcl]

read_lefs
read_libs
read_verilog $::stage_dir/1_synth.v
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
set block [ord::get_db_block]

# Netlist clean-up
# Ties get one load each before the buffers of ABC go, since a tie may drive several of them.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Shared ties
# The loads of one module are shared out again, TIE_FANOUT to a tie, in name order for standard
# cells, so that the bits of one register come together, and along the edge for a macro's pins.
# Ports keep their own tie, which scan stitching removes. repair_tie_fanout takes -max_fanout but
# ignores it in this OpenROAD, so the loads are moved here.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set modules {}
  set load_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![regexp {^(.*)/([^/]*)$} [$load_inst getName] -> module leaf]} {
        lassign [list "" [$load_inst getName]] module leaf
      }
      set pin [[$load getMTerm] getName]
      if {[[$load_inst getMaster] isBlock]} {
        set pin [format %09d [[[$load getMTerm] getBBox] xMin]]
      }
      dict lappend modules $module [list $leaf/$pin $load]
      incr load_count
    }
  }
  set tie_count 0
  dict for {module loads} $modules {
    set loads [lsort -dictionary -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $::env(TIE_FANOUT)} {
      set group [lrange $loads $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
      set shared_net [[lindex $group 0 1] getNet]
      foreach entry [lrange $group 1 end] {
        set load [lindex $entry 1]
        set old_net [$load getNet]
        $load disconnect
        $load connect $shared_net
        if {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
          odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
          odb::dbNet_destroy $old_net
        }
      }
      incr tie_count
    }
  }
  puts "floorplan: $load_count loads of $cell shared by $tie_count ties"
}

# Scan flops
# They replace the plain flops before the power grid exists, since scan_replace crashes on IHP once
# the grid is built. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# Areas
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Outline
# The outline was fixed at RTL freeze (OUTLINE_WIDTH and OUTLINE_HEIGHT, a 1.5:1 rectangle sized for the
# release netlist at the starting utilization), so the floorplan takes it as given and reports the
# utilization that results. The margins are about 10 um, in whole sites across and whole rows upward, so
# that rows, sites and tracks line up with the die.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width $::env(OUTLINE_WIDTH)
set die_height $::env(OUTLINE_HEIGHT)
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
if {abs($die_width / $die_height - $::env(OUTLINE_ASPECT_RATIO)) > 0.001} {
  error [format "outline %.2f x %.2f um is not %s:1" $die_width $die_height $::env(OUTLINE_ASPECT_RATIO)]
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: %.0f um2 of cells and %.0f um2 of macros" $cell_area $macro_area]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Logic bands
# Band A holds the averaging traffic between rows 1 and 2, and band B the transform, the
# compounding and the control between rows 3 and 4. Row 4 stands on the core's bottom edge, so that
# no logic lies below it: cells there reach band B only through the channel between PRIOR and
# STATE, at the foot of which the south ports enter. Band A's height follows the cell area of the
# units that belong to it, found by their instance names, and band B takes the rest.
set band_a_units {u_bin_skid u_averager g_bank* u_weight u_mem_avg*}
set band_area [dict create a 0.0 b 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  set band b
  foreach pattern $band_a_units {
    if {[string match $pattern $unit]} {
      set band a
    }
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [master_area $master]}]
}
dict for {band area} $band_area {
  puts [format "floorplan: band %s holds %.0f um2 of cells" $band $area]
}

# Macro rows, top to bottom, west then east, turned so that their pins face the band they serve
proc find_macro {pattern} {
  set found [[ord::get_db_block] findInst $pattern/u_macro]
  if {$found eq "NULL" || ![[$found getMaster] isBlock]} {
    error "no SRAM macro $pattern/u_macro"
  }
  return $found
}
set rows {
  {u_mem_avg0 u_mem_avg1 R0}
  {u_mem_avg2 u_mem_avg3 MX}
  {u_mem_ifft_x u_mem_ifft_y R0}
  {u_mem_prior u_mem_state MX}
}
set row_heights {}
foreach row $rows {
  set tallest 0.0
  foreach name [lrange $row 0 1] {
    set tallest [expr {max($tallest, [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]])}]
  }
  lappend row_heights $tallest
}
if {[llength $macros] != 8} {
  error "expected eight SRAM macros, found [llength $macros]"
}

# Band heights
# The height left beside the macro rows is shared out by cell area, after the halos that each band
# keeps free along its macro edges. Rows 2 and 3 stand back to back, one halo apart, and row 4's
# lower halo lies outside the core.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set free_height [expr {$core_height - [tcl::mathop::+ {*}$row_heights] - $halo_y}]
set usable [expr {$free_height - 4 * $halo_y}]
set total_area [tcl::mathop::+ {*}[dict values $band_area]]
proc on_rows {height} {
  upvar row_height row_height
  expr {round($height / $row_height) * $row_height}
}
set band_a [on_rows [expr {$usable * [dict get $band_area a] / $total_area + 2 * $halo_y}]]
set band_b [expr {$free_height - $band_a}]

# Macro placement
# Every macro stands on its row's bottom edge. In row 4 the shorter STATE leaves room above it, in
# front of its pins and open to band B, where the compounding cells that it serves sit. With the pin
# edges of row 4 aligned, that room would lie below STATE, away from band B.
set top $core_top
set gaps [list $band_a $halo_y $band_b]
set band_edges {}
foreach row $rows height $row_heights gap [concat $gaps 0] {
  lassign $row west east orient
  set bottom [expr {$top - $height}]
  foreach name [list $west $east] side {west east} {
    set inst [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    set y $bottom
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set dbu_x [ord::microns_to_dbu $halo_x]
    set dbu_y [ord::microns_to_dbu $halo_y]
    $inst setHalo $dbu_x $dbu_y $dbu_x $dbu_y 0
  }
  lappend band_edges $bottom
  set top [expr {$bottom - $gap}]
}
lassign $band_edges row1_bottom row2_bottom row3_bottom row4_bottom
if {abs($row4_bottom - $core_bottom) > 0.001} {
  error [format "row 4 stands at %.3f um, not on the core's bottom edge at %.3f um" $row4_bottom $core_bottom]
}
set band_a_range [list [expr {$row1_bottom - $band_a}] $row1_bottom]
set band_b_range [list [expr {$row3_bottom - $band_b}] $row3_bottom]
puts [format "floorplan: band A %.1f um, band B %.1f um high, row 4 on the core's bottom edge" $band_a $band_b]

# Rows
source $::env(PLATFORM_DIR)/tapcell.tcl

# Channel blockages
# The channel between the west and east macros carries every net that crosses rows 2 and 3. Beside
# those rows, which stand back to back, no logic is placed at all: a cell there lies far from both
# bands and stretched multipliers across it. Beside row 4 the channel is open to band B and takes
# logic like the band, since only the south ports' nets cross that row.
set west_edge $core_left
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [ord::microns_to_dbu [expr {$core_left + $core_width / 2}]]} {
    set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set channel_left $west_edge
set channel_right [expr {$core_right - ($west_edge - $core_left)}]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $channel_left] [ord::microns_to_dbu $row3_bottom] \
  [ord::microns_to_dbu $channel_right] [ord::microns_to_dbu [expr {$row2_bottom + [lindex $row_heights 1]}]]

# Pins
# Bins enter on the west at band A's height and taps leave on the east at band B's height. APB,
# clocks, resets and scan are on the south edge, at the foot of the channel between PRIOR and STATE,
# since their nets cannot cross row 4 anywhere else.
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match s_axis_bin_* $name] && ![string match m_axis_coef_* $name]} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names [get_ports s_axis_bin_*] -region [format "left:%.2f-%.2f" {*}$band_a_range]
set_io_pin_constraint -pin_names [get_ports m_axis_coef_*] -region [format "right:%.2f-%.2f" {*}$band_b_range]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $channel_left $channel_right]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Checks
check_macros
check_supplies none
check_constrained floorplan
check_margin floorplan margin_floorplan "" data
finish_stage floorplan 2_floorplan.odb
