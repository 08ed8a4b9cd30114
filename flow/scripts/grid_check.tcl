# Power grid check of one supply net on a saved database, started by start_grid_checks in stage.tcl
read_db $::env(GRID_DATABASE)
if {[catch {check_power_grid -net $::env(GRID_NET) -error_file $::env(GRID_REPORT)} message]} {
  puts "FAIL: power grid of $::env(GRID_NET): $message"
  exit 1
}
