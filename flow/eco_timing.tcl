# ECO timing of one mode

source $::env(ECO_LEVEL)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_LEVEL)/libraries.tcl
read_db $::env(STAGE_IN)

# Read the routed layout's parasitics, which the stage extracts from its DEF
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  error "eco timing: no parasitics at $spef"
}
# Read it for each corner on its own. Read once, the fast corner keeps the
# estimates and reads hold a few ps kinder than sign-off.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

# Read the mode's constraints on the built clock trees. The port budgets count
# from the registers' mean clock arrival, which needs the parasitics first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set mode $::env(ECO_MODE)
set corners [lmap scene [sta::scenes] {$scene name}]
set setup_limit $::env(ECO_SETUP_LIMIT)
set hold_limit $::env(ECO_HOLD_LIMIT)
set out [open $::env(ECO_REPORT) w]
puts $out "# ECO timing of mode $mode, written by flow/eco_timing.tcl"
puts "eco timing: mode $mode, corners $corners"

# Return the worst slack of one side over every path group, or - where no path
# ends or passes there
proc worst_slack {side corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner {*}$args] {get_property $path slack}]
  if {![llength $slacks]} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

# Return the driver of a net, an instance or a port
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [list [get_full_name [get_cells -of_objects $pin]] [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [list port:[get_full_name $port] -]
  }
  return [list - -]
}

# List the endpoints under each limit, and the worst slack of each corner
set ends {}
foreach corner $corners {
  foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
    puts $out [join [list worst $check $corner [worst_slack $side $corner]] \t]
    set failing 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $limit \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      puts $out [join [list end $check $corner $pin [format %.2f $slack] \
                         [get_full_name [get_property $path startpoint]]] \t]
      dict set ends $pin 1
      if {$slack < 0} {
        incr failing
      }
    }
    puts "eco timing: $check at $corner, [worst_slack $side $corner] ps worst, $failing endpoints under 0"
  }
}

# Give both sides at every listed endpoint and at the pins asked for
set watched_nets {}
if {$::env(ECO_WATCH) ne ""} {
  set handle [open $::env(ECO_WATCH)]
  foreach name [split [string trim [read $handle]] \n] {
    if {[string match net:* $name]} {
      lappend watched_nets [string range $name 4 end]
    } elseif {$name ne ""} {
      dict set ends $name 1
    }
  }
  close $handle
}
foreach pin [dict keys $ends] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  if {$object eq ""} {
    puts $out [join [list missing $pin] \t]
    continue
  }
  foreach corner $corners {
    puts $out [join [list slack $pin $corner [worst_slack max $corner -to $object] \
                       [worst_slack min $corner -to $object]] \t]
  }
}

# Trace the worst setup paths stage by stage, with the hold slack that passes
# each stage's output, for sizing
set masters {}
set traced 0
foreach corner [expr {$::env(ECO_TRACE) > 0 ? $corners : {}}] {
  foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max $setup_limit \
                  -group_path_count $::env(ECO_TRACE) -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set previous ""
    set index 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_name [get_lib_cells -of_objects $cell]]
        if {![get_property $cell is_macro]} {
          set hold [tcl::mathfunc::min {*}[lmap other $corners {
            set value [worst_slack min $other -through $pin]
            expr {$value eq "-" ? 1e9 : $value}
          }]]
          puts $out [join [list stage $end $corner [incr index] [get_full_name $cell] $master \
                             [get_full_name [lindex $previous 0]] [get_full_name $pin] \
                             [format %.2f [expr {$arrival - [lindex $previous 1]}]] [format %.2f $hold]] \t]
          dict set masters $master 1
        }
      }
      set previous [list $pin $arrival]
    }
    incr traced
  }
}
puts "eco timing: traced $traced setup paths"

# Read a report of slew, capacitance and fanout checks as {kind pin limit value slack} rows
proc limit_rows {text} {
  set rows {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set kind max_$name
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      error "eco timing: unread line in the limit report: $line"
    }
    lappend rows [list $kind $pin $limit $value $slack]
  }
  return $rows
}

# List the pins over their share of the slew and capacitance limits, and the
# fanout violations, with their drivers. A row gives the share as its limit.
set limit_share $::env(ECO_LIMIT_SHARE)
set pin_count [llength [get_pins -hierarchical *]]
foreach corner $corners {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_count $pin_count -digits 4 -scenes $corner
  }
  with_output_to_variable fanout_text {report_check_types -max_fanout -violators -digits 4 -scenes $corner}
  set count 0
  foreach row [concat [limit_rows $text] [limit_rows $fanout_text]] {
    lassign $row kind pin limit value slack
    if {$kind ne "max_fanout"} {
      set limit [format %.4f [expr {$limit_share * $limit}]]
      set slack [format %.4f [expr {$limit - $value}]]
      if {$slack >= 0} {
        continue
      }
    }
    set object [get_pins -quiet $pin]
    set direction port
    if {$object eq ""} {
      set object [get_ports $pin]
    } else {
      set direction [get_property $object direction]
    }
    set net [get_nets -of_objects $object]
    lassign [net_driver $net] driver master
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set clock [expr {[sta::is_clock [lindex [get_pins -quiet -of_objects $net] 0]] ? "clock" : "data"}]
    set driver_slew -
    foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_slew [format %.2f [get_property $driver_pin slew_max]]
    }
    puts $out [join [list limit $kind $corner $pin $limit $value $slack $driver $master [get_full_name $net] \
                       $loads $clock $direction $driver_slew] \t]
    if {$master ne "-"} {
      dict set masters $master 1
    }
    incr count
  }
  puts "eco timing: $count pins over [expr {round(100 * $limit_share)}]% of their slew or capacitance limit, or over their fanout limit, at $corner"
}

# Give the worst check of each kind on the nets asked for, against the share
foreach net $watched_nets {
  foreach corner $corners {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets $net] -digits 4 -scenes $corner}
    foreach row [limit_rows $text] {
      lassign $row kind pin limit value slack
      if {$kind ne "max_fanout"} {
        set slack [format %.4f [expr {$limit_share * $limit - $value}]]
      }
      puts $out [join [list netlimit $net $corner $kind $slack] \t]
    }
  }
}

# Give the cells that each traced or driving cell, and the delay cell, can become
foreach master $::env(ECO_CELLS) {
  dict set masters $master 1
}
foreach master [dict keys $masters] {
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    puts $out [join [list equiv $master [get_name $cell] [get_property $cell area] \
                       [get_property $cell dont_use]] \t]
  }
}

puts $out done
close $out
puts "eco timing: wrote $::env(ECO_REPORT)"
