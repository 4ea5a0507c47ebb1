source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# A chain of eight delay cells between the out_clk port and every load of its net, which delays the
# whole output clock tree by several hundred picoseconds and leaves its skew as it was.
set block [read_layout $::env(OWN_DEF)]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set port_net [[$block findBTerm out_clk] getNet]

set loads [$port_net getITerms]
set net $port_net
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master clock_case_delay_$stage]
  set delayed [odb::dbNet_create $block clock_case_net_$stage]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  set net $delayed
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_def $::env(OWN_FAULT_DEF)
puts "[llength $loads] loads of out_clk moved behind 8 delay cells"
