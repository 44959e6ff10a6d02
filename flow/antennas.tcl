# SRAM input antennas on the routed database

# The stricter antenna deck of the kit counts the metal inside the SRAMs,
# which the flow's check does not read: an SRAM input's figure in the deck is
# the flow's cumulative ratio of its net plus the pin's own ratio in the
# SRAM's LEF, within 0.5 (runs/metal_deck.rst). This stage lifts the route of
# every SRAM input whose two ratios together pass sram_antenna_aim off its
# pin onto a jumper, routes those nets again in detail and checks every SRAM
# input again on the new routes. It adds, moves and removes no cell, so only
# metal and vias change: those of the jumpered nets, and those of the nets
# near them that the detailed router takes up and routes again, clock nets
# among them.

source flow/settings.tcl
source flow/common.tcl
source flow/jumpers.tcl
set_thread_count $threads
set output 6_1_antennas
set report $report_dir/$output.rpt
file mkdir $report_dir
close [open $report w]
set touched_nets {}
set rerouted {}

# Aim 5 below the deck's limit of 200
# The margin covers the 0.5 by which the two figures may differ and the
# rounding of the flow's ratios.
set sram_antenna_aim 195

read_db $flow_dir/6_1_eco.odb
set_global_routing_rules
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Jumper the SRAM inputs over the aim, route, and check again
# A jumper is taken over the net's global route, so every net to be lifted
# must still have its guides.
set round 0
set over [sram_inputs_over $sram_antenna_aim ${output}_0]
while {[llength $over] > 0 && $round < 3} {
  incr round
  foreach {net pins reason} $over {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 721 "SRAM input net [$net getName] has no global route to lift"
    }
    jumper_net $net $pins "SRAM input, $reason, round $round"
  }
  route_with_jumpers ${output}_$round
  set over [sram_inputs_over $sram_antenna_aim ${output}_$round]
}
if {[llength $over] > 0} {
  utl::error FLW 722 "[expr {[llength $over] / 3}] SRAM input nets stay over $sram_antenna_aim after $round rounds of jumpers"
}

# Confirm that no cell was added or removed
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 723 "The stage changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set file [open $report a]
puts $file "Nets routed again [llength $rerouted] in $round rounds, cells $cells_before unchanged"
close $file

write_stage $output
