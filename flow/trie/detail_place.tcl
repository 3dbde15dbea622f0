# Trie partition detailed placement

source flow/trie/open.tcl

# Buffer every port, then the wide nets and long wires
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports

# Buffer the scan enable beside its pin too. buffer_ports leaves it out, since
# the functional constraints hold it at 0, and its wire to the enable tree
# would stand in the timing views as one lumped pin load.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $scan_enable_branch_buffer -net scan_en -buffer_name scan_enable_port \
  -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
  [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]

# Keep the pin's net as it is: setup repair after the clock tree otherwise
# rebuffers it and takes the port buffer out again
set_dont_touch [get_nets scan_en]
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
