source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# Two delay cells between the ing_clk port and every load of its net move the whole ingest tree about
# 50 ps later at SS, past the block's goal at the crossing registers but within the specification's limit.
set block [read_layout $::env(OWN_DEF)]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set port_net [[$block findBTerm ing_clk] getNet]

set loads [$port_net getITerms]
set net $port_net
for {set stage 0} {$stage < 2} {incr stage} {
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
puts "[llength $loads] loads of ing_clk moved behind 2 delay cells"
