source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/4_stitch.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
# Delay cells serve hold repair alone. Left free here, repair_design took about 660 of them as buffers on
# long nets, slow ones that the hold share then counted (run r38).
set_dont_use [concat $dont_use_cells $delay_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global placement
set placement_options [list -skip_initial_place -timing_driven -density $placement_density]
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def

# Timing by clock, with scan paths counted apart: in this mode only the shift constraints make them
# true paths.
estimate_parasitics -placement
set report [open $results_dir/place.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [dict create all {} function {}]
  set total [dict create all 0.0 function 0.0]
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set scan [expr {[string match */SI [get_full_name [get_property $path endpoint]]]
                    || [string match scan_* [get_full_name [get_property $path startpoint]]]}]
    foreach kind [expr {$scan ? "all" : "all function"}] {
      if {[dict get $worst $kind] eq ""} {
        dict set worst $kind $slack
      }
      if {$slack < 0} {
        dict set total $kind [expr {[dict get $total $kind] + $slack}]
      }
    }
    if {$slack >= 0 && [dict get $worst function] ne ""} {
      break
    }
  }
  foreach kind {all function} {
    set value [dict get $worst $kind]
    puts $report [format "wns_%s_%s_ps %s" $name $kind [expr {$value eq "" ? "none" : [format %.1f $value]}]]
    puts $report [format "tns_%s_%s_ps %.1f" $name $kind [dict get $total $kind]]
  }
}
report_worst_slack -max
report_tns
report_design_area

# utilization and congestion
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / pow([$block getDbUnitsPerMicron], 2)}]
}
puts $report [format "utilization_pct %.2f" [expr {100 * $cell_area / $core_area}]]
file delete -force $results_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $results_dir/congestion.rpt
set gcells 0
set overflow 0
if {[file exists $results_dir/congestion.rpt]} {
  set handle [open $results_dir/congestion.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr gcells
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $handle
}
puts $report "overflow_gcell_edges $gcells"
puts $report "overflow_tracks $overflow"
close $report
