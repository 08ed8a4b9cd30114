# Spoilt databases for the tie check of scripts/check_floorplan.tcl, from GOOD_ODB to BAD_ODB
# overloaded: one tiehi takes over the loads of another, so that it drives more than TIE_FANOUT
# buffered: a buffer stands between a tiehi and its loads, as a repair of the net as a signal would put it

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && [llength [[[$inst findITerm L_HI] getNet] getITerms]] > 5} {
    lappend ties $inst
  }
}
if {[llength $ties] < 2} {
  error "fewer than two sg13g2_tiehi cells with five loads or more in $::env(GOOD_ODB)"
}
lassign $ties first second
set net [[$first findITerm L_HI] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

switch $::env(BAD_CASE) {
  overloaded {
    foreach iterm [[[$second findITerm L_HI] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  buffered {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] tie_buffer]
    set buffered [odb::dbNet_create $block tie_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  default {
    error "unknown case '$::env(BAD_CASE)'"
  }
}
write_db $::env(BAD_ODB)
