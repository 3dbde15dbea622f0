# Partition and top synthesis

# Read the run's settings from make
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# Read the cells, macros last so the cells set the units
read_liberty $env(SYNTH_CELL_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)

# Keep every register as the RTL writes it, storing its own value, so that the
# structural checks of sign-off and the equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the design and its functional constraints
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build for the lookup clock
synthesize -stages $env(SYNTH_STAGES)

# Write the netlist and its reports
report_results
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_estimate > $reports/estimate.rpt
write_netlist $out
