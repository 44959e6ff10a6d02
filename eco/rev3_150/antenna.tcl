# Release 2.2 SRAM input antennas

source flow/settings.tcl
source flow/common.tcl
source flow/jumpers.tcl
set_thread_count $threads
set output 6_1_antenna
set report $report_dir/$output.rpt
file mkdir $report_dir
close [open $report w]

read_db $flow_dir/6_1_eco.odb
read_libraries
set block [ord::get_db_block]
set_global_routing_rules
source $rc_script
set touched_nets {}
set rerouted {}

# Read each SRAM input's own cumulative ratio from the SRAM's LEF
# The metal inside the SRAM adds this ratio to the route's in the stricter
# antenna deck, and the flow's check does not count it.
set file [open $sram_lef]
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
  utl::error FLW 720 "$sram_lef gives no ANTENNAMAXAREACAR"
}

# Find the SRAM inputs whose route and own ratio together pass 200
# A net of several SRAM inputs, such as a tie, takes the largest own ratio.
set scratch $report_dir/${output}_net.rpt
set checked 0
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master && [$iterm isInputSignal]} {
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
  if {$route + $own > 200} {
    lappend over $net $pins [format "route %.1f and SRAM %.1f" $route $own]
  }
}
file delete $scratch
set file [open $report a]
puts $file "SRAM input nets checked $checked, over 200 with the SRAM's own ratio [expr {[llength $over] / 3}]"
close $file
puts "antenna: $checked SRAM input nets checked, [expr {[llength $over] / 3}] over 200"

# Lift the routes of those nets off their SRAM pins
# The nets keep their global routes, and only the guides at the pins move.
foreach {net pins reason} $over {
  jumper_net $net $pins "SRAM input, $reason"
}

# Route in detail, and add jumpers where the flow's check finds a violation
route_with_jumpers $output

write_stage $output
