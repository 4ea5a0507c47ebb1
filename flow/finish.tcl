source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $results_dir/6_4_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set slow [lindex $timing_corners 0]

# Shift hold cells sit on nets that functional paths share, such as those that cross from ing_clk to
# core_clk, so functional setup is repaired once more around them and the changed nets routed again.
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set_extraction_rules_file $extraction_rules
extract_for_timing
global_route
global_route -start_incremental
outside_shift_paths {repair_timing -setup -setup_margin $finish_setup_margin -skip_buffer_removal}
outside_shift_paths {repair_timing -recover_power 100 -setup_margin $finish_setup_margin}
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental
set_thread_count $route_thread_count
detailed_route -output_drc $results_dir/final_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set_thread_count $thread_count

# fill, in each threshold flavour, since a gap takes the filler of its neighbours' implant
set fillers {}
foreach cell $filler_cells {
  lappend fillers $cell [regsub {_L$} $cell _SL] [regsub {_L$} $cell _R]
}
filler_placement $fillers
global_connect
check_placement -verbose
set report [open $results_dir/final.rpt w]
puts $report "wiring_faults [check_wiring]"

write_db $results_dir/6_5_finish.odb
write_def $results_dir/6_5_finish.def

# Hold cells carry the name that hold repair gives them, at every stage.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set cell_area [standard_cell_area]
set hold_area [instance_area $hold_cells]
puts $report [format "hold_cells %d hold_area_um2 %.1f standard_cell_area_um2 %.1f hold_share_pct %.2f" \
  [llength $hold_cells] $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

set_extraction_rules_file $extraction_rules
extract_for_timing
write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner
close $report
