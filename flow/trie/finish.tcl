# Trie partition finishing

source flow/trie/open.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Check the filled rows
check_placement -verbose

# Save the final database, DEF and netlist before extraction, which drops the
# router's patches
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_DEF)].v

# Time the extracted layout at both corners
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/trie/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators
report_clock_skew -corner slow -digits 1
report_clock_skew -corner fast -digits 1
report_design_area
