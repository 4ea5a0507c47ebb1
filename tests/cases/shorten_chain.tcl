source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# One flop of one chain is left out of the chain by joining the next flop's scan input to its own, so
# that the chain is one flop shorter than the chain order file says.
set chain_file $::env(OWN_CHAINS)
set chain 3
set position 100

set flops {}
set current -1
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $chain && [regexp {^  flop (\S+) } $line -> name]} {
    lappend flops $name
  }
}
close $handle

set block [read_layout $::env(OWN_DEF)]
proc find_flop {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}
set skipped [find_flop [lindex $flops $position]]
set next [find_flop [lindex $flops [expr {$position + 1}]]]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
write_def $::env(OWN_FAULT_DEF)
puts "chain $chain now skips [lindex $flops $position]"
