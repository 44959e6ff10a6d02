# Space of the core ring's TopMetal2 lines
#
# The core ring puts VDD and VSS side by side in TopMetal2 along the north
# and south sides, each line 10 um wide and 2 um apart (flow/pdn.tcl). That
# meets the layout rules' minimum space of TopMetal2 (TM2.b, 2 um) but not
# the rule for wide lines (TM2.bR): beside a line wider than 5 um, over a
# parallel run of more than 50 um, the space is at least 5 um. The kit's
# KLayout deck codes TM2.bR as a separation between TopMetal2 and its wide
# part, which finds nothing between these two lines, so the project's
# scripts/check_topmetal2_spacing measures the rule on the GDS.
#
# trim_wide_spacing narrows the outer line of each such pair on its inner
# edge until the space is 5 um, and keeps the line's full width over each
# via and each shape of its own net that lands on the trimmed strip, so no
# connection is lost. The kept tabs face the other line at the old space
# over their own width only, well under the 50 um run. Only supply shapes
# change; the rule's three values are read from the kit's deck.

package require json

# Values of TM2.bR from the kit's deck, in database units
proc ring_rule_values {} {
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
  if {![file readable $path]} {
    utl::error FLW 60 "The kit's DRC rule values are not readable at $path"
  }
  set file [open $path]
  set rules [json::json2dict [read $file]]
  close $file
  set values {}
  foreach key {TM2_bR TM2_bR_w TM2_bR_cr} {
    if {![dict exists $rules drc_rules $key]} {
      utl::error FLW 61 "Rule value $key is not in $path"
    }
    lappend values [ord::microns_to_dbu [dict get $rules drc_rules $key]]
  }
  return $values
}

# Supply rectangles of one layer, vias apart: {box net owner} for each
# The owner is the special wire or the port's pin that holds the box. The
# grid's pins repeat the ring and straps of TopMetal1 and TopMetal2
# (flow/pdn.tcl), so a trimmed line is trimmed in its pin too.
proc ring_layer_boxes {block layer} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list $box $net $swire]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list $box $net $pin]
          }
        }
      }
    }
  }
  return $boxes
}

# Put a rectangle into a special wire or a pin
proc ring_add_box {owner layer type x1 y1 x2 y2} {
  if {[string match *dbSWire $owner]} {
    odb::dbSBox_create $owner $layer $x1 $y1 $x2 $y2 $type
  } else {
    odb::dbBox_create $owner $layer $x1 $y1 $x2 $y2
  }
}

# Pairs of rectangles of different nets that break the rule
# Each pair is {box other axis gap run}, axis y for lines side by side in y.
proc ring_violations {boxes space width run} {
  set pairs {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] a net_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] b net_b
      if {$net_a eq $net_b} {
        continue
      }
      if {min([$a getDX], [$a getDY]) <= $width && min([$b getDX], [$b getDY]) <= $width} {
        continue
      }
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      if {$overlap_x > $run && $gap_y >= 0 && $gap_y < $space} {
        lappend pairs [list $a $b y $gap_y $overlap_x]
      } elseif {$overlap_y > $run && $gap_x >= 0 && $gap_x < $space} {
        lappend pairs [list $a $b x $gap_x $overlap_y]
      }
    }
  }
  return $pairs
}

# The same rectangle of a net in each owner that holds it
proc ring_copies {boxes box net} {
  set copies {}
  foreach entry $boxes {
    lassign $entry other other_net owner
    if {$other_net eq $net && [$other xMin] == [$box xMin] && [$other yMin] == [$box yMin]
        && [$other xMax] == [$box xMax] && [$other yMax] == [$box yMax]} {
      lappend copies $other $owner
    }
  }
  return $copies
}

