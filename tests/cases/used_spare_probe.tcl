# Used spare probe

# Read release 2.0's final database
# The names below are those of that database, whose DEF and netlist are
# held to recorded hashes, so they stay valid.
if {![info exists ::env(PROBE_ODB)]} {
  utl::error FLW 190 "Name the probe database in PROBE_ODB"
}
set source_db build/speed_150/flow/6_final.odb
if {[info exists ::env(PROBE_SOURCE)]} {
  set source_db $::env(PROBE_SOURCE)
}
read_db $source_db
set block [ord::get_db_block]

# Find the spare buffer, its tie net and the design net that it will buffer
set spare [$block findInst spare_c10_buf4_0]
set design_net [$block findNet _06594_]
set load [$block findInst {u_core.u_link_rx.gate$471}]
if {$spare eq "NULL" || $design_net eq "NULL" || $load eq "NULL"} {
  utl::error FLW 191 "$source_db lacks the probe's spare, net or load"
}
set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
set load_input [$load findITerm A]
if {[$load_input getNet] ne $design_net} {
  utl::error FLW 192 "[$load getName]/A is not on [$design_net getName]"
}
puts "probe: [$spare getName]/A on [$tie_net getName], [$load getName]/A on [$design_net getName]"

# Lift dont_touch for the change
# dont_touch refuses every connection, so it is set again afterwards and
# the check sees the spare as the flow left it.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

# Move the spare's input from its tie net to the design net
$spare_input disconnect
$spare_input connect $design_net

# Drive one load of the design net through the spare
set buffered [odb::dbNet_create $block probe_buffered]
[$spare findITerm X] connect $buffered
$load_input disconnect
$load_input connect $buffered

$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "probe: [$spare getName] drives [$buffered getName] into [$load getName]/A"

# Write the probe database
write_db $::env(PROBE_ODB)
puts "probe: wrote $::env(PROBE_ODB)"
