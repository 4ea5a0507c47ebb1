source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set_thread_count $thread_count

# one corner alone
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

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The model is written from the constraints without their driving cells, which would otherwise
# count the port's driver into every arc.
set clean_sdc $::env(VIEW_WORK)/views_$corner.sdc
set input [open $::env(VIEW_SDC)]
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

write_timing_model -library_name $::env(FLOW_TOP)_$corner $::env(VIEW_LIB)
