# Drivers of their own for the register read and the clock-gate enables

# Give each address bit a driver of its own for the register block
# The register address is also every channel's SRAM address. In release
# 1.0 the read multiplexer hung at the end of that fan-out's buffer chain,
# three sg13g2_buf_1 that took 2.96 ns of the register read path (run
# route_eco_upsize). Each address register now feeds a buffer beside the
# register block's own loads, and repair buffers the SRAM fan-out apart.
# The order in which the buffers are made sets their names and their place
# in the database, and so the rest of the layout. The step once took the
# registers in the sorted text of their handles, which are memory addresses
# and differ from run to run: a build of release 2.0 from an empty folder
# then gave another final netlist. Each release's make rules now name the
# order of its signed-off build in READ_DRIVER_ORDER, as address bits.
if {![info exists ::env(READ_DRIVER_ORDER)] || $::env(READ_DRIVER_ORDER) eq ""} {
  utl::error FLW 156 "READ_DRIVER_ORDER is not set: the release's make rules name the order of the register read drivers"
}
set read_driver_order $::env(READ_DRIVER_ORDER)
set registers [dict create]
foreach register [get_cells u_core.u_regs.address*] {
  dict set registers [get_full_name $register] $register
}
set named [lmap bit $read_driver_order {format {u_core.u_regs.address[%s]} $bit}]
if {[lsort [dict keys $registers]] ne [lsort $named] || [llength [lsort -unique $named]] != [llength $named]} {
  utl::error FLW 155 "The read driver order $read_driver_order names [join $named {, }], and the registers are [join [lsort [dict keys $registers]] {, }]"
}
puts "read driver order: $read_driver_order"
set block [ord::get_db_block]
set split 0
foreach name $named {
  set register [dict get $registers $name]
  set q [[sta::sta_to_db_inst $register] findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    utl::error FLW 150 "$name drives no net"
  }
  set local {}
  set others 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_core.u_regs.* [$inst getName]]} {
      lappend local [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    } else {
      incr others
    }
  }
  if {$local eq {} || $others == 0} {
    utl::error FLW 151 "$name has [llength $local] register-block loads and $others others"
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $local]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $local]}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $local -location [list $x $y] \
    -buffer_name read_address_buffer_$split -net_name read_address_$split
  puts [format "read driver: %s, %d register-block loads from a buffer at (%.1f, %.1f), %d other loads" \
    $name [llength $local] $x $y $others]
  incr split
}
if {$split != 8} {
  utl::error FLW 152 "Expected 8 address registers, found $split"
}

# Return the loads of a net behind its buffers
proc loads_behind_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ::tree_buffers $inst
      set loads [concat $loads [loads_behind_buffers [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split pins into groups of at most 8 by halving along the wider spread
proc split_by_place {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
  }} $index] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1]] [split_by_place [lrange $sorted $half end]]]
}

# Drive a group of pins from a new buffer at their centre
proc drive_group {pins master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return [$buffer findITerm A]
}

# Give the clock-gate enables a branch of their own from the core reset
# In release 1.0 the enables hung at the leaves of the core reset's tree,
# which reaches 2,817 reset pins, so the reset synchronizer's path into
# channel 4's word clock gate took about 2.7 ns of buffers (run
# route_eco_upsize). The logic loads of the core reset, every one that is
# not a flip-flop's reset pin, now hang on a two-level branch of their own.
set reset_driver [[ord::get_db_block] findInst u_core.u_reset_sync_core.gate\$4]
if {$reset_driver eq "NULL"} {
  utl::error FLW 153 "No core reset driver u_core.u_reset_sync_core.gate\$4"
}
set reset_net [[$reset_driver findITerm Y] getNet]
set tree_buffers {}
set logic_loads {}
set reset_pins 0
foreach iterm [loads_behind_buffers $reset_net] {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    incr reset_pins
  } else {
    lappend logic_loads $iterm
  }
}
if {$logic_loads eq {} || [llength $logic_loads] > 64} {
  utl::error FLW 154 "The core reset has [llength $logic_loads] logic loads, expected 1 to 64"
}
set branches {}
set group_index 0
foreach group [split_by_place $logic_loads] {
  lappend branches [drive_group $group sg13g2_buf_4 reset_logic_leaf_$group_index]
  incr group_index
}
set root [drive_group $branches sg13g2_buf_8 reset_logic_root]
$root connect $reset_net

# Remove the buffers of the old tree that now drive nothing
set removed 0
foreach buffer [lreverse $tree_buffers] {
  set net [[$buffer findITerm X] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts [format "reset driver: %d logic loads of the core reset on %d branches, %d reset pins left on its tree, %d idle buffers removed" \
  [llength $logic_loads] $group_index $reset_pins $removed]
