# Fill, detailed route and ECO of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/5_grt.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Fill
# Fill goes in ahead of routing, which then routes around it clean.
filler_placement $::env(FILL_MASTERS)
global_connect
if {[catch {check_placement -verbose -report_file_name $::report_dir/route_check.rpt} message]} {
  stage_fail "check_placement: $message"
}

# Detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router's later iterations each take about five minutes here and had stopped gaining after
# the tenth, so it ends there. What is left is settled by the rounds below.
set route_args [list -output_drc $::report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)]
detailed_route {*}$route_args
write_db $::stage_dir/5_route_first.odb

source [file join [file dirname [info script]] route_checks.tcl]

# Antennas and markers
repair_rounds route $::env(ROUTE_ROUNDS) $::report_dir/route_drc.rpt $route_args

# Checks
set nets [antenna_nets route final]
puts "route: $nets nets break the antenna rules"
if {$nets != 0} {
  set reason [pending_reason route_antennas]
  if {$reason ne ""} {
    puts "route: antenna nets left, pending (route_antennas): $reason"
  } else {
    stage_fail "antenna rules broken on $nets nets"
  }
}
set count [markers $::report_dir/route_drc.rpt]
puts "route: $count router markers"
if {$count} {
  set reason [pending_reason route_markers]
  if {$reason ne ""} {
    puts "route: router markers left, pending (route_markers): $reason"
  } else {
    stage_fail "$count router markers, see $::report_dir/route_drc.rpt"
  }
}
check_macros
check_supplies all
finish_stage route 5_route.odb
