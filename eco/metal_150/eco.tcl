# Release 2.1 metal-only ECO

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set output 6_1_eco
set report $report_dir/$output.rpt
file mkdir $report_dir
set file [open $report w]
close $file

read_db $::env(ECO_START)
read_libraries
set block [ord::get_db_block]
set_global_routing_rules
source $rc_script

# Spare cells by cluster and kind
# A spare is free while its output drives nothing. The flip-flops stay out,
# because the change needs no register.
set free_spares {}
set cluster_points {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend cluster_points $cluster [list $x $y]
  if {$kind in {dff tiehi tielo}} {
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL"} {
    dict lappend free_spares $cluster,$kind $inst
  }
}
set cluster_centres {}
dict for {cluster points} $cluster_points {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set cluster_centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "eco: [dict size $cluster_centres] spare clusters"

# Return the place of an instance pin in database units
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Find the cluster nearest a set of points that has spares of all the kinds
# The distance is the sum over the points, which are the pins that the new
# cell drives and the drivers of its short inputs. Every kind must come from
# one cluster, so that a gate and its inverter stay together. The result is
# the cluster and its distance, or nothing.
proc nearest_cluster {kinds points} {
  set best {}
  dict for {cluster centre} $::cluster_centres {
    set available 1
    foreach kind [lsort -unique $kinds] {
      set needed [llength [lsearch -all $kinds $kind]]
      if {![dict exists $::free_spares $cluster,$kind]
          || [llength [dict get $::free_spares $cluster,$kind]] < $needed} {
        set available 0
      }
    }
    if {!$available} {
      continue
    }
    set length 0
    foreach point $points {
      incr length [distance $centre $point]
    }
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list $cluster $length]
    }
  }
  return $best
}

# Take spares of the given kinds from the nearest cluster that has them
proc take_spares {kinds points} {
  set best [nearest_cluster $kinds $points]
  if {$best eq {}} {
    utl::error FLW 701 "No spare cluster has [join $kinds {, }] left"
  }
  set cluster [lindex $best 0]
  set taken {}
  foreach kind $kinds {
    set cells [dict get $::free_spares $cluster,$kind]
    lappend taken [lindex $cells 0]
    dict set ::free_spares $cluster,$kind [lrange $cells 1 end]
  }
  return $taken
}

# Return the pin that drives a net
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 718 "[$net getName] has no driver"
}

# Return the instance that drives a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 708 "[$net getName] has no driver"
}

# Move one pin to a net
# Spares, their tie nets and the tie cells are dont_touch, which blocks any
# change of their pins, so the flag is lifted for the change and put back.
set touched_nets {}
set used_spares {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set ::touched_nets [$old getName] 1
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    dict set ::touched_nets [$net getName] 1
  }
  $inst setDoNotTouch $held
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 703 "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 704 "No instance $name"
  }
  return $inst
}

# Record a spare's use and the length of each new connection
# A connection is measured from the spare to the nearest other pin of its
# net, which is the stretch that the net gains.
proc note_spare {inst purpose} {
  set point [pin_point [lindex [$inst getITerms] 0]]
  set lengths {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_c* [$net getName]]} {
      continue
    }
    set nearest {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set length [distance $point [pin_point $other]]
      if {$nearest eq {} || $length < $nearest} {
        set nearest $length
      }
    }
    lappend lengths [format "%s %.1f um" [[$iterm getMTerm] getName] [ord::dbu_to_microns $nearest]]
  }
  lappend ::used_spares [$inst getName]
  set line [format "%-20s %-26s %s" [$inst getName] $purpose [join $lengths {, }]]
  puts "eco: $line"
  set file [open $::report a]
  puts $file "Spare $line"
  close $file
}

# Open the routes for the changes
global_route -start_incremental

