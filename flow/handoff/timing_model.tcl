# Hand-off timing model of one corner

source flow/handoff/open.tcl
set corner [lindex $corners 0]

# Time the hand-off parasitics on the built tree, as the partition's own views do
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_clock_skew -digits 1

# Write the level as one Liberty cell named as its module
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW)
