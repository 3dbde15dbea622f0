# Standard-cell power of one bench window

set results $::env(RESULTS)
file mkdir $results
puts "power: $::env(SAIF)"

source checks/flat_design.tcl

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Record the lookup clock's period in ps, which the ratio check holds to the design file's
set clock $::env(POWER_CLOCK)
set period_ps [format %.3f [expr {[get_property [get_clocks $clock] period] * [sta::unit_scale time] * 1e12}]]
puts "power: $clock period $period_ps ps"
set clock_file [open $results/clock.txt w]
puts $clock_file "$clock $period_ps"
close $clock_file

# Take the activity of the window and report the power by group
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $results/activity.txt
report_power -digits 6 -format json > $results/power.json
report_power -digits 4
