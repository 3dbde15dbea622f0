# Cells that power recovery must leave alone

# Cell kinds, by library cell family
proc recovery_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return block
  }
  set name [$master getName]
  foreach {kind pattern} {
    buffer {^(BUF|HB|CKBUF)}
    inverter {^(INV|CKINV)}
    gate {^ICG}
    tie {^TIE(HI|LO)}
    flop {^(SDF|DFF|ASYNC_DFF)}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc recovery_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Walk forward from a net through the cells of the given kinds and return them.
# A clock gate is passed through its clock pin alone.
proc recovery_walk_forward {net kinds} {
  set found [dict create]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [recovery_kind $inst]
      if {[lsearch -exact $kinds $kind] < 0} {
        continue
      }
      if {$kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      dict set found [$inst getName] $inst
      lappend queue {*}[recovery_output_nets $inst]
    }
  }
  return $found
}

# Walk back from a net through buffers and inverters. Returns the cells passed
# and the pin that starts the chain, or port when a port does.
proc recovery_walk_back {net} {
  set found [dict create]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $found port]
    }
    set inst [$driver getInst]
    if {[lsearch -exact {buffer inverter} [recovery_kind $inst]] < 0 || [dict exists $found [$inst getName]]} {
      return [list $found $driver]
    }
    dict set found [$inst getName] $inst
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return [list $found none]
}

