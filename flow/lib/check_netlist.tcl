source flow/$::env(BLOCK)/setup.tcl

read_kit
read_db $::env(DATABASE)
write_check_netlist $::env(STAGE)
