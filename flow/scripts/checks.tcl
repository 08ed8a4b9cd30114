# Closing checks of the placed or the stitched database, for a flow run with STAGE_CHECKS=apart
source [file join [file dirname [info script]] stage.tcl]

set stage $::env(CHECK_STAGE)
set databases {place 4_place.odb scan 4_scan.odb}
if {![dict exists $databases $stage]} {
  error "no closing checks for stage '$stage'"
}
set database $::stage_dir/[dict get $databases $stage]
read_db $database
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
source_rc

closing_checks $stage margin_place $::env(MARGIN_PLACE_PCT) $database

if {[llength $::stage_failures]} {
  puts "$stage checks failed ([llength $::stage_failures])"
  foreach failure $::stage_failures {
    puts "  $failure"
  }
  exit 1
}
puts "$stage checks passed: $database"
