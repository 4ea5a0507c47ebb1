source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Scan shift paths end on SI pins, which the functional constraints leave untimed, and cross domains
# that shift clocks together: their hold is repaired here, under the shift constraints alone.
read_db $results_dir/6_3_skew.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set slow [lindex $timing_corners 0]

set report [open $results_dir/shift_hold.rpt w]
set_extraction_rules_file $extraction_rules
extract_for_timing
puts $report "before repair: worst hold $fast_corner [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"

global_route
global_route -start_incremental
set cells_before [lsort [instance_names]]
repair_hold_outside_shift_paths $route_hold_margin

# The scan enable is a constant in both modes, so no repair sees the slew of its tree: for the slew and
# load repair it is an input like the others.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $route_slew_margin
set_case_analysis 1 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
set_thread_count $route_thread_count
detailed_route -output_drc $results_dir/shift_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set_thread_count $thread_count
write_db $results_dir/6_4_shift.odb

set new_cells {}
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    lappend new_cells $name
  }
}
extract_for_timing
puts $report [format "new_cells %d new_area_um2 %.1f" [llength $new_cells] [instance_area $new_cells]]
puts $report "after repair: worst hold $fast_corner [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
close $report
