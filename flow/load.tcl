source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

foreach flavour $vt_flavours {
  foreach group $cell_groups {
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${slow_corner}_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] end]
  }
}
foreach extra $extra_libraries {
  lassign $extra group flavour
  set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${slow_corner}_nldm_*.lib*]
  read_liberty [lindex [lsort $lib] end]
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

set results_dir $::env(FLOW_RESULTS)
file mkdir $results_dir

# Timing from extracted wires goes to the timer through a SPEF, unless the router's hook file gives a
# direct way.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results_dir/extracted.spef
  read_spef $::results_dir/extracted.spef
}
# hold repair at the fast corner, by the router's hook where it has a better one
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
