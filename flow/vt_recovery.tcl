# Vt recovery on the routed layout

source $::env(VT_LEVEL)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(VT_LEVEL)/libraries.tcl
source flow/recovery_sets.tcl
read_db $::env(STAGE_IN)

set mode $::env(VT_MODE)
set dry_run [expr {$::env(VT_DRY_RUN) ne "0"}]
set reports $::env(REPORTS)
set block [ord::get_db_block]
set corners [lmap scene [sta::scenes] {$scene name}]
puts "vt: mode $mode on $::env(STAGE_IN), corners $corners[expr {$dry_run ? ", dry run" : ""}]"

# Read the parasitics. The routed layout takes the sign-off extraction of its
# DEF, one read per corner, since a single read leaves the other corners on
# estimates. The dry run times the global route.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$dry_run} {
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(VT_SPEF)
  }
}

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists tree_wire_layer]} {
  set_wire_rc -clock -layer $tree_wire_layer
}

# Return the worst slack of one side at one corner, or - where no path is timed
proc worst_slack {side corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner {*}$args] {get_property $path slack}]
  if {![llength $slacks]} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

# Index the cells by name. Names hold brackets, which a lookup by name would
# read as a pattern.
set cell_objects {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict set cell_objects [get_full_name $cell] $cell
}
proc cell_object {name} {
  return [dict get $::cell_objects $name]
}

# Return the worst setup slack through a cell's outputs over every corner
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [cell_object $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Return the cells that drive a cell's inputs
proc input_drivers {name} {
  set drivers {}
  foreach pin [get_pins -of_objects [cell_object $name] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {$cell ni $drivers} {
        lappend drivers $cell
      }
    }
  }
  return $drivers
}

# Return the leakage of the level's own standard cells at one corner, in W
proc level_leakage {corner} {
  with_output_to_variable text {report_power -corner $corner -format json -digits 6}
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set start [string first "\"$group\"" $text]
    if {$start < 0 || ![regexp -start $start {"leakage":\s*([-0-9.eE+]+)} $text -> value]} {
      error "vt: no $group leakage in the power report at $corner"
    }
    set leakage [expr {$leakage + $value}]
  }
  return $leakage
}

# Return {instance leakage} pairs of some cells at one corner, in W
proc cell_leakage {cells corner} {
  with_output_to_variable text {report_power -instances $cells -corner $corner -format json -digits 6}
  set pairs {}
  foreach {match name value} [regexp -all -inline {"name":\s*"([^"]+)",[^\}]*?"leakage":\s*([-0-9.eE+]+)} $text] {
    dict set pairs [string map {\\ {}} $name] $value
  }
  return $pairs
}

# Return each cell's mean leakage over its states from Liberty files, in W.
# Only the ratio between the Vt twins of a cell is taken from it.
proc liberty_leakage {files} {
  set table {}
  foreach file $files {
    set handle [open $file rb]
    set data [read $handle]
    close $handle
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set starts [regexp -all -inline -indices {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $data]
    set count [llength $starts]
    for {set index 0} {$index < $count} {incr index 2} {
      set name [string range $data {*}[lindex $starts [expr {$index + 1}]]]
      set from [lindex $starts $index 1]
      set to [expr {$index + 2 < $count ? [lindex $starts [expr {$index + 2}] 0] : [string length $data]}]
      set values [regexp -all -inline \
        {leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;[^\}]*related_pg_pin\s*:\s*VDD} \
        [string range $data $from $to]]
      set sum 0.0
      set states 0
      foreach {match value} $values {
        set sum [expr {$sum + $value}]
        incr states
      }
      if {$states} {
        dict set table $name [expr {$sum / $states}]
      }
    }
  }
  return $table
}

