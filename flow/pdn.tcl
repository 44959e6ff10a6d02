# Power grid

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# Sizing
# Peak power is taken as 80 mW, with margin over an estimate of 45 mW:
# eight SRAM reads of 38 pJ every 14.5 ns give 21 mW, and about 3,500 flops
# and 27,500 gates at 137.5 MHz about 25 mW. That is 74 mA on each rail at
# 1.08 V, against a drop limit of 1.6% of 1.08 V, or 17 mV.
#
# The pads feed the core ring at both ends and at mid-height, so the worst
# point of the north-south run lies 767 um from a feed. Its drop is
# r * i * L^2 / 8 with i = 74 mA / 3,066 um and L = 1,533 um, so 10 mV of the
# budget allows 1.4 mohm per um, or 15 um of TopMetal1 at 21 mohm per square
# on each rail. At least seven straps of 5 um per rail give 35 um and 4.6 mV.
#
# For current density, 1.25 times peak power gives 15.4 mA per pad. At 70%
# of TopMetal1's 15 mA/um that needs 1.5 um of ring or strap, which the
# 10 um ring and 5 um straps exceed. TopMetal2 straps of 5 um every 80 um
# tie the TopMetal1 straps together and carry the mid-height pads' current
# across the core.
#
# A row of the logic strip draws about 0.2 uA per um, so a Metal1 rail fed
# by stacked vias from TopMetal1 every 82 um carries 15 uA and drops well
# under 0.1 mV. Metal5 straps of 2 um every 20 rows tie the TopMetal1 straps
# together across the logic strip and leave most Metal5 tracks for signals.
set ring_width 10.0
set ring_spacing 2.0
set ring_offset 4.0
set rail_width 0.44
set metal5_width 2.0
set metal5_rows 20
set topmetal1_width 5.0
set topmetal2_width 5.0
set topmetal2_pitch 80.0

# Find the SRAMs of channels 0 and 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master
      && [regexp {g_channel\\?\[([01])\\?\]} [$inst getName] -> channel]} {
    set sram($channel) $inst
  }
}
if {![info exists sram(0)] || ![info exists sram(1)]} {
  utl::error FLW 20 "SRAMs of channels 0 and 1 not found"
}

# Space the TopMetal1 straps so that VDD straps cross both columns' VDD! pins
# Most VDD! pins reach only 39 um in from the pin edge, so a VDD strap must
# land on that band in the west column and in the east column. The VDD straps
# one pitch further out cross the VDDARRAY! pins at the far side.
set master [$sram(0) getMaster]
set band_depth 0
foreach pin [[$master findMTerm VDD!] getMPins] {
  foreach box [$pin getGeometry] {
    if {[$box yMax] < [$master getHeight] && [$box yMax] > $band_depth} {
      set band_depth [$box yMax]
    }
  }
}
set core [$block getCoreArea]
set west_centre [expr {[[$sram(0) getBBox] xMax] - $band_depth / 2}]
set east_centre [expr {[[$sram(1) getBBox] xMin] + $band_depth / 2}]
set topmetal1_pitch [expr {($east_centre - $west_centre) / 50 * 10}]
set offset [expr {($west_centre - $topmetal1_pitch - [$core xMin]) / 10 * 10}]
set topmetal1_offset [ord::dbu_to_microns $offset]
set topmetal1_pitch [ord::dbu_to_microns $topmetal1_pitch]
set topmetal1_spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]

# Domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring

# Tie the TopMetal1 straps together in Metal5 every 20 rows
# The straps lie between rails, because pdngen leaves rails under a Metal5
# strap unconnected in the SRAM bands (PDN-0179). Offsets are strap centres.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width \
  -pitch [expr {$metal5_rows * $row_height}] -offset [expr {$row_height / 2}] \
  -spacing [expr {$row_height - $metal5_width}] -starts_with POWER

# Add the top straps and their vias
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -spacing $topmetal1_spacing \
  -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
  -pitch $topmetal2_pitch -offset [expr {$topmetal2_pitch / 4}] \
  -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# TopMetal1 straps of the core grid cross the SRAMs, and stacked vias take
# them down to the Metal4 supply pins. No Metal5 strap runs over an SRAM.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# Build the grid and check every supply pin
pdngen
global_connect
check_supplies

# Put the bond pad of every core supply pad on its port's one pin
# The routing stage keeps a single pin per port, and sign-off feeds a supply
# only at the bond pads inside that pin, so every VDD and VSS bond pad goes
# into the pin that pdngen filled with the grid's straps. Supply ports may
# carry several shapes in one pin without stopping the detailed router.
set bond_pads {}
set supply_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "COVER" && [$inst findITerm pad] ne "NULL"} {
    lappend bond_pads $inst
  } elseif {[$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    dict lappend supply_pads [$master getName] $inst
  }
}
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || ![dict exists $supply_pads $pad_master]} {
    utl::error FLW 21 "Supply $net_name has no port or no $pad_master"
  }
  set net [$bterm getNet]

  # Move every shape into the first pin
  set pins [$bterm getBPins]
  set pin [lindex $pins 0]
  if {$pin eq ""} {
    set pin [odb::dbBPin_create $bterm]
  }
  foreach other [lrange $pins 1 end] {
    foreach box [$other getBoxes] {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbBPin_destroy $other
  }
  set shapes {}
  foreach box [$pin getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Add the bond pad in front of each supply pad
  # The bond pad's pin covers the whole cell on every layer, so the
  # instance's box is its TopMetal2 shape.
  foreach pad [dict get $supply_pads $pad_master] {
    set pad_box [$pad getBBox]
    set bond {}
    foreach candidate $bond_pads {
      set box [$candidate getBBox]
      if {[[$candidate findITerm pad] getNet] eq $net
          && [$box xMin] <= [$pad_box xMax] && [$pad_box xMin] <= [$box xMax]
          && [$box yMin] <= [$pad_box yMax] && [$pad_box yMin] <= [$box yMax]} {
        set bond $box
      }
    }
    if {$bond eq ""} {
      utl::error FLW 22 "Supply pad [$pad getName] has no bond pad on $net_name"
    }
    set shape [list TopMetal2 [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]]
    if {$shape ni $shapes} {
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] {*}[lrange $shape 1 end]
    }
  }
  $pin setPlacementStatus FIRM
  puts "pdn: $net_name pin on the bond pads of [llength [dict get $supply_pads $pad_master]] supply pads"
}

write_stage 2_2_pdn