# ID revision 2: bits 4 and 5 of the read data
# The read multiplexer of pmx_regs takes the ID term of bit 4 in the AOI
# gate that also carries frame_length[4], whose B1 input is the decoded
# ID address. Bit 5 has the same term without the ID address, in a NAND
# gate. The two gates were found by simulating the read-data cones of
# release 2.0's final netlist against release 2.1's synthesis. Bit 4's gate
# is replaced by a spare NAND of its first two inputs, which drops the ID
# term, and bit 5's by a spare AOI with the ID address on B1, which adds it.
set id_gate [find_inst {u_core.u_regs.gate$84}]
set id_select [pin_net $id_gate Y]
set bit4_gate [find_inst {u_core.u_regs.gate$449}]
set bit5_gate [find_inst {u_core.u_regs.gate$435}]
if {[[$bit4_gate getMaster] getName] ne "sg13g2_a21oi_1" || [pin_net $bit4_gate B1] ne $id_select
    || [[pin_net $bit4_gate A2] getName] ne {u_core.frame_length\[4\]}} {
  utl::error FLW 705 "[$bit4_gate getName] is not bit 4's ID term"
}
if {[[$bit5_gate getMaster] getName] ne "sg13g2_nand2_1"
    || [[pin_net $bit5_gate B] getName] ne {u_core.frame_length\[5\]}} {
  utl::error FLW 706 "[$bit5_gate getName] is not bit 5's frame-length term"
}

set bit4_out [pin_net $bit4_gate Y]
lassign [take_spares nand2 [list [pin_point [$bit4_gate findITerm Y]] \
  [pin_point [driver_pin [pin_net $bit4_gate A1]]] [pin_point [driver_pin [pin_net $bit4_gate A2]]]]] nand
move_pin $nand A [pin_net $bit4_gate A1]
move_pin $nand B [pin_net $bit4_gate A2]
move_pin $bit4_gate Y NULL
move_pin $nand Y $bit4_out
note_spare $nand "ID bit 4"

set bit5_out [pin_net $bit5_gate Y]
lassign [take_spares aoi21 [list [pin_point [$bit5_gate findITerm Y]] \
  [pin_point [driver_pin [pin_net $bit5_gate A]]] [pin_point [driver_pin [pin_net $bit5_gate B]]] \
  [pin_point [driver_pin $id_select]]]] aoi
move_pin $aoi A1 [pin_net $bit5_gate A]
move_pin $aoi A2 [pin_net $bit5_gate B]
move_pin $aoi B1 $id_select
move_pin $bit5_gate Y NULL
move_pin $aoi Y $bit5_out
note_spare $aoi "ID bit 5"

# Collision bits gated by the mask's next value
# Each sticky bit's D input comes from a NAND with an inverted input that
# takes the collision pulse. That input gets the collision with the mask
# bit's D side low: a spare multiplexer selecting its tied-low input, or an
# inverter and a NOR gate. The mask's D side is driven by a small gate in
# the register block and reaches the sticky bit within one cycle, so the
# bits take their clusters in order of distance, nearest first, with the
# distance to that gate counted.
set buffer_length 150.0
set gated_nets {}
set pending {}
for {set channel 0} {$channel < 8} {incr channel} {
  set sticky [find_inst "u_core.u_regs.collision_sticky\\\[$channel\\\]"]
  set mask [find_inst "u_core.u_regs.channel_mask\\\[$channel\\\]"]
  set collision [$block findNet "u_core.collision\\\[$channel\\\]"]
  set mask_next [pin_net $mask D]
  set set_gate [driver [pin_net $sticky D]]
  set set_pin {}
  foreach iterm [$set_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $collision} {
      set set_pin [[$iterm getMTerm] getName]
    }
  }
  if {$set_pin eq {}} {
    utl::error FLW 707 "[$set_gate getName] does not take u_core.collision\[$channel\]"
  }
  set points [list [pin_point [$set_gate findITerm $set_pin]] [pin_point [driver_pin $mask_next]]]
  dict set pending $channel [list $collision $mask_next $set_gate $set_pin $points]
}
while {[dict size $pending] > 0} {
  set best {}
  dict for {channel entry} $pending {
    set points [lindex $entry 4]
    foreach kinds {mux2 {inv nor2}} {
      set found [nearest_cluster $kinds $points]
      if {$found ne {} && ($best eq {} || [lindex $found 1] < [lindex $best 2])} {
        set best [list $channel $kinds [lindex $found 1]]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 701 "No spare cluster is left for the collision gates"
  }
  lassign $best channel kinds
  lassign [dict get $pending $channel] collision mask_next set_gate set_pin points
  dict unset pending $channel
  set gated [odb::dbNet_create $block eco_collision_gated_$channel]
  if {$kinds eq "mux2"} {
    lassign [take_spares mux2 $points] gate
    move_pin $gate A0 $collision
    move_pin $gate S $mask_next
    set gate_output X
  } else {
    lassign [take_spares {inv nor2} $points] inverter gate
    set inverted [odb::dbNet_create $block eco_collision_inverted_$channel]
    move_pin $inverter A $collision
    move_pin $inverter Y $inverted
    move_pin $gate A $inverted
    move_pin $gate B $mask_next
    note_spare $inverter "collision $channel inverter"
    set gate_output Y
  }
  move_pin $set_gate $set_pin $gated
  move_pin $gate $gate_output $gated
  set gate_point [pin_point [lindex [$gate getITerms] 0]]
  lappend gated_nets [list [distance $gate_point [lindex $points 0]] $channel $gate $gate_output $gated]
}

# Buffer the longest gated nets with their cluster's buf_4
# The gate's small output stage took 0.83 ns over 244 um at the slow corner
# in run metal_timing, which left the sticky bit 0.03 ns.
foreach entry [lsort -integer -decreasing -index 0 $gated_nets] {
  lassign $entry length channel gate gate_output gated
  regexp {^spare_c(\d+)_} [$gate getName] -> cluster
  if {[ord::dbu_to_microns $length] <= $buffer_length
      || ![dict exists $free_spares $cluster,buf4] || [llength [dict get $free_spares $cluster,buf4]] == 0} {
    continue
  }
  lassign [take_spares buf4 [list [pin_point [lindex [$gate getITerms] 0]]]] buffer
  set driven [odb::dbNet_create $block eco_collision_driven_$channel]
  move_pin $gate $gate_output $driven
  move_pin $buffer A $driven
  move_pin $buffer X $gated
  note_spare $buffer "collision $channel buffer"
}
foreach entry $gated_nets {
  note_spare [lindex $entry 2] "collision [lindex $entry 1] gate"
}

# Stop on any input of a used spare left open, and keep the spares untouched
foreach name $used_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 709 "Spare input $name/[[$iterm getMTerm] getName] is open"
    }
  }
  $inst setDoNotTouch 1
}
set file [open $report a]
puts $file "Spare cells used [llength $used_spares]: [join $used_spares { }]"
close $file

