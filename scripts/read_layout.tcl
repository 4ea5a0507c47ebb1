source [file join [file dirname [info script]] .. flow settings.tcl]

proc read_layout {def} {
  if {$def eq "" || ![file readable $def]} {
    puts "FAIL no layout [expr {$def eq "" ? "found" : "at $def"}]"
    exit 1
  }
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells are the core cells with a function: fill, decap, taps and end caps are left out.
proc is_standard_cell {master} {
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  return [expr {![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]}]
}
