# Trie partition global placement

source flow/trie/open.tcl

# Spread the cells for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by place
source flow/trie/scan_stitch.tcl

# Add the spare cells beside the logic that they serve, off the chains
source flow/spare_cells.tcl

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
