# The router reaches a macro's pins along M4, so every pin centre must sit on an M4 track. The macros'
# pin pitch is a multiple of the track pitch, but their placement on rows is not, so each macro moves up
# by the least distance that puts its pins on the tracks.
set pin_layer [$tech findLayer $macro_pin_layer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shifts {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend shifts [expr {($track_step - ($centre - $track_origin) % $track_step) % $track_step}]
    }
  }
  set shifts [lsort -unique $shifts]
  if {[llength $shifts] != 1} {
    puts "Error: the pins of [$inst getName] lie on no common track grid"
    exit 1
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + [lindex $shifts 0]}]
  puts [format "macro %s moved up by %d nm onto the %s tracks" [$inst getName] [lindex $shifts 0] $macro_pin_layer]
}
