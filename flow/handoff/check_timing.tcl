# Hand-off constraints in the plain timer

set design $::env(DESIGN)
set mode $::env(MODE)
set corners $::env(CORNERS)
set tolerance $::env(TOLERANCE_PS)
puts "timing: $design in $mode mode from $::env(SDC), corners $corners"

# Read each corner's cells, macros and blocks
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Read the netlist, the constraints and each corner's parasitics. The
# project's own constraints take their reference registers from the
# extracted tree, as in the session that wrote the hand-off file, so the
# parasitics come first for them and again after them.
proc read_parasitics {} {
  foreach corner $::corners spef $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
  }
}
read_verilog $::env(NETLIST)
link_design $design
set reference_run [expr {[info exists ::env(REFERENCE_OUT)] && $::env(REFERENCE_OUT) ne ""}]
if {$reference_run} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  if {[info procs at_mean_arrival] ne "" || [info procs mean_clock_arrival] ne ""} {
    error "timing: $::env(SDC) loaded the sign-off helper"
  }
}
read_parasitics

# Fail on a loaded net without parasitics. Unused macro outputs drive nothing
# and have none.
report_parasitic_annotation -report_unannotated > $::env(RESULTS)/unannotated_$mode.txt
set bare 0
foreach line [split [read [open $::env(RESULTS)/unannotated_$mode.txt]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    incr bare
    puts "timing: no parasitics on the loaded net at $name"
  }
}
if {$bare} {
  error "timing: $bare loaded nets have no parasitics"
}

# Find the worst setup and hold slack of each corner
set worst [dict create max {} min {}]
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "timing: no $side path at the $corner corner"
    }
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "timing: worst %s slack %.2f ps at the %s corner, at %s" [dict get {max setup min hold} $side] \
      $slack $corner [get_full_name [$path pin]]]
    dict lappend worst $side $slack
  }
}

# Write the figures of the project's own constraints for the check of the
# written ones, and stop there
if {$reference_run} {
  set record [open $::env(REFERENCE_OUT) w]
  foreach side {max min} {
    puts $record "$side [tcl::mathfunc::min {*}[dict get $worst $side]]"
  }
  close $record
  puts "timing: $design $mode reference figures written to $::env(REFERENCE_OUT)"
  exit
}

# Judge the written constraints against the project's own in this same timer,
# on the same netlist and parasitics. The layout session and the flow's final
# report are another timer, whose coupling capacitance and delays differ by
# several ps on some paths, so their figures are printed beside it but judged
# only at the looser tolerance.
set references {}
set record [open $::env(REFERENCE)]
while {[gets $record line] >= 0} {
  lassign $line side slack
  dict lappend references [list "plain timer on the project's constraints" $side] $slack
}
close $record
set record [open $::env(SLACK)]
while {[gets $record line] >= 0} {
  lassign $line corner side slack
  dict lappend references [list "layout session" $side] $slack
}
close $record
if {$::env(FLOW_LOG) ne ""} {
  set log [read [open $::env(FLOW_LOG)]]
  foreach side {max min} {
    if {![regexp -line "^worst slack $side (\\S+)\$" $log -> slack]} {
      error "timing: $::env(FLOW_LOG) gives no worst $side slack"
    }
    dict lappend references [list "flow report" $side] $slack
  }
}

# Compare the worst slack over the corners with each reference
set failed 0
dict for {key figures} $references {
  lassign $key source side
  set check [dict get {max setup min hold} $side]
  set own [tcl::mathfunc::min {*}[dict get $worst $side]]
  set other [tcl::mathfunc::min {*}$figures]
  set gap [expr {abs($own - $other)}]
  set limit [expr {[string match "plain timer*" $source] ? $::env(SAME_TOLERANCE_PS) : $tolerance}]
  set verdict [expr {$gap <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "timing: worst %s slack %.2f ps against %.2f ps in the %s, %.2f ps apart, limit %s ps: %s" \
    $check $own $other $source $gap $limit $verdict]
}
if {$failed} {
  error "timing: $failed worst slacks differ from their references"
}
puts "timing: $design $mode constraints read in the plain timer: PASS"
