# Scan flush netlist

read_db $::env(SCAN_FLUSH_DATABASE)
write_verilog $::env(SCAN_FLUSH_NETLIST)
puts "Wrote $::env(SCAN_FLUSH_NETLIST)"
