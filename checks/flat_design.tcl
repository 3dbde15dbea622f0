# Flat design of the top and its partitions

# Read the technology, the cells of one corner and the SRAM models
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Link the top with every partition copy, keeping the hierarchy so that each
# copy takes the partition's own parasitics under its instance name
read_verilog $::env(TRIE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# Find the copies. Linking gives every copy after the first a module name of
# its own (lpm_trie_u_trie1).
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] && [string match "$::env(PARTITION)*" [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}
set partition_names [lmap partition $partitions {get_full_name $partition}]
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  puts "flat design: [llength $partitions] copies of $::env(PARTITION), expected $::env(PARTITION_COUNT)"
  exit 1
}

# Read the parasitics of each level
read_spef $::env(TOP_SPEF)
foreach name $partition_names {
  read_spef -path $name $::env(TRIE_SPEF)
}
