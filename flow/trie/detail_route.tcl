# Trie partition detailed routing

source flow/trie/open.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Fill every gap in the rows, decap cells first, and join them to the supplies.
# The decap cells carry M1 shapes, so they go in before routing, which then keeps
# its wires clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on the guides of global routing
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Check antennas. The kit's technology LEF has no antenna rules, so the check
# finds nothing by construction. Count the layers that have rules to show it.
set ruled 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr ruled
  }
}
puts "antenna: $ruled layers of the technology have antenna rules"
check_antennas -report_file $reports/antenna.rpt

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
