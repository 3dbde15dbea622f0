# Trie partition constraints

# Read the constraints of one mode and the wire model. Once the tree is built,
# the clock is propagated and the port budgets count from its mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that the flow must not add
set_dont_use $::env(DONT_USE)
