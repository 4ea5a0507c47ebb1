lassign $argv source target
set chain 3
set position 100

set handle [open $source]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# Two neighbouring scan flops of one chain trade places in a copy of the chain order file. Length and
# polarity stay as listed, so only a check of each register's position can see it.
set current -1
set count 0
set index -1
for {set line 0} {$line < [llength $lines]} {incr line} {
  set text [lindex $lines $line]
  if {[regexp {^chain (\d+) } $text -> current]} {
    continue
  }
  if {$current == $chain && [regexp {^  (flop|path) } $text]} {
    if {$count == $position} {
      set index $line
      break
    }
    incr count
  }
}
set next [lindex $lines [expr {$index + 1}]]
if {$index < 0 || ![string match {  flop *} [lindex $lines $index]] || ![string match {  flop *} $next]} {
  puts stderr "chain $chain has no two neighbouring flop lines at position $position in $source"
  exit 1
}
set first [lindex $lines $index]
set lines [lreplace $lines $index [expr {$index + 1}] $next $first]

# The copy is renamed over the target rather than written into it, so that a hard link to an original
# in its place keeps the undamaged file.
file mkdir [file dirname $target]
set handle [open $target.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $target.new $target
puts "chain $chain positions $position and [expr {$position + 1}] swapped in $target: [lindex [split [string trim $first]] 1], [lindex [split [string trim $next]] 1]"
