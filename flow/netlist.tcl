source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_STAGE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_STAGE_NETLIST)
