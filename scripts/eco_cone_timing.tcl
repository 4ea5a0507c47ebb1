source [file join [file dirname [info script]] .. flow load_corner.tcl]

# setup and hold of the result register's top byte, which the clip's change feeds, on the sign-off's extraction
read_db $::env(CONE_DB)
read_spef $::env(CONE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONE_SDC)
set_propagated_clock [all_clocks]

set table [open $::env(CONE_TABLE) w]
puts $table "corner\tregister\tsetup_ps\thold_ps"
for {set bit 24} {$bit < 32} {incr bit} {
  set name "u_fir.res_data\\\[$bit\\\]\$_DFF_P_/D"
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path to $name"
  }
  puts $table [format "%s\tres_data\[%d\]\t%.1f\t%.1f" $corner $bit [get_property $setup slack] [get_property $hold slack]]
}
close $table
report_checks -to [get_pins "u_fir.res_data\\\[24\\\]\$_DFF_P_/D"] -path_delay max -fields {cap slew fanout}
report_checks -to [get_pins "u_fir.res_data\\\[24\\\]\$_DFF_P_/D"] -path_delay min -fields {cap slew fanout}
