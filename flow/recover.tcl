# Buffer removal and downsizing after global routing

set level $::env(RECOVER_LEVEL)
set step $::env(RECOVER_STEP)
set reports $::env(REPORTS)
file mkdir $reports
set out [open $reports/[expr {$step eq "power" ? "power_$::env(RECOVER_WHEN)" : $step}].rpt w]

proc note {text} {
  global out
  puts $text
  puts $out $text
}

# Power at the typical corner with the full-load activity, in a session of its own
if {$step eq "power"} {
  source flow/$level/settings.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(STAGE_IN)
  read_sdc $::env(RECOVER_FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set activity $::env(RECOVER_ACTIVITY)
  if {$activity ne "" && [file exists $activity]} {
    read_saif -scope $recover_activity_scope $activity
    set source "activity of $activity"
  } else {
    set_power_activity -input -activity $recover_default_activity
    set source "input activity $recover_default_activity, no full-load activity given"
  }

  # Count the standard cells alone: the SRAM models state one figure per macro
  with_output_to_variable text {report_power -digits 6}
  set sums {0 0 0 0}
  set groups {}
  foreach group {Sequential Combinational Clock} {
    if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
      lappend groups [format "%s %.4f" [string tolower $group] [expr {$total * 1e3}]]
    }
  }
  lassign $sums internal switching leakage total
  note [format "power %s: standard cells %.4f mW (%s), internal %.4f, switching %.4f, leakage %.3f uW, typical corner, %s" \
          $::env(RECOVER_WHEN) [expr {$total * 1e3}] [join $groups {, }] [expr {$internal * 1e3}] \
          [expr {$switching * 1e3}] [expr {$leakage * 1e6}] $source]
  close $out
  exit 0
}

# Open the global route in the step's mode with both corners
if {$level eq "top"} {
  set ::clock_tree_built 1
}
source flow/$level/open.tcl
source flow/recovery_sets.tcl

# Hold the H-tree and the revision field's bit nets to their layers, as the
# top's global route does, before the incremental router touches them. Left
# out, one bit net came back on M3.
if {$level eq "top"} {
  source $::env(LAYOUT_HOOKS)
  if {[info commands hold_net_layers] ne ""} {
    hold_net_layers $htree_layers $htree_nets $htree_spines $htree_match
  }
  source $::env(ECO_HOOKS)
  hold_eco_layers $field_layers $field_nets
}
estimate_parasitics -global_routing
set block [ord::get_db_block]
set mode $::env(RECOVER_MODE)
set slowest [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set pin_count [llength [get_pins -hierarchical *]]

# Worst setup and hold of each corner, and the func endpoints near zero at SS
proc report_timing_summary {when} {
  global mode slowest
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
      if {$path ne ""} {
        note [format "timing %s %s %s %s %.1f ps" $when $mode $check $corner [get_property $path slack]]
      }
    }
  }
  set bins {25 0 50 0 100 0}
  foreach path [find_timing_paths -path_delay max -scenes $slowest -slack_max 100 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach bin {25 50 100} {
      if {$slack < $bin} {
        dict incr bins $bin
      }
    }
  }
  note "endpoints $when $mode at $slowest: [dict get $bins 25] within 25 ps, [dict get $bins 50] within 50 ps, [dict get $bins 100] within 100 ps"
}

# Pins over the limit share at any corner, with the worst share of each kind
proc limit_scan {} {
  global pin_count recover_limit_share
  set over [dict create]
  set worst [dict create max_slew 0 max_capacitance 0]
  foreach scene [sta::scenes] {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_count $pin_count -digits 5 -scenes [$scene name]
    }
    set kind ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[regexp {^max (slew|capacitance)$} $line -> name]} {
        set kind max_$name
        continue
      }
      if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value]} {
        continue
      }
      if {$limit <= 0} {
        continue
      }
      set share [expr {$value / $limit}]
      if {$share > [dict get $worst $kind]} {
        dict set worst $kind $share
      }
      if {$share > $recover_limit_share} {
        dict set over $pin 1
      }
    }
  }
  return [list $over $worst]
}

proc report_limits {when} {
  global mode recover_limit_share
  lassign [limit_scan] over worst
  note [format "limits %s %s: worst slew %.1f%%, worst load %.1f%% of the limit, %d pins over %.0f%%" $when $mode \
          [expr {100 * [dict get $worst max_slew]}] [expr {100 * [dict get $worst max_capacitance]}] \
          [dict size $over] [expr {100 * $recover_limit_share}]]
}

# Every signal pin on the nets of a cell
proc watched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  return [lsort -unique $pins]
}

# Pins on the net of a pin. A driver that a later change removed leaves none.
proc net_pins {pin} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    return {}
  }
  set net [get_nets -quiet -of_objects $found]
  if {$net eq ""} {
    return [list $pin]
  }
  return [lmap other [get_pins -of_objects $net] {get_full_name $other}]
}

# Worst setup and hold slack over a list of pins
proc pin_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set setup [expr {min($setup, $value)}]
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  return [list $setup $hold]
}

# Report the saved stage alone
if {$step eq "report"} {
  report_timing_summary final
  report_limits final
  close $out
  exit 0
}

