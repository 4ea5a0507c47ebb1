source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/4_stitch.odb
set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
read_sdc $::env(FLOW_MODE_SDC)
check_setup -verbose -unconstrained_endpoints > $results_dir/check_setup_$mode.rpt

# An endpoint that only a set_max_delay bounds counts as constrained, as in sign-off.
set report [open $results_dir/unconstrained_$mode.rpt w]
set handle [open $results_dir/check_setup_$mode.rpt]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
    puts $report $name
  }
}
close $handle
close $report
