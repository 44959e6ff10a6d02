# Antenna jumpers on routed nets

# Lift the guides next to a gate pin by two layers
# This is a jumper: the wire that reaches the pin on Metal2 or Metal3 from
# a run of more than one cell of the routing grid takes that run on Metal4
# or Metal5 instead, and drops to the pin through a stack of vias. A Metal4
# run is moved aside instead (shift_run). Until
# the upper layer is made, the gate sees only the stack, and once it is made
# the driver is joined too. repair_antennas inserts jumpers only where no
# net has detailed wires, and a metal-only change can add no diode.
proc lift_guides {iterm} {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tech [[ord::get_db] getTech]
  set lifted 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set name [$layer getName]
    if {$name ni {Metal2 Metal3 Metal4}} {
      continue
    }
    set rect [$guide getBox]
    set cell [expr {min([$rect dx], [$rect dy])}]
    set length [expr {max([$rect dx], [$rect dy])}]
    if {$length < 2 * $cell} {
      continue
    }

    # Take runs that hold the pin's cell or end next to it
    if {$x < [$rect xMin] - $cell || $x > [$rect xMax] + $cell
        || $y < [$rect yMin] - $cell || $y > [$rect yMax] + $cell} {
      continue
    }
    if {$name eq "Metal4"} {
      incr lifted [shift_run $iterm $guide]
      continue
    }
    set upper [$tech findLayer [dict get {Metal2 Metal4 Metal3 Metal5} $name]]
    set jumper [odb::dbGuide_create $net $upper $upper $rect 0]
    $jumper setIsJumper 1

    # Add the via stacks at both ends of the run
    if {[$rect dx] > [$rect dy]} {
      set ends [list [list [$rect xMin] [$rect yMin] [expr {[$rect xMin] + $cell}] [$rect yMax]] \
        [list [expr {[$rect xMax] - $cell}] [$rect yMin] [$rect xMax] [$rect yMax]]]
    } else {
      set ends [list [list [$rect xMin] [$rect yMin] [$rect xMax] [expr {[$rect yMin] + $cell}]] \
        [list [$rect xMin] [expr {[$rect yMax] - $cell}] [$rect xMax] [$rect yMax]]]
    }
    foreach end $ends {
      set end_rect [odb::new_Rect {*}$end]
      for {set level [$layer getRoutingLevel]} {$level <= [$upper getRoutingLevel]} {incr level} {
        set stack [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $stack $stack $end_rect 0
      }
    }
    odb::dbGuide_destroy $guide
    incr lifted
  }
  return $lifted
}

# Move an upright Metal4 run off a gate pin's column
# No layer above Metal4 runs upright within the signal layers, so a Metal4
# run that reaches the pin is moved one cell of the routing grid away from
# the pin's cell. A Metal5 bridge joins it to the pin's via stack, and a
# Metal3 bridge joins its far end to the rest of the route, so the gate
# sees the run only once Metal5 is made.
proc shift_run {iterm guide} {
  set net [$iterm getNet]
  set tech [[ord::get_db] getTech]
  set rect [$guide getBox]
  set cell [$rect dx]
  if {[$rect dy] < 2 * $cell} {
    return 0
  }
  set inst_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {$pin_x <= ([$inst_box xMin] + [$inst_box xMax]) / 2 ? -$cell : $cell}]
  set row_low [expr {[$rect yMin] + (($pin_y - [$rect yMin]) / $cell) * $cell}]
  set at_bottom [expr {$row_low - [$rect yMin] < [$rect yMax] - $row_low - $cell}]
  set x_low [$rect xMin]
  set shifted_low [expr {$x_low + $step}]
  set bridge_low [expr {min($x_low, $shifted_low)}]
  if {$at_bottom} {
    set far_low [expr {[$rect yMax] - $cell}]
  } else {
    set far_low [$rect yMin]
  }
  set metal3 [$tech findLayer Metal3]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set boxes [list \
    $metal4 [list $shifted_low [$rect yMin] [expr {$shifted_low + $cell}] [$rect yMax]] \
    $metal5 [list $bridge_low $row_low [expr {$bridge_low + 2 * $cell}] [expr {$row_low + $cell}]] \
    $metal4 [list $shifted_low $row_low [expr {$shifted_low + $cell}] [expr {$row_low + $cell}]] \
    $metal3 [list $bridge_low $far_low [expr {$bridge_low + 2 * $cell}] [expr {$far_low + $cell}]]]
  foreach level {2 3 4 5} {
    lappend boxes [$tech findRoutingLayer $level] [list $x_low $row_low [expr {$x_low + $cell}] [expr {$row_low + $cell}]]
  }
  foreach {layer box} $boxes {
    set created [odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0]
    if {$layer eq $metal5} {
      $created setIsJumper 1
    }
  }
  odb::dbGuide_destroy $guide
  return 1
}

