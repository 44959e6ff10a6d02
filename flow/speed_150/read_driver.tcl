# Register read multiplexer drivers

# Give each address bit a driver of its own for the register block
# The register address is also every channel's SRAM address. In release
# 1.0 the read multiplexer hung at the end of that fan-out's buffer chain,
# three sg13g2_buf_1 that took 2.96 ns of the register read path (run
# route_eco_upsize). Each address register now feeds a buffer beside the
# register block's own loads, and repair buffers the SRAM fan-out apart.
set block [ord::get_db_block]
set split 0
foreach register [lsort -dictionary [get_cells u_core.u_regs.address*]] {
  set name [get_full_name $register]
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
