# Final database, DEF and netlist of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/5_eco.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Outputs
write_def $::stage_dir/6_final.def.partial
write_verilog $::stage_dir/6_final.v.partial
save_stage_db 6_final.odb
file rename -force $::stage_dir/6_final.def.partial $::stage_dir/6_final.def
file rename -force $::stage_dir/6_final.v.partial $::stage_dir/6_final.v
finish_stage final 6_final.odb