# Take a net's wires off and lift its guides at the given gate pins
proc jumper_net {net iterms reason} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set lifted 0
  foreach iterm $iterms {
    incr lifted [lift_guides $iterm]
  }
  set line [format "Jumper %-36s %d runs lifted at %d pins, %s" [$net getName] $lifted [llength $iterms] $reason]
  puts "eco: $line"
  set file [open $::report a]
  puts $file $line
  close $file
  dict set ::touched_nets [$net getName] 1
  if {[lsearch -exact $::rerouted $net] < 0} {
    lappend ::rerouted $net
  }
}

# Read the gate pins that an antenna report marks as violated
proc violated_pins {report_file} {
  set file [open $report_file]
  set text [read $file]
  close $file
  set pins {}
  set net {}
  set pin {}
  foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne {}} {
      dict set pins $net $pin 1
    }
  }
  set result {}
  dict for {net names} $pins {
    set db_net [$::block findNet $net]
    if {$db_net eq "NULL"} {
      utl::error FLW 711 "Antenna report names an unknown net $net"
    }
    set iterms {}
    foreach iterm [$db_net getITerms] {
      set full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $names $full]} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] == 0} {
      utl::error FLW 712 "No pin of $net matches the antenna report"
    }
    lappend result $db_net $iterms
  }
  return $result
}

# Return a pin's worst cumulative ratio without diffusion in a check report
proc worst_ratio {report_file} {
  set file [open $report_file]
  set text [read $file]
  close $file
  set ratios [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\n\s+Required ratio:\s+200\.00 \(Cumulative area\)} $text]
  if {[llength $ratios] == 0} {
    utl::error FLW 719 "$report_file gives no unprotected cumulative ratio"
  }
  set worst 0
  foreach {match ratio} $ratios {
    set worst [expr {max($worst, $ratio)}]
  }
  return $worst
}

# Route in detail, and add jumpers where the flow's check finds a violation
proc route_with_jumpers {output} {
  set drc $::report_dir/${output}_drc.rpt
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  set round 0
  while {[set antenna_nets [check_antennas -report_file $::report_dir/${output}_antennas_$round.rpt]] > 0 && $round < 3} {
    incr round
    foreach {net iterms} [violated_pins $::report_dir/${output}_antennas_[expr {$round - 1}].rpt] {
      jumper_net $net $iterms "flow antenna check, round $round"
    }
    detailed_route -output_drc $drc -verbose 1
  }
  check_route_markers $output
  set file [open $::report a]
  puts $file "Antenna nets after $round rounds of jumpers $antenna_nets"
  close $file
  if {$antenna_nets > 0} {
    utl::error FLW 710 "$antenna_nets nets break an antenna rule, see $::report_dir/${output}_antennas_$round.rpt"
  }
}

# Read each SRAM input's own cumulative ratio from the SRAM's LEF
# The metal inside the SRAM adds this ratio to the route's in the stricter
# antenna deck, and the flow's check does not count it.
proc sram_own_ratios {} {
  set file [open $::sram_lef]
  set pin {}
  set own_ratio {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> ratio] && $pin ne {}} {
      if {![dict exists $own_ratio $pin] || $ratio > [dict get $own_ratio $pin]} {
        dict set own_ratio $pin $ratio
      }
    }
  }
  close $file
  if {[dict size $own_ratio] == 0} {
    utl::error FLW 720 "$::sram_lef gives no ANTENNAMAXAREACAR"
  }
  return $own_ratio
}

# Find the SRAM inputs whose route and own ratio together pass a limit
# A net of several SRAM inputs, such as a tie, takes the largest own ratio.
# The result gives each such net, its SRAM input pins and its figures. The
# worst sum over every SRAM input net is left in ::sram_worst.
proc sram_inputs_over {limit output} {
  set own_ratio [sram_own_ratios]
  set scratch $::report_dir/${output}_net.rpt
  set checked 0
  set over {}
  set ::sram_worst {0 {}}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::sram_master && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set own 0
    foreach iterm $pins {
      set name [[$iterm getMTerm] getName]
      if {[dict exists $own_ratio $name]} {
        set own [expr {max($own, [dict get $own_ratio $name])}]
      }
    }
    check_antennas -net [$net getName] -verbose -report_file $scratch
    set route [worst_ratio $scratch]
    incr checked
    if {$route + $own > [lindex $::sram_worst 0]} {
      set ::sram_worst [list [expr {$route + $own}] [$net getName]]
    }
    if {$route + $own > $limit} {
      lappend over $net $pins [format "route %.1f and SRAM %.1f" $route $own]
    }
  }
  file delete $scratch
  set line "SRAM input nets checked $checked, over $limit with the SRAM's own ratio [expr {[llength $over] / 3}]"
  append line [format ", worst %.1f (%s)" {*}$::sram_worst]
  set file [open $::report a]
  puts $file $line
  close $file
  puts "jumpers: $line"
  return $over
}
