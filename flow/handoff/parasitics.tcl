# Hand-off parasitics

source flow/handoff/open.tcl

# Extract the routed layout with the kit's rules
extract_parasitics -ext_model_file $::env(RC_RULES)

# Write one file for each corner. The kit's rules hold a single model, so
# every corner gets the same parasitics.
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
}
