source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $results_dir/6_1_reorder.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set slow [lindex $timing_corners 0]

file delete -force $results_dir/congestion_groute.rpt
global_route -congestion_report_file $results_dir/congestion_groute.rpt -verbose
estimate_parasitics -global_routing

set report [open $results_dir/groute.rpt w]
puts $report "after global route"
write_timing_report $report $slow $fast_corner

# Setup alone is repaired on the routes. Their estimates put 25 to 90 % more wire on the long clock
# nets than extraction finds after detailed routing (skew 183 ps against 67), so hold cells added
# here were false and cost setup; hold is repaired on extracted wires after routing.
set cells_before [lsort [instance_names]]
global_route -start_incremental
outside_shift_paths {repair_timing -setup -setup_margin $groute_setup_margin}
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_groute.rpt
estimate_parasitics -global_routing
set new_cells {}
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    lappend new_cells $name
  }
}

puts $report "after repair"
write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner
puts $report [format "new_cells %d new_area_um2 %.1f standard_cell_area_um2 %.1f" \
  [llength $new_cells] [instance_area $new_cells] [standard_cell_area]]

# ASAP7's technology LEF has no antenna rules, so this check only confirms that no net needs a diode.
check_antennas -report_file $results_dir/antenna.rpt
check_placement -verbose
close $report

write_db $results_dir/6_2_groute.odb
