# Top level global placement

source flow/top/open.tcl

# Put a buffer at every port, so that the port's own load stays at the edge
buffer_ports

# Buffer scan_en at its pin by hand. buffer_ports passes it by, since the
# functional constraints hold it by case analysis.
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_port_ -net_name scan_en_port_

# Spread the cells for timing at the real clock
global_placement -timing_driven -density $place_density

# Stitch the top's own chains by place
source flow/top/scan_stitch.tcl

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
