# Repair on the extracted routes

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
set step $::env(ECO_STEP)

# Pick the database and constraints of the step
# The func step repairs clocks, slew, capacitance, setup and hold on the
# extracted routes. The shift step repairs hold in shift mode, which in run
# route_eco left scan_en and bist_en 0.09 ns short at the fast corner, and
# then routes every change. The modes need sessions of their own, because a
# session holds one set of constraints.
switch -- $step {
  func {
    set input 5_6_route
    set output 6_1_eco_func
  }
  shift {
    set input 6_1_eco_func
    set output 6_1_eco
    set sdc constraints/shift.sdc
  }
  default {
    utl::error FLW 80 "ECO_STEP must be func or shift, not $step"
  }
}
read_db $flow_dir/$input.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
set_global_routing_rules
set block [ord::get_db_block]
set report $report_dir/$output.rpt
file delete $report

# Read the extracted wires at every corner
# The shift step reads the func step's extraction, in which the few nets of
# that step's new cells have no wires yet.
if {$step eq "func"} {
  extract_corners $flow_dir/6_1_eco_routed.spef
} else {
  foreach corner $::corner_names {
    read_spef -corner $corner [corner_spef $flow_dir/6_1_eco_routed.spef $corner]
  }
}
report_corner_slack $report "Extracted before repair"

# Estimate the nets that repair changes from their placement in func
# Without a source, repair took wire-load models for them, and in run
# route_eco_shift it put an sg13g2_buf_1 on 640 um of SRAM data wire (A_DIN
# slew 1.46 ns against 0.60 ns). Global routes cannot serve, because repair
# then also reads the pad nets, which have no global route (RSZ-0074). The
# shift step repairs hold alone and keeps the wire-load models, which give
# its new nets no wire delay. With placement estimates it took the bist_en
# input's pad net as longer than routed and left a 0.077 ns miss at the fast
# corner (run route_eco_fanout).
if {$step eq "func"} {
  est::set_parasitics_src placement
}

# Note each cell's master, place and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

# Legalize only the cells that are new or changed since a note
# The other cells are LOCKED while the legalizer runs, so that only new and
# resized cells move. Returns the changed cells.
proc legalize_changes {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# Note each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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

# Pins within a fraction of their slew or capacitance limit
# Reads every pin's check at every corner from report_check_types and
# returns a dict of pin names to the worst ratio of value to limit.
proc overloaded_pins {fraction} {
  set file [file join $::report_dir eco_checks.rpt]
  report_check_types -max_slew -max_capacitance -max_count 1000000 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [dict create]
  set parsed 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      continue
    }
    incr parsed
    if {[string match u_pad_*/pad $pin] || $limit <= 0} {
      continue
    }
    set ratio [expr {$value / $limit}]
    if {$ratio > $fraction && (![dict exists $pins $pin] || [dict get $pins $pin] < $ratio)} {
      dict set pins $pin $ratio
    }
  }
  if {$parsed == 0} {
    utl::error FLW 81 "report_check_types gave no pin line in $file"
  }
  return $pins
}

# The next larger cell of the same function, or an empty string
proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${family}_[expr {$size * $step}]]
    if {$candidate eq "NULL"} {
      continue
    }
    set allowed 1
    foreach pattern $::dont_use {
      if {[string match $pattern [$candidate getName]]} {
        set allowed 0
      }
    }
    if {$allowed} {
      return $candidate
    }
  }
  return ""
}

# Upsize the drivers of overloaded pins, one size a step, for up to four steps
proc upsize_overloaded_drivers {fraction} {
  set upsized [dict create]
  for {set step 0} {$step < 4} {incr step} {
    set pins [overloaded_pins $fraction]
    set drivers [dict create]
    dict for {name ratio} $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[$inst isBlock] || [$inst isPad]} {
          continue
        }
        dict set drivers [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $drivers {
      set master [larger_master [$inst getMaster]]
      if {$master eq ""} {
        utl::warn FLW 82 "no larger cell for $name ([[$inst getMaster] getName])"
        continue
      }
      puts "eco: $name [[$inst getMaster] getName] -> [$master getName]"
      $inst swapMaster $master
      dict set upsized $name 1
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [overloaded_pins $fraction]
  dict for {name ratio} $left {
    utl::warn FLW 83 [format "%s stays at %.0f%% of its limit" $name [expr {100 * $ratio}]]
  }
  return [dict size $upsized]
}

set before [note_cells]

# Open the routes for changes
remove_fillers
global_route -start_incremental

if {$step eq "func"} {
  # Split clock nets whose far pins see a slow edge
  # Sign-off holds every clock pin within 150 ps at the typical corner, about
  # 170 ps at the slow one, and in run route_margins a leaf wire of the clk_half
  # tree gave 193 ps. A buffer halfway to the slow pins of such a net halves
  # each wire.
  set clock_slew_limit 0.15
  set split 0
  foreach clock_pin [all_registers -clock_pins] {
    set slew [get_property $clock_pin slew_max]
    if {$slew <= $clock_slew_limit} {
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    set slow_pins {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] > $clock_slew_limit} {
        lappend slow_pins $load
      }
    }
    if {$slow_pins eq {} || [lsearch -exact $slow_pins $clock_pin] < 0} {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set count 1
    foreach load $slow_pins {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
    set x [ord::dbu_to_microns [expr {$x / $count}]]
    set y [ord::dbu_to_microns [expr {$y / $count}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow_pins -location [list $x $y] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "eco: %d clock pins of %s from a buffer at (%.1f, %.1f), worst slew %.3f ns" \
      [llength $slow_pins] [get_full_name $net] $x $y $slew]
    incr split
  }
  puts "eco: $split clock nets split"

  # Split clock nets over the fanout limit
  # Liberty's fanout limit of 8 binds the clock nets, and the tree builder
  # left two buffers of the spi_sck tree with 16 loads each (run
  # route_eco_shift). Their loads are shared out by position among new
  # buffers of at most 8 loads each.
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend clock_nets [[$inst findITerm X] getNet]
    }
  }
  set grouped 0
  foreach net $clock_nets {
    set name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set count [llength $loads]
    if {$count <= 8} {
      continue
    }
    set placed {}
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      lappend placed [list $y $x $load]
    }
    set groups [expr {($count + 7) / 8}]
    set size [expr {($count + $groups - 1) / $groups}]
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach item $group {
        lassign $item load_y load_x pin
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins $pin
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $group]}]]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_group_$grouped -net_name clock_group_net_$grouped
      incr grouped
    }
    puts "eco: $count loads of $name shared among $groups buffers"
  }

  # Repair slew and capacitance against every corner's limits
  # The test pins are free here too, as in placement.
  set test_pins [get_ports {scan_en test_mode bist_en}]
  unset_case_analysis $test_pins
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins

  # Repair setup at the slow corner
  repair_timing -setup -sequence "sizeup,swap,buffer"

  # Repair hold last, at every corner
  # With three corners loaded, clk_half and edge_clk take the slow latency up
  # to the divider at the fast corner too, which shows false hold misses of up
  # to 4.7 ns into the edge-link registers and edge_data (run route_margins).
  # Those endpoints are repaired one corner a session on the global routes, so
  # here their hold checks are left out.
  set_false_path -hold -to [get_clocks {clk_half edge_clk}]
  repair_timing -hold -hold_margin 0.05
} else {
  # Repair hold in shift mode at every corner
  # Shift mode has no generated clock, so three corners in one session serve.
  # The scan inputs' misses moved by up to 0.1 ns between this repair's view
  # and the routed result, so 0.1 ns is kept.
  repair_timing -hold -hold_margin 0.1
}

