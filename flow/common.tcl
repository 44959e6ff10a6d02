# Shared stage steps

# Read the slow Liberty views
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Read the SDC and stop on any message, such as a constraint that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 1 "$::sdc has [llength $misses] constraint messages:\n[join $misses \n]"
  }
}

# Stop on any endpoint that the SDC leaves unconstrained
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set file [open $report w]
  puts $file $log
  close $file
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set unconstrained 0
  if {[regexp {There (?:are|is) \d+ unconstrained endpoints?\.\n((?:  \S+\n?)+)} $log -> names]} {
    foreach name [regexp -all -inline {\S+} $names] {
      # Skip the forwarded clock's port, which carries a clock and no data
      if {$name in $clock_sources} {
        continue
      }
      utl::warn FLW 3 "Unconstrained endpoint $name"
      incr unconstrained
    }
  } elseif {[regexp {unconstrained endpoint} $log]} {
    utl::error FLW 4 "check_setup reported unconstrained endpoints in a form this step does not read, see $report"
  }
  if {$unconstrained > 0} {
    utl::error FLW 2 "$unconstrained unconstrained endpoints, listed in $report"
  }
}

# Write the stage database atomically
proc write_stage {name} {
  set path $::flow_dir/$name.odb
  write_db $path.partial
  file rename -force $path.partial $path
}

# Stop on any supply pin that no supply net reaches
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        utl::warn FLW 31 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 32 "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Reserve routing capacity by layer
# Metal2 and Metal3 carry most pin access, and keeping them light shortens
# detailed routing. Adjustments of 0.65, 0.5 and 0.15 left an overflow of 60
# where nets cross the SRAM columns on Metal3 to Metal5, and these pass.
proc set_global_routing_rules {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}

# Route globally and stop on any overflow
proc route_without_overflow {title args} {
  utl::teeStringBegin
  global_route -verbose {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> horizontal vertical overflow]} {
    utl::error FLW 51 "global_route printed no total overflow ($title)"
  }
  set file [open $::report a]
  puts $file "$title overflow $overflow (horizontal $horizontal, vertical $vertical)"
  close $file
  puts "grt: $title overflow $overflow"
  if {$overflow != 0} {
    utl::error FLW 52 "Global route overflows by $overflow ($title)"
  }
}

# Filler cells, without decaps
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Route in detail, then repair antennas in up to three rounds
# Diodes need free sites, so the fillers come out for each round and go back
# before the router runs again.
proc route_in_detail {stage} {
  set drc $::report_dir/${stage}_drc.rpt
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $::fillers
    check_placement -verbose
    global_connect
    detailed_route -output_drc $drc -verbose 1
    incr rounds
  }
  set remaining [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
  set file [open $::report a]
  puts $file "Antenna nets after $rounds rounds of repair $remaining"
  close $file
  if {$remaining > 0} {
    utl::warn FLW 55 "$remaining nets still break an antenna rule after $rounds rounds, see $::report_dir/${stage}_antennas.rpt"
  }
}

# Count the router's markers and stop on any
proc check_route_markers {stage} {
  set drc $::report_dir/${stage}_drc.rpt
  set markers 0
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set file [open $::report a]
  puts $file "Detailed route markers $markers"
  close $file
  puts "route: $markers markers"
  if {$markers > 0} {
    utl::error FLW 53 "Detailed routing left $markers markers, see $drc"
  }
}

# Extract the routed wires and read them at every corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corner_names {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# Return the extraction that a corner reads
# Where the release's settings give a corner a capacitance factor in
# spef_cap_scale, the corner reads a copy whose capacitance unit carries it.
proc corner_spef {spef corner} {
  if {![dict exists $::spef_cap_scale $corner]} {
    return $spef
  }
  set copy [file rootname $spef]_$corner.spef
  set input [open $spef]
  set output [open $copy.partial w]
  set scaled 0
  while {!$scaled && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * [dict get $::spef_cap_scale $corner]}] $unit"
      set scaled 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    file delete $copy.partial
    utl::error FLW 56 "$spef has no *C_UNIT line to scale for corner $corner"
  }
  file rename -force $copy.partial $copy
  return $copy
}

# Run a step that the release's settings add
proc run_release_step {name} {
  if {[dict exists $::release_steps $name]} {
    puts "release step $name: [dict get $::release_steps $name]"
    uplevel #0 [list source [dict get $::release_steps $name]]
  }
}
