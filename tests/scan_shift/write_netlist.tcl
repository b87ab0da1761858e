# openroad -no_init -exit tests/scan_shift/write_netlist.tcl
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
