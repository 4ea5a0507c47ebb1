# Worst cells of the sign-off's static drop on each rail, with the cells, straps and feed points around them.
# Run from the repository's top folder:
#   IR_LAYOUT=<routed database> IR_REPORT=<sign-off out folder> IR_CONFIG=signoff/honfleur_drb.common.toml \
#   IR_SPARES=<spare_cells_placed.txt> openroad -no_init -exit scripts/ir_neighbours.tcl

set radius [expr {[info exists ::env(IR_RADIUS)] ? $::env(IR_RADIUS) : 10.0}]
set worst_count [expr {[info exists ::env(IR_WORST)] ? $::env(IR_WORST) : 8}]
set supply 0.7
set rail_strap_layer M7

read_db $::env(IR_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# per-instance power on the workload
set power [dict create]
set file [open $::env(IR_REPORT)/power/instances.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name [list $internal $switching $leakage $total]
}
close $file

set spares [dict create]
set file [open $::env(IR_SPARES)]
while {[gets $file line] >= 0} {
  dict set spares [lindex $line 0] [lindex $line 4]
}
close $file

# feed points of each rail
set sources [dict create VDD {} VSS {}]
set file [open $::env(IR_CONFIG)]
set rail ""
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> found]} {
    set rail $found
  } elseif {$rail ne "" && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend sources $rail [list $x $y]
  } elseif {[string match {\]*} $line]} {
    set rail ""
  }
}
close $file
if {[llength [dict get $sources VDD]] == 0 || [llength [dict get $sources VSS]] == 0} {
  puts "Error: no power.sources in $::env(IR_CONFIG)"
  exit 1
}

