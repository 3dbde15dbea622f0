# Trie partition abstract

source flow/trie/open.tcl

# Close every layer that the partition uses over its whole outline, so that the
# top routes nothing across it below M6, and keep the ports and the M5 supply
# straps as pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
