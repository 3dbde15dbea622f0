# Trie partition detailed placement

source flow/trie/open.tcl

# Buffer every port, then the wide nets and long wires
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize and check
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
source flow/trie/report_timing.tcl

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
