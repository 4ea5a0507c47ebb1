# Usage: tclsh damage_views.tcl HANDOFF DAMAGED TOP
# A copy of the hand-off folder, linked file by file, in which four views are damaged: the LEF and
# the GDS have one pin moved by a micron, the functional SS Liberty view has lost one timing arc, and
# the SS SPEF has lost one loaded net. The read-back must fail on each.
lassign $argv handoff damaged top
set pin trig_valid

file delete -force $damaged
file mkdir $damaged
foreach path [glob -directory $handoff *] {
  file link -symbolic $damaged/[file tail $path] [file normalize $path]
}
proc rewrite {name body} {
  upvar handoff handoff damaged damaged
  set handle [open $handoff/$name]
  set lines [split [read $handle] \n]
  close $handle
  set lines [apply [list lines $body] $lines]
  file delete $damaged/$name
  set handle [open $damaged/$name w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# LEF: the pin's first shape one micron east
rewrite $top.lef {
  set inside 0
  set index 0
  foreach line $lines {
    if {[regexp "^  PIN $::pin\$" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*)$} $line -> head x0 middle x1 tail]} {
      lset lines $index "$head[expr {$x0 + 1.0}]$middle[expr {$x1 + 1.0}]$tail"
      puts "lef: $::pin moved from x $x0 to [expr {$x0 + 1.0}]"
      return $lines
    }
    incr index
  }
  error "no shape of $::pin in the LEF"
}

# Liberty: the first timing group of the pin taken out
rewrite ${top}_func_SS.lib {
  set start [lsearch -exact $lines "    pin(\"$::pin\") \{"]
  set first [lsearch -start $start -exact $lines "      timing() \{"]
  set last [lsearch -start $first -exact $lines "      \}"]
  if {$start < 0 || $first < 0 || $last < 0} {
    error "no timing group of $::pin in the Liberty view"
  }
  puts "lib: dropped the arc of $::pin with [string trim [lindex $lines $first+2]]"
  return [lreplace $lines $first $last]
}

# SPEF: the first net that is no port, from *D_NET to its *END
rewrite ${top}_SS.spef {
  set ports {}
  set names {}
  foreach line $lines {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    }
  }
  set first [lsearch -regexp $lines {^\*D_NET \*\d+ }]
  while {$first >= 0} {
    set net [lindex [split [lindex $lines $first]] 1]
    set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    if {![regexp {^[a-z_]+(\[\d+\])?$} $name] || [string match _* $name]} {
      break
    }
    set first [lsearch -start [expr {$first + 1}] -regexp $lines {^\*D_NET \*\d+ }]
  }
  set last [lsearch -start $first -exact $lines "*END"]
  if {$first < 0 || $last < 0} {
    error "no net to take out of the SPEF"
  }
  puts "spef: dropped net $name"
  return [lreplace $lines $first $last]
}

# GDS: the pin's shapes and label, by the layout viewer's script beside this one
file delete $damaged/$top.gds
puts [exec klayout -zz -r [file join [file dirname [info script]] damage_gds.py] -rd gds_file=$handoff/$top.gds \
  -rd out_file=$damaged/$top.gds -rd pin=$pin]
