# Global and detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(ROUTE_STEP)

# Read the previous stage with its constraints
if {$step eq "global"} {
  read_db $flow_dir/4_5_hold_shift_fast.odb
} elseif {$step eq "detail"} {
  read_db $flow_dir/5_1_grt.odb
} else {
  utl::error FLW 50 "ROUTE_STEP must be global or detail, not $step"
}
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$step eq "global"} {
  set report $report_dir/5_1_grt.rpt
  file delete $report

  # Keep one pin on each pad port and take the pad nets out of routing
  # Each port has a pin on its pad and one on its bond pad, both TopMetal2
  # shapes that touch. The detailed router stops on a port with two pins
  # (DRT-0302), so the bond pad's pin stays and the net becomes special, so
  # that no router adds wires to it.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] < 2} {
      continue
    }
    set largest {}
    set largest_area 0
    foreach pin $pins {
      set area 0
      foreach box [$pin getBoxes] {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      }
      if {$area > $largest_area} {
        set largest $pin
        set largest_area $area
      }
    }
    foreach pin $pins {
      if {$pin ne $largest} {
        odb::dbBPin_destroy $pin
      }
    }
    [$bterm getNet] setSpecial
  }

  # Reserve routing capacity by layer
  # Metal2 and Metal3 carry most pin access, and keeping them light shortens
  # detailed routing. Adjustments of 0.65, 0.5 and 0.15 left an overflow of 60
  # where nets cross the SRAM columns on Metal3 to Metal5, and these pass.
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1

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
      utl::error FLW 52 "Global route overflows by $overflow ($title), see $::report_dir/5_1_congestion.rpt"
    }
  }
  pin_access
  route_without_overflow "Global route" -congestion_report_file $report_dir/5_1_congestion.rpt

  # Repair slew, capacitance and setup on the global routes
  # Extraction of the routed chip (run route_freeze) showed nets that the
  # placement estimate had taken as short, such as the beat signal into the
  # clock-gate enables, 1.6 ns slow, and SRAM outputs at three times their
  # load limit. Repair sees the routes here, and the nets that legalization
  # moves are routed again.
  # Slew and capacitance keep 20% in hand for sign-off's maximum RC, as in
  # placement.
  estimate_parasitics -global_routing
  set test_pins [get_ports {scan_en test_mode bist_en}]
  unset_case_analysis $test_pins
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins
  global_route -start_incremental
  detailed_placement
  route_without_overflow "Design repair" -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -sequence "sizeup,swap,buffer"
  global_route -start_incremental
  detailed_placement
  route_without_overflow "Setup repair" -end_incremental
  check_placement -verbose

  # Repair antennas on the global routes
  repair_antennas sg13g2_antennanp -iterations 5
  check_placement -verbose
  global_connect
  check_antennas -report_file $report_dir/5_1_antennas.rpt

  # Report timing on the global routes
  estimate_parasitics -global_routing
  report_corner_slack $report "Global route"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_1_setup.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_1_hold.rpt

  write_stage 5_1_grt
} else {
  set report $report_dir/5_2_route.rpt
  file delete $report

  # Fill the rows
  # Decap cells are left out, because they break the kit's rule M1.b.
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supplies

  # Route in detail
  detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1

  # Repair antennas that the routes left
  # Diodes need free sites, so the fillers come out for each round and go
  # back before the router runs again.
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $fillers
    check_placement -verbose
    global_connect
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $report_dir/5_2_antennas.rpt

  # Count the router's markers
  set markers 0
  if {[file exists $report_dir/5_2_route_drc.rpt]} {
    set file [open $report_dir/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set file [open $report w]
  puts $file "Detailed route markers $markers"
  close $file
  puts "route: $markers markers"

  write_stage 5_2_route

  # Report timing on extracted wires
  # Extraction drops the router's patches, so it follows the write.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $flow_dir/5_2_route.spef
  read_spef -corner slow $flow_dir/5_2_route.spef
  read_spef -corner fast $flow_dir/5_2_route.spef
  report_corner_slack $report "Extracted"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_2_setup.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_2_hold.rpt
  if {$markers > 0} {
    utl::error FLW 53 "Detailed routing left $markers markers, see $report_dir/5_2_route_drc.rpt"
  }
}
