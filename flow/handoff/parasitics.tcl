# Hand-off parasitics

# Read the routed DEF, which keeps the router's patches that the database
# loses when it is read back
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Extract with the kit's rules
extract_parasitics -ext_model_file $::env(RC_RULES)

# Write one file for each corner. The kit's rules hold a single model, so
# every corner gets the same parasitics.
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
}
