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