# Return the pin shapes of a master, to check that a twin has the same footprint
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Return the slower twin of a master, or nothing where there is none with the
# same footprint
proc slower_twin {master} {
  global twin_cache vt_steps
  if {[dict exists $twin_cache $master]} {
    return [dict get $twin_cache $master]
  }
  set twin ""
  foreach {from to} $vt_steps {
    if {[regsub "_${from}\$" $master "_$to" name]} {
      set own [[ord::get_db] findMaster $master]
      set other [[ord::get_db] findMaster $name]
      if {$other ne "NULL" && [get_lib_cells -quiet */$name] ne "" && [pin_shapes $own] eq [pin_shapes $other]} {
        set twin $name
      }
      break
    }
  }
  dict set twin_cache $master $twin
  return $twin
}
set twin_cache {}

# Swap a cell to another master
proc swap {name master} {
  if {![replace_cell [cell_object $name] $master]} {
    error "vt: $name could not become $master"
  }
}

# Count the setup endpoints at SS within each bin of zero
proc endpoint_counts {bins} {
  set counts {}
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max [lindex $bins end] \
               -group_path_count 100000 -endpoint_path_count 1]
  foreach bin $bins {
    set count 0
    foreach path $paths {
      if {[get_property $path slack] < $bin} {
        incr count
      }
    }
    lappend counts $count
  }
  return $counts
}

# Return the timing figures of the mode: worst setup at SS, worst hold at FF
# and SS, and the setup endpoints at SS within each bin
proc timing_figures {} {
  global vt_slack_bins
  return [list [worst_slack max slow] [worst_slack min fast] [worst_slack min slow] [endpoint_counts $vt_slack_bins]]
}

# Return the count of SLVT cells and of all logic cells of the level
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell is_macro] || ![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
      continue
    }
    incr logic
    if {[string match *_SL [get_property $cell ref_name]]} {
      incr slvt
    }
  }
  return [list $slvt $logic]
}

# Read the limit checks of one corner, as {kind pin limit value} rows over the share
proc limit_rows {corner share} {
  set pin_count [llength [get_pins -hierarchical *]]
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_count $pin_count -digits 5 -scenes $corner
  }
  set rows {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance)$} $line -> name]} {
      set kind max_$name
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      error "vt: unread line in the limit report: $line"
    }
    if {$limit > 0 && $value > $share * $limit} {
      lappend rows [list $kind $pin $limit $value]
    }
  }
  return $rows
}

# Return the pins over their share of the slew or load limit at the timing corners
proc limit_offenders {share} {
  set found {}
  foreach corner {slow fast} {
    foreach row [limit_rows $corner $share] {
      dict set found [lindex $row 1] $row
    }
  }
  return $found
}

# Return the cells whose pins share a net with a pin over its limit
proc limit_cells {pins} {
  set cells {}
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
      dict set cells [get_full_name [get_cells -of_objects $other]] 1
    }
  }
  return [dict keys $cells]
}

set report [open $reports/vt_$mode.txt w]
proc say {text} {
  puts "vt: $text"
  puts $::report $text
}

# Mark the excluded sets dont_touch
set sets [recovery_exclusions]
set excluded {}
set marked {}
dict for {name cells} $sets {
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
    dict set excluded $cell $name
  }
}
say "Exclusions"
dict for {name cells} $sets {
  say [format "  %-20s %6d cells" $name [llength $cells]]
}

# Find the cells on SRAM paths: the fan-out cone of each memory output up to
# the next register or port, and the fan-in cone of each memory input back to
# a register or port
set memories {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell is_memory]} {
    lappend memories $cell
  }
}
proc cone {pins forward} {
  set found {}
  set front $pins
  while {[llength $front]} {
    set next {}
    if {$forward} {
      set cells [get_fanout -from $front -only_cells -pin_levels 1 -trace_arcs timing]
    } else {
      set cells [get_fanin -to $front -only_cells -pin_levels 1 -trace_arcs timing]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {$name eq "" || [dict exists $found $name] || [get_property $cell is_hierarchical]
          || [get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      dict set found $name 1
      lappend next {*}[get_pins -of_objects $cell -filter [expr {$forward ? "direction == output" : "direction == input"}]]
    }
    set front $next
  }
  return [dict keys $found]
}
set sram_cells {}
foreach memory $memories {
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set inputs [get_pins -of_objects $memory -filter "direction == input"]
  foreach cell [concat [cone $outputs 1] [cone $inputs 0]] {
    dict set sram_cells $cell 1
  }
}
say "SRAM paths: [llength $memories] memories, [dict size $sram_cells] cells in their cones keep a $vt_sram_guard ps guard"
if {![llength $memories]} {
  error "vt: no memory found, so no SRAM path can be guarded"
}

# Read the func session's swaps, and undo them for the shift mode's own
# before figures
set swaps {}
if {$mode eq "shift"} {
  set handle [open $::env(VT_SWAPS)]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lassign [split $line \t] name from to
      dict set swaps $name [list $from $to]
    }
  }
  close $handle
  dict for {name pair} $swaps {
    swap $name [lindex $pair 0]
  }
}

