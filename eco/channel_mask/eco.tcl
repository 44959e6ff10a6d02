# Channel mask ECO

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(ECO_STEP)

# Pick the database, corners and constraints of the step
# The patch step adds the mask and repairs slew, capacitance and setup on
# its nets. The hold steps repair the new endpoints one corner and mode a
# session, because with two corners loaded clk_half takes the slow latency
# up to its divider at the fast corner too. The route step routes the
# changed nets in detail and fills the rows.
# The untouched nets are timed on the sign-off extraction, so the margins
# are smaller than the 0.25 ns that release 1.0 kept at the slow corner on
# global routes alone. The new nets are estimated from placement, and with
# a margin of 0.05 ns at the fast corner the sign-off of run eco_mask_first
# found 0.0003 ns on channel_mask[7] into out_data[28], so the fast margin
# is 0.12 ns. The mask paths into the output registers have about 2 ns of
# setup slack at the slow corner to pay for it.
set hold_steps {
  hold_slow   slow func  0.15
  shift_slow  slow shift 0.15
  hold_typ    typ  func  0.15
  shift_typ   typ  shift 0.15
  hold_fast   fast func  0.12
  shift_fast  fast shift 0.12
}
set previous 6_1_eco_patch
set input ""
foreach {name corner mode margin} $hold_steps {
  if {$name eq $step} {
    set input $previous
    set hold_corner $corner
    set hold_mode $mode
    set hold_margin $margin
  }
  set previous 6_1_eco_$name
}
switch -- $step {
  patch {
    set input_db $::env(ECO_START)
    set output 6_1_eco_patch
  }
  route {
    set input_db $flow_dir/$previous.odb
    set output 6_1_eco
  }
  default {
    if {$input eq ""} {
      utl::error FLW 90 "ECO_STEP must be patch, a hold step or route, not $step"
    }
    set input_db $flow_dir/$input.odb
    set output 6_1_eco_$step
    set sdc constraints/$hold_mode.sdc
  }
}
puts "eco: step $step, $input_db to $flow_dir/$output.odb"
read_db $input_db
if {$step in {patch route}} {
  read_corner_libraries
} else {
  read_one_corner $hold_corner
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_global_routing_rules
set block [ord::get_db_block]
set report $report_dir/$output.rpt
file mkdir $report_dir
file delete $report

# Files that the steps share
set filler_file $flow_dir/6_1_eco_fillers.txt
set nets_file $flow_dir/6_1_eco_nets.txt
set cells_file $flow_dir/6_1_eco_cells.txt
set spef_dir $::env(ECO_PARASITICS)
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Name an object as the database spells it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a cell by its RTL name, with or without the register suffix
proc find_cell {name} {
  foreach candidate [list $name ${name}_reg] {
    set inst [[ord::get_db_block] findInst [db_name $candidate]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 91 "No cell $name in the database"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 92 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Follow a net back through buffers and delay cells to its logic driver
proc logic_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net NULL]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list $net $inst]
    }
    set net [pin_net $inst A]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Add a cell at a point, to be legalized later
proc add_cell {master name point} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 93 "Cannot create $name"
  }
  set row_height 3780
  set site 480
  set x [expr {([lindex $point 0] / $site) * $site}]
  set y [expr {([lindex $point 1] / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net ne "NULL"} {
    utl::error FLW 94 "Net $name already exists"
  }
  return [odb::dbNet_create [ord::get_db_block] [db_name $name]]
}

# Connect pins of an instance, given as pin and net pairs
proc hook {inst args} {
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Note each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc note_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Nets whose pins differ from a note, with new nets
proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Take the wires off nets whose pins changed
# Every other net keeps its wires, and the router routes only the nets
# without wires in its first passes.
proc clear_changed_wires {before} {
  set cleared 0
  foreach net [changed_nets $before] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Record the changed nets for the later steps' parasitics
proc record_nets {file nets} {
  set names {}
  if {[file exists $file]} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
  }
  foreach net $nets {
    lappend names [$net getName]
  }
  set handle [open $file w]
  puts $handle [join [lsort -unique $names] \n]
  close $handle
}

# Read every untouched net from the sign-off extraction and estimate the rest
# A SPEF read replaces every estimate, so the estimates of the changed and
# new nets are written out and joined to a copy of the sign-off SPEF. The
# copy keeps the sign-off units, so the estimates take its scaling of
# capacitance too. Their resistance is written in kilohms and is scaled
# to ohms.
proc load_parasitics {{source global_routing}} {
  set changed [dict create]
  set handle [open $::nets_file]
  foreach name [split [string trim [read $handle]] \n] {
    dict set changed [string map {\\ {}} $name] 1
  }
  close $handle
  set estimate $::flow_dir/6_1_eco_estimate.spef
  estimate_parasitics -$source -spef_file $estimate
  foreach corner $::corner_names {
    set merged $::flow_dir/6_1_eco_parasitics_$corner.spef
    set out [open $merged w]

    # Copy the sign-off nets that kept their pins
    set in [open $::spef_dir/[dict get $::spef_names $corner].spef]
    set map [dict create]
    set known [dict create]
    set keep 1
    while {[gets $in line] >= 0} {
      if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set map $index [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
        set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ {}} $index]}]
        dict set known $name 1
        set keep [expr {![dict exists $changed $name]}]
      }
      if {$keep} {
        puts $out $line
      }
      if {$line eq "*END"} {
        set keep 1
      }
    }
    close $in

    # Add the estimates of the changed and new nets
    set estimated [file rootname $estimate]_$corner.spef
    if {[llength $::corner_names] == 1} {
      set estimated $estimate
    }
    set in [open $estimated]
    set keep 0
    set section ""
    set added 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
        set name [string map {\\ {}} $name]
        set keep [expr {[dict exists $changed $name] || ![dict exists $known $name]}]
        if {$keep} {
          incr added
        }
        set section ""
      } elseif {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
      } elseif {$keep && $section eq "RES" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> index from to value]} {
        set line "$index $from $to [expr {$value * 1000.0}]"
      }
      if {$keep} {
        puts $out $line
      }
      if {$line eq "*END"} {
        set keep 0
      }
    }
    close $in
    close $out
    read_spef -corner $corner $merged
    puts "eco: $corner parasitics from sign-off extraction, $added nets estimated"
  }
}