# Find the exclusions and hold them
set sets [recovery_exclusions]
set excluded [dict create]
set marked {}
dict for {name cells} $sets {
  note "exclusion $name [llength $cells]"
  foreach cell $cells {
    dict set excluded $cell $name
    set inst [$block findInst $cell]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
}

# Cells in the cones of the SRAM pins, up to the registers and ports
set sram_cells [dict create]
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {[recovery_kind $inst] ne "block" || [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set group "[$inst getName]/[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]"
    dict lappend sram_pins $group "[$inst getName]/[[$iterm getMTerm] getName]"
    set forward [$iterm isOutputSignal]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach other [$current getITerms] {
        set cell [$other getInst]
        if {[recovery_kind $cell] in {flop block tie} || [dict exists $sram_cells [$cell getName]]} {
          continue
        }
        if {$forward && [$other isInputSignal]} {
          dict set sram_cells [$cell getName] 1
          lappend queue {*}[recovery_output_nets $cell]
        } elseif {!$forward && [$other isOutputSignal]} {
          dict set sram_cells [$cell getName] 1
          foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend queue [$input getNet]
            }
          }
        }
      }
    }
  }
}
note "sram cones: [dict size $sram_cells] cells keep the $recover_sram_guard ps setup guard"

# Setup floor of a cell: the guard, raised to the floor that keeps margin for
# the clock and Vt levers
proc setup_floor {name} {
  global sram_cells recover_sram_guard recover_setup_guard recover_setup_floor
  if {[dict exists $sram_cells $name]} {
    return [expr {max($recover_sram_guard, $recover_setup_floor)}]
  }
  return [expr {max($recover_setup_guard, $recover_setup_floor)}]
}

# Smaller cells of the same function and Vt, by family and drive
set dont_use $::env(DONT_USE)
set ladders [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> family drive fast vt]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [get_lib_cells -quiet */$name] ne ""} {
      dict lappend ladders "$family $vt" [list $drive $name]
    }
  }
}
proc smaller_cell {name} {
  global ladders
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> family drive fast vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach entry [dict get $ladders "$family $vt"] {
    lassign $entry other_drive other
    if {$other_drive < $drive && $other_drive > $best_drive} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# Route once through the incremental router before anything is read, so that
# every figure, before and after, comes from the same routes
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Report the starting point
report_timing_summary before
report_limits before

# Apply a list of changes, with the changed nets routed again. A removal
# records what its undo needs: the cell, place and the pins it drove.
proc apply_changes {changes} {
  global block
  set applied {}
  global_route -start_incremental
  foreach change $changes {
    lassign $change kind name to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$kind eq "resize"} {
      set from [[$inst getMaster] getName]
      replace_cell $name $to
      lappend applied [list resize $name $to $from]
    } else {
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set loads {}
      set driver ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm} {
              lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
          }
        } elseif {[$iterm isInputSignal]} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
          }
        }
      }
      # Name the buffer alone: an empty or unmatched argument removes every
      # buffer of the design, the clock trees among them
      if {[get_cells -quiet $name] eq ""} {
        error "recover: no buffer $name"
      }
      remove_buffers $name
      if {[$block findInst $name] ne "NULL"} {
        continue
      }
      lappend applied [list remove $name $master $x $y $loads $driver]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $applied
}

# Each restored buffer and the buffer of the global route that it puts back,
# for the checks, which class a restored hold buffer as a hold buffer
set restored_from [dict create]

