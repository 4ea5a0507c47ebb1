source [file join [file dirname [info script]] .. flow settings.tcl]

# Prints the [power] sources of the sign-off configuration: one row of 16 um bumps for each rail, every
# 100 um along the strip, VDD at a quarter and VSS at three quarters of the die's height. A bump's pad
# lies on every M9 strap of its net under it along its whole width, so each such strap is fed at points
# spread over the pad rather than at one point.
set bump_pitch 100.0
set bump_width 16.0
set feed_step 4.0

read_lef $tech_lef
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_RESULTS)/5_place.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set count [expr {int(floor($die_width / $bump_pitch))}]
set first [expr {($die_width - ($count - 1) * $bump_pitch) / 2}]

foreach net_name {VDD VSS} share {0.25 0.75} {
  set y [expr {$die_height * $share}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $mesh_layer_vertical
          && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  puts "sources.$net_name = \["
  for {set bump 0} {$bump < $count} {incr bump} {
    set x [expr {$first + $bump * $bump_pitch}]
    set fed 0
    foreach strap [lsort -real -unique $straps] {
      if {abs($strap - $x) <= $bump_width / 2} {
        for {set offset [expr {($feed_step - $bump_width) / 2}]} {$offset < $bump_width / 2} {set offset [expr {$offset + $feed_step}]} {
          puts [format "    \[\"%s\", %.3f, %.3f\]," $mesh_layer_vertical $strap [expr {$y + $offset}]]
        }
        incr fed
      }
    }
    if {!$fed} {
      puts stderr "Error: the bump at $x um meets no $net_name strap"
      exit 1
    }
  }
  puts "\]"
}
