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

  # Write the hand-off constraints from this reading, every budget resolved
  # to a number. The layout tool and the plain timer can pick different
  # registers nearest the mean arrival where two lie within a few ps (2.8 ps
  # on the top's LVT tree), and sign-off reads the constraints as this timer
  # does.
  write_sdc -digits 4 $::env(REFERENCE_SDC)

  # Drop the date that the plain timer writes, and put its derates of lib
  # cells, which it writes in no fixed order, in order, so that a rebuilt
  # file equals the committed one
  set handle [open $::env(REFERENCE_SDC)]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set kept {}
  set derates {}
  foreach line $lines {
    if {[regexp {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) } $line]} {
      continue
    }
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
      lappend derates $line
      continue
    }
    if {[llength $derates]} {
      lappend kept {*}[lsort $derates]
      set derates {}
    }
    lappend kept $line
  }
  lappend kept {*}[lsort $derates]
  set handle [open $::env(REFERENCE_SDC) w]
  puts $handle [join $kept "\n"]
  close $handle
} else {
  read_sdc $::env(SDC)
  if {[info procs at_mean_arrival] ne "" || [info procs mean_clock_arrival] ne ""} {
    error "timing: $::env(SDC) loaded the sign-off helper"
  }
}
read_parasitics

# Fail on a loaded net without parasitics. Unused macro outputs and the
# spare cells' open outputs drive nothing and have none.
report_parasitic_annotation -report_unannotated > $::env(RESULTS)/unannotated_$mode.txt
set bare 0
foreach line [split [read [open $::env(RESULTS)/unannotated_$mode.txt]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    incr bare
    puts "timing: no parasitics on the loaded net at $name"
  }
}
if {$bare} {
  error "timing: $bare loaded nets have no parasitics"
}

# Find the slack of every endpoint at each corner, and the worst of each
# corner from them
set slacks [dict create]
set worst [dict create max {} min {}]
foreach corner $corners {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
      error "timing: no $side path at the $corner corner"
    }
    foreach path $paths {
      dict set slacks [list $corner $side [get_full_name [$path pin]]] [sta::time_sta_ui [$path slack]]
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "timing: worst %s slack %.2f ps at the %s corner, at %s, %d endpoints" \
      [dict get {max setup min hold} $side] $slack $corner [get_full_name [$path pin]] [llength $paths]]
    dict lappend worst $side $slack
  }
}

# Write every endpoint's slack under the project's own constraints for the
# check of the written ones, and stop there
if {$reference_run} {
  set record [open $::env(REFERENCE_OUT) w]
  dict for {key slack} $slacks {
    puts $record [list {*}$key [format %.4f $slack]]
  }
  close $record
  puts "timing: $design $mode reference slack of [dict size $slacks] endpoints written to $::env(REFERENCE_OUT)"
  exit
}

# Compare the slack of every endpoint with the project's own constraints in
# this same timer, on the same netlist and parasitics
set references [dict create]
set record [open $::env(REFERENCE)]
while {[gets $record line] >= 0} {
  lassign $line corner side pin slack
  dict set references [list $corner $side $pin] $slack
}
close $record
if {![dict size $references]} {
  error "timing: $::env(REFERENCE) holds no endpoint"
}
set limit $::env(SAME_TOLERANCE_PS)
set largest -1
set differing {}
dict for {key slack} $references {
  if {![dict exists $slacks $key]} {
    lappend differing "[join $key { }] has no path under the written constraints"
    continue
  }
  set gap [expr {abs([dict get $slacks $key] - $slack)}]
  if {$gap > $largest} {
    set largest $gap
    set widest $key
  }
  if {$gap > $limit} {
    lappend differing [format "%s: %.2f ps against %.2f ps" [join $key " "] [dict get $slacks $key] $slack]
  }
}
dict for {key slack} $slacks {
  if {![dict exists $references $key]} {
    lappend differing "[join $key { }] has a path only under the written constraints"
  }
}
foreach line [lrange $differing 0 9] {
  puts "timing: endpoint $line"
}
set verdict [expr {[llength $differing] ? "FAIL" : "PASS"}]
puts [format "timing: %d endpoint slacks against the project's constraints, %d differ, largest gap %.2f ps at %s, limit %s ps: %s" \
  [dict size $references] [llength $differing] $largest [join $widest " "] $limit $verdict]
set failed [expr {[llength $differing] > 0}]

# Judge the worst slack against the flow's final report, which is another
# timer. Its coupling capacitance and delays differ by several ps on some
# paths, so it is judged at the looser tolerance. A layout session on the
# hand-off parasitics no longer serves: on the top's LVT tree it put the mean
# clock arrival 22 ps below both the plain timer's and the flow's own.
set others {}
if {$::env(FLOW_LOG) ne ""} {
  set log [read [open $::env(FLOW_LOG)]]
  foreach side {max min} {
    if {![regexp -line "^worst slack $side (\\S+)\$" $log -> slack]} {
      error "timing: $::env(FLOW_LOG) gives no worst $side slack"
    }
    dict lappend others [list "flow report" $side] $slack
  }
}
dict for {key figures} $others {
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
  error "timing: the written constraints differ from their references"
}
puts "timing: $design $mode constraints read in the plain timer: PASS"
