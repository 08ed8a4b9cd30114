# Power grid of pet_trainer
source [file join [file dirname [info script]] stage.tcl]

read_db $::stage_dir/2_floorplan.odb
read_libs
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Sizes from the kit
# The rails take the width of the cells' own supply rails, and the TopMetal1 straps are spread
# evenly over the core on the layer's track pitch, about every 75 um.
set inverter [[lindex [[ord::get_db] getLibs] 0] findMaster sg13g2_inv_1]
set rail_width 0
foreach pin [[$inverter findMTerm VDD] getMPins] {
  foreach shape [$pin getGeometry] {
    if {[$shape getDX] == [$inverter getWidth]} {
      set rail_width [expr {max($rail_width, [$shape getDY])}]
    }
  }
}
set rail_width [ord::dbu_to_microns $rail_width]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set strap_track [ord::dbu_to_microns [[$tech findLayer TopMetal1] getPitch]]
set strap_pitch [expr {floor($core_width / ceil($core_width / 75.0) / $strap_track) * $strap_track}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Supplies
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails are joined straight to the TopMetal1 straps, since the Metal5 stripes run parallel to
# them. The stripes lie midway between rails, because one over a rail of the other net blocks that
# rail's via stack. The straps are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch [expr {8 * $row_height}] -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4 and the macros block Metal1 to
# Metal4, so Metal5 stripes cross them close enough that every pin group meets both nets.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
check_macros
check_supplies floorplan
check_constrained pdn
check_margin pdn margin_pdn "" data
finish_stage pdn 3_pdn.odb
