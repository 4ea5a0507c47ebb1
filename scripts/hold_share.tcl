source [file join [file dirname [info script]] read_layout.tcl]

set def $::env(OWN_DEF)
set limit_pct $::env(HOLD_SHARE_LIMIT_PCT)
set block [read_layout $def]

# Hold cells are every instance that the hold repair named (hold*), whatever its cell, and every delay
# cell (HB*) under any name. Delay cells that an earlier repair added for slew are counted too, so the
# share can only be overstated.
set hold_prefix hold
set delay_cell_pattern {^HB[0-9]}
set standard_area 0.0
set named_count 0
set named_area 0.0
set delay_count 0
set delay_area 0.0

# Spare cells count in the standard-cell area, and their delay cells among the delay cells, since a
# change in the metal layers can make them hold cells.
set spare_count 0
set spare_area 0.0
set spare_delay_count 0
set spare_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  set area [area_um2 $master]
  set standard_area [expr {$standard_area + $area}]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    if {[regexp $delay_cell_pattern [$master getName]]} {
      incr spare_delay_count
      set spare_delay_area [expr {$spare_delay_area + $area}]
    }
  }
  if {[string match $hold_prefix* [$inst getName]]} {
    incr named_count
    set named_area [expr {$named_area + $area}]
  } elseif {[regexp $delay_cell_pattern [$master getName]]} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
  }
}
if {$standard_area <= 0} {
  puts "hold_cell_share FAIL no standard cells in $def"
  exit 1
}

set share [expr {100.0 * ($named_area + $delay_area) / $standard_area}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "hold_cell_share %.2f %% of %.1f um2 standard cells (%d %s* %.1f um2, %d other HB* %.1f um2; spares counted, %d cells %.1f um2 in the area and %d HB* %.1f um2 among the delay cells) limit %s %% %s (%s)" \
  $share $standard_area $named_count $hold_prefix $named_area $delay_count $delay_area $spare_count $spare_area \
  $spare_delay_count $spare_delay_area $limit_pct $verdict [file tail $def]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