# Record the mode's timing, the pins near their limits and the level's
# leakage before any swap
set before [timing_figures]
set share_before [slvt_share]
set limit_base [limit_offenders $vt_limit_share]
say "Pins over [expr {round(100 * $vt_limit_share)}]% of their slew or load limit before: [dict size $limit_base]"
set leakage_before {}
foreach corner {typical slow} {
  dict set leakage_before $corner [level_leakage $corner]
}

# Take the func session's swaps again
dict for {name pair} $swaps {
  swap $name [lindex $pair 1]
}
# Scale the stop to the stage's own reading of leakage
set stop {}
dict for {corner value} $vt_leakage_stop {
  dict set stop $corner [expr {$value * [dict get $vt_leakage_scale $corner]}]
}
set vt_leakage_stop $stop
say [format "Leakage before: %.3f uW TT, %.2f uW SS; stop at %.3f uW TT and %.2f uW SS" \
       [expr {[dict get $leakage_before typical] * 1e6}] [expr {[dict get $leakage_before slow] * 1e6}] \
       [expr {[dict get $vt_leakage_stop typical] * 1e6}] [expr {[dict get $vt_leakage_stop slow] * 1e6}]]

# Return the guard of a cell
proc guard {name} {
  global sram_cells vt_guard vt_sram_guard
  return [expr {[dict exists $sram_cells $name] ? $vt_sram_guard : $vt_guard}]
}

# Take back the swaps of cells that miss their guard now, the worst first,
# until none misses. Returns the cells taken back.
proc undo_offenders {label} {
  global swaps
  set undone {}
  while {1} {
    set worst ""
    dict for {name pair} $swaps {
      set margin [expr {[cell_slack $name] - [guard $name]}]
      if {$margin < 0 && ($worst eq "" || $margin < [lindex $worst 1])} {
        set worst [list $name $margin]
      }
    }
    if {$worst eq ""} {
      break
    }
    set name [lindex $worst 0]
    swap $name [lindex [dict get $swaps $name] 0]
    dict unset swaps $name
    lappend undone $name
  }
  say "$label: [llength $undone] swaps taken back for setup"
  return $undone
}

# Take back the swaps of cells on nets over the limit share, where the base
# had no such pin
proc undo_limits {label base} {
  global swaps vt_limit_share
  set undone {}
  for {set round 0} {$round < 5} {incr round} {
    set new {}
    foreach pin [dict keys [limit_offenders $vt_limit_share]] {
      if {![dict exists $base $pin]} {
        lappend new $pin
      }
    }
    if {![llength $new]} {
      break
    }
    set found 0
    foreach cell [limit_cells $new] {
      if {[dict exists $swaps $cell]} {
        swap $cell [lindex [dict get $swaps $cell] 0]
        dict unset swaps $cell
        lappend undone $cell
        incr found
      }
    }
    if {!$found} {
      say "$label: [llength $new] pins over [expr {round(100 * $vt_limit_share)}]% of their limit on no swapped cell"
      break
    }
  }
  say "$label: [llength $undone] swaps taken back for slew or load"
  return $undone
}

