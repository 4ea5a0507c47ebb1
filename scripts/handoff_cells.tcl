source [file join [file dirname [info script]] read_layout.tcl]

set_thread_count $thread_count
read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# Hold cells carry the name that hold repair gives them (hold*), whatever their master, and delay
# cells (HB*) may also come from other repairs under other names.
set handle [open $::env(CELLS_TABLE) w]
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  set area [area_um2 $master]
  set standard_area [expr {$standard_area + $area}]
  if {[string match hold* [$inst getName]] || [regexp {^HB[0-9]} [$master getName]]} {
    puts $handle [join [list cell [$inst getName] [$master getName] [format %.5f $area]] \t]
  }
}
puts $handle [join [list standard_area [format %.3f $standard_area]] \t]
close $handle
