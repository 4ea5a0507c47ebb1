source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Each corner's libraries are read by file and named by file in its scenes. The SRAMs have a typical
# view alone, read once, which serves every scene, derated in the SDC.
set corner_libraries [dict create]
foreach corner $timing_corners {
  set files {}
  foreach flavour $vt_flavours {
    foreach group $cell_groups {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
    }
  }
  foreach extra $extra_libraries {
    lassign $extra group flavour
    lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}
set macro_libraries {}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
  lappend macro_libraries $platform_dir/lib/NLDM/$master.lib
}

# a scene for each mode and corner, named MODE_CORNER, after the modes' constraints and the corners'
# parasitics (read_spef -name CORNER) are in
proc define_mode_scenes {} {
  foreach mode $::timing_modes {
    foreach corner $::timing_corners {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat [dict get $::corner_libraries $corner] $::macro_libraries] -spef $corner
    }
  }
}

source [file join [file dirname [info script]] repair_procs.tcl]