# Legalize only the new and changed cells
set changed [legalize_changes $before]
puts "eco: [llength $changed] new or changed cells"

# Route the changed nets globally and hand over to the shift step
if {$step eq "func"} {
  route_without_overflow "ECO func" -end_incremental
  write_stage $output
  exit
}

# Take the wires off every signal net
# The router reads the wires it keeps and routes the same nets again over
# them: a trial that kept all but the changed nets began with 326,000 markers.
# It also writes its jogs to the off-grid pins of SRAMs and pads as diagonal
# segments that it cannot read back (DRT-1010). Every signal net is therefore
# routed again in detail from its global route.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
route_without_overflow "ECO shift" -end_incremental

# Repair antennas on the global routes, as the global-route stage does
# The func step's new nets were routed globally without that repair. In run
# route_eco_hold the detailed route then drew 490 um of Metal2 along an
# SRAM's pin edge from such a net (a repair buffer's SPI data net into
# A_DIN[35] of channels 4 and 6), and 230 um of Metal2 into a scan input.
# The diodes of the detailed rounds joined both wires only through Metal3,
# where they protect no Metal2, so three rounds left the ratios at 491 and
# 209 against 200. On global routes the repair can also insert jumpers,
# which break such runs. The margin of 20% covers the detailed route's
# longer wires (209 against 200 at the scan input).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Fill the rows and route the changes
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
route_in_detail $output

# Upsize the drivers that the extracted detailed routes overload
# Antenna repair moves cells and routes nets again, and such nets can run
# longer than the func step saw them. In run route_eco_antenna the nets into
# A_DIN[34] and A_ADDR[5] of channel 5's SRAM grew from 455 and 309 um to
# 741 and 655 um and broke the SRAM's slew limit at the slow corner (0.727
# and 0.703 ns against 0.595 at sign-off), and a buffer's load reached
# 320 fF against 300. repair_design does not judge the extracted wires
# (run route_eco_electrical left both SRAM pins as they were), so the
# drivers of every pin within 20% of its slew or capacitance limit are
# upsized here on the extraction, one size a step, until no such pin is
# left. Sign-off's slow corner takes 1.12 times the extracted capacitance.
# The nets of the changed cells lose their wires and are routed again in
# this session, which keeps every other wire, and their antennas are
# checked and repaired as before. The pad pins that face the board are
# left out, as sign-off's configuration lists them.
extract_corners $flow_dir/${output}_detailed.spef
set before [note_cells]
set pins_before [note_nets]
remove_fillers
global_route -start_incremental
set upsized [upsize_overloaded_drivers 0.8]
puts "eco: $upsized drivers upsized on the extracted routes"
set changed [legalize_changes $before]
puts "eco: [llength $changed] new or changed cells after upsizing"
# A net loses its wire where its pins changed, or where one of its cells was
# resized or moved.
set moved {}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 1] ne [lrange [cell_state $inst] 0 1]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set moved [$net getName] 1
      }
    }
  }
}
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $moved $name] || ![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $cleared nets to route again after upsizing"
route_without_overflow "ECO upsizing" -end_incremental
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
if {[llength $changed] > 0} {
  route_in_detail $output
}
write_stage $output

# Report timing on the new extraction
extract_corners $flow_dir/$output.spef
report_corner_slack $report "Extracted after repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $report_dir/6_1_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $report_dir/6_1_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_1_electrical.rpt
check_constraints $report_dir/6_1_check_setup.rpt
check_route_markers $output
