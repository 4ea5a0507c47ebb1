source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/1_floorplan.odb
set block [ord::get_db_block]
set block_dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer $mesh_layer_horizontal -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_spacing / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer $mesh_layer_vertical -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_spacing / 2}] -extend_to_core_ring

# Rows that end against a macro's halo are fed at that end by a strap pair of their own, since the
# regular straps can land over the halo and leave the last few um of rail fed from one side only.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($block_dbu)}]
set core_right [expr {[$core_box xMax] / double($block_dbu)}]
set row_end_pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($block_dbu) - $macro_halo}]
  set east [expr {[$box xMax] / double($block_dbu) + $macro_halo}]
  foreach {start direction} [list [expr {$west - $row_end_inset - $pair_width}] -1 [expr {$east + $row_end_inset}] 1] {
    if {$start < $core_left + $pair_width || $start + $pair_width > $core_right - $pair_width} {
      continue
    }

    # clear of the regular pairs, moving into the rows
    set clear 0
    while {!$clear} {
      set clear 1
      set phase [expr {fmod($start - $core_left - $strap_pitch / 4, $strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
      }
      if {$phase < $pair_width + $strap_spacing || $phase > $strap_pitch - $pair_width - $strap_spacing} {
        set clear 0
        set start [expr {$start + $direction * $strap_spacing}]
      }
    }
    set start [expr {round($start / $strap_spacing * 8) * $strap_spacing / 8}]
    if {[lsearch -real $row_end_pairs $start] < 0} {
      lappend row_end_pairs $start
    }
  }
}
foreach start [lsort -real $row_end_pairs] {
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$start - $core_left}] -number_of_straps 1 -extend_to_core_ring
}
puts [format "row end strap pairs: %d" [llength $row_end_pairs]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -max_columns $stack_max_columns
add_pdn_connect -grid core -layers [list $strap_layer $mesh_layer_horizontal] -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers [list $mesh_layer_horizontal $mesh_layer_vertical] -cut_pitch $cut_pitch_m8_m9

# A macro's supply bars run across it on M4. M5 straps cross them clear of the strip along the pin
# edge, where the router reaches the signal pins on M4, and M6 straps join the M5 straps to the M7
# straps of the core grid.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum_x / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

set orients [dict create]
set widths [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [list [[$inst getMaster] getName] [pin_side $inst]]
  dict set widths $key [expr {[[$inst getBBox] getDX] / double($block_dbu)}]
  if {![dict exists $orients $key] || [$inst getOrient] ni [dict get $orients $key]} {
    dict lappend orients $key [$inst getOrient]
  }
}

lassign $macro_strap_layers vertical_layer horizontal_layer
lassign $macro_strap_widths vertical_width horizontal_width
lassign $macro_strap_pitches vertical_pitch horizontal_pitch
dict for {key orient_list} $orients {
  lassign $key master side
  set width [dict get $widths $key]
  set usable [expr {$width - $macro_pin_strip}]
  set count [expr {int(floor(($usable - $vertical_width) / ($vertical_pitch / 2)))}]
  set count [expr {$count - $count % 2}]
  set offset [expr {$side eq "west" ? $macro_pin_strip : $vertical_pitch / 4}]
  set grid macro_${master}_$side
  puts [format "%s: %d straps on %s from %.3f um, pins %s" $grid $count $vertical_layer $offset $side]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -orient $orient_list -halo 0
  add_pdn_stripe -grid $grid -layer $vertical_layer -width $vertical_width -pitch $vertical_pitch \
    -offset $offset -number_of_straps $count -starts_with POWER
  add_pdn_stripe -grid $grid -layer $horizontal_layer -width $horizontal_width -pitch $horizontal_pitch \
    -offset [expr {$horizontal_pitch / 4}] -starts_with POWER
  add_pdn_connect -grid $grid -layers [list M4 $vertical_layer]
  add_pdn_connect -grid $grid -layers [list $vertical_layer $horizontal_layer]
  add_pdn_connect -grid $grid -layers [list $horizontal_layer $strap_layer] -cut_pitch $cut_pitch_m6_m7
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results_dir/grid_$net.rpt
}

write_db $results_dir/2_pdn.odb
