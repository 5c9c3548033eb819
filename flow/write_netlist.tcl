# Netlist of a stage's database, for the equivalence check
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