if {$mode eq "func"} {

  # Read each Vt twin's leakage ratio from the libraries
  set tables {}
  foreach corner {typical slow} {
    dict set tables $corner [liberty_leakage $::env([string toupper $corner]_LIBS)]
  }

  # Swap each step of Vt in turn, SLVT first
  set leakage $leakage_before
  set reached 0
  foreach {from to} $vt_steps {
    if {$reached} {
      break
    }

    # Find the cells of this Vt that may move, with their slack and own leakage
    set candidates {}
    set reasons {excluded 0 "no twin" 0 "short of the guard" 0 "short of the SRAM guard" 0}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![string match *_$from $master] || [get_property $cell is_macro]
          || ![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
        continue
      }
      if {[dict exists $excluded $name] || [[$block findInst $name] isDoNotTouch]} {
        dict incr reasons excluded
      } elseif {[slower_twin $master] eq ""} {
        dict incr reasons "no twin"
      } elseif {[cell_slack $name] < [guard $name]} {
        dict incr reasons [expr {[dict exists $sram_cells $name] ? "short of the SRAM guard" : "short of the guard"}]
      } else {
        lappend candidates $name
      }
    }
    set own {}
    foreach corner {typical slow} {
      dict set own $corner [cell_leakage [lmap name $candidates {cell_object $name}] $corner]
    }

    # Try each swap for the slack that it spends, and rank the cells by
    # leakage saved per ps spent. The saving counts at TT and at SS, each as a
    # share of what the level must still lose at that corner.
    set ranked {}
    foreach name $candidates {
      set master [get_property [cell_object $name] ref_name]
      set twin [slower_twin $master]
      set slack [cell_slack $name]
      swap $name $twin
      set spent [expr {max(0.1, $slack - [cell_slack $name])}]
      swap $name $master
      set saved {}
      foreach corner {typical slow} {
        set table [dict get $tables $corner]
        set ratio [expr {[dict get $table $twin] / [dict get $table $master]}]
        dict set saved $corner [expr {[dict get $own $corner $name] * (1 - $ratio)}]
      }
      set share 0.0
      foreach corner {typical slow} {
        set need [expr {max(1e-12, [dict get $leakage_before $corner] - [dict get $vt_leakage_stop $corner])}]
        set share [expr {$share + [dict get $saved $corner] / $need}]
      }
      lappend ranked [list $name $master $twin [expr {$share / $spent}] $saved]
    }
    set ranked [lsort -real -decreasing -index 3 $ranked]
    say "$from to $to: [llength $candidates] cells with room, ranked by leakage saved per ps; left alone:\
      [join [lmap {reason count} $reasons {expr {"$count $reason"}}] {, }]"

    # Swap in rank order while the cell and its drivers keep their guard, and
    # measure the leakage again once the estimate reaches the stop
    set taken 0
    set refused 0
    foreach entry $ranked {
      lassign $entry name master twin score saved
      set limit [guard $name]
      if {[cell_slack $name] < $limit} {
        incr refused
        continue
      }
      set drivers {}
      foreach driver [input_drivers $name] {
        dict set drivers $driver [cell_slack $driver]
      }
      swap $name $twin
      set kept [expr {[cell_slack $name] >= $limit}]
      dict for {driver prior} $drivers {
        if {[cell_slack $driver] < min($prior, [guard $driver])} {
          set kept 0
        }
      }
      if {!$kept} {
        swap $name $master
        incr refused
        continue
      }
      if {[dict exists $swaps $name]} {
        dict set swaps $name [list [lindex [dict get $swaps $name] 0] $twin]
      } else {
        dict set swaps $name [list $master $twin]
      }
      incr taken
      foreach corner {typical slow} {
        dict set leakage $corner [expr {[dict get $leakage $corner] - [dict get $saved $corner]}]
      }
      if {[dict get $leakage typical] <= [dict get $vt_leakage_stop typical]
          && [dict get $leakage slow] <= [dict get $vt_leakage_stop slow]} {
        foreach corner {typical slow} {
          dict set leakage $corner [level_leakage $corner]
        }
        if {[dict get $leakage typical] <= [dict get $vt_leakage_stop typical]
            && [dict get $leakage slow] <= [dict get $vt_leakage_stop slow]} {
          set reached 1
          break
        }
      }
    }
    say "$from to $to: $taken cells swapped, $refused refused on their own or their drivers' guard"
  }
  if {!$reached} {
    say "Every cell with room was swapped before the leakage reached the stop"
  }
}

