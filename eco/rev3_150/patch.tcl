# Release 2.2 hold and SRAM input antennas on the routed database

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/jumpers.tcl
set_thread_count $threads
set output 6_1_patch
set report $report_dir/$output.rpt
file mkdir $report_dir
close [open $report w]
set touched_nets {}
set rerouted {}

# Load the fast corner alone
# The ECO leaves out hold into clk_half and edge_clk, because with three
# corners loaded they take the slow latency up to the divider. Release 2.2's
# first sign-off of this layout then found six endpoints from channel_mask
# into out_data short by up to 0.189 ns at the fast corner and 0.018 ns at
# the typical one, so hold is repaired here on the extracted routes with one
# corner loaded, before the jumpers.
read_db $flow_dir/6_1_eco.odb
read_one_corner fast
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_global_routing_rules
set block [ord::get_db_block]

# Extract the ECO's routes in a session of their own
# Extraction rewrites the wires' jogs to off-grid pins as diagonal segments,
# which the detailed router later in this session cannot read back
# (DRT-1010).
set spef $flow_dir/${output}_before.spef
exec env EXTRACT_ODB=$flow_dir/6_1_eco.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit eco/rev3_150/extract.tcl >@ stdout 2>@ stderr
foreach corner $::corner_names {
  read_spef -corner $corner [corner_spef $spef $corner]
}
report_corner_slack $report "Extracted before repair"

# Repair hold with every other cell locked
remove_fillers
set existing {}
set locked {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the nets of the new cells
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched_nets [$net getName] 1
    lappend rerouted $net
  }
}
set file [open $report a]
puts $file "Hold cells added $added, nets routed again [llength $rerouted]"
close $file
puts "patch: $added hold cells added, [llength $rerouted] nets to route again"
route_without_overflow "Hold repair" -end_incremental
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Find the SRAM inputs whose route and own ratio together pass 200
set over [sram_inputs_over 200 $output]

# Lift the routes of those nets off their SRAM pins
# The nets keep their global routes, and only the guides at the pins move.
foreach {net pins reason} $over {
  jumper_net $net $pins "SRAM input, $reason"
}

# Route in detail, and add jumpers where the flow's check finds a violation
route_with_jumpers $output

write_stage $output

# Report hold on the new routes
# Extraction drops the router's patches, so it follows the write.
extract_corners $flow_dir/${output}_after.spef
report_corner_slack $report "Extracted after repair"
