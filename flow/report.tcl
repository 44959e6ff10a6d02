# Timing of one mode at one corner

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
read_db $flow_dir/$stage.odb

# Load one corner alone
# With two corners in one session, a generated clock takes the slow latency
# up to its divider at the fast corner too, which shows hold misses on
# clk_half and edge_clk that do not exist.
read_one_corner $corner
set sdc [file join [file dirname $::env(SDC)] $mode.sdc]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script

# Read the extracted wires where the stage has them
if {[file exists $flow_dir/$stage.spef]} {
  read_spef [corner_spef $flow_dir/$stage.spef $corner]
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report slack and the worst paths
set name ${stage}_${mode}_${corner}
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set line [format "%-12s %-5s %-5s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" \
  $stage $mode $corner $setup $setup_total $hold $hold_total]
puts "report: $line"
set file [open $report_dir/timing_summary.rpt a]
puts $file $line
close $file
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
  > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded \
  > $report_dir/$name.hold.rpt
utl::redirectFileBegin $report_dir/$name.clocks.rpt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
utl::redirectFileEnd
