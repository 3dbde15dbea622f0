# Top level fill and final views

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_arrival.tcl
set reports $::env(REPORTS)
file mkdir $reports

# Fill every gap in the rows, so that each n-well reaches a tap
filler_placement $fill_cells
global_connect
check_placement

# Save the final database, DEF and netlist before extraction
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells $physical_cells [file rootname $::env(STAGE_ODB)].v

# Report the taps, the clocks and the timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/lpm_top.spef
read_spef $reports/lpm_top.spef
source flow/top/report_clocks.tcl
source flow/top/report_timing.tcl
report_design_area
