# Router markers and antenna nets, for the route and ECO stages

# Router markers from its report, with the nets named in each
proc markers {report} {
  set ::marker_nets {}
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set text [read $in]
  close $in
  foreach {- names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source $names {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        lappend ::marker_nets $name
      }
    }
  }
  set ::marker_nets [lsort -unique $::marker_nets]
  regexp -all {violation type} $text
}

proc antenna_nets {stage round} {
  utl::teeStringBegin
  check_antennas -report_file $::report_dir/${stage}_antennas_$round.rpt
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    stage_fail "no antenna count in check_antennas's report"
    return -1
  }
  return $nets
}

# Antenna and marker rounds
# Each round puts diodes where the routed nets break the antenna rules, and takes the wires off the
# nets at each router marker, then routes again. A marker the router keeps through its own
# iterations usually clears once its nets are routed afresh. Returns the number of rounds that routed.
proc repair_rounds {stage rounds drc_report route_args} {
  set routed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [antenna_nets $stage $round]
    set count [markers $drc_report]
    puts "$stage: round $round starts with $nets antenna nets and $count router markers"
    if {$nets <= 0 && $count == 0} {
      break
    }
    if {$nets > 0} {
      remove_fillers
      repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
      detailed_placement
      filler_placement $::env(FILL_MASTERS)
      global_connect
    }
    puts "$stage: taking the wires off [llength $::marker_nets] nets at the markers"
    foreach name $::marker_nets {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route {*}$route_args
    incr routed
  }
  return $routed
}
