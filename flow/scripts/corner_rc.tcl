# Layer and wire RC of each corner, from the nominal fit
# The fit matches OpenRCX's nominal rules. Sign-off scales every extracted capacitance by the corner's
# factor (1.12 at slow, 0.88 at fast) and keeps the resistance, so each corner gets the fitted
# capacitance times that factor. An empty corner name sets the value for every corner, for a session
# that has only the default one.
proc source_corner_rc {file scales} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set count 0
  foreach {corner scale} $scales {
    foreach line $lines {
      set words [regexp -inline -all {\S+} [lindex [split $line ";"] 0]]
      if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
        continue
      }
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        error "$file: unexpected line '$line'"
      }
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        set value [lindex $words [expr {$index + 1}]]
        if {![string is double -strict $value]} {
          error "$file: capacitance '$value' in '$line'"
        }
        lset words [expr {$index + 1}] [expr {$value * $scale}]
      }
      if {$corner ne ""} {
        lappend words -corner $corner
      }
      {*}$words
      incr count
    }
  }
  if {!$count} {
    error "$file holds no RC"
  }
  puts "layer RC: $count settings from [file tail $file], capacitance scaled by corner: $scales"
}
