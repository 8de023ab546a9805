# Netlist of a lyssa_lpd database for the simulation checks (DATABASE=... NETLIST_OUT=... openroad -exit ...)

source flow/settings.tcl
read_design_views
read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
