source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $thread_count
read_db $::env(READ_BACK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults 0
proc fault {text} {
  incr ::faults
  puts "read_back FAIL lef: $text"
}
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($value) / $::dbu}]}
}

# The edge that a pin shape lies on; a supply strap inside the outline has none.
proc side {box} {
  set sides {}
  if {[$box yMax] == [$::die yMax]} { lappend sides north }
  if {[$box yMin] == [$::die yMin]} { lappend sides south }
  if {[$box xMax] == [$::die xMax]} { lappend sides east }
  if {[$box xMin] == [$::die xMin]} { lappend sides west }
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "inside"}]
}

# pins of the routed layout, by name: use, direction, and each shape as layer, side and box
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [side $box] [microns $box]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

# the abstract, read as a chip team reads it
read_lef $::env(READ_BACK_LEF)
set master [[[ord::get_db] findLib $::env(FLOW_TOP)] findMaster $::env(FLOW_TOP)]
if {$master eq "NULL"} {
  fault "no macro $::env(FLOW_TOP) in [file tail $::env(READ_BACK_LEF)]"
  exit 1
}

# outline
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getOrigin] ne {0 0} || [$die xMin] != 0 || [$die yMin] != 0} {
  fault "origin [$master getOrigin] against a die from [$die xMin] [$die yMin]"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# pins, supply pins included: the same names, use, direction, layers, sides and shapes
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [side $box] [microns $box]]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
foreach name [lsort [dict keys $layout_pins]] {
  if {![dict exists $abstract_pins $name]} {
    fault "pin $name of the layout is missing"
    continue
  }
  lassign [dict get $layout_pins $name] use direction shapes
  lassign [dict get $abstract_pins $name] abstract_use abstract_direction abstract_shapes
  if {$use ne $abstract_use || $direction ne $abstract_direction} {
    fault "pin $name is $abstract_use $abstract_direction, in the layout $use $direction"
  }
  if {$shapes ne $abstract_shapes} {
    set moved [lindex [lmap shape $shapes {if {$shape in $abstract_shapes} continue; set shape}] 0]
    set found [lindex [lmap shape $abstract_shapes {if {$shape in $shapes} continue; set shape}] 0]
    fault "pin $name has [llength $abstract_shapes] shapes, in the layout [llength $shapes]; first that differs: \{$found\} against \{$moved\}"
  }
  if {$use in {SIGNAL CLOCK} && [llength [lsort -unique [lmap shape $shapes {lindex $shape 1}]]] != 1} {
    fault "pin $name is not on one edge: $shapes"
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $layout_pins $name]} {
    fault "pin $name is not in the layout"
  }
}
foreach use {POWER GROUND} {
  if {![llength [lmap {name pin} $abstract_pins {if {[lindex $pin 0] ne $use || ![llength [lindex $pin 2]]} continue; set name}]]} {
    fault "no $use pin with shapes"
  }
}

# Every metal up to the grid's top layer is closed over the whole outline, so that the top routes
# to the pins alone.
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set top_layer [[[ord::get_db_tech] findLayer [lindex $power_layers end]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_layer && [$layer getName] ni $covered} {
    fault "[$layer getName] is not closed over the outline"
  }
}

# the layout's pins and cells, for the GDS
set handle [open $::env(READ_BACK_PINS) w]
puts $handle [join [list die {*}[microns $die]] \t]
dict for {name pin} $layout_pins {
  lassign $pin use direction shapes
  foreach shape $shapes {
    puts $handle [join [list pin $name $use [lindex $shape 0] {*}[lindex $shape 2]] \t]
  }
}
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  puts $handle [join [list cell $name $count] \t]
}
close $handle

set sides {}
dict for {name pin} $layout_pins {
  foreach shape [lindex $pin 2] {
    dict incr sides "[lindex $pin 0] [lindex $shape 1] [lindex $shape 0]"
  }
}
dict for {key count} $sides {
  puts "pins $key $count"
}
puts "lef: [dict size $abstract_pins] pins against [dict size $layout_pins] in the layout, closed layers $covered"
puts [expr {$faults ? "read_back FAIL lef: $faults faults" : "read_back PASS lef"}]
exit [expr {$faults ? 1 : 0}]
