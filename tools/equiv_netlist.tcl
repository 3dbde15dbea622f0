# Stage netlist for equivalence

# Read the saved stage and write its netlist
read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_NETLIST)
