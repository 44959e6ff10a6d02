# Final database

source flow/settings.tcl
source flow/common.tcl
source flow/ring.tcl
set_thread_count $threads

# Read the ECO's database, or that of a release's own stage after it
set input 6_1_eco
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(FINISH_INPUT)
}
read_db $flow_dir/$input.odb
read_libraries
set block [ord::get_db_block]

# Space the core ring's TopMetal2 lines for the wide-line rule
trim_wide_spacing $block

# Check placement and supplies once more
check_placement -verbose
global_connect
check_supplies

# Count cells without fill
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[string match CORE* [$master getType]]} {
    incr cells
  }
}
utl::redirectFileBegin $report_dir/6_final_area.rpt
report_design_area
puts "Standard cells $cells, filler cells $fillers"
utl::redirectFileEnd
puts "finish: $cells standard cells, $fillers filler cells"

write_stage 6_final
write_def $flow_dir/6_final.def

# Write the final netlist for simulation and hand-off
write_verilog $flow_dir/6_final.v.partial
file rename -force $flow_dir/6_final.v.partial $flow_dir/6_final.v

# Draw the final layout
exec klayout -zz -r flow/picture.py -rd def_file=$flow_dir/6_final.def \
  -rd png_file=$report_dir/6_final.png >@ stdout 2>@ stderr
