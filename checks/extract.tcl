# Partition parasitics from the routed DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Extract with the kit's rules
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
