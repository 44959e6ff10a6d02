# Clock tree and timing repair

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads
read_db $flow_dir/3_2_place.odb
read_corner_libraries
read_constraints
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set report $report_dir/4_1_cts.rpt
file delete $report

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 40 "Expected 8 SRAMs, found [llength $srams]"
}

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs against their registers. They are
# hung on an earlier tap once the tree stands, so that each SRAM is clocked
# about 0.5 ns ahead of its own registers and its input hold is mostly met.
set sram_clock_pins {A_CLK A_BIST_CLK}
foreach sram $srams {
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk_core"} {
      utl::error FLW 41 "[$sram getName]/$pin is not on clk_core"
    }
    $iterm disconnect
  }
}

# Build the tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks and long runs get a buffer every 100 um. Dummy loads are
# left out, because with two corners loaded the tree builder finds no layout
# for them (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again on the built tree
# With ::clock_tree_built set, port budgets that follow the tree take its
# clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean slow-corner clock arrival at the registers of one SRAM
proc sram_register_arrival {sram} {
  set name [$sram getName]
  set inputs {}
  foreach pin [get_pins $name/A_*] {
    if {[get_property $pin direction] eq "input"
        && [get_property $pin lib_pin_name] ni $::sram_clock_pins} {
      lappend inputs $pin
    }
  }
  set sources [get_fanin -to $inputs -startpoints_only -flat]
  set sinks [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]
  set clock_pins {}
  foreach pin [concat $sources $sinks] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""
        || [get_full_name $cell] eq $name} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend clock_pins $clock_pin
    }
  }
  if {[llength $clock_pins] < 50} {
    utl::error FLW 42 "Only [llength $clock_pins] registers found around $name"
  }
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $clock_pins]}]
}

# Find the clk tree buffers that can take one more load
set sram_lead 0.5
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set clock_names {}
  foreach clock [get_property $output clocks] {
    lappend clock_names [get_name $clock]
  }
  set net [[$inst findITerm X] getNet]
  if {"clk" ni $clock_names || [llength [$net getITerms]] > 8} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $net [get_property $output arrival_max_rise] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "cts: [llength $taps] clk tree buffers can take an SRAM"

# Return whether a tap's net is on the core clock's own tree
# A gated tree also carries clk, and in release 2.0's first sign-off channel
# 4's SRAM hung on channel 5's read-data clock gate, so a tap must be the
# core clock's root net or a net that the tree builder named after it.
proc ungated_tap {net} {
  return [regexp {^(clk_core|clknet_(leaf_)?[0-9_]+clk_core(_regs)?)$} [$net getName]]
}

# Hang each SRAM on the tap that clocks it closest to its lead
# Each SRAM gets its own buffer at its clock pin. Up to eight taps within
# 1,000 um are tried, best estimate first, and the closest result is kept.
foreach sram $srams {
  set name [$sram getName]
  set target [expr {[sram_register_arrival $sram] - $sram_lead}]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - [ord::dbu_to_microns $pin_x]) + abs($y - [ord::dbu_to_microns $pin_y])}]
    set error [expr {abs($arrival + 0.2 - $target)}]
    if {$distance < 1000.0 && $arrival < $target
        && [llength [$net getITerms]] <= 8} {
      lappend candidates [list $error $net]
    }
  }
  if {$candidates eq {}} {
    utl::error FLW 43 "No clk tap within 1,000 um of $name arrives before [format %.3f $target] ns"
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $buffer_net
  foreach pin $sram_clock_pins {
    [$sram findITerm $pin] connect $buffer_net
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    set net [lindex $candidate 1]
    if {![ungated_tap $net]} {
      continue
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    [$buffer findITerm A] disconnect
    if {$error < 0.08} {
      break
    }
  }
  if {$best eq {}} {
    utl::error FLW 45 "No ungated clk tap among the nearest for $name"
  }
  lassign $best error net arrival
  [$buffer findITerm A] connect $net
  puts [format "cts: %s on %s, clock at %.3f ns for a target of %.3f ns" \
    $name [$net getName] $arrival $target]
}
estimate_parasitics -placement

# Return the mean slow-corner arrival of a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Hang the edge-link subtree's test clock near the root
# In shift mode the edge-link registers are clocked through the half-rate
# multiplexer and the clk_half subtree, which hung from a clk leaf put them
# about 1.1 ns after the other port registers (run route_margins, 1.2 ns
# allowed). The multiplexer's test input takes the clk tap, the root net
# included, that brings their mean arrival nearest to the mean of the clk
# registers. The arrivals are read with test_mode at 1.
set half_mux [sta::sta_to_db_inst [lindex [get_cells -hierarchical \
  -filter "ref_name == sg13g2_mux2_1" *u_link_tx*u_clock_mux_half*] 0]]
set test_iterm [$half_mux findITerm A1]
set test_pin [get_pins [$half_mux getName]/A1]
set edge_pins [all_registers -clock clk_half -clock_pins]
set clock_pins [all_registers -clock clk -clock_pins]
if {[llength $edge_pins] < 32} {
  utl::error FLW 44 "Only [llength $edge_pins] registers found on clk_half"
}
set target [mean_arrival $clock_pins]
set_case_analysis 1 [get_ports test_mode]
set offset [expr {[mean_arrival $edge_pins] - [get_property $test_pin arrival_max_rise]}]
set root_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set candidates {}
foreach net [concat [list $root_net] [lmap tap $taps {lindex $tap 0}]] {
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  if {[llength [$net getITerms]] <= 7} {
    lappend candidates [list [expr {abs($arrival + $offset - $target)}] $net]
  }
}
set best {}
$test_iterm disconnect
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
  set net [lindex $candidate 1]
  if {![ungated_tap $net]} {
    continue
  }
  $test_iterm connect $net
  estimate_parasitics -placement
  set error [expr {abs([mean_arrival $edge_pins] - $target)}]
  if {$best eq {} || $error < [lindex $best 0]} {
    set best [list $error $net]
  }
  $test_iterm disconnect
}
if {$best eq {}} {
  utl::error FLW 46 "No ungated clk tap among the nearest for the edge-link test clock"
}
lassign $best error net
$test_iterm connect $net
estimate_parasitics -placement
set edge_arrival [mean_arrival $edge_pins]
set_case_analysis 0 [get_ports test_mode]
puts [format "cts: edge-link test clock on %s, shift arrival %.3f ns against %.3f ns" \
  [$net getName] $edge_arrival $target]
set file [open $report a]
puts $file [format "Edge-link test clock on %s, mean shift arrival %.3f ns, clk registers %.3f ns" \
  [$net getName] $edge_arrival $target]
close $file

# Report the tree before repair
report_corner_slack $report "Before repair"

# Repair slew, capacitance and fanout
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing, skew and the SRAM lead
estimate_parasitics -placement
report_corner_slack $report "After setup repair"
utl::redirectFileBegin $report_dir/4_1_cts_clocks.rpt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks clk
utl::redirectFileEnd
set file [open $report a]
puts $file "SRAM clock lead, slow corner"
foreach sram $srams {
  set name [$sram getName]
  set registers [sram_register_arrival $sram]
  set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set line [format "  %-50s SRAM %.3f ns  registers %.3f ns  lead %.3f ns" \
    $name $clock $registers [expr {$registers - $clock}]]
  puts $file $line
  puts "cts:$line"
}
close $file
utl::redirectFileBegin $report_dir/4_1_area.rpt
report_design_area
utl::redirectFileEnd
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > $report_dir/4_1_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > $report_dir/4_1_hold.rpt
check_constraints $report_dir/4_1_check_setup.rpt

write_stage 4_1_cts
