source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and mesh
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M9 pairs at an even pitch, the first and the last over the short rows at the ends of the bank rows,
# whose rails reach no other strap.
set block_dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($block_dbu)}]
set pair_width [expr {2 * $mesh_width + $mesh_spacing}]
set end_row [expr {$bank_end_margin - $macro_halo}]
set first [expr {($end_row - $pair_width) / 2}]
set pairs [expr {round(($core_width - 2 * $first - $pair_width) / $mesh_pitch_target)}]
set mesh_pitch [expr {floor(($core_width - 2 * $first - $pair_width) / $pairs / 0.004) * 0.004}]
set last [expr {$first + $pairs * $mesh_pitch}]
if {$first < 0 || $last < $core_width - $end_row} {
  puts "Error: no M9 pair fits the rows at the ends of the bank rows"
  exit 1
}
puts [format "mesh: %d pairs on %s at %.3f um from %.3f um" [expr {$pairs + 1}] $mesh_layer_vertical $mesh_pitch $first]
add_pdn_stripe -grid core -layer $mesh_layer_vertical -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $first -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $mesh_layer_vertical] -cut_pitch $cut_pitch_m8_m9 -max_columns $stack_max_columns

# The M4 supply bars of a rotated macro run north-south, so M6 straps cross them. The straps stop short
# of the pin edge, where the router reaches the M4 signal pins from M5. M8 lies over the macros alone,
# since over the rows it would cut the rails off from M9.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum_y / $count > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
}

set orients [dict create]
set depths [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [list [[$inst getMaster] getName] [pin_side $inst]]
  dict set depths $key [expr {[[$inst getBBox] getDY] / double($block_dbu)}]
  if {![dict exists $orients $key] || [$inst getOrient] ni [dict get $orients $key]} {
    dict lappend orients $key [$inst getOrient]
  }
}

# A stack from M6 to M9 holds V6 and V8 cuts, so it takes the larger of their two pitches.
set stack_cut_pitch [expr {max($cut_pitch_m6_m7, $cut_pitch_m8_m9)}]
set strap_step [expr {$macro_strap_pitch / 2.0}]
dict for {key orient_list} $orients {
  lassign $key master side
  set depth [dict get $depths $key]
  set usable [expr {$depth - $macro_pin_strip}]
  set count [expr {int(floor(($usable - $macro_strap_width - $strap_step / 2) / $strap_step)) + 1}]
  set count [expr {$count - $count % 2}]
  set offset [expr {$side eq "north" ? $strap_step / 2 : $macro_pin_strip + $strap_step / 2}]
  set grid macro_${master}_$side
  puts [format "%s: %d straps on %s from %.3f um, pins %s" $grid $count $macro_strap_layer $offset $side]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master -orient $orient_list -halo 0
  add_pdn_stripe -grid $grid -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $offset -number_of_straps $count -starts_with POWER
  add_pdn_stripe -grid $grid -layer $mesh_layer_horizontal -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {2 * $pair_width}] -offset [expr {($depth - $pair_width) / 2}] -number_of_straps 2 -starts_with POWER
  add_pdn_connect -grid $grid -layers [list M4 $macro_strap_layer]
  add_pdn_connect -grid $grid -layers [list $macro_strap_layer $mesh_layer_vertical] -cut_pitch $stack_cut_pitch \
    -max_columns $stack_max_columns
  add_pdn_connect -grid $grid -layers [list $mesh_layer_horizontal $mesh_layer_vertical] -cut_pitch $cut_pitch_m8_m9
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results_dir/grid_$net.rpt
}

write_db $results_dir/2_pdn.odb
