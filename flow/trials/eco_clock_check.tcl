# The ECO stage's clock-pin slew check, run alone on a database and its slow-corner SPEF
#
# The procedures registers and clock_pins_over and the limit ::eco_clock_slew are read from
# flow/scripts/eco.tcl, so that this runs the stage's own code. From the project's root:
#   ODB=... SPEF=... openroad -exit -no_init flow/trials/eco_clock_check.tcl
# with the ECO's extraction at the slow corner (build/pet_trainer/eco_*_slow.spef) as SPEF. It prints
# the pins over the limit and exits 1 when there is one, as the stage fails.

foreach var {ODB SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($var)]} {
    puts "eco_clock_check: $var is not set"
    exit 2
  }
}

# Stage code
set file [open flow/scripts/eco.tcl]
set lines [split [read $file] "\n"]
close $file
if {![regexp -line {^set ::eco_clock_slew (\S+)$} [join $lines "\n"] -> limit]} {
  puts "eco_clock_check: no ::eco_clock_slew in flow/scripts/eco.tcl"
  exit 2
}
set ::eco_clock_slew $limit
foreach name {registers clock_pins_over} {
  set start [lsearch -glob $lines "proc $name *"]
  if {$start < 0} {
    puts "eco_clock_check: no proc $name in flow/scripts/eco.tcl"
    exit 2
  }
  set end [lsearch -start $start -exact $lines [format %c 125]]
  if {$end < 0} {
    puts "eco_clock_check: proc $name has no end in flow/scripts/eco.tcl"
    exit 2
  }
  eval [join [lrange $lines $start $end] "\n"]
}

# Design at the slow corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set over [clock_pins_over]
puts "eco_clock_check: [llength $over] register clock pins over $::eco_clock_slew ns at the slow corner"
foreach entry $over {
  puts [format "eco_clock_check:   %s %.3f ns" {*}$entry]
}
exit [expr {[llength $over] ? 1 : 0}]