proc kind {db_name} {
  set name [string map {\\ {}} $db_name]
  if {[dict exists $::spares $name]} { return spare }
  switch -glob -- $name {
    core_clk_port* { return port_buffer }
    ing_clk_delay_routed* { return skew_pad }
    crossing_clock_delay* { return skew_leaf_delay }
    ing_clk_delay* { return tree_root_pad }
    clkbuf_*_spare_* { return spare_clock_buffer }
    clkbuf_leaf_* { return clock_leaf }
    clkbuf_* { return clock_buffer }
    macro_clock_delay* { return macro_clock_delay }
    hold* { return hold_cell }
    input* - output* { return io_buffer }
    FILLER* - TAP* - PHY_* { return fill }
  }
  if {[[[[ord::get_db_block] findInst $db_name] getMaster] isBlock]} { return macro }
  return logic
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc watts {name field} {
  set name [string map {\\ {}} $name]
  if {![dict exists $::power $name]} { return 0.0 }
  return [lindex [dict get $::power $name] [lsearch {internal switching leakage total} $field]]
}

set worst [dict create]
foreach net_name {VDD VSS} {
  set drops {}
  set file [open $::env(IR_REPORT)/ir/$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    lappend drops [list $name $x $y [expr {$drop * 1000.0}]]
  }
  close $file
  set drops [lsort -real -decreasing -index 3 $drops]
  set total 0.0
  foreach entry $drops { set total [expr {$total + [lindex $entry 3]}] }
  puts [format "%s: %d nodes, worst %.2f mV (%.3f %%), mean %.2f mV" $net_name [llength $drops] \
    [lindex $drops 0 3] [expr {[lindex $drops 0 3] / $supply / 10.0}] [expr {$total / [llength $drops]}]]

  # worst cells that draw current, one per spot
  puts "worst cells of $net_name"
  set spots {}
  foreach entry $drops {
    lassign $entry name x y drop
    if {[watts $name total] <= 0.0} { continue }
    set near 0
    foreach spot $spots {
      if {hypot($x - [lindex $spot 1], $y - [lindex $spot 2]) < $radius} { set near 1 }
    }
    if {$near} { continue }
    set inst [$block findInst $name]
    set nearest ""
    foreach source [dict get $sources $net_name] {
      set distance [expr {hypot($x - [lindex $source 0], $y - [lindex $source 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$source]
      }
    }
    puts [format "  %-34s %-22s %-14s %8.3f %8.3f  %6.2f mV  %7.2f uW  source %.1f um (%.2f, %.2f)" $name \
      [[$inst getMaster] getName] [kind $name] $x $y $drop [expr {[watts $name total] * 1e6}] {*}$nearest]
    lappend spots $entry
    if {[llength $spots] >= $worst_count} { break }
  }

  dict set worst $net_name [lrange [lindex $spots 0] 1 2]

  foreach spot [lrange $spots 0 2] {
    lassign $spot spot_name spot_x spot_y spot_drop
    puts [format "around %s (%.3f, %.3f), within %.1f um" $spot_name $spot_x $spot_y $radius]

    # cells by kind
    set counts [dict create]
    set sums [dict create]
    set listed {}
    foreach inst [$block getInsts] {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $spot_x, $y - $spot_y)}]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set bbox [$inst getBBox]
        set dx [expr {max([$bbox xMin] / $dbu - $spot_x, $spot_x - [$bbox xMax] / $dbu, 0)}]
        set dy [expr {max([$bbox yMin] / $dbu - $spot_y, $spot_y - [$bbox yMax] / $dbu, 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $radius} {
          puts [format "  macro %s %s (%.3f %.3f %.3f %.3f), %.2f um away" [$inst getName] [$master getName] \
            [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] [expr {[$bbox xMax] / $dbu}] \
            [expr {[$bbox yMax] / $dbu}] $distance]
        }
        continue
      }
      if {$distance > $radius} { continue }
      set name [$inst getName]
      set class [kind $name]
      if {$class eq "fill"} { continue }
      dict incr counts $class
      foreach field {total leakage} {
        if {![dict exists $sums $class,$field]} { dict set sums $class,$field 0.0 }
        dict set sums $class,$field [expr {[dict get $sums $class,$field] + [watts $name $field]}]
      }
      if {$class ne "logic" || [watts $name total] >= 2e-6} {
        lappend listed [list $name [$master getName] $class $x $y $distance [watts $name switching] \
          [watts $name internal] [watts $name leakage] [watts $name total]]
      }
    }
    set nearest ""
    dict for {name column} $spares {
      lassign [centre [$block findInst $name]] x y
      set distance [expr {hypot($x - $spot_x, $y - $spot_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $name $x $y]
      }
    }
    puts [format "  nearest spare %.1f um away: %s at (%.3f, %.3f)" {*}$nearest]
    set all 0.0
    dict for {class count} $counts {
      puts [format "  %-20s %4d cells  %8.2f uW  leakage %7.3f uW" $class $count \
        [expr {[dict get $sums $class,total] * 1e6}] [expr {[dict get $sums $class,leakage] * 1e6}]]
      set all [expr {$all + [dict get $sums $class,total]}]
    }
    puts [format "  all %.2f uW" [expr {$all * 1e6}]]
    foreach entry [lsort -real -decreasing -index 9 $listed] {
      lassign $entry name master class x y distance switching internal leakage total
      puts [format "    %-40s %-22s %-18s %8.3f %8.3f %5.2f um  sw %7.3f int %7.3f leak %6.4f total %7.3f uW" \
        $name $master $class $x $y $distance [expr {$switching * 1e6}] [expr {$internal * 1e6}] \
        [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
    }

    # straps of the rail near the spot
    set straps [dict create]
    set rail_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} { continue }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M1 M2}} { continue }
        set x0 [expr {[$wire xMin] / $dbu}]
        set y0 [expr {[$wire yMin] / $dbu}]
        set x1 [expr {[$wire xMax] / $dbu}]
        set y1 [expr {[$wire yMax] / $dbu}]
        # via landings of the stacks are no straps
        if {max($x1 - $x0, $y1 - $y0) < 1.0} { continue }
        if {$x1 < $spot_x - $radius || $x0 > $spot_x + $radius || $y1 < $spot_y - $radius || $y0 > $spot_y + $radius} {
          continue
        }
        if {$x1 - $x0 < $y1 - $y0} {
          if {$layer eq $rail_strap_layer} { lappend rail_straps [expr {($x0 + $x1) / 2}] }
          dict lappend straps "$layer vertical" [format "x %.3f w %.3f y %.1f..%.1f" [expr {($x0 + $x1) / 2}] \
            [expr {$x1 - $x0}] $y0 $y1]
        } else {
          dict lappend straps "$layer horizontal" [format "y %.3f w %.3f x %.1f..%.1f" [expr {($y0 + $y1) / 2}] \
            [expr {$y1 - $y0}] $x0 $x1]
        }
      }
    }
    foreach key [lsort [dict keys $straps]] {
      puts "  $net_name $key: [join [lsort -unique [dict get $straps $key]] {; }]"
    }

    # the spot's row, where its rails meet the straps, and the drop along the rail
    set row_low ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set low [expr {[$box xMin] / $dbu}]
      set high [expr {[$box xMax] / $dbu}]
      set rail_gap [expr {min(abs([$box yMin] / $dbu - $spot_y), abs([$box yMax] / $dbu - $spot_y))}]
      if {$low <= $spot_x && $high >= $spot_x && $rail_gap < 0.001} {
        set row_low $low
        set row_high $high
        break
      }
    }
    if {$row_low eq ""} {
      puts "Error: no row has a rail at the spot of $spot_name"
      exit 1
    }
    set landed {}
    foreach strap [lsort -real -unique $rail_straps] {
      if {$strap - 0.144 >= $row_low && $strap + 0.144 <= $row_high} { lappend landed [format %.3f $strap] }
    }
    set profile {}
    foreach entry $drops {
      lassign $entry name x y drop
      if {abs($y - $spot_y) < 0.001 && $x >= $row_low && $x <= $row_high} { lappend profile [list $x $drop] }
    }
    set nearest_strap ""
    foreach strap $landed {
      if {$nearest_strap eq "" || abs($strap - $spot_x) < abs($nearest_strap - $spot_x)} { set nearest_strap $strap }
    }
    set at_strap ""
    foreach node $profile {
      lassign $node x drop
      if {$at_strap eq "" || abs($x - $nearest_strap) < abs($at_x - $nearest_strap)} {
        set at_strap $drop
        set at_x $x
      }
    }
    puts [format "  row %.3f..%.3f um, %s straps on its rails near the spot at %s; the nearest %.2f um away," \
      $row_low $row_high $rail_strap_layer $landed [expr {abs($nearest_strap - $spot_x)}]]
    puts [format "    %.2f mV there against %.2f mV at the spot" $at_strap $spot_drop]

    # where the spot's cell sends its output, for a clock buffer
    set inst [$block findInst $spot_name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set sink_x {}
      set sink_y {}
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} { continue }
        lassign [$sink getAvgXY] found x y
        lappend sink_x [expr {$x / $dbu}]
        lappend sink_y [expr {$y / $dbu}]
      }
      if {[llength $sink_x] == 0} { continue }
      set mean_x [expr {[tcl::mathop::+ {*}$sink_x] / [llength $sink_x]}]
      set mean_y [expr {[tcl::mathop::+ {*}$sink_y] / [llength $sink_y]}]
      set under ""
      foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[[$other getMaster] isBlock] && [$box xMin] <= $mean_x * $dbu && [$box xMax] >= $mean_x * $dbu
            && [$box yMin] <= $mean_y * $dbu && [$box yMax] >= $mean_y * $dbu} {
          set under ", over [$other getName]"
        }
      }
      puts [format "  %s drives %d sinks over x %.1f..%.1f, y %.1f..%.1f, centre (%.1f, %.1f)%s" $spot_name \
        [llength $sink_x] [tcl::mathfunc::min {*}$sink_x] [tcl::mathfunc::max {*}$sink_x] \
        [tcl::mathfunc::min {*}$sink_y] [tcl::mathfunc::max {*}$sink_y] $mean_x $mean_y $under]
    }
  }
}

