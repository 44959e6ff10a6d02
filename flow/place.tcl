# Repair and detailed placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $flow_dir/3_1_gpl.odb
read_libraries
read_constraints
source $rc_script
set_dont_use $dont_use
run_release_step before_repair

# Repair slew, capacitance and fanout
# The functional constraints hold the test pins at 0, which hides the 3,100
# loads of scan_en and the wide nets of test_mode and bist_en from
# repair_design, so the case analysis is lifted while it runs.
# Slew and capacitance keep 20% in hand, because sign-off's slow corner
# takes 1.12 times the extracted capacitance, and run route_grt_repair still
# had 117 outputs over their limit after extraction.
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode bist_en}]
unset_case_analysis $test_pins
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_pins

# Repair setup on the placed wires
# The edge-link pads load their drivers with about 1 ns of slew, which the pad
# turns into 3 ns of extra delay; upsizing those drivers is the main work here.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# Legalize
global_connect
detailed_placement
check_placement -verbose
check_supplies
run_release_step after_placement

# Report area, timing and setup findings
estimate_parasitics -placement
utl::redirectFileBegin $report_dir/3_2_area.rpt
report_design_area
utl::redirectFileEnd
report_worst_slack -max > $report_dir/3_2_timing.rpt
report_tns >> $report_dir/3_2_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  >> $report_dir/3_2_timing.rpt
check_constraints $report_dir/3_2_check_setup.rpt
report_worst_slack -max
report_tns

write_stage 3_2_place

# Draw the placed layout
write_def $flow_dir/3_2_place.def
exec klayout -zz -r flow/picture.py -rd def_file=$flow_dir/3_2_place.def \
  -rd png_file=$report_dir/3_2_place.png >@ stdout 2>@ stderr
