# Clock insertion delay, skew and clock-pin slew of every clock, per corner
#
# A stage session sources this for clock_report STAGE FILE SLEW_LIMIT_NS ?CORNERS?. Alone, from the
# project's root: openroad -exit -no_init -threads 2 scripts/clock_report.tcl, with ODB, SDC, OUT and
# LIBS_<CORNER> and SPEF_<CORNER> for each corner, and optionally SLEW_LIMIT_NS (0.150) and
# REPORT_CORNERS. It exits 1 when a clock pin is over the limit at any reported corner.

proc clock_report {stage file limit {corners {}}} {
  if {![string is double -strict $limit] || $limit <= 0} {
    error "clock_report: slew limit '$limit' is not a positive number of ns"
  }

  # Corners
  set loaded [sta::scenes]
  if {![llength $corners]} {
    set corners $loaded
  }
  if {![llength $corners]} {
    error "clock_report: no corner is loaded"
  }
  foreach corner $corners {
    if {[sta::find_scene $corner] eq "NULL"} {
      error "clock_report: corner $corner is not loaded (loaded: $loaded)"
    }
  }

  # Clocks
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks [get_name $clock]
    }
  }
  if {![llength $clocks]} {
    error "clock_report: the constraints define no clock"
  }

  # Latest rising arrival of each clock pin
  # The timer keeps one tag per corner, clock edge and exception state, so the latest one counts.
  # These are late arrivals with the SDC's late derate, about 5% above a mean taken midway between
  # early and late. A tag that is not propagated means a latency or an ideal network still holds.
  worst_slack -max
  set edge_times {}
  foreach clock $clocks {
    foreach source {rise fall} {
      dict set edge_times $clock $source [[sta::find_clock $clock] time $source]
    }
  }
  set arrivals {}
  set ideal {}
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    dict set registers $name [list $pin $macro]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> corner clock edge kind]} {
        continue
      }
      if {$kind ne "prop"} {
        dict set ideal $name "$clock $corner"
        continue
      }
      if {![dict exists $edge_times $clock]} {
        continue
      }
      set source [expr {$edge eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [dict get $edge_times $clock $source]) * 1e9}]
      set key [list $clock $corner $name]
      if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
        dict set arrivals $key $time
      }
    }
    $paths finish
  }
  if {[dict size $ideal]} {
    set example [lindex [dict keys $ideal] 0]
    error "clock_report: [dict size $ideal] clock pins see an ideal clock, among them $example ([dict get $ideal $example])"
  }

  # Pins of each clock
  # Every pin that the constraints place in a clock's domain must show its arrival, and so must every
  # pin that the clock reaches at some corner.
  set members {}
  foreach clock $clocks {
    dict set members $clock {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      dict set members $clock [get_full_name $pin] 1
    }
  }
  dict for {key time} $arrivals {
    lassign $key clock corner name
    if {[dict exists $members $clock]} {
      dict set members $clock $name 1
    }
  }

  # Report
  set lines [list "# Clock report of $stage, written by scripts/clock_report.tcl"]
  set over_pins {}
  foreach clock $clocks {
    set names [dict keys [dict get $members $clock]]
    if {![llength $names]} {
      error "clock_report: clock $clock reaches no register or macro clock pin"
    }
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      set flops {}
      set srams {}
      foreach name $names {
        if {![dict exists $arrivals [list $clock $corner $name]]} {
          error "clock_report: no arrival of $clock at $name at the $corner corner"
        }
        lassign [dict get $registers $name] pin macro
        set slews {}
        foreach transition {rise fall} {
          set text [[lindex [$pin vertices] 0] slew_scenes_string $transition [list $scene] max false 6]
          if {![string is double -strict $text] || ![string is double -strict [set seconds [sta::time_ui_sta $text]]] \
                || $seconds <= 0 || $seconds > 1e-6} {
            error "clock_report: no $transition slew at $name at the $corner corner (read '$text')"
          }
          lappend slews [expr {$seconds * 1e9}]
        }
        set entry [list $name [dict get $arrivals [list $clock $corner $name]] {*}$slews]
        if {$macro} {
          lappend srams $entry
        } else {
          lappend flops $entry
        }
        # Sign-off judges the register pins; the SRAMs' slew is reported beside them
        if {!$macro && max([lindex $slews 0], [lindex $slews 1]) > $limit} {
          dict set over_pins $name 1
        }
      }
      if {![llength $flops]} {
        error "clock_report: clock $clock reaches no register clock pin at the $corner corner"
      }

      # Registers
      set by_arrival [lsort -real -index 1 $flops]
      set early [lindex $by_arrival 0]
      set late [lindex $by_arrival end]
      set sum 0.0
      foreach entry $flops {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set mean [expr {$sum / [llength $flops]}]
      set rise [lindex [lsort -real -decreasing -index 2 $flops] 0]
      set fall [lindex [lsort -real -decreasing -index 3 $flops] 0]
      set over [llength [lmap entry $flops {
        if {max([lindex $entry 2], [lindex $entry 3]) <= $limit} continue
        set entry
      }]]
      set line [format "stage=%s clock=%s corner=%s pins=%d insertion_min_ns=%.4f insertion_mean_ns=%.4f insertion_max_ns=%.4f skew_ns=%.4f early_pin=%s late_pin=%s slew_rise_ns=%.4f slew_rise_pin=%s slew_fall_ns=%.4f slew_fall_pin=%s slew_limit_ns=%.4f over=%d" \
        $stage $clock $corner [llength $flops] [lindex $early 1] $mean [lindex $late 1] \
        [expr {[lindex $late 1] - [lindex $early 1]}] [lindex $early 0] [lindex $late 0] \
        [lindex $rise 2] [lindex $rise 0] [lindex $fall 3] [lindex $fall 0] $limit $over]

      # SRAMs
      # Their advance is the mean register arrival less their own, so a positive advance is early.
      if {[llength $srams]} {
        set by_arrival [lsort -real -index 1 $srams]
        set first [lindex $by_arrival 0]
        set last [lindex $by_arrival end]
        set worst ""
        set sram_over 0
        foreach entry $srams {
          set slew [expr {max([lindex $entry 2], [lindex $entry 3])}]
          if {$worst eq "" || $slew > [lindex $worst 1]} {
            set worst [list [lindex $entry 0] $slew]
          }
          if {$slew > $limit} {
            incr sram_over
          }
        }
        append line [format " sram_pins=%d sram_insertion_min_ns=%.4f sram_insertion_max_ns=%.4f sram_advance_min_ns=%.4f sram_advance_max_ns=%.4f sram_late_pin=%s sram_slew_ns=%.4f sram_slew_pin=%s sram_over=%d" \
          [llength $srams] [lindex $first 1] [lindex $last 1] [expr {$mean - [lindex $last 1]}] \
          [expr {$mean - [lindex $first 1]}] [lindex $last 0] \
          [lindex $worst 1] [lindex $worst 0] $sram_over]
      } else {
        append line " sram_pins=0 sram_insertion_min_ns=- sram_insertion_max_ns=- sram_advance_min_ns=- sram_advance_max_ns=- sram_late_pin=- sram_slew_ns=- sram_slew_pin=- sram_over=0"
      }
      lappend lines $line
      puts [format "clock_report: %s at %s: insertion %.3f to %.3f ns, skew %.3f ns, worst slew %.3f ns, %d of %d register pins over %.3f ns" \
        $clock $corner [lindex $early 1] [lindex $late 1] [expr {[lindex $late 1] - [lindex $early 1]}] \
        [expr {max([lindex $rise 2], [lindex $fall 3])}] $over [llength $flops] $limit]
    }
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  return [dict size $over_pins]
}

