# Top level detailed placement

source flow/top/open.tcl

# Buffer the scan enable, the resets and other wide nets
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Legalize, then mend the setup paths that placement left short
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
source flow/top/report_timing.tcl

# Save the stage
report_design_area
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
