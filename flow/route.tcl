source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $results_dir/6_2_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set slow [lindex $timing_corners 0]

# The global routes are made again rather than read, so that the repair after routing can update them.
global_route
proc route_in_detail {} {
  set_thread_count $::route_thread_count
  detailed_route -output_drc $::results_dir/route_drc.rpt -droute_end_iter $::droute_end_iteration -verbose 1
  set_thread_count $::thread_count
}
route_in_detail

set report [open $results_dir/route.rpt w]
set_extraction_rules_file $extraction_rules
extract_for_timing
puts $report "after detailed route"
write_timing_report $report $slow $fast_corner

# repair on extracted wires, then routes for the nets that changed
global_route -start_incremental
size_shift_path_leaves $report $shift_path_leaf_slew
mend_shift_path_leaves $report $shift_path_hold_margin 3
mend_shift_path_launches $report $shift_path_hold_margin
repair_design -slew_margin $route_slew_margin
outside_shift_paths {repair_timing -setup -setup_margin $route_setup_margin}
repair_hold_outside_shift_paths $route_hold_margin
detailed_placement
global_route -end_incremental
route_in_detail
write_db $results_dir/6_3_route.odb

puts $report "after repair"
set markers 0
if {[file exists $results_dir/route_drc.rpt]} {
  set handle [open $results_dir/route_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts $report "drc_markers $markers"
puts $report "antenna_violations [check_antennas -report_file $results_dir/antenna_route.rpt]"

extract_for_timing
write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner
close $report
