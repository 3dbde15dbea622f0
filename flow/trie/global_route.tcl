# Trie partition global routing

source flow/trie/open.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Route with the capacity that the congestion map asks to keep free
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/lpm_trie.guide

# Repair slew, load and timing on the routed wires at both corners, and route
# what moved. Wires between the two logic channels go round through the corridor,
# far longer than placement foresaw, so some drivers are too weak for them.
estimate_parasitics -global_routing
source flow/trie/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Report timing and save the stage
estimate_parasitics -global_routing
source flow/trie/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
