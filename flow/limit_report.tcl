# Slew and load against their limits

source $::env(LIMIT_LEVEL)/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(LIMIT_LEVEL)/libraries.tcl
read_db $::env(STAGE_IN)

# Read the routed layout's parasitics, or extract them where no file is given
if {[info exists ::env(LIMIT_SPEF)] && $::env(LIMIT_SPEF) ne ""} {
  read_spef $::env(LIMIT_SPEF)
} else {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(LIMIT_MODE)
set share $::env(LIMIT_SHARE)
set corners [lmap scene [sta::scenes] {$scene name}]
set pin_count [llength [get_pins -hierarchical *]]
set out [open $::env(LIMIT_REPORT) w]
puts $out "# Slew and capacitance against their limits in mode $mode, written by flow/limit_report.tcl"
puts $out [join {kind mode corner pin value limit share} \t]

# Rank every pin of each corner by its share of its own limit. The timer ranks
# by slack, which for loads mixes limits of 2 to 90 fF, so every pin is read.
foreach corner $corners {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_count $pin_count -digits 5 -scenes $corner
  }
  set worst [dict create max_slew {0 - 0 0} max_capacitance {0 - 0 0}]
  set over [dict create max_slew 0 max_capacitance 0]
  set read 0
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
      error "limit report: unread line: $line"
    }
    incr read
    if {$limit <= 0} {
      continue
    }
    set ratio [expr {$value / $limit}]
    if {$ratio > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $ratio $pin $value $limit]
    }
    if {$ratio > $share} {
      dict incr over $kind
      puts $out [join [list $kind $mode $corner $pin $value $limit [format %.3f $ratio]] \t]
    }
  }
  if {!$read} {
    error "limit report: no slew or capacitance check at $corner"
  }

  # Print the worst pin of each kind
  foreach kind {max_slew max_capacitance} {
    lassign [dict get $worst $kind] ratio pin value limit
    set line [format "limits: %s %s %s worst %s %.4g of %.4g (%.1f%%), %d pins over %.0f%%" $mode $corner $kind \
                $pin $value $limit [expr {100 * $ratio}] [dict get $over $kind] [expr {100 * $share}]]
    puts $line
    puts $out "# $line"
  }
}

puts $out done
close $out
puts "limits: wrote $::env(LIMIT_REPORT)"
