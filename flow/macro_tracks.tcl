source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The router reaches a macro's M4 pins by V4 from M5, so every pin centre must sit where an M4 track
# crosses an M5 track. The macros' depth of 20.33 um is no multiple of the 48 nm pitch, so a bank
# flush with the core edge misses its tracks by a few nanometres: each macro moves by the least
# distance that puts its pins on the grid.
proc grid_shift {centre pattern} {
  lassign $pattern origin count step
  set rest [expr {($centre - $origin) % $step}]
  return [expr {$rest <= $step / 2 ? -$rest : $step - $rest}]
}

set pin_layer [$tech findLayer $macro_pin_layer]
set via_layer [$tech findLayer $macro_access_layer]
set pattern_y [[$block findTrackGrid $pin_layer] getGridPatternY 0]
set pattern_x [[$block findTrackGrid $via_layer] getGridPatternX 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shifts {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend shifts [list [grid_shift [expr {([$box xMin] + [$box xMax]) / 2}] $pattern_x] \
                         [grid_shift [expr {([$box yMin] + [$box yMax]) / 2}] $pattern_y]]
  }
  set shifts [lsort -unique $shifts]
  if {[llength $shifts] != 1} {
    puts "Error: the pins of [$inst getName] lie on no common track grid"
    exit 1
  }
  lassign [lindex $shifts 0] dx dy
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s moved by %d, %d nm onto the %s and %s tracks" [$inst getName] $dx $dy \
    [$via_layer getName] [$pin_layer getName]]
}

write_db $results_dir/1_floorplan.odb
