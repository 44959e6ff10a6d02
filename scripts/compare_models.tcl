# Netlist timing of the model arcs

set_thread_count $::env(THREADS)
foreach lef $::env(COMPARE_LEFS) {
  read_lef $lef
}
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design lough_pmx

# Read the functional constraints without the board driver and sign-off's extraction, and stop on any message
utl::teeStringBegin
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(COMPARE_SPEF)
set log [utl::teeStringEnd]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) (?:STA|ORD)-\d+\].*$} $log]
if {[llength $messages] > 0} {
  utl::error FLW 100 "The constraints and the SPEF gave [llength $messages] messages:\n[join [lrange $messages 0 9] \n]"
}

# Stop on any drive, driving cell or input transition left on an input
write_sdc -no_timestamp $::env(COMPARE_SESSION_SDC)
set file [open $::env(COMPARE_SESSION_SDC)]
set drives [regexp -all -inline -line {^set_(?:driving_cell|drive|input_transition)\M.*$} [read $file]]
close $file
if {[llength $drives] > 0} {
  utl::error FLW 110 "The constraints still drive [llength $drives] inputs, see $::env(COMPARE_SESSION_SDC):\n[join [lrange $drives 0 4] \n]"
}
puts "compare: no drive on any input"

# Set aside what the models leave out
# write_timing_model sets the derates and the port delays aside and counts no
# clock uncertainty, so every figure here is taken the same way. Each data
# input becomes an unclocked input at time 0, as the model session sees it.
unset_timing_derate
sta::set_use_default_arrival_clock 1
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} {
    continue
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $port
  }
  set_input_delay 0 $port
  lappend data_inputs $port
}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    unset_output_delay -clock $clock $port
  }
}

set figures [open $::env(COMPARE_FIGURES) w]
proc figure {args} {
  puts $::figures [join $args " "]
}
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Latency of each clock tree
foreach clock [all_clocks] {
  utl::teeStringBegin
  report_clock_latency -clocks $clock -digits 5
  set report [utl::teeStringEnd]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> clock_rf end_rf]} {
      set section "$clock_rf $end_rf"
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> min max]} {
      figure tree [get_name $clock] min {*}$section $min
      figure tree [get_name $clock] max {*}$section $max
    }
  }
}
puts "compare: clock trees listed"

# List the clocks, after the timing update that sets their waveforms, and the output loads
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  set is_port [expr {[llength [get_ports -quiet [get_full_name $source]]] > 0}]
  figure clock [get_name $clock] [get_full_name $source] $is_port [ns [lindex [$clock waveform] 1]]
}
foreach port [all_outputs] {
  figure load [get_full_name $port] [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
}

# Setup and hold of each data input against each clock
# The requirement at the pin is the data arrival at a register less the
# register's clock arrival, plus its setup or less its hold, the worst over
# the registers, as write_timing_model counts it.
foreach port $data_inputs {
  foreach data_rf {rise fall} {
    set requirements {}
    foreach end [find_timing_paths -${data_rf}_from $port -path_delay min_max \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end is_unconstrained] || [$end target_clk] eq "NULL"} {
        continue
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set check setup
        set requirement [expr {$arrival - $latency + [$end margin]}]
      } else {
        set check hold
        set requirement [expr {$latency - $arrival + [$end margin]}]
      }
      set clock_rf [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set key "$check [get_full_name $port] [get_name [$end target_clk]] $clock_rf $data_rf"
      if {![dict exists $requirements $key] || [dict get $requirements $key] < $requirement} {
        dict set requirements $key $requirement
      }
    }
    dict for {key requirement} $requirements {
      figure check {*}$key [ns $requirement]
    }
  }
}
puts "compare: setup and hold of [llength $data_inputs] inputs listed"

# Paths from each data input to the outputs
foreach port $data_inputs {
  foreach out_rf {rise fall} {
    foreach end [find_timing_paths -from $port -${out_rf}_to [all_outputs] -path_delay max \
                   -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
      figure through [get_full_name $port] [get_full_name [$end pin]] $out_rf [ns [$end data_arrival_time]]
    }
  }
}

# Clock to output, latest and earliest, from each clock edge
# A clock defined on an output port is forwarded, and its figures are the
# arrivals of the clock that reaches the port's driver.
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] in $outputs} {
      continue
    }
    foreach clock_rf {rise fall} edge [$clock waveform] {
      foreach delay {max min} {
        foreach out_rf {rise fall} {
          foreach end [find_timing_paths -${clock_rf}_from $clock -${out_rf}_to $port -path_delay $delay \
                         -unconstrained -group_path_count 1 -endpoint_path_count 1] {
            figure output $delay $name [get_name $clock] $clock_rf $out_rf [ns [expr {[$end data_arrival_time] - $edge}]]
          }
        }
      }
    }
  }
}
foreach name $clock_sources {
  if {$name ni $outputs} {
    continue
  }
  set drivers {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 101 "Forwarded clock port $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set clocks [get_property $driver clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 102 "[llength $clocks] clocks reach the driver of $name"
  }
  set clock [lindex $clocks 0]
  foreach out_rf {rise fall} edge [$clock waveform] {
    foreach delay {max min} {
      set arrival [get_property $driver arrival_${delay}_$out_rf]
      figure output $delay $name [get_name $clock] $out_rf $out_rf [format %.5f [expr {$arrival - $edge * 1e9}]]
    }
  }
}
close $figures
puts "compare: outputs listed"
