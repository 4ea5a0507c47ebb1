source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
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
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] end]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

set results_dir $::env(FLOW_RESULTS)
set views_dir $results_dir/views
file mkdir $views_dir
read_db $results_dir/6_final.odb

# The timing model is written from the constraints without their driving cells, which would
# otherwise count the port's driver into every arc.
set clean_sdc $views_dir/func_no_driver.sdc
set input [open $::env(FLOW_SDC)]
set output [open $clean_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $clean_sdc
set_propagated_clock [all_clocks]

# The routed layout still has shorts at the SRAM pins, which extraction otherwise refuses.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $views_dir/$::env(FLOW_TOP)_$corner.spef
write_timing_model -library_name $::env(FLOW_TOP)_$corner $views_dir/$::env(FLOW_TOP)_$corner.lib

# netlist, abstract and constraints by mode, once
if {$corner eq $slow_corner} {
  write_verilog $views_dir/$::env(FLOW_TOP).v
  write_abstract_lef $views_dir/$::env(FLOW_TOP).lef
  foreach sdc $::env(MODE_SDCS) {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views_dir/$::env(FLOW_TOP)_$mode.sdc
  }
}
