# usage: ODB=path NETLIST=path openroad -no_splash -exit tests/scan_flush/write_netlist.tcl
read_db $::env(ODB)
write_verilog $::env(NETLIST)
