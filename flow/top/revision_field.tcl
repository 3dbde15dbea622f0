# Revision field cells
#
# Each STATUS field bit has a tie-high and a tie-low of its own. The pairs go
# beside the ahb spare cluster, found by its cells' places, each pair abutting
# as tie-high then tie-low, and each bit's reader on the sites just after its
# pair, all fixed and dont_touch with the bit and open nets. Left free, the
# reader was moved rows away by repair and legalization, and the bit net went
# up to M6. A metal revision
# then turns a bit by swapping its net and the open net between the two tie
# pins, and the bit net is short enough to stay on M2 and below.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set field_window [expr {round($field_search_rows * $row_height * $dbu)}]

# Find each bit's ties, nets and reader
set bits {}
for {set bit $field_first_bit} {$bit <= $field_last_bit} {incr bit} {
  set prefix [format $field_instance $bit]
  set high [$block findInst "$prefix.g_tie.u_tie_high"]
  set low [$block findInst "$prefix.g_tie.u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision field: bit $bit has no tie pair under $prefix"
  }
  set bit_net [$block findNet "$prefix.bit_net"]
  set open_net [$block findNet "$prefix.open_net"]
  if {$bit_net eq "NULL" || $open_net eq "NULL"} {
    error "revision field: bit $bit has no bit net or open net under $prefix"
  }
  set readers {}
  set drivers {}
  foreach iterm [$bit_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[lsearch -exact $readers [$iterm getInst]] < 0} {
        lappend readers [$iterm getInst]
      }
    } else {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {[llength $readers] != 1 || [llength $drivers] != 1 || [$bit_net getBTerms] ne ""} {
    error "revision field: bit $bit net has [llength $readers] reader cells and drivers $drivers, not one of each"
  }
  if {[llength [$open_net getITerms]] != 1 || [$open_net getBTerms] ne ""} {
    error "revision field: bit $bit open net does not end at its tie alone"
  }
  lappend bits [list $bit $high $low [lindex $readers 0] $bit_net $open_net]
}

# Anchor at the median place of the ahb spare cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $field_cluster [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $xs]} {
  error "revision field: no cell matches $field_cluster"
}
set anchor_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set anchor_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

# Rows within reach, and the fixed shapes in them (the spares among them)
set near_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($centre - $anchor_y) <= $field_window} {
    lappend near_rows [list [expr {abs($centre - $anchor_y)}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]]
  }
}
set near_rows [lsort -integer -index 0 $near_rows]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free stretches of a row between the fixed shapes that cross it
proc field_free_spans {row obstacles} {
  lassign $row x0 y0 x1 y1
  set taken {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set spans {}
  set start $x0
  foreach piece [lsort -integer -index 0 $taken] {
    lassign $piece from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $x1)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

# Turn the reader so that its pin on the bit net stands nearest the ties.
# Unturned, a reader whose pin lay at its far side put its other pins'
# access vias on the bit net's M2 track, and the router hopped over them on
# M3.
proc field_reader_orient {reader bit_net orient} {
  set master [$reader getMaster]
  foreach iterm [$bit_net getITerms] {
    if {[$iterm getInst] ne $reader} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > [$master getWidth] / 2} {
      return [dict get {R0 MY MX R180} $orient]
    }
  }
  return $orient
}

# Place each bit's pair and reader on the free sites nearest the anchor, the
# highest bit first, with a site of room after each reader
foreach entry [lsort -integer -decreasing -index 0 $bits] {
  lassign $entry bit high low reader bit_net open_net
  set high_width [[$high getMaster] getWidth]
  set low_width [[$low getMaster] getWidth]
  set reader_width [[$reader getMaster] getWidth]
  set best {}
  foreach candidate $near_rows {
    lassign $candidate distance row
    if {[llength $best] && $distance >= [lindex $best 0]} {
      break
    }
    lassign $row x0 y0 x1 y1 site orient
    set width [expr {$high_width + $low_width + $reader_width + $site}]
    foreach span [field_free_spans $row $obstacles] {
      lassign $span from to
      set from [expr {$x0 + (($from - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($to - $x0 - $width) / $site) * $site}]
      if {$last < $from} {
        continue
      }
      set x [expr {$x0 + round(double($anchor_x - $width / 2 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $from), $last)}]
      set cost [expr {$distance + abs($x + $width / 2 - $anchor_x)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y0 [expr {$x + $width}] $y1 $orient]
      }
    }
  }
  if {![llength $best]} {
    error "revision field: no free sites for bit $bit within $field_search_rows rows of the ahb cluster"
  }
  lassign $best cost x y x_end y_end orient
  $high setOrient $orient
  $high setLocation $x $y
  $high setPlacementStatus FIRM
  $low setOrient $orient
  $low setLocation [expr {$x + $high_width}] $y
  $low setPlacementStatus FIRM
  $reader setOrient [field_reader_orient $reader $bit_net $orient]
  $reader setLocation [expr {$x + $high_width + $low_width}] $y
  $reader setPlacementStatus FIRM
  lappend obstacles [list $x $y $x_end $y_end]
  set_dont_touch [list [$high getName] [$low getName] [$reader getName]]
  set_dont_touch [list [$bit_net getName] [$open_net getName]]
  puts [format "revision field: bit %d at (%.3f, %.3f) um, %s on %s, reader %s" $bit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$bit_net getName] \
    [[[lindex [$bit_net getITerms] 0] getInst] getName] [$reader getName]]
}
puts [format "revision field: %d pairs beside the ahb cluster at (%.2f, %.2f) um" [llength $bits] \
  [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]
