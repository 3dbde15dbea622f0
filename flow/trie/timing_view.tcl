# Trie partition timing view

source flow/trie/open.tcl

# Time the parasitics extracted from the routed DEF, as flat timing and
# sign-off do. The database read back extracts without the router's patches,
# which read the partition's clock tree about 3 ps early.
read_spef $::env(SPEF)
report_clock_skew -digits 1

# Write the partition as one Liberty cell named as its module
set corner [lindex $corners 0]
write_timing_model -library_name lpm_trie_$corner -cell_name lpm_trie $::env(VIEW)
