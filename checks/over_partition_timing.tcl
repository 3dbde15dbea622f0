# Partition timing on one set of parasitics

set results $::env(RESULTS)
file mkdir $results
puts "over-partition timing: $::env(SPEF)"

# Read the kit, the slow corner and the routed partition
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Read the constraints on the built tree, so that the port budgets count from
# the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Count the loaded nets without parasitics. Unused SRAM outputs drive nothing
# and have none.
report_parasitic_annotation -report_unannotated > $results/unannotated.txt
set handle [open $results/unannotated.txt]
set unannotated 0
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1
      || [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "over-partition timing: loaded net without parasitics at $name"
    incr unannotated
  }
}
close $handle

# Report the worst paths and the electrical limits
report_checks -path_delay max -group_path_count 3 -digits 1 > $results/setup_paths.rpt
report_check_types -max_slew -max_capacitance -digits 1 > $results/limits.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $results/violators.rpt

# Write the figures
set summary [open $results/summary.txt w]
puts $summary "setup [format %.1f [worst_slack -max]]"
puts $summary "tns [format %.1f [total_negative_slack -max]]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "unannotated $unannotated"
close $summary
puts "over-partition timing: setup [format %.1f [worst_slack -max]] ps, wrote $results/summary.txt"
