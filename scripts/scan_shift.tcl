# Scan netlist from a layout database

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(OUT_NETLIST)"
