# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Find the logic strip between the SRAM columns
set strip_west [$core xMin]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    set strip_west [expr {max($strip_west, [$box xMax] + [ord::microns_to_dbu $sram_pin_halo])}]
  } else {
    set strip_east [expr {min($strip_east, [$box xMin] - [ord::microns_to_dbu $sram_pin_halo])}]
  }
}
set middle [expr {($strip_west + $strip_east) / 2}]
set quarter [expr {($strip_east - $strip_west) / 4}]
puts [format "spares: logic strip from %.2f to %.2f um" \
  [ord::dbu_to_microns $strip_west] [ord::dbu_to_microns $strip_east]]

# Hold every placed cell while the spares are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Create the clusters
# The east column sits half a pitch above the west one, so that a point of
# the strip is never more than about half a pitch from a cluster.
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
  utl::error FLW 160 "No clk_core net for the spare flip-flops"
}
set per_column [expr {$spare_clusters / $spare_columns}]
set pitch [expr {[$core dy] / double($per_column)}]
set cluster 0
set spare_cells {}
set untouched {}
foreach {column x offset} [list west [expr {$middle - $quarter}] 0.25 east [expr {$middle + $quarter}] 0.75] {
  for {set row 0} {$row < $per_column} {incr row} {
    set y [expr {round([$core yMin] + ($row + $offset) * $pitch)}]
    set prefix [format spare_c%02d $cluster]
    set low_pins {}
    set high_pins {}
    foreach kind $spare_kinds {
      lassign [split $kind :] word master_name count
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${word}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          switch [$mterm getName] {
            CLK {$iterm connect $clock_net}
            RESET_B {lappend high_pins $iterm}
            default {lappend low_pins $iterm}
          }
        }
        if {$word ne "dff"} {
          lappend untouched $inst
        }
      }
    }

    # Tie the inputs, at most spare_tie_fanout pins to a tie cell
    foreach {level pins master_name} [list low $low_pins tielo high $high_pins tiehi] {
      set master [$db findMaster sg13g2_$master_name]
      set ties [expr {int(ceil([llength $pins] / double($spare_tie_fanout)))}]
      for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $master ${prefix}_${master_name}_$index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend untouched $tie
        lappend spare_cells $tie
        set net [odb::dbNet_create $block ${prefix}_${level}_$index]
        [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
        foreach iterm [lrange $pins [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend untouched $net
      }
    }
    incr cluster
  }
}

# Stop on any spare input left open
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 161 "Spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# Keep repair off the spare gates, ties and tie nets
# The flip-flops stay free, so that the clock-tree builder can take them.
# A dont_touch cell takes no new connection, so the supplies come first.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# Legalize the spares alone
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# Report the clusters
set area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / 1e6}]
set file [open $report_dir/3_2_spares.rpt w]
puts $file [format "Spare clusters %d, cells %d, area %.1f um2" $cluster [llength $spare_cells] $area]
close $file
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster [llength $spare_cells] $area]
