# Netlist of a placed or routed level
puts "netlist: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "netlist: wrote $::env(CHECK_NETLIST), [llength [[ord::get_db_block] getInsts]] instances"
