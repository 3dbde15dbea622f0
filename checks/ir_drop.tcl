# Static IR drop of one level

set results $::env(RESULTS)
file mkdir $results
puts "ir drop: $::env(DATABASE)"

# Read the routed level and the typical corner
read_db $::env(DATABASE)
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Take the activity of the workload run
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $results/activity.txt
report_power -digits 6 -format json > $results/power.json

# Give each macro the power that the specification states, and each block
# the power of its own analysis
set macro_power [dict create {*}[read [open $::env(MACRO_POWERS)]]]
set instance_power {}
if {$::env(INSTANCE_POWERS) ne ""} {
  set instance_power [dict create {*}[read [open $::env(INSTANCE_POWERS)]]]
}
set macros 0
set macro_watts 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[dict exists $macro_power $ref]} {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [dict get $macro_power $ref]
    set macro_watts [expr {$macro_watts + [dict get $macro_power $ref]}]
    incr macros
  }
}
set blocks 0
dict for {name watts} $instance_power {
  set_pdnsim_inst_power -inst $name -power $watts
  incr blocks
}

# Solve each rail, fed at the bump points where they are given, else over
# the whole top layer of the level's grid
foreach net {VDD VSS} {
  if {$::env(SOURCES) ne ""} {
    analyze_power_grid -net $net -vsrc $::env(SOURCES)/$net.vsrc -voltage_file $results/$net.csv
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $results/$net.csv
  }
}

set summary [open $results/summary.txt w]
puts $summary "macros $macros"
puts $summary "macro_watts $macro_watts"
puts $summary "blocks $blocks"
close $summary
puts "ir drop: $macros macros at [format %.4f $macro_watts] W, $blocks blocks set"