proc undo_changes {applied} {
  global block restored_from
  global_route -start_incremental
  foreach change $applied {
    if {[lindex $change 0] eq "resize"} {
      lassign $change kind name to from
      replace_cell $name $from
    } else {
      lassign $change kind name master x y loads
      set dbu [$block getDbUnitsPerMicron]
      set pins [get_pins -quiet $loads]
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name restored -net_name restored]
      # A buffer whose loads were all removed buffers themselves has no load
      # left, and the command then inserts nothing
      if {![llength $pins]} {
        note "undo $name: no load left, not restored"
        continue
      }
      set origin [expr {[dict exists $restored_from $name] ? [dict get $restored_from $name] : $name}]
      dict set restored_from [get_full_name $buffer] $origin
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Pins that a change can move, read after it is applied
proc change_pins {change} {
  global block
  if {[lindex $change 0] eq "resize"} {
    return [watched_pins [$block findInst [lindex $change 1]]]
  }
  return [net_pins [lindex $change 6]]
}

# Check each applied change against the guards, given the slack before it, and
# undo the ones that break a guard, until none does
proc check_changes {applied before} {
  global recover_hold_guard
  set kept {}
  for {set round 1} {$round <= 4 && [llength $applied]} {incr round} {
    lassign [limit_scan] over worst
    set broken {}
    set kept {}
    foreach change $applied {
      set name [lindex $change 1]
      lassign [dict get $before $name] setup_before hold_before over_before
      set pins [change_pins $change]
      lassign [pin_slacks $pins] setup hold
      set fault ""
      if {$setup < [setup_floor $name] && $setup < $setup_before} {
        set fault setup
      } elseif {$hold < $recover_hold_guard && $hold < $hold_before} {
        set fault hold
      } else {
        foreach pin $pins {
          if {[dict exists $over $pin] && [lsearch -exact $over_before $pin] < 0} {
            set fault limit
          }
        }
      }
      if {$fault ne ""} {
        lappend broken $change
      } else {
        lappend kept $change
      }
    }
    note "check $round: [llength $applied] changes, [llength $broken] undone"
    if {![llength $broken]} {
      break
    }
    undo_changes $broken
    set applied $kept
  }
  return $kept
}

# Slack and limit state around a cell before it changes
proc state_before {inst over} {
  set pins [watched_pins $inst]
  lassign [pin_slacks $pins] setup hold
  set over_pins {}
  foreach pin $pins {
    if {[dict exists $over $pin]} {
      lappend over_pins $pin
    }
  }
  return [list $setup $hold $over_pins]
}

# Choose the changes of one pass: buffers outside the exclusions and away from
# the ports go, and other cells take the next smaller drive, where the slack
# around them leaves room. No two changes of a pass share a net.
proc choose_changes {} {
  global block excluded recover_hold_guard
  lassign [limit_scan] over worst
  set changes {}
  set before [dict create]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [recovery_kind $inst]
    if {[dict exists $excluded $name] || [$inst isDoNotTouch] || $kind in {block tie flop gate}
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    set at_port 0
    set shared 0
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        set at_port 1
      }
      if {[dict exists $touched [$net getName]]} {
        set shared 1
      }
    }
    if {$shared || $at_port} {
      continue
    }
    set change ""
    if {$kind eq "buffer"} {
      set change [list remove $name]
    } else {
      set smaller [smaller_cell [[$inst getMaster] getName]]
      if {$smaller ne ""} {
        set change [list resize $name $smaller]
      }
    }
    if {$change eq ""} {
      continue
    }
    set state [state_before $inst $over]
    lassign $state setup hold
    if {$setup < [setup_floor $name] + 5 || $hold < $recover_hold_guard} {
      continue
    }
    lappend changes $change
    dict set before $name $state
    foreach net $nets {
      dict set touched [$net getName] 1
    }
  }
  return [list $changes $before]
}

# Replay the changes of the func session, check them in this mode and undo what
# it breaks
set changes_file $reports/changes.tsv
set kept {}
if {$step eq "func"} {
  set first_before [dict create]
  for {set pass 1} {$pass <= $recover_passes} {incr pass} {
    lassign [choose_changes] changes before
    if {![llength $changes]} {
      break
    }
    set applied [apply_changes $changes]
    set passed [check_changes $applied $before]
    note "pass $pass: [llength $changes] chosen, [llength $applied] applied, [llength $passed] kept"
    lappend kept {*}$passed
    set first_before [dict merge $before $first_before]
  }

  # Check every kept change again, since later passes change its neighbours
  set kept [check_changes $kept $first_before]
} else {
  lassign [limit_scan] over worst
  set handle [open $changes_file]
  set changes {}
  set before [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    set change [split $line \t]
    set inst [$block findInst [lindex $change 1]]
    if {$inst eq "NULL"} {
      continue
    }
    if {![dict exists $before [lindex $change 1]]} {
      dict set before [lindex $change 1] [state_before $inst $over]
    }
    lappend changes [lrange $change 0 2]
  }
  close $handle
  set applied [apply_changes $changes]
  set kept [check_changes $applied $before]
}

# Write the kept changes, counted by kind
set handle [open $changes_file w]
set counts [dict create]
foreach change $kept {
  lassign $change kind name to from
  if {$kind eq "resize"} {
    puts $handle [join [list resize $name $to] \t]
    regexp {^([A-Z0-9]+?)x} $from -> family
    dict incr counts "resized $family"
  } else {
    puts $handle [join [list remove $name] \t]
    set prefix netlist
    regexp {^([a-z_]+?)_?\d+$} $name -> prefix
    dict incr counts "removed $prefix"
  }
}
close $handle
foreach key [lsort [dict keys $counts]] {
  note "change $mode $key [dict get $counts $key]"
}
note "change $mode total [llength $kept]"

# Legalize and report the result
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement
report_timing_summary after
report_limits after

# Give the worst slack of each SRAM pin group
dict for {group pins} $sram_pins {
  lassign [pin_slacks $pins] setup hold
  note [format "sram %s %s setup %.1f hold %.1f" $mode $group $setup $hold]
}

# Save the stage from the last mode's session
if {$step eq "shift"} {
  # Clear the marks that this stage set, so that the routed layout's ECO can
  # still mend a limit on a scan enable buffer, as it does in the base
  foreach inst $marked {
    $inst setDoNotTouch 0
  }
  write_guides $reports/[$block getName].guide
  set handle [open $reports/restored.tsv w]
  puts $handle "# restored buffer, and the buffer of the global route that it puts back"
  dict for {restored origin} $restored_from {
    puts $handle [join [list $restored $origin] \t]
  }
  close $handle
  write_db $::env(STAGE_ODB)
  write_def $::env(STAGE_DEF)
}
close $out
