source [file join [file dirname [info script]] read_layout.tcl]

set block [read_layout $::env(PIN_DEF)]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# ports grouped by bus, each with its side, layer and span along the edge
set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  regsub {\[[0-9]+\]$} $name {} bus
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north \
                       [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east]
      set side [lindex [lsort -stride 2 -integer $distances] 1]
      set layer [[$box getTechLayer] getName]
      set along [expr {$side in {north south} ? $x : $y}]
      dict lappend groups [list $bus $side $layer] $along
    }
  }
}

set rows {}
dict for {key positions} $groups {
  lassign $key bus side layer
  set positions [lsort -integer $positions]
  set low [expr {double([lindex $positions 0]) / $dbu}]
  set high [expr {double([lindex $positions end]) / $dbu}]
  lappend rows [list $side $bus [llength $positions] $layer $low $high]
}

# west, north, east, south, then by position
set rows [lsort -command {apply {{a b} {
  set order {west 0 north 1 east 2 south 3}
  set side [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$side != 0} { return $side }
  return [expr {[lindex $a 4] < [lindex $b 4] ? -1 : ([lindex $a 4] > [lindex $b 4] ? 1 : 0)}]
}}} $rows]

set rule "=====  ====================  =====  =====  ===================="
puts $rule
puts [format "%-5s  %-20s  %-5s  %-5s  %s" side port pins layer "position (um)"]
puts $rule
foreach row $rows {
  lassign $row side bus count layer low high
  set span [expr {$low == $high ? [format "%.3f" $low] : [format "%.3f to %.3f" $low $high]}]
  puts [format "%-5s  %-20s  %-5d  %-5s  %s" $side $bus $count $layer $span]
}
puts $rule
puts "positions run along the edge from the die's lower left corner (x on north and south, y on west and east)"
