# Top level global placement

source flow/top/open.tcl

# Put a buffer at every port, so that the port's own load stays at the edge
buffer_ports

# Buffer scan_en at its pin by hand. buffer_ports passes it by, since the
# functional constraints hold it by case analysis.
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_port_ -net_name scan_en_port_

# Add a second buffer on each scan input that goes straight to a partition.
# The port's hold budget counts from each corner's own mean clock arrival,
# which the repair with both corners loaded does not see, and the fast corner
# missed hold there by 2 ps.
foreach stream {0 1 2 3} {
  foreach chain {0 1} {
    set load [get_pins "u_trie${stream}/scan_in\\\[$chain\\\]"]
    set net [get_full_name [get_nets -of_objects $load]]
    insert_buffer -net $net -buffer_cell $scan_buffer \
      -buffer_name scan_hold_${stream}_${chain}_ -net_name scan_hold_${stream}_${chain}_
    puts "global place: hold buffer on $net into u_trie${stream}/scan_in\[$chain\]"
  }
}

# Spread the cells for timing at the real clock
global_placement -timing_driven -density $place_density

# Stitch the top's own chains by place
source flow/top/scan_stitch.tcl

# Add the spare cells beside the logic that they serve, off the chains
source flow/spare_cells.tcl

# Place the revision field's tie pairs beside the ahb cluster, and their
# readers beside them
source flow/top/revision_field.tcl

# Save the stage
write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
