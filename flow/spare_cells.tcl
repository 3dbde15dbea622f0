# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_window [expr {round($spare_search_rows * $row_height * $dbu)}]

# List one cluster's cells, ties first, and check their masters
set spare_cells [list [list tiehi [lindex $spare_ties 0] 1 {}] [list tielo [lindex $spare_ties 1] 1 {}]]
foreach entry $spare_mix {
  lassign $entry label master count tie
  if {$tie ni {high low}} {
    error "spare cells: $label is tied to '$tie', not high or low"
  }
  lappend spare_cells [list $label $master $count $tie]
}
foreach entry $spare_cells {
  set master [lindex $entry 1]
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "spare cells: no master $master"
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      error "spare cells: $master is barred by $pattern"
    }
  }
}

# Refuse names that the design already holds
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: [$inst getName] is already in the design"
  }
}

# Collect the rows and every fixed shape in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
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

# Free stretches of a row, between the obstacles that cross it
proc free_spans {row obstacles} {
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

# Pin places of the signals that a fix reads, by signal. A pattern names a
# net or a register, and buffers and inverters pass a signal on to the nets
# that they drive.
proc reach_points {block patterns} {
  set points {}
  foreach pattern $patterns {
    set roots {}
    foreach net [$block getNets] {
      set name [string map {\\ {}} [$net getName]]
      if {[string match $pattern $name]} {
        dict lappend roots $name $net
      }
    }
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match spare_* $name] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set register [lindex [split $name $] 0]
      if {![string match $pattern $register]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict lappend roots $register [$iterm getNet]
        }
      }
    }
    if {![dict size $roots]} {
      error "spare cells: no net or register matches $pattern"
    }
    dict for {signal nets} $roots {
      set seen {}
      set places {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[lsearch -exact $seen $net] >= 0} {
          continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$iterm getBBox]
          lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      dict set points $signal $places
    }
  }
  return $points
}

foreach {cluster patterns} $spare_clusters {

  # Find the median place of the cells that the cluster serves, and the clock
  # net that most of their flops share. The median keeps a few strays, which
  # global placement leaves far from their stage, from pulling the cluster away.
  set xs {}
  set ys {}
  set clock_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            dict incr clock_nets [[$iterm getNet] getName]
          }
        }
        break
      }
    }
  }
  set served [llength $xs]
  if {$served == 0} {
    error "spare cells: cluster $cluster finds no cell by $patterns"
  }
  if {![dict size $clock_nets]} {
    error "spare cells: cluster $cluster serves no flop, so its spare flops have no clock"
  }
  set anchor_x [lindex [lsort -integer $xs] [expr {$served / 2}]]
  set anchor_y [lindex [lsort -integer $ys] [expr {$served / 2}]]
  set clock_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $clock_nets] 0]

  # Move the anchor to the pin that brings the most signals of spare_reads
  # within reach, so that their routes pass the cluster on the lower layers
  if {[info exists spare_reads] && [dict exists $spare_reads $cluster]} {
    set reads [reach_points $block [dict get $spare_reads $cluster]]
    set reach [expr {round($spare_reach * $dbu)}]
    set best {}
    foreach {signal points} $reads {
      foreach candidate $points {
        lassign $candidate x y
        set within 0
        set total 0
        foreach {other others} $reads {
          set nearest {}
          foreach point $others {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
          if {$nearest <= $reach} {
            incr within
          }
          incr total $nearest
        }
        if {![llength $best] || $within > [lindex $best 0] || ($within == [lindex $best 0] && $total < [lindex $best 1])} {
          set best [list $within $total $x $y]
        }
      }
    }
    lassign $best within total anchor_x anchor_y
    puts [format "spare cells: cluster %s anchored where %d of %d signals that a fix reads have a pin within %.2f um" \
      $cluster $within [expr {[llength $reads] / 2}] $spare_reach]
  }

  # Take the rows within reach and their fixed shapes
  set near_rows {}
  foreach row $rows {
    set centre [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
    if {abs($centre - $anchor_y) <= $spare_window} {
      lappend near_rows [list [expr {abs($centre - $anchor_y)}] $row]
    }
  }
  set near_rows [lsort -integer -index 0 $near_rows]
  set window_bottom [expr {$anchor_y - $spare_window - 2 * $dbu}]
  set window_top [expr {$anchor_y + $spare_window + 2 * $dbu}]
  set near_obstacles {}
  foreach box $obstacles {
    if {[lindex $box 1] < $window_top && [lindex $box 3] > $window_bottom} {
      lappend near_obstacles $box
    }
  }

  # Put each cell on the free site nearest the median place, widest first
  set members {}
  foreach entry $spare_cells {
    lassign $entry label master count tie
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$label in {tiehi tielo} ? "spare_${cluster}_$label" : "spare_${cluster}_${label}_$index"}]
      lappend members [list $name $master $width]
    }
  }
  set ties [lrange $members 0 1]
  set members [concat $ties [lsort -integer -decreasing -index 2 [lrange $members 2 end]]]
  foreach member $members {
    lassign $member name master width
    set best {}
    foreach candidate $near_rows {
      lassign $candidate distance row
      if {[llength $best] && $distance >= [lindex $best 0]} {
        break
      }
      lassign $row x0 y0 x1 y1 site orient
      foreach span [free_spans $row $near_obstacles] {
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
      error "spare cells: no free site for $name within $spare_search_rows rows of cluster $cluster"
    }
    lassign $best cost x y x_end y_end orient
    make_instance $name $master
    place_inst -name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orient -status FIRM
    lappend near_obstacles [list $x $y $x_end $y_end]
  }

  # Tie every input to the cluster's own tie cells. A flop's clock pin takes
  # the clock of the flops beside it instead, because the timer reports a tied
  # clock pin as an unclocked register, which the constraint checks refuse.
  set tie_nets [dict create high "spare_${cluster}_high" low "spare_${cluster}_low"]
  make_net [dict get $tie_nets high]
  make_net [dict get $tie_nets low]
  foreach {label level} {tiehi high tielo low} {
    set tie [$block findInst "spare_${cluster}_$label"]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        connect_pin [dict get $tie_nets $level] "[$tie getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set placed 0
  set flops 0
  foreach entry [lrange $spare_cells 2 end] {
    lassign $entry label master count tie
    for {set index 0} {$index < $count} {incr index} {
      set inst [$block findInst "spare_${cluster}_${label}_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          connect_pin $clock_net "[$inst getName]/[$mterm getName]"
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          connect_pin [dict get $tie_nets $tie] "[$inst getName]/[$mterm getName]"
        }
      }
      if {[[$inst getMaster] isSequential]} {
        incr flops
      } else {
        set_dont_touch [$inst getName]
      }
      incr placed
    }
  }

  # Keep the ties and their nets as they are. The flops stay free of
  # dont_touch, which would stop the clock tree builder.
  set_dont_touch [list "spare_${cluster}_tiehi" "spare_${cluster}_tielo"]
  set_dont_touch [dict values $tie_nets]
  puts [format "spare cells: cluster %s at (%.2f, %.2f) um, beside %d cells: %d spares, %d of them flops on %s" \
    $cluster [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] $served $placed $flops $clock_net]
}

# Join the new cells to the supply nets
global_connect
