# Global placement

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
read_db $flow_dir/2_2_pdn.odb
read_libraries
read_constraints
check_constraints $report_dir/3_1_check_setup.rpt
source $rc_script
set_dont_use $dont_use

# Place timing driven at the planned density
# The floorplan's regions are not fenced. With any region defined, the
# timing-driven rebuffering stopped (RSZ-2008), and without it the fenced SPI,
# BIST and link transmitter placement missed setup by up to 4.4 ns.
set block [ord::get_db_block]

# Stand each SRAM's output registers at its pins
# A_DOUT is an SRAM output with a 64 fF limit, and in run route_margins a
# placed register 100 um away loaded it with 76 fF after extraction. Each
# register that A_DOUT drives is put in the first row beside its pin, the two
# of one pin side by side, and held there while the rest is placed.
set pin_halo [expr {$sram_pin_halo + 0.5}]
set held {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [expr {round(([ord::dbu_to_microns $pin_y] - $core_y) / $row_height - 0.5)}]
    set y [ord::microns_to_dbu [expr {$core_y + $row * $row_height}]]
    if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
      set x [expr {[$sram_box xMin] - [ord::microns_to_dbu $pin_halo]}]
      set step -1
    } else {
      set x [expr {[$sram_box xMax] + [ord::microns_to_dbu $pin_halo]}]
      set step 1
    }
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {$inst eq $sram || [$sink isOutputSignal]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      if {$step < 0} {
        $inst setLocation [expr {$x - $width}] $y
        set x [expr {$x - $width}]
      } else {
        $inst setLocation $x $y
        set x [expr {$x + $width}]
      }
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
if {[llength $held] < 8 * 48} {
  utl::error FLW 70 "Only [llength $held] registers found on the SRAM outputs"
}
puts "gpl: [llength $held] SRAM output registers held at their pins"

global_placement -timing_driven -density $place_density

# Release the output registers to legalization
foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_stage 3_1_gpl
