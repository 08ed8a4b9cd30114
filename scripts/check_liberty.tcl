# Flat timing of the routed block at one corner, run by scripts/check_liberty.py

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {LIBS NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design pet_trainer
} message]} {
  fail $message
}

# Constraints
# The model is measured at the block's pins, so the clock ports have no driving cell, and port
# delays, derates and clock latencies stay out as write_timing_model leaves them out. Drivers on data
# inputs, loads, case analysis and exceptions are the SDC's.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
  set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
  }
}
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_latency} {
  rename $command ${command}_sdc
  proc $command {args} {}
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate set_clock_latency} {
  rename $command {}
  rename ${command}_sdc $command
}
if {![llength [all_clocks]]} {
  fail "$::env(SDC) creates no clock"
}

# Parasitics
# They are read after the SDC, since OpenSTA times a load set later without them. Only a driver
# whose net reaches no load may go without parasitics: an unused input port, or a cell output left
# on a net of its own (the clock-tap step can empty a leaf buffer of a gated tree), which has no
# wire to extract.
if {[catch {read_spef $::env(SPEF)} message]} {
  fail $message
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary:\n$annotation"
}
if {$partial != 0} {
  fail "$partial drivers are partly annotated"
}
set section ""
set listed 0
set unloaded_ports 0
set unloaded_outputs {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set pin [sta::get_port_pin $port]
      incr unloaded_ports
    } elseif {$port eq "" && [llength [set pin [get_pins -quiet $name]]] == 1} {
      lappend unloaded_outputs $name
    } else {
      fail "driver $name has no parasitics"
    }
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      if {[[$loads next] is_load]} {
        fail "driver $name has loads but no parasitics"
      }
    }
    $loads finish
  }
}
if {$listed != $unannotated} {
  fail "$unannotated unannotated drivers reported, $listed listed"
}
puts "parasitics: every driver annotated but $unloaded_ports unloaded input ports and\
  [llength $unloaded_outputs] cell outputs without loads"
foreach name $unloaded_outputs {
  puts "  no load: $name"
}

set out [open $::env(OUT).partial w]
proc emit {args} {
  puts $::out [join $args "\t"]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
proc clock_port {clock} {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock [get_name $clock] has [llength $sources] source pins"
  }
  get_full_name [lindex $sources 0]
}

# Input setup and hold
# Each input arrives at time 0 on its own, as in the model. A setup figure is the data arrival less
# the capture clock's arrival plus the library's setup time, a hold figure the clock's arrival less
# the data arrival plus the hold time, and the worst endpoint counts.
sta::set_use_default_arrival_clock 1
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set_input_delay 0 $port
  foreach rf {rise fall} {
    foreach {kind side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 4] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          continue
        }
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        set key [list [clock_port [$edge clock]] [$edge transition]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key clock edge
        emit $kind $name $clock [expr {$edge eq "^" ? "rise" : "fall"}] $rf [ns $value] -
      }
    }
  }
  unset_input_delay $port
}
sta::set_use_default_arrival_clock 0

# Clock to output
# The latest arrival at each output from each clock edge, with the SDC's load on the port
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
  foreach clock [all_clocks] {
    set waveform [$clock waveform]
    foreach edge {rise fall} edge_time $waveform {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay max -unconstrained \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          emit clock_to_output $name [clock_port $clock] $edge $rf [ns [expr {[$end data_arrival_time] - $edge_time}]] $load
        }
      }
    }
  }
}

close $out
file rename -force $::env(OUT).partial $::env(OUT)
puts "flat figures written to $::env(OUT)"
