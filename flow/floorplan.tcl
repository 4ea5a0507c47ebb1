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

# area with every flop counted as its scan twin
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
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline from the bank row and the utilization
set site [[[ord::get_db] findMaster $tapcell_master] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set bank [[ord::get_db] findMaster $bank_master]
set tap [[ord::get_db] findMaster $tap_master]
set bank_length [um [$bank getHeight]]
set bank_depth [um [$bank getWidth]]
set tap_length [um [$tap getHeight]]
set tap_depth [um [$tap getWidth]]

set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {$banks_per_row * $bank_length + ($banks_per_row - 1) * $bank_channel + 2 * $bank_end_margin}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [snap [expr {$core_area_target / $core_width}] $row_height]
set band_height [expr {$core_height - 2 * $bank_depth}]
if {$band_height < 2 * $tap_depth + 2 * $macro_halo + 4 * $tap_block_gap} {
  puts "Error: band of $band_height um between the bank rows cannot hold the tap block"
  exit 1
}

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
puts [format "floorplan: die %.3f x %.3f um, band between bank rows %.2f um" $die_ux $die_uy $band_height]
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

proc place_rotated {inst x y pins_facing} {
  foreach orient {R90 R270 MXR90 MYR90} {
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
  error "no orientation of [$inst getName] puts its pins $pins_facing"
}

# ring banks
set banks [macros_of $bank_master]
if {[llength $banks] != 2 * $banks_per_row} {
  puts "Error: found [llength $banks] ring banks"
  exit 1
}
set bank_step [expr {$bank_length + $bank_channel}]
for {set column 0} {$column < $banks_per_row} {incr column} {
  set x [snap [expr {$core_lx + $bank_end_margin + $column * $bank_step}] $site_width]
  place_rotated [lindex $banks $column] $x $core_ly north
  place_rotated [lindex $banks [expr {$column + $banks_per_row}]] $x [expr {$core_uy - $bank_depth}] south
}

# tap macros, a 2 x 2 block in the middle of the east half
set taps [macros_of $tap_master]
set block_width [expr {2 * $tap_length + $tap_block_gap}]
set block_x [snap [expr {$core_lx + 0.75 * $core_width - $block_width / 2}] $site_width]
set upper_y [snap [expr {($core_ly + $core_uy + $tap_block_gap) / 2}] $row_height]
set lower_y [expr {$upper_y - $tap_block_gap - $tap_depth}]
set right_x [expr {$block_x + $tap_length + $tap_block_gap}]
place_rotated [lindex $taps 0] $block_x $upper_y north
place_rotated [lindex $taps 1] $right_x $upper_y north
place_rotated [lindex $taps 2] $block_x $lower_y south
place_rotated [lindex $taps 3] $right_x $lower_y south

# soft blockages at the mouths of the channels between banks
set bank_row_low [expr {round(($core_ly + $bank_depth + $macro_halo) * $dbu)}]
set bank_row_high [expr {round(($core_uy - $bank_depth - $macro_halo) * $dbu)}]
set mouth [expr {round($channel_mouth_depth * $dbu)}]
for {set column 1} {$column < $banks_per_row} {incr column} {
  set x0 [[[lindex $banks [expr {$column - 1}]] getBBox] xMax]
  set x1 [[[lindex $banks $column] getBBox] xMin]
  foreach {y0 y1} [list $bank_row_low [expr {$bank_row_low + $mouth}] [expr {$bank_row_high - $mouth}] $bank_row_high] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# pins by interface
set band_low [expr {$core_ly + $bank_depth + $macro_halo}]
set band_high [expr {$core_uy - $bank_depth - $macro_halo}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set edge_regions [dict create \
  west [format "left:%.3f-%.3f" $band_low $band_high] \
  east [format "right:%.3f-%.3f" $band_low $band_high] \
  north [format "top:%.3f-%.3f" [expr {$centre_x - $trigger_pin_span / 2}] [expr {$centre_x + $trigger_pin_span / 2}]]]
set placed_ports {}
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

# Rows in the channels between banks are removed: their rails could reach no strap of the mesh, and
# the channels stay free for routing. The rows at the ends of the bank rows stay, under the end straps.
for {set column 1} {$column < $banks_per_row} {incr column} {
  set x0 [[[lindex $banks [expr {$column - 1}]] getBBox] xMax]
  set x1 [[[lindex $banks $column] getBBox] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && ([$box yMin] < $bank_row_low || [$box yMax] > $bank_row_high)} {
      odb::dbRow_destroy $row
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
