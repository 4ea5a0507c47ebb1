source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# A hold repair that padded the whole filter: a delay cell before the data input of each of its
# registers, named as the repair names its cells. That adds about 1,100 um2 of delay cells.
set block [read_layout $::env(OWN_DEF)]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

set count 0
foreach inst [$block getInsts] {
  if {![string match u_fir.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set net [$data getNet]
  set delay [odb::dbInst_create $block $delay_master hold_case_$count]
  set delayed [odb::dbNet_create $block hold_case_net_$count]
  $data disconnect
  $data connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  incr count
}
write_def $::env(OWN_FAULT_DEF)
puts "$count delay cells added before filter registers"
