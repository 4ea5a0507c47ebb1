source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# One corner alone: with several loaded, a view or a figure takes delays of the others.
set corner $::env(VIEW_CORNER)
foreach flavour $vt_flavours {
  foreach group $cell_groups {
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    if {![llength $lib]} {
      error "no $group $flavour library at corner $corner"
    }
    read_liberty [lindex [lsort $lib] end]
  }
}
foreach extra $extra_libraries {
  lassign $extra group flavour
  set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
  if {![llength $lib]} {
    error "no $group $flavour library at corner $corner"
  }
  read_liberty [lindex [lsort $lib] end]
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
