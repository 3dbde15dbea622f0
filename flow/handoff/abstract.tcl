# Hand-off abstract

source flow/handoff/open.tcl

# Close every layer in use over the whole outline, and keep the ports and the
# supply straps as pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
