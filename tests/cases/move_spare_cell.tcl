source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# One spare register of the filter column is unfixed, moved two sites east and its scan enable taken off
# its tie onto the scan enable port's net, as a change in the base layers would do by mistake.
set block [read_layout $::env(OWN_DEF)]
set register ""
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}fir_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no spare register in the filter column"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x + 2 * $site_width}] $y

set enable [$register findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm $scan_enable_port] getNet]
write_def $::env(OWN_FAULT_DEF)
puts "[$register getName] moved two sites east, its scan enable on [[$enable getNet] getName]"
