# Hold repair

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(HOLD_STEP)

# Pick the database, corners and constraints of the step
# Functional hold is repaired one corner a session, slow first for the SRAM
# inputs, then fast. Shift hold has no divided clock, so both corners load.
switch -- $step {
  slow {
    set input 4_1_cts
    set output 4_2_hold_slow
    set corners slow
    set sdc constraints/func.sdc
  }
  fast {
    set input 4_2_hold_slow
    set output 4_3_hold_fast
    set corners fast
    set sdc constraints/func.sdc
  }
  shift {
    set input 4_3_hold_fast
    set output 4_4_hold_shift
    set corners {slow fast}
    set sdc constraints/shift.sdc
  }
  default {
    utl::error FLW 60 "HOLD_STEP must be slow, fast or shift, not $step"
  }
}
read_db $flow_dir/$input.odb
if {[llength $corners] == 1} {
  read_one_corner $corners
} else {
  read_corner_libraries
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set report $report_dir/$output.rpt
file delete $report
estimate_parasitics -placement
report_corner_slack $report "Before repair" $corners

# Repair the scan enable tree and the shift and capture paths
# scan_en is free in shift mode, so its net and the capture paths between
# the multiplexed clock trees are repaired here and not in the functional
# steps.
if {$step eq "shift"} {
  repair_design
  repair_timing -setup
}

# Repair hold with 50 ps kept for the extracted wires
repair_timing -hold -hold_margin 0.05

# Recover setup at the slow corner without removing hold cells
if {$step eq "slow"} {
  repair_timing -setup -sequence "sizeup,swap"
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing after repair
estimate_parasitics -placement
report_corner_slack $report "After repair" $corners
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $report_dir/${output}_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  >> $report_dir/${output}_paths.rpt
check_constraints $report_dir/${output}_check_setup.rpt

write_stage $output
