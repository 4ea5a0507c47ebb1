source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# Ring bank 0 mirrored about its vertical axis on the same footprint, so that its pins face west, away
# from the ring control.
set block [read_layout $::env(OWN_DEF)]
set bank [$block findInst {u_ring_buffer.g_bank\[0\].u_bank.u_ram.u_macro}]
if {$bank eq "NULL"} {
  error "no ring bank 0"
}
set before [$bank getBBox]
set west [$before xMin]
set south [$before yMin]
set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$bank getOrient]]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient $orient
lassign [$bank getLocation] x y
set after [$bank getBBox]
$bank setLocation [expr {$x + $west - [$after xMin]}] [expr {$y + $south - [$after yMin]}]
$bank setPlacementStatus $status
write_def $::env(OWN_FAULT_DEF)
puts "[$bank getName] turned to $orient"