# Legalize the new cells with every other cell locked
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Keep release 1.0's cells and nets out of repair
# Repair can then only size and buffer the new cells and nets. Hold repair
# leaves the cells free, because it moves a new net's loads to its delay
# cells and stops on a load that it may not touch. The flags are taken off
# again before the database is written.
proc protect_old {extra_nets {cells 1}} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$cells && [dict exists $::old_cells [$inst getName]]} {
      lappend insts $inst
    }
  }
  set nets $extra_nets
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::old_nets [$net getName]]} {
      lappend nets $net
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [list $insts $nets]
}
proc release_old {protected} {
  lassign $protected insts nets
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# The pins that the mask adds paths to
proc new_endpoints {} {
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins [get_pins "[[find_cell u_core.u_link_tx.out_data\[$bit\]] getName]/D"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins [get_pins "[[find_cell u_core.u_regs.word\[$bit\]] getName]/D"]
    set mask [[find_cell u_core.u_regs.channel_mask\[$bit\]] getName]
    lappend pins [get_pins $mask/D] [get_pins $mask/SCD]
  }
  foreach name {u_core.u_regs.phase_q u_core.u_regs.mask_write_late} {
    set flop [[find_cell $name] getName]
    lappend pins [get_pins $flop/D] [get_pins $flop/SCD]
  }
  lappend pins [get_pins "[[find_cell u_core.g_tail\[15\].g_from_core.u_lockup.u_cell] getName]/D"]
  return $pins
}

# Worst setup and hold slack over a list of pins at one corner
proc worst_slacks {pins corner} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay max -corner $corner] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return [list $setup $hold]
}

