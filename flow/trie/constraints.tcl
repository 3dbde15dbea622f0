# Trie partition constraints

# Read the constraints of one mode and the wire model
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that the flow must not add
set_dont_use $::env(DONT_USE)
