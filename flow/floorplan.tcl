source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# area with every flop counted as its scan twin, but those of the history's shift paths, which stay plain
set twin_area [dict create]
foreach pair $scan_twins {
  set twin [[ord::get_db] findMaster [lindex $pair 1]]
  if {$twin ne "NULL"} {
    dict set twin_area [lindex $pair 0] [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[dict exists $twin_area [$master getName]]
            && ![string match $scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline from the tallest macro column and the utilization
set site [[[ord::get_db] findMaster $tapcell_master] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set bank [[ord::get_db] findMaster $bank_master]
set tap [[ord::get_db] findMaster $tap_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set tap_width [um [$tap getWidth]]
set tap_height [um [$tap getHeight]]

set macro_columns_width 0.0
set logic_weights 0.0
set previous ""
foreach column $outline_columns {
  lassign $column kind name value
  if {$kind eq "logic"} {
    set logic_weights [expr {$logic_weights + $value}]
  } else {
    set master [expr {$value eq "bank" ? $bank : $tap}]
    set macro_columns_width [expr {$macro_columns_width + [um [$master getWidth]]}]
    if {$previous eq "macros"} {
      set macro_columns_width [expr {$macro_columns_width + $pair_gap}]
    }
  }
  set previous $kind
}
set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {ceil(max($bank_height, 2 * $tap_height + $stack_gap) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area_target / $core_height / $site_width) * $site_width}]
set logic_width [expr {$core_width - $macro_columns_width}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 (scan flops), macros %.1f um2 in %d instances" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: core %.3f x %.3f um, aspect %.2f:1, area %.1f um2" $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_width * $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, logic columns %.2f um wide in all" $die_ux $die_uy $logic_width]
puts [format "floorplan: starting utilization %.2f %% (target %.0f %%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros in order of their index
proc instance_index {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\[(\d+)\]} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
    error "no index in macro name $name"
  }
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [instance_index $inst] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# The macros' signal pins are M4 squares on one long edge, reached only along M4, so every macro
# stands upright with that edge facing a logic column.
proc place_upright {inst x y pins_facing} {
  foreach orient {R0 MY MX R180} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $::dbu) - [$box xMin]}] [expr {round($y * $::dbu) - [$box yMin]}]
    if {[pin_side $inst] eq $pins_facing} {
      $inst setPlacementStatus FIRM
      puts [format "macro %s %s at %.3f %.3f, pins %s" [$inst getName] $orient $x $y $pins_facing]
      return
    }
  }
  error "no upright orientation of [$inst getName] puts its pins $pins_facing"
}

# columns from west to east: logic columns share what the macros leave, and each macro column faces
# its logic column
set banks [macros_of $bank_master]
set taps [macros_of $tap_master]
if {[llength $banks] != 8 || [llength $taps] != 4} {
  puts "Error: found [llength $banks] ring banks and [llength $taps] tap macros"
  exit 1
}
set columns_file [open $results_dir/columns.tcl w]
set macro_spans {}
set x $core_lx
set logic_left $logic_width
set last_logic [lindex [lsearch -all -index 0 $outline_columns logic] end]
set previous ""
foreach column $outline_columns index [lsearch -all $outline_columns *] {
  lassign $column kind name value members facing
  if {$kind eq "logic"} {
    set width [snap [expr {$logic_width * $value / $logic_weights}] $site_width]
    if {$index == $last_logic} {
      set width $logic_left
    }
    set logic_left [expr {$logic_left - $width}]
    puts $columns_file [format "dict set outline_x %s {%.3f %.3f}" $name $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  } else {
    if {$previous eq "macros"} {
      set x [expr {$x + $pair_gap}]
    }
    set instances [expr {$value eq "bank" ? $banks : $taps}]
    set y $core_ly
    foreach member $members {
      set inst [lindex $instances $member]
      place_upright $inst $x $y $facing
      set y [expr {$y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    set width [um [[$inst getMaster] getWidth]]
    lappend macro_spans [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  set previous $kind
}
close $columns_file
if {abs($x - $core_ux) > $site_width} {
  puts [format "Error: the columns end at %.3f um, the core at %.3f um" $x $core_ux]
  exit 1
}
source $results_dir/columns.tcl
source [file join [file dirname [info script]] macro_tracks.tcl]

# pins by interface: trigger pins over the centre column, the others along their whole edge
lassign [dict get $outline_x $trigger_column] centre_low centre_high
set centre_x [expr {($centre_low + $centre_high) / 2}]
set edge_regions [dict create \
  west [format "left:%.3f-%.3f" $core_ly $core_uy] \
  east [format "right:%.3f-%.3f" $core_ly $core_uy] \
  north [format "top:%.3f-%.3f" [expr {$centre_x - $trigger_pin_span / 2}] [expr {$centre_x + $trigger_pin_span / 2}]]]
set core_centre_x [expr {($core_lx + $core_ux) / 2}]
set names {}
foreach port [get_ports $centre_ports] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -pin_names $names \
  -region [format "top:%.3f-%.3f" [expr {$core_centre_x - $centre_pin_span / 2}] [expr {$core_centre_x + $centre_pin_span / 2}]]
set placed_ports $names
foreach side {west north east} {
  set names {}
  foreach rule $port_sides {
    if {[lindex $rule 1] ne $side} {
      continue
    }
    foreach port [get_ports -quiet [lindex $rule 0]] {
      set name [get_full_name $port]
      if {[lsearch -exact $placed_ports $name] < 0} {
        lappend names $name
        lappend placed_ports $name
      }
    }
  }
  puts "pins $side: [llength $names]"
  set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $side]
}
foreach pattern [list $scan_in_pattern $scan_out_pattern] {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -group -order
}
if {[llength $placed_ports] != [llength [get_ports *]]} {
  puts "Error: [expr {[llength [get_ports *]] - [llength $placed_ports]}] ports match no side"
  exit 1
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strips of rows left above the banks are narrow and reach no strap of the mesh, so they go.
set halo [expr {round($macro_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span $macro_spans {
    lassign $span low high
    if {[$box xMin] >= round($low * $dbu) - $halo && [$box xMax] <= round($high * $dbu) + $halo} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# taps, with rows cut around the macros
tapcell -tapcell_master $tapcell_master -endcap_master $tapcell_master \
  -distance $tapcell_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# macro legality
set core_box [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts "Error: [$inst getName] lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "Error: [$inst getName] is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults} {
  exit 1
}

set report [open $results_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_ux]
puts $report [format "die_height_um %.3f" $die_uy]
puts $report [format "utilization %.4f" $utilization]
close $report

write_db $results_dir/1_floorplan.odb
