# Trie partition global placement

source flow/trie/open.tcl

# Spread the cells for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by place and save the stage
source flow/trie/scan_stitch.tcl
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
