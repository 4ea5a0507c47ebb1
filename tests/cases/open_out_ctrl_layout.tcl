source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# The data input of the out_ctrl register left open, so that reset never sets it.
set block [read_layout $::env(OWN_DEF)]
set register [$block findInst {u_out_link.out_ctrl$_DFF_P_}]
if {$register eq "NULL"} {
  error "no register u_out_link.out_ctrl"
}
[$register findITerm D] disconnect
write_def $::env(OWN_FAULT_DEF)
puts "[$register getName] has an open data input"
