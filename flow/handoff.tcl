# Hand-off views

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work

# Read the constraints of the release from the folder of its functional SDC
set constraints_dir [file dirname $sdc]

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

# Find the load pin of a net from which a chain of single-input cells leads to a port
proc branch_to_port {port net} {
  set target [get_full_name $net]
  set current [get_nets $port]
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers {}
    foreach pin [get_pins -of_objects $current] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 85 "Net [get_full_name $current] towards $port has [llength $drivers] drivers"
    }
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 86 "Cell [get_full_name [get_cells -of_objects [lindex $drivers 0]]] towards $port has [llength $inputs] inputs"
    }
    set input [lindex $inputs 0]
    set current [get_nets -of_objects $input]
    if {[get_full_name $current] eq $target} {
      return $input
    }
  }
  utl::error FLW 87 "No chain of single-input cells leads from $target to $port"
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
    set sdc $constraints_dir/$mode.sdc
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

    # Compare the slack of every endpoint with that of the mode's own SDC
    # Two sessions have differed in the last digit of one slack (0.1 ps in
    # mode shift), so each endpoint may differ by up to 1 ps.
    set expected [read_endpoints $work_dir/sdc/${mode}_constraints.end]
    set found [read_endpoints $work_dir/sdc/${mode}_handoff.end]
    if {[dict size $expected] == 0} {
      utl::error FLW 83 "The endpoint report of $constraints_dir/$mode.sdc lists no endpoint"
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
      utl::error FLW 84 "$sdc times [llength $differences] endpoints unlike $constraints_dir/$mode.sdc:\n  [join [lrange $differences 0 9] "\n  "]"
    }
    puts "handoff: $sdc gives the slack of $constraints_dir/$mode.sdc at all [dict size $expected] endpoints"
  }
  model {
    set corner $::env(HANDOFF_CORNER)
    puts "handoff: writing the timing model at $corner"
    read_corner $corner

    # Copy the constraints without the board driver
    # OpenSTA keeps a driving cell once it is set, and a later
    # set_input_transition or set_drive changes no delay, so the model reads
    # a copy of the constraints without their set_driving_cell lines. Its arcs then
    # start from an ideal edge on each input pin. The shipped SDC keeps the
    # driver, because it is the card's.
    set model_sdc_dir $work_dir/model_sdc
    file mkdir $model_sdc_dir
    set removed {}
    foreach path [lsort [glob $constraints_dir/*.sdc]] {
      set file [open $path]
      set lines [split [read -nonewline $file] \n]
      close $file
      set kept {}
      set number 0
      foreach line $lines {
        incr number
        if {[regexp {^\s*set_driving_cell\M} $line]} {
          if {[string index [string trimright $line] end] eq "\\"} {
            utl::error FLW 89 "$path line $number continues set_driving_cell on the next line, which this step does not take out"
          }
          lappend removed "[file tail $path] line $number"
        } else {
          lappend kept $line
        }
      }
      set file [open $model_sdc_dir/[file tail $path] w]
      puts $file [join $kept \n]
      close $file
    }
    if {[llength $removed] == 0} {
      utl::error FLW 108 "$constraints_dir holds no set_driving_cell line, so the board driver cannot be taken out of the model"
    }
    puts "handoff: board driver taken out at [join $removed {, }]"

    # Read the functional constraints on the built clock tree
    set sdc $model_sdc_dir/func.sdc
    set ::clock_tree_built 1
    read_constraints

    # Stop on any drive, driving cell or input transition left on an input
    set session_sdc $model_sdc_dir/session_$corner.sdc
    write_sdc -no_timestamp $session_sdc
    set file [open $session_sdc]
    set drives [regexp -all -inline -line {^set_(?:driving_cell|drive|input_transition)\M.*$} [read $file]]
    close $file
    if {[llength $drives] > 0} {
      utl::error FLW 109 "The model's constraints still drive [llength $drives] inputs, see $session_sdc:\n[join [lrange $drives 0 4] \n]"
    }

    # Time edge_clk as the divider's output from clk
    # write_timing_model relates an output only to clocks defined on ports, so
    # with clk_half on the multiplexer output edge_clk gets arcs from itself.
    # clk_half moves to the inputs of the register tree behind the
    # multiplexer, which moves the latency of its registers by under 2 ps,
    # and the branch to the pad becomes a data path from clk. edge_clk's own
    # clock only references the edge_data output delays, which the model sets
    # aside, and the exceptions that name clk_half end at its registers, which
    # get no arc.
    set half_pin [get_property [get_clocks clk_half] sources]
    set half_net [get_nets -of_objects $half_pin]
    set pad_branch [get_full_name [branch_to_port edge_clk $half_net]]
    set tree_pins {}
    foreach pin [get_pins -of_objects $half_net] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $pad_branch} {
        lappend tree_pins $pin
      }
    }
    if {[llength $tree_pins] == 0} {
      utl::error FLW 88 "Only the branch to edge_clk loads [get_full_name $half_net]"
    }
    delete_generated_clock [get_clocks edge_clk]
    delete_generated_clock [get_clocks clk_half]
    create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 $tree_pins
    puts "handoff: clk_half defined at [join [lmap pin $tree_pins {get_full_name $pin}] {, }], edge_clk timed from $pad_branch"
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