# Write the worst slack of each group of new endpoints
proc report_new_endpoints {title} {
  set groups {
    out_data *out_data*/D
    word *word*/D
    mask_d *channel_mask*/D
    mask_scd *channel_mask*/SCD
    phase *phase_q/*
    late *mask_write_late/*
    lockup *u_lockup.u_cell/D
  }
  set new [new_endpoints]
  set file [open $::report a]
  puts $file $title
  foreach corner $::corner_names {
    foreach {group pattern} $groups {
      set pins {}
      foreach pin $new {
        if {[string match $pattern [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      lassign [worst_slacks $pins $corner] setup hold
      set line [format "  %-5s %-9s setup %8.3f  hold %8.3f" $corner $group $setup $hold]
      puts $file $line
      puts "$title:$line"
    }
  }
  close $file
}

# Release 1.0's cells and nets, as the patch step found them
if {$step eq "patch"} {
  set handle [open $cells_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $handle
  set handle [open $flow_dir/6_1_eco_old_nets.txt w]
  foreach net [$block getNets] {
    puts $handle [$net getName]
  }
  close $handle
  file delete $nets_file
  set handle [open $nets_file w]
  close $handle
}
set old_cells [dict create]
set handle [open $cells_file]
foreach line [split [string trim [read $handle]] \n] {
  dict set old_cells [lindex $line 0] [lrange $line 1 end]
}
close $handle
set old_nets [dict create]
set handle [open $flow_dir/6_1_eco_old_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set old_nets $name 1
}
close $handle

if {$step eq "patch"} {
  # Time release 1.0 on its sign-off extraction
  foreach corner $::corner_names {
    read_spef -corner $corner $spef_dir/[dict get $spef_names $corner].spef
  }
  report_corner_slack $report "Release 1.0, sign-off extraction"
  set word_pins {}
  set link_pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend word_pins [get_pins "[[find_cell u_core.u_regs.word\[$bit\]] getName]/D"]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend link_pins [get_pins "[[find_cell u_core.u_link_tx.out_data\[$bit\]] getName]/D"]
  }
  set file [open $report a]
  puts $file "Release 1.0 endpoints that the mask joins"
  foreach corner $::corner_names {
    foreach {group pins} [list word $word_pins out_data $link_pins] {
      lassign [worst_slacks $pins $corner] setup hold
      set line [format "  %-5s %-9s setup %8.3f  hold %8.3f" $corner $group $setup $hold]
      puts $file $line
      puts "Release 1.0:$line"
    }
  }
  close $file

  # Take the fillers out and note them
  # Fillers that no new cell covers go back with their names and places in
  # the route step.
  set handle [open $filler_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $handle
  set nets_before [note_nets]
  remove_fillers
  global_route -start_incremental

  # Check the edge-link output registers
  # Each out_data D is a nor2 of the quiet net and the inverted slot code,
  # behind buffers or delay cells at most. The mask joins the quiet input.
  set quiet_root ""
  set quiet_pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set register [find_cell u_core.u_link_tx.out_data\[$bit\]]
    lassign [logic_source [pin_net $register D]] gate_net gate
    if {$gate eq "NULL" || ![string match sg13g2_nor2_* [[$gate getMaster] getName]]} {
      utl::error FLW 95 "out_data\[$bit\] D is not driven by a nor2"
    }
    set quiet_pin ""
    foreach pin {A B} {
      lassign [logic_source [pin_net $gate $pin]] root root_inst
      if {$root_inst ne "NULL" && [string match sg13g2_inv_* [[$root_inst getMaster] getName]]} {
        continue
      }
      if {$quiet_pin ne ""} {
        utl::error FLW 96 "out_data\[$bit\] gate [$gate getName] has no inverted slot-code input"
      }
      set quiet_pin [$gate findITerm $pin]
      if {$quiet_root eq ""} {
        set quiet_root $root
      } elseif {$root ne $quiet_root} {
        utl::error FLW 97 "out_data\[$bit\] quiet input comes from [$root getName], not [$quiet_root getName]"
      }
    }
    if {$quiet_pin eq ""} {
      utl::error FLW 98 "out_data\[$bit\] gate [$gate getName] has no quiet input"
    }
    lappend quiet_pins $quiet_pin
  }
  puts "eco: 32 output register gates take quiet from [$quiet_root getName]"

  # Find the register outputs that the mask logic reads
  # A register's output net may already carry Liberty's fanout limit of 8,
  # as each address bit does, since it is also every channel's SRAM
  # address. The new gates then take the buffered copy of the output that
  # has room for them, and where none has, a new buffer on a copy that has
  # room for one more load.
  proc copies_of {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
      foreach iterm [[lindex $copies $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend copies [pin_net $inst X]
        }
      }
    }
    return $copies
  }
  proc q_net {name {loads 1}} {
    set register [find_cell $name]
    set best ""
    set best_room 0
    foreach net [copies_of [pin_net $register Q]] {
      set room [expr {8 - [load_count $net]}]
      if {$room >= $loads} {
        return $net
      }
      if {$room > $best_room} {
        set best $net
        set best_room $room
      }
    }
    if {$best eq ""} {
      utl::error FLW 107 "No copy of $name has room for another load"
    }
    set driver [[driver_of $best] getInst]
    set copy [add_net ${name}_mask_copy]
    set buffer [add_cell sg13g2_buf_2 ${name}_mask_copy_buffer [location $driver]]
    hook $buffer A $best X $copy
    puts "eco: $name drives the mask logic through a new buffer on [$best getName]"
    return $copy
  }
  set address_loads {3 2 3 2 1 1 1 1}
  for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [q_net u_core.u_regs.address\[$bit\] [lindex $address_loads $bit]]
    set word($bit) [q_net u_core.u_regs.word\[$bit\]]
  }
  foreach {name loads} {execute 2 sram 2 read 2 waiting 1} {
    set $name [q_net u_core.u_regs.$name $loads]
  }
  for {set band 0} {$band < 4} {incr band} {
    set done($band) [q_net u_core.g_band\[$band\].u_read_band.done]
  }
  set bist_active [q_net u_core.u_mbist.bist_active]
  set chain_end [find_cell u_core.u_regs.collision_sticky\[7\]]
  set lockup [find_cell u_core.g_tail\[15\].g_from_core.u_lockup.u_cell]
  if {[pin_net $lockup D] ne [pin_net $chain_end Q]} {
    utl::error FLW 99 "The chain 15 lockup latch does not take collision_sticky\[7\]"
  }

  # Choose clock, reset and scan-enable nets for the new flip-flops
  # Each takes the nearest leaf of the core register tree, and the nearest
  # reset and scan-enable net of the register block, that has fewer than 8
  # loads, Liberty's fanout limit, which binds the clock leaves too.
  set candidates [dict create CLK {} RESET_B {} SCE {}]
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core_regs [$net getName]]} {
      dict lappend candidates CLK $net
    }
  }
  foreach inst [$block getInsts] {
    if {![string match u_core.u_regs.* [$inst getName]] || ![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {RESET_B SCE} {
      set net [pin_net $inst $pin]
      if {[lsearch -exact [dict get $candidates $pin] $net] < 0} {
        dict lappend candidates $pin $net
      }
    }
  }
  proc nearest_net {pin point} {
    upvar candidates candidates
    set best ""
    set best_distance 1e30
    foreach net [dict get $candidates $pin] {
      if {[load_count $net] >= 8} {
        continue
      }
      set here [distance $point [location [[driver_of $net] getInst]]]
      if {$here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    if {$best eq ""} {
      foreach net [dict get $candidates $pin] {
        puts "eco: $pin [$net getName] [load_count $net] loads"
      }
      utl::error FLW 100 "No $pin net of the register block has room for a mask flip-flop"
    }
    return $best
  }

  # Add the flip-flops at clock leaves near the data words
  # The leaf decides the place, because a long leaf wire would skew the
  # flip-flop against the rest of the register block. Chain 15 runs on
  # from collision_sticky[7] through the mask bits, phase_q and
  # mask_write_late.
  set previous_q [pin_net $chain_end Q]
  set chain {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend chain u_core.u_regs.channel_mask\[$bit\] u_core.channel_mask\[$bit\] u_core.u_regs.word\[$bit\]
  }
  lappend chain u_core.u_regs.phase_q u_core.u_regs.phase_q_reg u_core.u_regs.address\[0\]
  lappend chain u_core.u_regs.mask_write_late u_core.u_regs.mask_write_late_reg u_core.u_regs.address\[0\]
  set new_flops {}
  foreach {name q_name near} $chain {
    set clock [nearest_net CLK [location [find_cell $near]]]
    set flop [add_cell sg13g2_sdfrbpq_1 $name [location [[driver_of $clock] getInst]]]
    set q [add_net $q_name]
    hook $flop CLK $clock SCD $previous_q Q $q
    set previous_q $q
    lappend new_flops $flop
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set flops($bit) [lindex $new_flops $bit]
    set mask($bit) [pin_net $flops($bit) Q]
  }
  set phase_flop [lindex $new_flops 8]
  set late_flop [lindex $new_flops 9]
  set phase_q [pin_net $phase_flop Q]
  set write_late [pin_net $late_flop Q]
  legalize_new
  foreach flop $new_flops {
    set point [location $flop]
    hook $flop RESET_B [nearest_net RESET_B $point] SCE [nearest_net SCE $point]
  }

  # Copy the divider phase as the other units do
  # phase_next is the inverse of div_q. The copy takes the nearest D net of
  # another unit's phase_q that has room, checked back to the divider.
  set divider [find_cell u_core.u_link_tx.div_q]
  set phase_next ""
  set best 1e30
  foreach unit {u_core.u_merge_0 u_core.u_merge_1 u_core.u_link_rx u_core.g_channel[0].u_channel
      u_core.g_channel[1].u_channel u_core.g_channel[2].u_channel u_core.g_channel[3].u_channel
      u_core.g_channel[4].u_channel u_core.g_channel[5].u_channel u_core.g_channel[6].u_channel
      u_core.g_channel[7].u_channel} {
    set net [pin_net [find_cell $unit.phase_q] D]
    lassign [logic_source $net] root inverter
    if {$inverter eq "NULL" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]
        || [lindex [logic_source [pin_net $inverter A]] 1] ne $divider} {
      utl::error FLW 105 "$unit.phase_q does not load the inverse of div_q"
    }
    set here [distance [location $phase_flop] [location [[driver_of $net] getInst]]]
    if {[load_count $net] < 8 && $here < $best} {
      set phase_next $net
      set best $here
    }
  }
  if {$phase_next eq ""} {
    utl::error FLW 106 "No phase_next net has room for another load"
  }
  hook $phase_flop D $phase_next

  # Move the end of scan chain 15 to mask_write_late
  hook $lockup D $write_late

  # Decode a write to address 0x05
  proc add_gate {master name point args} {
    set inst [add_cell $master $name $point]
    hook $inst {*}$args
    return $inst
  }
  set here [location [find_cell u_core.u_regs.address\[2\]]]
  set high_zero [add_net u_core.u_regs.mask_high_zero]
  add_gate sg13g2_nor4_1 u_core.u_regs.mask_high_zero_gate $here \
    A $address(7) B $address(6) C $address(5) D $address(4) Y $high_zero
  set write_low [add_net u_core.u_regs.mask_write_low]
  add_gate sg13g2_nor4_1 u_core.u_regs.mask_write_low_gate $here \
    A $address(3) B $address(1) C $sram D $read Y $write_low
  set write_address [add_net u_core.u_regs.mask_write_address]
  add_gate sg13g2_and4_1 u_core.u_regs.mask_write_address_gate $here \
    A $high_zero B $write_low C $address(0) D $address(2) X $write_address
  set mask_write [add_net u_core.u_regs.mask_write]
  add_gate sg13g2_and2_1 u_core.u_regs.mask_write_gate $here \
    A $write_address B $execute X $mask_write

  # Hold a write that falls on a clk_half edge for one cycle
  set late_next [add_net u_core.u_regs.mask_write_late_next]
  add_gate sg13g2_nor2b_1 u_core.u_regs.mask_write_late_gate [location $late_flop] \
    A $phase_q B_N $mask_write Y $late_next
  hook $late_flop D $late_next

  # Load each mask bit from the data word between clk_half edges
  set hold_n [add_net u_core.u_regs.mask_hold_n]
  add_gate sg13g2_o21ai_1 u_core.u_regs.mask_hold_n_gate [location $phase_flop] \
    A1 $mask_write A2 $write_late B1 $phase_q Y $hold_n
  for {set bit 0} {$bit < 8} {incr bit} {
    set next [add_net u_core.u_regs.mask_next\[$bit\]]
    add_gate sg13g2_mux2_1 u_core.u_regs.mask_next_gate\[$bit\] [location $flops($bit)] \
      A0 $word($bit) A1 $mask($bit) S $hold_n X $next
    hook $flops($bit) D $next
  }

  # Decode a read of address 0x05 or 0x00
  # A waiting SRAM access that finishes, or BIST, takes the data word first.
  set done_none [add_net u_core.u_regs.mask_done_none]
  add_gate sg13g2_nor4_1 u_core.u_regs.mask_done_none_gate $here \
    A $done(0) B $done(1) C $done(2) D $done(3) Y $done_none
  set finish_none [add_net u_core.u_regs.mask_finish_none]
  add_gate sg13g2_nor2b_1 u_core.u_regs.mask_finish_none_gate $here \
    A $bist_active B_N $done_none Y $finish_none
  set not_taken [add_net u_core.u_regs.mask_not_taken]
  add_gate sg13g2_nand2b_1 u_core.u_regs.mask_not_taken_gate $here \
    A_N $finish_none B $waiting Y $not_taken
  set read_low [add_net u_core.u_regs.mask_read_low]
  add_gate sg13g2_nor3_1 u_core.u_regs.mask_read_low_gate $here \
    A $address(3) B $address(1) C $sram Y $read_low
  set read_go [add_net u_core.u_regs.mask_read_go]
  add_gate sg13g2_and4_1 u_core.u_regs.mask_read_go_gate $here \
    A $read_low B $read C $execute D $not_taken X $read_go
  set select_mask [add_net u_core.u_regs.mask_select]
  add_gate sg13g2_and4_1 u_core.u_regs.mask_select_gate $here \
    A $read_go B $high_zero C $address(0) D $address(2) X $select_mask
  set read_low_n [add_net u_core.u_regs.mask_identity_n]
  add_gate sg13g2_nand2_1 u_core.u_regs.mask_identity_n_gate $here \
    A $read_go B $high_zero Y $read_low_n
  set select_identity [add_net u_core.u_regs.mask_identity]
  add_gate sg13g2_nor3_1 u_core.u_regs.mask_identity_gate $here \
    A $read_low_n B $address(0) C $address(2) Y $select_identity

  # Return the mask in bits 7 to 0 and the revision in bit 4 of ID
  # Release 1.0 loads 0 into these bits on both reads, so each old data
  # input is ORed with the new term in one gate at the D pin.
  set word_outputs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set register [find_cell u_core.u_regs.word\[$bit\]]
    set old [pin_net $register D]
    set load [location $register]
    set new [add_net u_core.u_regs.word_next\[$bit\]]
    if {$bit == 4} {
      set term [add_net u_core.u_regs.revision_term]
      add_gate sg13g2_a21o_1 u_core.u_regs.revision_term_gate $load \
        A1 $select_mask A2 $mask($bit) B1 $select_identity X $term
      add_gate sg13g2_or2_1 u_core.u_regs.word_next_gate\[$bit\] $load \
        A $term B $old X $new
    } else {
      add_gate sg13g2_a21o_1 u_core.u_regs.word_next_gate\[$bit\] $load \
        A1 $select_mask A2 $mask($bit) B1 $old X $new
    }
    hook $register D $new
    lappend word_outputs $new
  }

  # Join each mask bit to the quiet input of its nibble's four gates
  for {set channel 0} {$channel < 8} {incr channel} {
    set pins [lrange $quiet_pins [expr {4 * $channel}] [expr {4 * $channel + 3}]]
    set points {}
    foreach pin $pins {
      lappend points [location [$pin getInst]]
    }
    set point [centre $points]
    set quiet ""
    set best 1e30
    foreach pin $pins {
      set here [distance $point [location [[driver_of [$pin getNet]] getInst]]]
      if {$here < $best} {
        set quiet [$pin getNet]
        set best $here
      }
    }
    set joined [add_net u_core.u_link_tx.channel_quiet\[$channel\]]
    add_gate sg13g2_or2_1 u_core.u_link_tx.channel_quiet_gate\[$channel\] $point \
      A $quiet B $mask($channel) X $joined
    foreach pin $pins {
      $pin disconnect
      $pin connect $joined
    }
  }

  # Place the new cells
  foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
      set new_cells([$inst getName]) 1
    }
  }
  puts "eco: [array size new_cells] cells added by the patch"
  legalize_new

  # Repair slew and capacitance on the new nets
  # The mask nets run up to 1.5 mm to the transmitter. The word inputs are
  # kept as they are, because a buffer there would sit on the register
  # read path. With a margin of 20% the routed net of channel_mask[0]
  # reached 345.6 fF at the slow corner against 300, 44% over the
  # placement estimate that passed, so the margin is 50%.
  set protected [protect_old $word_outputs]
  est::set_parasitics_src placement
  repair_design -slew_margin 50 -cap_margin 50
  legalize_new

  # Route the changed nets globally
  set cleared [clear_changed_wires $nets_before]
  set changed [changed_nets $nets_before]
  record_nets $nets_file $changed
  puts "eco: [llength $changed] changed nets, $cleared of them lose their wires"
  route_without_overflow "ECO patch" -end_incremental

  # Repair setup on the global routes where a new path fails
  load_parasitics
  if {[sta::worst_slack -max] < 0} {
    est::set_parasitics_src global_routing
    global_route -start_incremental
    set nets_before [note_nets]
    repair_timing -setup -sequence "sizeup,swap,buffer"
    legalize_new
    clear_changed_wires $nets_before
    record_nets $nets_file [changed_nets $nets_before]
    route_without_overflow "ECO setup" -end_incremental
    load_parasitics
  }
  release_old $protected
  report_corner_slack $report "Global route after the patch"
  report_new_endpoints "New endpoints, global route after the patch"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $report_dir/${output}_setup.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${output}_electrical.rpt
  write_stage $output
  exit
}

if {$step ne "route"} {
  # Time the session's corner and mode
  # The changed nets are estimated from placement in these steps, because a
  # global-route estimate before the incremental route below makes it route
  # every net again, and after it covers only the nets that it routed.
  global_route -start_incremental
  load_parasitics placement
  report_corner_slack $report "Before hold repair" $hold_corner
  report_new_endpoints "New endpoints before hold repair"

  # Delay the mask into each nibble's quiet gate
  # Each mask path runs from a clk flip-flop to a clk_half register one gate
  # on, and reaches it well before the clk_half tree does. Delay cells on
  # the gate's mask input mend all four registers of the nibble and leave
  # the quiet and slot-code paths as they are.
  set nets_before [note_nets]
  set padded 0
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    for {set channel 0} {$channel < 8} {incr channel} {
      set gate [find_cell u_core.u_link_tx.channel_quiet_gate\[$channel\]]
      set mask_pin [get_pins [$gate getName]/B]
      set pins {}
      for {set bit [expr {4 * $channel}]} {$bit < 4 * $channel + 4} {incr bit} {
        lappend pins [get_pins "[[find_cell u_core.u_link_tx.out_data\[$bit\]] getName]/D"]
      }
      set hold 1e30
      foreach path [find_timing_paths -through $mask_pin -to $pins -path_delay min] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
      if {$hold >= $hold_margin} {
        continue
      }
      lassign [location $gate] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $mask_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name mask_hold_${step}_${channel}_$round -net_name mask_hold_net_${step}_${channel}_$round
      puts [format "eco: channel %d mask hold %.3f ns, delay cell %d added" $channel $hold [expr {$round + 1}]]
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    incr padded $inserted
    record_nets $nets_file [changed_nets $nets_before]
    load_parasitics placement
  }
  puts "eco: $padded delay cells on the mask inputs"

  # Repair hold at the other new endpoints
  # Release 1.0's endpoints keep their own repair, so their hold checks are
  # left out here. The word inputs are protected so that no delay cell
  # lands on the register read path.
  set new [new_endpoints]
  set others {}
  foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $new $pin] < 0} {
      lappend others $pin
    }
  }
  set_false_path -hold -to $others
  set_false_path -hold -to [all_outputs]
  set word_outputs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend word_outputs [pin_net [find_cell u_core.u_regs.word\[$bit\]] D]
  }
  set protected [protect_old $word_outputs 0]
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $hold_margin
  legalize_new
  clear_changed_wires $nets_before
  record_nets $nets_file [changed_nets $nets_before]
  route_without_overflow "ECO $step" -end_incremental
  release_old $protected
  load_parasitics placement
  report_corner_slack $report "After hold repair" $hold_corner
  report_new_endpoints "New endpoints after hold repair"
  report_checks -path_delay min -to [new_endpoints] -group_path_count 3 \
    -format full_clock_expanded > $report_dir/${output}_paths.rpt
  write_stage $output
  exit
}

# Put back every noted filler that no new cell covers
proc restore_fillers {file} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [dict create]
  foreach box $taken {
    dict lappend rows [lindex $box 1] [list [lindex $box 0] [lindex $box 2]]
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set restored 0
  set dropped {}
  foreach line $lines {
    lassign $line name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x2 [expr {$x + [$cell getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x2 && $x < [lindex $span 1]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return [list $restored $dropped]
}

# Put the noted fillers back and fill the rest of the rows
# The legalizer runs once more before the fill, because the filler
# placement reads the rows as the last legalizer run left them.
proc refill {file} {
  lassign [restore_fillers $file] restored dropped
  legalize_new
  filler_placement -prefix ECO_FILLER_ $::fillers
  check_placement -verbose
  global_connect
  return [list $restored $dropped]
}
lassign [refill $filler_file] restored dropped
set handle [open $flow_dir/6_1_eco_fillers_removed.txt w]
puts $handle [join $dropped \n]
close $handle
check_supplies
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fillers
  }
}
set file [open $report a]
puts $file "Fillers restored $restored, removed [llength $dropped], added $new_fillers"
close $file
puts "eco: $restored fillers restored, [llength $dropped] removed under new cells, $new_fillers added"

# Check that no release 1.0 cell moved, changed or went
set moved 0
foreach {name state} $old_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 101 "Release 1.0 cell $name is gone"
    incr moved
    continue
  }
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {$now ne $state} {
    utl::warn FLW 102 "Release 1.0 cell $name changed from $state to $now"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 103 "$moved release 1.0 cells moved, changed or went"
}

# Count the cells that the ECO adds
set added [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $old_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict incr added $master
}
set file [open $report a]
set total 0
dict for {master count} $added {
  puts $file "Added $count $master"
  incr total $count
}
puts $file "Added cells $total"
close $file
puts "eco: $total cells added"

# Route the nets without wires in detail, write the database and report it
# The clock trunks' rules come off while the router runs. The router reads
# a kept wire's tapered ends at the rule's spacing. On release 1.0's
# database that gave 214 spacing markers at the clock trunks' pins, and it
# routed all 94 trunk nets and 63 neighbours again. The rules keep the
# default width, so the kept wires read back as drawn, and they go back on
# once the routing is done.
# The router reads every kept wire and routes only the changed nets in its
# first passes. Antennas on the new nets are repaired in up to three rounds.
proc route_and_report {output} {
  set block [ord::get_db_block]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [expr {[llength $rules] / 2}] nets route without their rule"
  set drc $::report_dir/${output}_drc.rpt
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    set handle [open $::flow_dir/6_1_eco_fillers_round.txt w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    close $handle
    set nets_before [note_nets]
    remove_fillers
    repair_antennas sg13g2_antennanp
    legalize_new
    lassign [refill $::flow_dir/6_1_eco_fillers_round.txt] restored round_dropped
    clear_changed_wires $nets_before
    detailed_route -output_drc $drc -verbose 1
    incr rounds
    puts "eco: antenna round $rounds removed [llength $round_dropped] more fillers"
  }
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  set remaining [check_antennas -report_file $::report_dir/${output}_antennas.rpt]
  set file [open $::report a]
  puts $file "Antenna nets after $rounds rounds of repair $remaining"
  close $file
  if {$remaining > 0} {
    utl::warn FLW 104 "$remaining nets still break an antenna rule, see $::report_dir/${output}_antennas.rpt"
  }
  write_stage $output

  # Report timing on the extracted routes
  extract_corners $::flow_dir/$output.spef
  report_corner_slack $::report "Extracted after the ECO"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $::report_dir/${output}_setup.rpt
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/${output}_electrical.rpt
  check_constraints $::report_dir/${output}_check_setup.rpt
  check_route_markers $output
}
route_and_report $output

# Buffer the new loads of nets that the extracted routes overload
# The patch repairs slew and capacitance on the new nets from placement
# estimates and leaves release 1.0's nets alone, so a new gate on a release
# 1.0 net adds a branch whose length only the detailed route gives. On
# release 1.0.2's routes the NOR of the band done flags added about 88 fF
# to u_core.band_done[3], whose flip-flop reached 312.3 fF at sign-off
# against 300 (run antenna_jumpers). Sign-off's slow corner takes 1.12 times
# the extracted capacitance, so where a pin reaches 80% of its slew or
# capacitance limit on the extraction and its net has loads that the ECO
# added, a new buffer at the centre of those loads drives them. Release
# 1.0's cells and their pins stay as they are, antenna diodes stay on their
# nets, and the changed nets are routed again.
set checks $report_dir/${output}_loads.rpt
report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4 > $checks
set handle [open $checks]
set lines [split [read $handle] \n]
close $handle
set parsed 0
set overloaded [dict create]
foreach line $lines {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
    continue
  }
  incr parsed
  if {[string match u_pad_*/pad $pin] || $limit <= 0 || $value <= 0.8 * $limit} {
    continue
  }
  # A chip port meets only its pad, which the ECO gives no load
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name mterm_name]} {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 109 "$checks names a pin $pin that is neither on a cell nor a port"
    }
    continue
  }
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $mterm_name]] eq "NULL"} {
    utl::error FLW 110 "$checks names a pin $pin that the database does not hold"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $overloaded [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $old_cells [$inst getName]]
        && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    dict set overloaded [$net getName] [list $net $loads [format "%s %.1f%% of its limit" $pin [expr {100.0 * $value / $limit}]]]
  }
}
if {$parsed == 0} {
  utl::error FLW 108 "report_check_types gave no pin line in $checks"
}
set nets_before [note_nets]
set buffered 0
global_route -start_incremental
dict for {name entry} $overloaded {
  lassign $entry net loads reason
  set points {}
  foreach iterm $loads {
    lappend points [location [$iterm getInst]]
  }
  set buffer [add_cell sg13g2_buf_2 eco_load_buffer_$buffered [centre $points]]
  set copy [add_net eco_load_net_$buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $copy
  }
  hook $buffer A $net X $copy
  set line "Load buffer eco_load_buffer_$buffered on $name for [llength $loads] new loads, $reason"
  puts "eco: $line"
  set file [open $report a]
  puts $file $line
  close $file
  incr buffered
}
set file [open $report a]
puts $file "Load buffers added $buffered"
close $file
if {$buffered > 0} {
  set handle [open $flow_dir/6_1_eco_fillers_loads.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $handle
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  remove_fillers
  legalize_new
  refill $flow_dir/6_1_eco_fillers_loads.txt
  set cleared [clear_changed_wires $nets_before]

  # A cell that the legalizer moved loses the wires of its nets too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    puts "eco: $name moved from [dict get $places $name] to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: $cleared nets lose their wires for the load buffers"

  # The new nets need global routes, which the detailed router follows
  route_without_overflow "Load buffers" -end_incremental
  route_and_report $output
} else {
  route_without_overflow "Load buffers" -end_incremental
}
