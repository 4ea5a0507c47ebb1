source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# Every LVT cell of the filter swapped for its SLVT twin, as a timing repair without a limit on SLVT
# would leave it.
set block [read_layout $::env(OWN_DEF)]

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match u_fir.* [$inst getName]] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr count
  }
}
write_def $::env(OWN_FAULT_DEF)
puts "$count filter cells swapped to SLVT"
