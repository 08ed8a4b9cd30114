# Extracted parasitics of the final layout, one SPEF per corner
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(VIEWS_DB)

# Via resistance
# The platform's RC script leaves a tenth of the technology LEF's resistance on the cut layers of the
# database, and OpenRCX takes it from there, so the LEF's values are set back first.
set in [open $::env(TECH_LEF)]
set lines [split [read $in] "\n"]
close $in
set tech [ord::get_db_tech]
set layer ""
set cut 0
set cuts {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    lappend cuts "$layer $ohms"
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
if {![llength $cuts]} {
  error "no cut-layer resistance in $::env(TECH_LEF)"
}
puts "Via resistance (ohm per cut): [join $cuts {, }]"

# Extraction with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views_dir/pet_trainer_nominal.spef
write_spef $nominal

# Corners
# The rules give one nominal result. Each corner scales its capacitance through the SPEF's C_UNIT,
# as sign-off does, and leaves resistance as extracted.
foreach {corner scale} $::env(VIEWS_CAP_SCALE) {
  set in [open $nominal]
  set spef $views_dir/pet_trainer_$corner.spef
  set out [open $spef.partial w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "$nominal has '$line' where *C_UNIT 1 PF is expected"
      }
      puts $out "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $out $line
  }
  if {!$scaled} {
    error "$nominal has no *C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $spef.partial $spef
  puts "$corner: capacitance scaled by $scale in $spef"
}
file delete $nominal
