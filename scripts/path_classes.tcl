source [file join [file dirname [info script]] .. flow load_corners.tcl]

read_db $::env(PATHS_DB)
set ::clock_tree_built [expr {$::env(PATHS_PROPAGATED) ne "0"}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set slow [lindex $timing_corners 0]
set limit [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0.0}]

# unit of an instance: the first level, and the filter's history as a unit of its own
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match u_fir.u_history.* $name]} {
    return u_fir.u_history
  }
  set first [lindex [split $name .] 0]
  return [expr {[string match u_* $first] && [string first . $name] > 0 ? $first : "top"}]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin instance]
  set master [get_property [get_property $inst liberty_cell] name]
  switch -glob $master {
    fakeram* { return macro }
    ICG* { return clock_gate }
    DLL* { return latch }
    default { return register }
  }
}

proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [unit_of [get_name [get_property $pin instance]]]
}

# delay cells and their share of a path's delay
proc delay_cells_on {path} {
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
      if {[string match HB* $master] && [get_property $pin direction] eq "output"} {
        incr count
        set delay [expr {$delay + [get_property $point arrival] - $previous}]
      }
    }
    set previous [get_property $point arrival]
  }
  return [list $count $delay]
}

set classes [dict create]
set paths [find_timing_paths -path_delay max -scene $slow -slack_max $limit -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  lassign [delay_cells_on $path] cells cell_delay
  set key [list [pin_unit $start] [pin_kind $start] [pin_unit $end] [pin_kind $end] \
    [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
    [expr {$cells > 0 ? "delay_cells" : "logic"}]]
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack 0.0 0.0 [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $classes $key] count worst total delay_sum first_start first_end
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}] \
    [expr {$delay_sum + $cell_delay}] $first_start $first_end]
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "endpoints under %.1f ps of setup at %s: %d in %d classes" $limit $slow [llength $paths] \
  [dict size $classes]]
puts $report [join {launch_unit launch_kind capture_unit capture_kind launch_clock capture_clock path endpoints \
  worst_ps tns_ps delay_cells_ps worst_start worst_end} "\t"]
set rows {}
dict for {key figures} $classes {
  lassign $figures count worst total delay_sum first_start first_end
  lappend rows [list {*}$key $count [format %.1f $worst] [format %.1f $total] [format %.1f $delay_sum] \
    $first_start $first_end]
}
foreach row [lsort -real -index 8 $rows] {
  puts $report [join $row "\t"]
}
close $report
puts "path_classes [llength $paths] endpoints [dict size $classes] classes"
