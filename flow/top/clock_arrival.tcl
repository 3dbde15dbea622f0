# Clock arrival at pins and registers

# Return the early and late arrival of a clock's rising edge at a pin, in ps
proc tap_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "tap_arrival: no rising $clock edge reaches [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

# Report the spread of the late clock arrival over each clock's own
# registers, macros left out, with the earliest and latest of them, at one corner
proc report_register_latency {corner} {
  foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      lappend times [list [lindex [tap_arrival $pin $corner $clock] 1] [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    set sum 0.0
    foreach item $times {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    puts [format "latency %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $clock $corner [llength $times] \
      [lindex $times 0 0] [lindex $times end 0] [expr {$sum / [llength $times]}]]
    foreach item [concat [lrange $times 0 2] [lrange $times end-2 end]] {
      puts [format "  %7.1f %s" {*}$item]
    }
  }
}
