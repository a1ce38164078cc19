# Netlist of a database for the scan checks

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
puts "check_scan_shift_netlist: wrote $::env(CHECKS_NETLIST) from $::env(CHECKS_DB)"