proc trim_wide_spacing {block} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  lassign [ring_rule_values] space width run
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set trimmed 0
  set tabs 0

  # One pair at a time, since each trim replaces boxes
  set boxes [ring_layer_boxes $block $layer]
  set pairs [ring_violations $boxes $space $width $run]
  while {[llength $pairs] > 0} {
    if {$trimmed >= 16} {
      utl::error FLW 64 "More than 16 TopMetal2 supply lines would be trimmed"
    }
    lassign [lindex $pairs 0] a b axis gap length
    set net_a [lindex [lsearch -inline -index 0 $boxes $a] 1]
    set net_b [lindex [lsearch -inline -index 0 $boxes $b] 1]

    # Trim the line farther from the die's centre, on the side facing the other
    if {$axis eq "y"} {
      set a_outer [expr {abs(([$a yMin] + [$a yMax]) / 2 - $centre_y) > abs(([$b yMin] + [$b yMax]) / 2 - $centre_y)}]
    } else {
      set a_outer [expr {abs(([$a xMin] + [$a xMax]) / 2 - $centre_x) > abs(([$b xMin] + [$b xMax]) / 2 - $centre_x)}]
    }
    lassign [expr {$a_outer ? [list $a $net_a $b $net_b] : [list $b $net_b $a $net_a]}] outer net inner inner_net
    set cut [expr {$space - $gap}]
    lassign [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]] x1 y1 x2 y2
    if {$axis eq "y" && [$inner yMin] >= $y2} {
      set strip [list $x1 [expr {$y2 - $cut}] $x2 $y2]
      set kept [list $x1 $y1 $x2 [expr {$y2 - $cut}]]
    } elseif {$axis eq "y"} {
      set strip [list $x1 $y1 $x2 [expr {$y1 + $cut}]]
      set kept [list $x1 [expr {$y1 + $cut}] $x2 $y2]
    } elseif {[$inner xMin] >= $x2} {
      set strip [list [expr {$x2 - $cut}] $y1 $x2 $y2]
      set kept [list $x1 $y1 [expr {$x2 - $cut}] $y2]
    } else {
      set strip [list $x1 $y1 [expr {$x1 + $cut}] $y2]
      set kept [list [expr {$x1 + $cut}] $y1 $x2 $y2]
    }
    set kept_width [expr {$axis eq "y" ? [lindex $kept 3] - [lindex $kept 1] : [lindex $kept 2] - [lindex $kept 0]}]
    if {$kept_width <= $width} {
      utl::error FLW 62 "Trimming [$net getName]'s line at $x1 $y1 would leave it [ord::dbu_to_microns $kept_width] um wide"
    }

    # Full width is kept over each via to TopMetal2 and each TopMetal2 shape
    # of the net that reaches into the strip
    lassign $strip sx1 sy1 sx2 sy2
    set spans {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getTopLayer] ne $layer} {
            continue
          }
        } elseif {[$box getTechLayer] ne $layer
                  || ([$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2)} {
          continue
        }
        if {[$box xMax] <= $sx1 || [$box xMin] >= $sx2 || [$box yMax] <= $sy1 || [$box yMin] >= $sy2} {
          continue
        }
        if {$axis eq "y"} {
          lappend spans [list [expr {max([$box xMin], $sx1)}] [expr {min([$box xMax], $sx2)}]]
        } else {
          lappend spans [list [expr {max([$box yMin], $sy1)}] [expr {min([$box yMax], $sy2)}]]
        }
      }
    }

    # Replace the line in each owner that holds it
    set type [$outer getWireShapeType]
    set copies [ring_copies $boxes $outer $net]
    foreach {box owner} $copies {
      ring_add_box $owner $layer $type {*}$kept
      foreach span $spans {
        lassign $span from to
        if {$axis eq "y"} {
          ring_add_box $owner $layer $type $from $y1 $to $y2
        } else {
          ring_add_box $owner $layer $type $x1 $from $x2 $to
        }
      }
      if {[string match *dbSWire $owner]} {
        odb::dbSBox_destroy $box
      } else {
        odb::dbBox_destroy $box
      }
    }
    puts [format "ring: %s line at (%.2f, %.2f) to (%.2f, %.2f) trimmed by %.2f um beside %s over %.2f um in %d shapes, %d tabs kept" \
      [$net getName] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] \
      [ord::dbu_to_microns $cut] [$inner_net getName] [ord::dbu_to_microns $length] [expr {[llength $copies] / 2}] [llength $spans]]
    incr trimmed
    incr tabs [llength $spans]
    set boxes [ring_layer_boxes $block $layer]
    set pairs [ring_violations $boxes $space $width $run]
  }
  puts "ring: $trimmed TopMetal2 lines trimmed, $tabs tabs kept, no supply pair under [ord::dbu_to_microns $space] um over [ord::dbu_to_microns $run] um"
  return $trimmed
}
