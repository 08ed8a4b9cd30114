# Trial, not a stage of the flow: the global route stage's netlist routed again from the start with
# other router settings, for the RC correlation (trials RC3 and RC4 in runs/rc_correlation.rst).
# RC_TRIAL_DB is the database read, RC_TRIAL_ARGS the extra global_route flags, RC_TRIAL_OUT the
# database written. It runs in the flow's environment, in a build of its own, for example:
#   RC_TRIAL_DB=.../5_grt.odb RC_TRIAL_OUT=$B/5_grt.odb RC_TRIAL_ARGS=-resistance_aware \
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$B/orfs PROJECT_DIR=$PWD \
#     RTL_DIR=$PWD/rtl NUM_CORES=1 run RUN_SCRIPT=$PWD/flow/trials/router_trial.tcl \
#     RUN_LOG_NAME_STEM=router_trial STAGE_DIR=$B
# and then scripts/correlate_rc.py --grt $B/5_grt.odb --routed <the route stage's database>.
source [file join [file dirname [info script]] .. scripts stage.tcl]
read_db $::env(RC_TRIAL_DB)
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
source_rc
set block [ord::get_db_block]
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
set start [clock seconds]
global_route {*}$::env(RC_TRIAL_ARGS) -verbose
puts "rc_trial: global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
write_db $::env(RC_TRIAL_OUT)
