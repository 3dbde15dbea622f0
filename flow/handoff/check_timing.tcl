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

# Read the netlist, the hand-off constraints and each corner's parasitics
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
if {[info procs at_mean_arrival] ne "" || [info procs mean_clock_arrival] ne ""} {
  error "timing: $::env(SDC) loaded the sign-off helper"
}
foreach corner $corners spef $::env(SPEF_FILES) {
  read_spef -corner $corner $spef
}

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

# Read the same figures from the layout session that wrote the file, on the
# project's own constraints, and from the flow's final report where it has one
set references {}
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
  set verdict [expr {$gap <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "timing: worst %s slack %.2f ps against %.2f ps in the %s, %.2f ps apart, limit %s ps: %s" \
    $check $own $other $source $gap $tolerance $verdict]
}
if {$failed} {
  error "timing: $failed worst slacks differ from their references"
}
puts "timing: $design $mode constraints read in the plain timer: PASS"
