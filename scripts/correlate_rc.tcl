# Net capacitance and worst setup slack at the slow corner, estimated from the global route or extracted
#
# openroad -exit -no_init scripts/correlate_rc.tcl, run by scripts/correlate_rc.py with RC_SIDE
# (estimate or extract), RC_DATABASE, RC_LIBS, RC_SDC, RC_TABLE, RC_SUMMARY and RC_CAP_SCALE set, and
# RC_LAYER_RC (estimate) or RC_RULES and RC_SPEF (extract). RC_CAP_SCALE is the slow corner's
# capacitance factor against the rules' nominal model, as sign-off scales its extraction.

set ::rc_procs_only 1
source [file join [file dirname [info script]] fit_rc.tcl]
source [file join [file dirname [info script]] .. flow scripts corner_rc.tcl]

foreach name {RC_SIDE RC_DATABASE RC_LIBS RC_SDC RC_TABLE RC_SUMMARY RC_CAP_SCALE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set side $::env(RC_SIDE)

# Design and constraints
# The tree is built, so the SDC propagates the clocks and times the ports from the registers' mean
# arrival.
foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# Timer's net of a signal or clock net of the database
proc sta_net {db_net} {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL"} {
    error "net [$db_net getName] is not known to the timer"
  }
  return $net
}

proc wire_cap_ff {net} {
  expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}
}

proc sta_wire_caps {} {
  set caps {}
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {SIGNAL CLOCK}} {
      dict set caps [$db_net getName] [wire_cap_ff [sta_net $db_net]]
    }
  }
  return $caps
}

# Worst setup slack at the slow corner
proc write_summary {} {
  set slack [worst_slack -max]
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no timing path found"
  }
  set out [open $::env(RC_SUMMARY) w]
  puts $out "wns [format %.4f $slack]"
  puts $out "endpoint [get_full_name [[lindex $ends 0] pin]]"
  close $out
  puts "rc summary: $::env(RC_SIDE) worst setup slack [format %.3f $slack] ns"
}

if {$side eq "estimate"} {
  source_corner_rc $::env(RC_LAYER_RC) [list {} $::env(RC_CAP_SCALE)]
  if {![grt::have_routes]} {
    error "$::env(RC_DATABASE) holds no global route"
  }
  estimate_parasitics -global_routing

  # Estimated capacitance in fF, with the global route's length by layer in um and its vias, and the
  # part of that length that runs from gcell to gcell (gwire), read from the guides. The rest of
  # glength is the estimator's wire from each pin to the centre of its gcell, which it puts on the
  # layer above the pin's.
  set routing [rc_layers ROUTING]
  set cuts [rc_layers CUT]
  set columns {net type cap}
  foreach {number name} $routing {
    lappend columns glength:$name
  }
  foreach {number name} $routing {
    lappend columns gwire:$name
  }
  foreach {number name} $cuts {
    lappend columns vias:$name
  }
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "$::env(RC_DATABASE) has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "$::env(RC_DATABASE): gcell grid of [llength $grid_x] by [llength $grid_y]"
  }
  set gcell(HORIZONTAL) [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set gcell(VERTICAL) [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  foreach {number name} $routing {
    set direction($name) [[[ord::get_db_tech] findLayer $name] getDirection]
  }
  set out [open $::env(RC_TABLE) w]
  puts $out [join $columns "\t"]
  set count 0
  foreach db_net [[ord::get_db_block] getNets] {
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
      continue
    }
    set net [sta_net $db_net]
    set lengths [grt::route_layer_lengths $db_net]
    set row [list [$db_net getName] [string tolower $type] [format %.5g [wire_cap_ff $net]]]
    foreach {number name} $routing {
      lappend row [format %.4f [ord::dbu_to_microns [lindex $lengths $number]]]
    }
    # A guide covers the gcells of one straight run; its wire goes from the first gcell's centre to
    # the last one's.
    foreach {number name} $routing {
      set wire($name) 0
    }
    foreach guide [$db_net getGuides] {
      set name [[$guide getLayer] getName]
      if {![info exists wire($name)]} {
        continue
      }
      set box [$guide getBox]
      switch $direction($name) {
        HORIZONTAL { set extent [expr {[$box dx] - $gcell(HORIZONTAL)}] }
        VERTICAL { set extent [expr {[$box dy] - $gcell(VERTICAL)}] }
        default { error "layer $name has direction $direction($name)" }
      }
      if {$extent > 0} {
        set wire($name) [expr {$wire($name) + $extent}]
      }
    }
    foreach {number name} $routing {
      lappend row [format %.4f [ord::dbu_to_microns $wire($name)]]
    }
    foreach {number name} $cuts {
      lappend row [lindex $lengths $number]
    }
    puts $out [join $row "\t"]
    incr count
  }
  puts $out "# end $count"
  close $out
  puts "rc table: $count estimated nets in $::env(RC_TABLE)"
  write_summary
} elseif {$side eq "extract"} {
  foreach name {RC_RULES RC_SPEF RC_VIA_RESISTANCE} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }

  # The timer gets the SPEF of a plain extraction, its capacitance scaled through C_UNIT as sign-off
  # scales the slow corner's. Segments taken one by one, as the layer split needs, break some nets'
  # networks for the timer (7 of 501 nets of gcd lost wire capacitance). The layer table stays
  # nominal, and correlate_rc.py scales it.
  foreach {layer ohms} $::env(RC_VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(RC_SPEF).nominal
  set in [open $::env(RC_SPEF).nominal]
  set out [open $::env(RC_SPEF) w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $::env(RC_CAP_SCALE) PF"
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scaled != 1} {
    error "$::env(RC_SPEF).nominal: $scaled lines '*C_UNIT 1 PF', not one"
  }
  read_spef $::env(RC_SPEF)
  set caps [sta_wire_caps]
  write_summary

  rc_extract $::env(RC_RULES)
  rc_write_table $::env(RC_TABLE) $caps
} else {
  error "RC_SIDE is $side, not estimate or extract"
}
