# Global route with its overflow checked, for the global-route stages

# Overflow from the router's log
proc routed {name args} {
  utl::teeStringBegin
  set code [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  set out [open $::report_dir/grt_$name.rpt w]
  puts $out $log
  close $out
  if {$code} {
    stage_fail "global route ($name): $message"
    return
  }
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    puts "grt: overflow $overflow after $name"
    if {$overflow > 0} {
      stage_fail "global route ($name) leaves an overflow of $overflow"
    }
  } elseif {![string match *-end_incremental* $args]} {
    stage_fail "no overflow total in the global route report ($name)"
  }
}
