source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# Two delay cells between the output clock tree and the clock pin of one register, which makes that
# register late against the rest of the out_clk tree.
set block [read_layout $::env(OWN_DEF)]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set register [$block findInst {u_out_link.out_ctrl$_DFF_P_}]
if {$register eq "NULL"} {
  error "no register u_out_link.out_ctrl"
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
for {set stage 0} {$stage < 2} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master clock_case_delay_$stage]
  set delayed [odb::dbNet_create $block clock_case_net_$stage]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  set net $delayed
}
$clock_pin disconnect
$clock_pin connect $net
write_def $::env(OWN_FAULT_DEF)
puts "[$register getName] clocked through 2 delay cells"