# Standalone run on a routed database with extracted parasitics
if {[ord::get_db_block] eq "NULL"} {
  foreach name {ODB SDC OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corners [lsort [lmap name [array names ::env LIBS_*] { string tolower [string range $name 5 end] }]]
  if {![llength $corners]} {
    error "no LIBS_<CORNER> is set"
  }
  foreach corner $corners {
    set upper [string toupper $corner]
    if {![info exists ::env(SPEF_$upper)]} {
      error "SPEF_$upper is not set"
    }
    foreach path [concat $::env(LIBS_$upper) [list $::env(SPEF_$upper)]] {
      if {![file readable $path]} {
        error "$path is missing"
      }
    }
  }
  foreach path [list $::env(ODB) $::env(SDC)] {
    if {![file readable $path]} {
      error "$path is missing"
    }
  }

  # SPEF headers
  # The SPEF's own hierarchy divider must be set before it is read, or its names match nothing and no
  # net is annotated. The name map also tells whether the escaped slashes that the tree builder puts
  # in its buffer and net names were kept.
  set dividers {}
  set plain 0
  foreach corner $corners {
    set spef $::env(SPEF_[string toupper $corner])
    set in [open $spef]
    set divider ""
    set escaped 0
    while {[gets $in line] >= 0 && ![regexp {^\*(D_NET|PORTS|POWER_NETS|GROUND_NETS)\s} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
      if {[string first "\\/" $line] >= 0} {
        set escaped 1
      }
    }
    close $in
    if {$divider eq ""} {
      error "$spef has no *DIVIDER line in its header"
    }
    dict set dividers $corner $divider
    if {!$escaped} {
      set plain 1
    }
  }

  # Design and corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ODB)

  # An extraction of the exported layout writes the tree's names with plain slashes, so they are
  # renamed to match, in this session only.
  if {$plain} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$object getName] / name] && ![$object rename $name]} {
        error "[$object getName] cannot be renamed $name"
      }
    }
  }

  # Parasitics
  foreach corner $corners {
    sta::set_path_divider [dict get $dividers $corner]
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    sta::set_path_divider /
  }

  # Constraints with the tree built
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Every clock net and every net to a clock pin carries extracted wire capacitance at every corner
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets [get_full_name $net] $net
    }
  }
  foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set net [[$pins next] net]
      if {$net ne "NULL" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        dict set nets [get_full_name $net] $net
      }
    }
    $pins finish
  }

  # A net with its driver alone has no wire, and the extraction writes nothing for it. The clock-tap
  # step leaves such nets where it moves every register off a leaf buffer (W7: the tree leaves of
  # four of u_coef_writer's gate copies). They are listed and kept out of the parasitics check, but a
  # net with a load or a wire must still carry parasitics.
  set unloaded {}
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]] || [$db_net getWire] ne "NULL"} {
      continue
    }
    set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {![llength $loads]} {
      lappend unloaded $name
    }
  }
  foreach name $unloaded {
    dict unset nets $name
    puts "clock_report: $name drives no pin and has no wire, no parasitics expected"
  }
  puts "clock_report: [dict size $nets] clock nets to check for parasitics, [llength $unloaded] without loads left out"
  foreach corner $corners {
    set bare [lmap name [dict keys $nets] {
      if {[[dict get $nets $name] wire_capacitance [sta::find_scene $corner] max] > 0} continue
      set name
    }]
    if {[llength $bare]} {
      error "[llength $bare] clock nets carry no parasitics at the $corner corner, among them [lindex $bare 0]"
    }
  }

  set limit [expr {[info exists ::env(SLEW_LIMIT_NS)] ? $::env(SLEW_LIMIT_NS) : 0.150}]
  set report_corners [expr {[info exists ::env(REPORT_CORNERS)] ? $::env(REPORT_CORNERS) : $corners}]
  set stage [file rootname [file tail $::env(ODB)]]
  set over [clock_report $stage $::env(OUT) $limit $report_corners]
  if {$over} {
    puts "CLOCK SLEW FAIL: $over clock pins over $limit ns at [join $report_corners {, }]"
    exit 1
  }
  puts "CLOCK SLEW PASS: no clock pin over $limit ns at [join $report_corners {, }]"
}
