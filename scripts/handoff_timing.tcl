source [file join [file dirname [info script]] .. flow load_corner.tcl]

set mode $::env(FIGURES_MODE)
read_db $::env(FIGURES_DB)
read_spef $::env(FIGURES_SPEF)

# The parasitics must be those of this layout: every net that drives a load is annotated.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  error "report_parasitic_annotation not understood:\n$report"
}
set missing 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr missing
  }
}
if {$missing} {
  error "[file tail $::env(FIGURES_SPEF)] leaves $missing loaded nets of the layout without parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst and total negative slack in ps, the endpoints that fail, and whether the worst path passes an
# SRAM, whose view is typical alone: that figure is an estimate.
proc through_sram {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::macro_masters} {
      return 1
    }
  }
  return 0
}
proc figures {side} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "no $side path in mode $::mode at corner $::corner"
  }
  list [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] [dict size $ends] \
    [through_sram [lindex $worst 0]]
}
set handle [open $::env(FIGURES_TABLE) w]
puts $handle [join [list $mode $corner {*}[figures max] {*}[figures min]] \t]
close $handle
