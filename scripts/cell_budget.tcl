# Instances of a netlist or database, one line each: name, master, master type, area in um2, first
# input net, first output net

set out [open $::env(CELL_TABLE) w]
if {$::env(CELL_SOURCE) eq "netlist"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(ODB)
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set nets {- -}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side [expr {[$iterm isInputSignal] ? 0 : ([$iterm isOutputSignal] ? 1 : -1)}]
    if {$side >= 0 && [lindex $nets $side] eq "-"} {
      lset nets $side [$net getName]
    }
  }
  puts $out [join [list [$inst getName] [$master getName] [$master getType] [format %.4f $area] {*}$nets] "\t"]
}
puts $out "# end [llength [[ord::get_db_block] getInsts]]"
close $out
