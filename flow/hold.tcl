# Hold repair on the global routes

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(HOLD_STEP)

# Pick the database, corner, constraints and margin of the step
# Hold is repaired after every setup and electrical repair of the global
# routes, which undid it when it came first (run route_margins). It is
# repaired one corner a session, because with two corners loaded clk_half
# takes the slow latency up to its divider at the fast corner too. With
# 50 ps kept on placement estimates, extraction (run route_freeze) still
# showed hold misses of up to 226 ps at the slow corner into clk_half and the
# SRAM inputs, so the slow steps keep 250 ps. Their cells also cover the
# fast corner's misses on those paths, while 250 ps at the fast corner asked
# for about 2,500 hold cells, so the fast steps keep 50 ps.
switch -- $step {
  slow {
    set input 5_1_grt
    set output 5_2_hold_slow
    set corner slow
    set sdc constraints/func.sdc
    set hold_margin 0.25
  }
  shift_slow {
    set input 5_2_hold_slow
    set output 5_3_hold_shift_slow
    set corner slow
    set sdc constraints/shift.sdc
    set hold_margin 0.25
  }
  fast {
    set input 5_3_hold_shift_slow
    set output 5_4_hold_fast
    set corner fast
    set sdc constraints/func.sdc
    set hold_margin 0.05
  }
  shift_fast {
    set input 5_4_hold_fast
    set output 5_5_hold_shift_fast
    set corner fast
    set sdc constraints/shift.sdc
    set hold_margin 0.05
  }
  default {
    utl::error FLW 60 "HOLD_STEP must be slow, shift_slow, fast or shift_fast, not $step"
  }
}
read_db $flow_dir/$input.odb
read_one_corner $corner

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set report $report_dir/$output.rpt
file delete $report
estimate_parasitics -global_routing
report_corner_slack $report "Before repair" $corner

# Ask 0.1 ns more hold at the scan inputs
# Their capture registers sit behind the test multiplexers' subtrees, whose
# routed clock wires made the fast corner 0.11 ns worse than this estimate in
# run route_grt_repair. The sign-off constraints keep their own budget.
if {$step eq "shift_fast"} {
  set_input_delay -clock clk -min -0.1 [get_ports {pat_data[*]}]
}

# Keep the global routes of untouched nets
set_global_routing_rules
global_route -start_incremental

# Repair the scan enable tree and the shift and capture paths
# scan_en is free in shift mode, so its net and the capture paths between
# the multiplexed clock trees are repaired here and not in the functional
# steps.
if {$step eq "shift_slow"} {
  repair_design
  repair_timing -setup
}

# Repair hold
repair_timing -hold -hold_margin $hold_margin

# Recover setup at the slow corner without removing hold cells
if {$step eq "slow"} {
  repair_timing -setup -sequence "sizeup,swap"
}

# Legalize and route the changed nets
detailed_placement
check_placement -verbose
route_without_overflow "Hold repair" -end_incremental
global_connect
check_supplies

# Report timing after repair
estimate_parasitics -global_routing
report_corner_slack $report "After repair" $corner
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $report_dir/${output}_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  >> $report_dir/${output}_paths.rpt
check_constraints $report_dir/${output}_check_setup.rpt

write_stage $output
