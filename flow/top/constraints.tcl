# Top level constraints

# Read the functional constraints and the wire model
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that the flow must not add
set_dont_use $dont_use
