# Timing and size of the synthesized netlist
source [file join [file dirname [info script]] stage.tcl]

read_lefs
read_libs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)
read_constraints

# Size without the buffers of ABC, which the floorplan removes
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[[sta::find_liberty_cell [$master getName]] is_buffer]} {
    incr buffers
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synth: %d cells, %.0f um2 of cells and %.0f um2 of macros, besides %d buffers" \
  $cells $cell_area $macro_area $buffers]

check_constrained synth
check_margin synth margin_synth $::env(MARGIN_SYNTH_PCT) data

if {[llength $::stage_failures]} {
  exit 1
}
