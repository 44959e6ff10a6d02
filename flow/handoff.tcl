# Hand-off views

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work

read_db $flow_dir/6_final.odb

# Write a file under a temporary name and move it into place
proc write_view {command path} {
  {*}$command $path.partial
  file rename -force $path.partial $path
  puts "handoff: wrote $path ([file size $path] bytes)"
}

# Liberty views of one corner
# The SRAM views are run-time copies with a corrected A_DOUT load limit, the
# same correction that the flow makes to its slow and fast views.
proc read_corner {corner} {
  set kit $::kit
  switch -- $corner {
    slow_1p08V_125C {
      set libs [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $::work_dir/views/${::sram_master}_slow_1p08V_125C.lib]
    }
    typ_1p20V_25C {
      set libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $::work_dir/views/${::sram_master}_typ_1p20V_25C.lib]
    }
    fast_1p32V_m40C {
      set libs [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $::work_dir/views/${::sram_master}_fast_1p32V_m55C.lib]
    }
    default {
      utl::error FLW 80 "Unknown corner $corner"
    }
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      utl::error FLW 81 "Liberty view $lib of corner $corner is missing"
    }
    read_liberty $lib
  }
}

# Write the slack of every endpoint in setup and hold, without parasitics
proc write_endpoints {path} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $path
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 >> $path
}

# Read an endpoint report into a dictionary of slack by group and endpoint
proc read_endpoints {path} {
  set file [open $path]
  set slacks {}
  set group ""
  foreach line [split [read $file] \n] {
    if {[regexp {^(max|min)_delay/\S+ group (\S+)} $line -> delay name]} {
      set group $delay/$name
    } elseif {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
      dict set slacks "$group $pin" $slack
    }
  }
  close $file
  return $slacks
}

switch -- $step {
  netlist {
    # Write the netlists without and with supply connections
    write_view write_verilog $handoff_dir/netlist/lough_pmx.v
    write_view {write_verilog -include_pwr_gnd} $handoff_dir/netlist/lough_pmx_pg.v

    # Write the abstract
    # Every layer that the chip uses is blocked over the whole die, so that no
    # route of the level above crosses the pad ring or the core.
    write_view {write_abstract_lef -bloat_occupied_layers} $handoff_dir/lef/lough_pmx.lef
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    puts "handoff: writing the constraints of mode $mode"
    read_corner slow_1p08V_125C

    # Read the constraints as sign-off does, on the built clock tree
    set sdc constraints/$mode.sdc
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_view {write_sdc -no_timestamp -digits 4} $work_dir/sdc/$mode.sdc
    write_endpoints $work_dir/sdc/${mode}_constraints.end
  }
  check_sdc {
    set mode $::env(HANDOFF_MODE)
    puts "handoff: timing the written constraints of mode $mode"
    read_corner slow_1p08V_125C

    # Read the written SDC, which stops on any constraint message
    set sdc $handoff_dir/sdc/lough_pmx_$mode.sdc
    read_constraints
    write_endpoints $work_dir/sdc/${mode}_handoff.end

    # Compare the slack of every endpoint with that of constraints/$mode.sdc
    # Two sessions have differed in the last digit of one slack (0.1 ps in
    # mode shift), so each endpoint may differ by up to 1 ps.
    set expected [read_endpoints $work_dir/sdc/${mode}_constraints.end]
    set found [read_endpoints $work_dir/sdc/${mode}_handoff.end]
    if {[dict size $expected] == 0} {
      utl::error FLW 83 "The endpoint report of constraints/$mode.sdc lists no endpoint"
    }
    set differences {}
    dict for {endpoint slack} $expected {
      if {![dict exists $found $endpoint]} {
        lappend differences "$endpoint is not timed by the written SDC"
      } elseif {abs([dict get $found $endpoint] - $slack) > 0.001} {
        lappend differences "$endpoint slack [dict get $found $endpoint] against $slack"
      }
    }
    dict for {endpoint slack} $found {
      if {![dict exists $expected $endpoint]} {
        lappend differences "$endpoint is timed only by the written SDC"
      }
    }
    if {[llength $differences] > 0} {
      utl::error FLW 84 "$sdc times [llength $differences] endpoints unlike constraints/$mode.sdc:\n  [join [lrange $differences 0 9] "\n  "]"
    }
    puts "handoff: $sdc gives the slack of constraints/$mode.sdc at all [dict size $expected] endpoints"
  }
  model {
    set corner $::env(HANDOFF_CORNER)
    puts "handoff: writing the timing model at $corner"
    read_corner $corner

    # Read the functional constraints on the built clock tree
    set sdc constraints/func.sdc
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    # Read sign-off's extraction of the corner
    set spef $handoff_dir/spef/lough_pmx_$corner.spef
    read_spef $spef

    write_view [list write_timing_model -library_name lough_pmx_$corner -cell_name lough_pmx] \
      $handoff_dir/lib/lough_pmx_$corner.lib
  }
  default {
    utl::error FLW 82 "HANDOFF_STEP must be netlist, sdc, check_sdc or model, not $step"
  }
}
