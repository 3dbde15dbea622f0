# Trie partition timing view

source flow/trie/open.tcl

# Time the extracted layout at the one corner loaded
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_skew -digits 1

# Write the partition as one Liberty cell named as its module
set corner [lindex $corners 0]
write_timing_model -library_name lpm_trie_$corner -cell_name lpm_trie $::env(VIEW)