# cells at the clock roots, by distance from the worst spot of each rail
puts "clock root cells"
foreach inst [$block getInsts] {
  set class [kind [$inst getName]]
  if {$class in {port_buffer skew_pad skew_leaf_delay tree_root_pad}} {
    lassign [centre $inst] x y
    puts [format "  %-32s %-22s %-16s %8.3f %8.3f  %7.2f uW  %.1f um from VDD's worst, %.1f um from VSS's" \
      [$inst getName] [[$inst getMaster] getName] $class $x $y [expr {[watts [$inst getName] total] * 1e6}] \
      [expr {hypot($x - [lindex [dict get $worst VDD] 0], $y - [lindex [dict get $worst VDD] 1])}] \
      [expr {hypot($x - [lindex [dict get $worst VSS] 0], $y - [lindex [dict get $worst VSS] 1])}]]
  }
}

# each column's row at the worst VDD spot, and how far its ends lie from the first strap stack of each rail
set row_y [lindex [dict get $worst VDD] 1]
set centres [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $rail_strap_layer} { continue }
      if {[$wire yMin] / $dbu <= $row_y && [$wire yMax] / $dbu >= $row_y} {
        dict lappend centres $net_name [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
      }
    }
  }
}
puts [format "rows at y %.3f" $row_y]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([$box yMax] / $dbu - $row_y) < 0.001} {
    lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  set line [format "  row %8.3f..%8.3f (%6.3f um)" $low $high [expr {$high - $low}]]
  foreach net_name {VDD VSS} {
    set landed {}
    foreach strap [dict get $centres $net_name] {
      if {[lindex $strap 0] >= $low && [lindex $strap 1] <= $high} {
        lappend landed [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      }
    }
    set landed [lsort -real $landed]
    if {[llength $landed] == 0} {
      append line "  $net_name none"
      continue
    }
    append line [format "  %s %d, ends %.2f / %.2f um" $net_name [llength $landed] \
      [expr {[lindex $landed 0] - $low}] [expr {$high - [lindex $landed end]}]]
  }
  puts $line
}