# List the choice alone where ECO_SELECT_ONLY asks for it
if {[info exists ::env(ECO_SELECT_ONLY)]} {
  puts "eco: spares chosen: [lsort $used_spares]"
  exit
}

# Stop where the settings list other spares than those used
# The floorplan check reads spare_used, so the two lists must agree.
if {[lsort $used_spares] ne [lsort $spare_used]} {
  utl::error FLW 715 "spare_used of the settings differs from the spares used: [lsort $used_spares]"
}

# Route the changed nets again
# Every net whose pins changed loses its wires and is routed again from a new
# global route. Every other wire stays as it is where the router allows.
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets to route again"
route_without_overflow "ECO patch" -end_incremental

# Jumper procedures
source flow/jumpers.tcl

# Jumpers into the SRAM inputs that the stricter deck marks
# The deck adds the metal inside the SRAM, which the flow's check does not
# count, so each net listed in the settings gets a jumper at its SRAM pin.
foreach name $sram_antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 713 "No net $name of sram_antenna_nets"
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master && [$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 0} {
    utl::error FLW 714 "$name drives no SRAM input"
  }
  jumper_net $net $iterms "SRAM input marked by the stricter deck"
}

# Route in detail, and add jumpers where the flow's check finds a violation
route_with_jumpers $output

write_stage $output

# Report the length of each net routed again
set file [open $report a]
foreach net $rerouted {
  utl::teeStringBegin
  report_wire_length -net [$net getName] -detailed_route
  set log [utl::teeStringEnd]
  if {![regexp {wire length: ([0-9.]+)um} $log -> length]} {
    utl::error FLW 717 "No detailed wire length for [$net getName]"
  }
  puts $file [format "Routed %-40s %8.1f um, %d pins" [$net getName] $length [llength [$net getITerms]]]
}
close $file

# Report the flow's cumulative ratio on each jumpered SRAM input
# check_antennas -net starts the detailed router again in a session that
# has routed, so a session of its own reads the written database.
exec openroad -no_init -no_splash -exit $::env(ECO_SCRIPT_DIR)/sram_antennas.tcl >@ stdout 2>@ stderr

# Extract the routed wires for the timing reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow_dir/$output.spef
