source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# The SRAMs have a typical view alone, so it serves both corners, derated in the SDC.
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach flavour $vt_flavours {
    foreach group $cell_groups {
      set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
      read_liberty -corner $corner [lindex [lsort $lib] end]
    }
  }
  foreach extra $extra_libraries {
    lassign $extra group flavour
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    read_liberty -corner $corner [lindex [lsort $lib] end]
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

source [file join [file dirname [info script]] repair_procs.tcl]
