# Top level detailed routing

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Hold the H-tree to its layers, and its spines to one length, by the
# router's own means where the tool hooks give them
source $::env(LAYOUT_HOOKS)
if {[info commands hold_net_layers] ne ""} {
  hold_net_layers $htree_layers $htree_nets $htree_spines $htree_match
}

# Hold the revision field's bit nets to M2 and below, so that a metal
# revision turns a bit on the lower masks alone
source $::env(ECO_HOOKS)
hold_eco_layers $field_layers $field_nets

# Route along the global route's guides
read_guides $::env(GUIDES)
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# Count what the router's own check still finds
drt::check_drc -output_file $reports/drc_check.rpt
set handle [open $reports/drc_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "droute: the router's check finds $markers violations"

# Save the stage before extraction, which drops the router's patches
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Report the taps, the clocks and the timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/lpm_top.spef
read_spef $reports/lpm_top.spef
source flow/top/report_clocks.tcl
source flow/top/report_timing.tcl