# Return the excluded instance sets of the open layout as a dictionary from set
# name to instance names. A set that this level cannot have is left out of the
# dictionary and reported as absent. An empty set that the level must have is an
# error, because it means the walk has lost its way in the netlist.
proc recovery_exclusions {{scan_enable_port scan_en}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Tell the level by its blocks: the top holds the hardened partitions, which
  # have scan input pins
  set partitions {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[recovery_kind $inst] ne "block"} {
      continue
    }
    if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
  set level [expr {[llength $partitions] ? "top" : "partition"}]
  puts "recovery sets: [$block getName] at the $level level, [llength $partitions] partitions, [llength $macros] macros"

  # Clock network from each clock source, gates included
  set clock_network [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "recovery sets: clock [get_name $clock] has source $name, which is no port with a net"
      }
      set clock_network [dict merge $clock_network [recovery_walk_forward [$bterm getNet] {buffer inverter gate}]]
    }
  }
  set clock_gates [dict filter $clock_network script {name inst} {expr {[recovery_kind $inst] eq "gate"}}]

  # The scan enable tree
  set bterm [$block findBTerm $scan_enable_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "recovery sets: the level has no scan enable port $scan_enable_port"
  }
  set scan_enable [recovery_walk_forward [$bterm getNet] {buffer inverter}]

  # Scan input chains: back from each partition's scan inputs at the top, and
  # forward from the scan input ports to the first flop in the partition
  set scan_inputs [dict create]
  if {$level eq "top"} {
    foreach partition $partitions {
      foreach iterm [$partition getITerms] {
        if {[string match "scan_in*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          set scan_inputs [dict merge $scan_inputs [lindex [recovery_walk_back [$iterm getNet]] 0]]
        }
      }
    }
  } else {
    foreach bterm [$block getBTerms] {
      if {[string match "scan_in*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set scan_inputs [dict merge $scan_inputs [recovery_walk_forward [$bterm getNet] {buffer inverter}]]
      }
    }
  }

  # Boundary flops: at the top those that launch into or capture from a
  # partition pin, in the partition those whose D or Q reaches a port, through
  # buffers and inverters alone
  set boundary [dict create]
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  set launch_nets {}
  set capture_nets {}
  if {$level eq "top"} {
    foreach partition $partitions {
      foreach iterm [$partition getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend launch_nets [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          lappend capture_nets [$iterm getNet]
        }
      }
    }
  } else {
    foreach bterm [$block getBTerms] {
      if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $clock_names [$bterm getName]] < 0} {
        lappend capture_nets [$bterm getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend launch_nets [$bterm getNet]
      }
    }
  }
  foreach net $launch_nets {
    set start [lindex [recovery_walk_back $net] 1]
    if {$start ni {port none} && [recovery_kind [$start getInst]] eq "flop"} {
      dict set boundary [[$start getInst] getName] [$start getInst]
    }
  }
  foreach net $capture_nets {
    set passing [recovery_walk_forward $net {buffer inverter}]
    set nets [list $net]
    dict for {name inst} $passing {
      lappend nets {*}[recovery_output_nets $inst]
    }
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [recovery_kind [$iterm getInst]] eq "flop"} {
          dict set boundary [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }

  # Port drivers in the partition: the buffers and inverters between each
  # output port and the cell that starts its chain. They set the drive that the
  # top times through the partition's timing view, while the partition's own
  # levers see only the port load of its constraints.
  set port_drivers [dict create]
  if {$level eq "partition"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
        set port_drivers [dict merge $port_drivers [lindex [recovery_walk_back [$bterm getNet]] 0]]
      }
    }
  }

  # Spare cells: every input other than a clock on a tie net, with their ties
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[recovery_kind $inst] in {block tie}} {
      continue
    }
    set inputs 0
    set tied 0
    set ties {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr inputs
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [recovery_kind [$driver getInst]] eq "tie"} {
          incr tied
          lappend ties [$driver getInst]
        }
      }
    }
    if {$inputs && $tied == $inputs} {
      dict set spares [$inst getName] $inst
      foreach tie $ties {
        dict set spares [$tie getName] $tie
      }
    }
  }

  # Revision field at the top: each bit is a tie whose net is left open, the
  # tie of the other level that abuts it, and the one gate that this tie drives
  set field [dict create]
  if {$level eq "top"} {
    set ties {}
    foreach inst [$block getInsts] {
      if {[recovery_kind $inst] eq "tie"} {
        lappend ties $inst
      }
    }
    foreach open $ties {
      set net [lindex [recovery_output_nets $open] 0]
      if {$net ne "" && [llength [$net getITerms]] > 1} {
        continue
      }
      set open_box [$open getBBox]
      foreach partner $ties {
        set box [$partner getBBox]
        if {$partner eq $open || [$box yMin] != [$open_box yMin]
            || ([$box xMax] != [$open_box xMin] && [$box xMin] != [$open_box xMax])} {
          continue
        }
        set readers [dict create]
        foreach iterm [[lindex [recovery_output_nets $partner] 0] getITerms] {
          if {[$iterm isInputSignal]} {
            dict set readers [[$iterm getInst] getName] [$iterm getInst]
          }
        }
        if {[dict size $readers] == 1} {
          foreach inst [list $open $partner {*}[dict values $readers]] {
            dict set field [$inst getName] $inst
          }
        }
      }
    }
  }

  # Corridor repeaters in the partition: buffers placed between the two rows of
  # node macros, over the block of them that stands clear of the west edge,
  # which is where global routing puts them
  set corridor [dict create]
  if {$level eq "partition"} {
    global node_macro
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set lower_top [$core yMin]
    set upper_bottom [$core yMax]
    set west [$core xMax]
    set east [$core xMin]
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne $node_macro} {
        continue
      }
      set box [$macro getBBox]
      if {[$box yMin] < $middle} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
      } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
      }
      if {[$box xMin] > [$core xMin]} {
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
      }
    }
    puts [format "recovery sets: corridor x %.2f to %.2f um, y %.2f to %.2f um" [expr {double($west) / $dbu}] \
            [expr {double($east) / $dbu}] [expr {double($lower_top) / $dbu}] [expr {double($upper_bottom) / $dbu}]]
    set placed [dict create]
    foreach inst [$block getInsts] {
      if {[recovery_kind $inst] ne "buffer" || [dict exists $clock_network [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom && [$box xMin] >= $west && [$box xMax] <= $east} {
        dict set placed [$inst getName] $inst
      }
    }

    # Keep the chains of those buffers whose nets reach both logic channels.
    # Hold buffers and spares that stand in the corridor for room alone stay
    # open to the levers.
    set done [dict create]
    dict for {name inst} $placed {
      if {[dict exists $done $name]} {
        continue
      }
      set chain [dict create $name $inst]
      set queue [list $inst]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [[$iterm getNet] getITerms] {
            set neighbour [[$other getInst] getName]
            if {[dict exists $placed $neighbour] && ![dict exists $chain $neighbour]} {
              dict set chain $neighbour [$other getInst]
              lappend queue [$other getInst]
            }
          }
        }
      }
      set reaches_west 0
      set reaches_east 0
      dict for {member member_inst} $chain {
        dict set done $member 1
        foreach iterm [$member_inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [[$iterm getNet] getITerms] {
            if {[dict exists $chain [[$other getInst] getName]]} {
              continue
            }
            set box [[$other getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $west} {
              set reaches_west 1
            } elseif {$x > $east} {
              set reaches_east 1
            }
          }
        }
      }
      if {$reaches_west && $reaches_east} {
        set corridor [dict merge $corridor $chain]
      }
    }
  }

  # Report each set, and stop on an empty one that the level must have. A
  # partition without clock gates in its netlist has no gate set.
  set gate_cells 0
  foreach inst [$block getInsts] {
    if {[recovery_kind $inst] eq "gate"} {
      incr gate_cells
    }
  }
  set sets [dict create]
  set empty {}
  foreach {name cells needed} [list \
      clock_network $clock_network 1 \
      clock_gates $clock_gates [expr {$level eq "top" || $gate_cells > 0}] \
      scan_enable $scan_enable 1 \
      scan_inputs $scan_inputs 1 \
      boundary_flops $boundary 1 \
      port_drivers $port_drivers [expr {$level eq "partition"}] \
      revision_field $field [expr {$level eq "top"}] \
      spares $spares 1 \
      corridor_repeaters $corridor [expr {$level eq "partition"}]] {
    if {!$needed && ![dict size $cells]} {
      puts [format "recovery sets: %-18s absent at the %s level" $name $level]
      continue
    }
    puts [format "recovery sets: %-18s %6d cells" $name [dict size $cells]]
    if {![dict size $cells]} {
      lappend empty $name
    }
    dict set sets $name [dict keys $cells]
  }
  if {[llength $empty]} {
    error "recovery sets: empty at the $level level: [join $empty {, }]"
  }
  return $sets
}
