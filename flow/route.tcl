# Global and detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(ROUTE_STEP)

# Read the previous stage with its constraints
if {$step eq "global"} {
  read_db $flow_dir/4_1_cts.odb
} elseif {$step eq "detail"} {
  read_db $flow_dir/5_5_hold_shift_fast.odb
} else {
  utl::error FLW 50 "ROUTE_STEP must be global or detail, not $step"
}
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_global_routing_rules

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
    if {[llength $pins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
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
  set report $report_dir/5_6_route.rpt
  file delete $report

  # Fill the rows
  # Decap cells are left out, because they break the kit's rule M1.b.
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supplies

  # Route in detail and repair antennas
  route_in_detail 5_6_route
  write_stage 5_6_route

  # Report timing on extracted wires
  # Extraction drops the router's patches, so it follows the write.
  extract_corners $flow_dir/5_6_route.spef
  report_corner_slack $report "Extracted"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_6_setup.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/5_6_hold.rpt
  check_route_markers 5_6_route
}
