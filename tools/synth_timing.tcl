set top $::env(TIMING_TOP)
set netlist $::env(TIMING_NETLIST)
set sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] libraries.tcl]

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top

# ideal clocks and no wire load
read_sdc $sdc
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