# Check the guards of every swapped cell, and slew and load, in this mode
undo_offenders "$mode check"
undo_limits "$mode check" $limit_base

# Record the mode's timing and the level's leakage after the swaps
set after [timing_figures]
set leakage_after {}
foreach corner {typical slow} {
  dict set leakage_after $corner [level_leakage $corner]
}

# Report the swaps by Vt step and master
say "Swaps: [dict size $swaps] cells"
set by_step {}
set by_master {}
dict for {name pair} $swaps {
  lassign $pair from to
  regexp {_([A-Z]+)$} $from -> from_vt
  regexp {_([A-Z]+)$} $to -> to_vt
  dict incr by_step "$from_vt to $to_vt"
  dict incr by_master "$from $to"
}
dict for {step count} $by_step {
  say [format "  %-10s %6d" $step $count]
}
foreach pair [lsort [dict keys $by_master]] {
  say [format "  %-26s to %-26s %5d" {*}$pair [dict get $by_master $pair]]
}

# Report the leakage and the SLVT share of the level's logic cells
say "Leakage of the level's own cells (report_power without activity, stop scaled to that reading):"
say [format "  %-8s %10s %10s %10s" corner before after stop]
foreach corner {typical slow} label {TT SS} {
  say [format "  %-8s %8.3f uW %8.3f uW %8.3f uW" $label [expr {[dict get $leakage_before $corner] * 1e6}] \
         [expr {[dict get $leakage_after $corner] * 1e6}] [expr {[dict get $vt_leakage_stop $corner] * 1e6}]]
}
foreach label {before after} share [list $share_before [slvt_share]] {
  lassign $share slvt logic
  say [format "SLVT share %s: %d of %d logic cells (%.1f%%)" $label $slvt $logic [expr {100.0 * $slvt / $logic}]]
}

# Report the timing before and after
say "Timing in $mode (ps): setup SS, hold FF, hold SS, setup endpoints at SS below [join $vt_slack_bins /]"
say [format "  before %8s %8s %8s   %s" {*}[lrange $before 0 2] [join [lindex $before 3] /]]
say [format "  after  %8s %8s %8s   %s" {*}[lrange $after 0 2] [join [lindex $after 3] /]]

# Report the worst setup path at SS of each SRAM pin group
say "SRAM pin groups, worst setup path at SS in $mode:"
foreach memory $memories {
  set groups {}
  foreach pin [get_pins -of_objects $memory] {
    set port [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $port {} group
    dict lappend groups $group $pin
  }
  dict for {group pins} $groups {
    set direction [get_property [lindex $pins 0] direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -path_delay max -scenes slow -to $pins]
    } else {
      set paths [find_timing_paths -path_delay max -scenes slow -through $pins]
    }
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    say [format "  %-32s %-8s %8.2f  %s -> %s" [get_full_name $memory] $group [get_property $path slack] \
           [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Report the swapped cells on SRAM paths, those of least slack first
set guarded {}
dict for {name pair} $swaps {
  if {[dict exists $sram_cells $name]} {
    lappend guarded [list $name [lindex $pair 1] [cell_slack $name]]
  }
}
set guarded [lsort -real -index 2 $guarded]
say "Swapped cells on SRAM paths: [llength $guarded], the ten of least setup slack in $mode:"
foreach entry [lrange $guarded 0 9] {
  say [format "  %-48s %-24s %8.2f" {*}$entry]
}

# Write the swaps, and the layout unless this is a dry run
set handle [open $reports/swaps_$mode.tsv w]
puts $handle "# cell\tfrom\tto\tguard"
dict for {name pair} $swaps {
  puts $handle [join [list $name {*}$pair [guard $name]] \t]
}
close $handle
close $report
# Clear the marks that this stage set, so that a later change finds the
# layout as the flow left it
foreach inst $marked {
  $inst setDoNotTouch 0
}
if {!$dry_run} {
  write_db $::env(STAGE_ODB)
  if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
  }
}
puts "vt: done"
