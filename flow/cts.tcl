source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $results_dir/5_place.odb
read_sdc $::env(FLOW_SDC)
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $timing_corners 0]

# port buffers, so that no port meets logic directly
set cells_before [lsort [instance_names]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# A port's own buffer stands at its pin, also one that placement's repair put there. The hand-off views lump
# a port's net into the pin, and with 123 um of net between scan_in[6] and its buffer the Liberty view read
# 8 ps off the netlist (run r22).
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# the port buffers stay through every later repair, also those that placement's repair had put there
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    set_dont_touch [get_cells $name]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# Clock gates take the fast threshold voltage of the tree's buffers, so that a gated branch costs
# no more insertion delay than a free one.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $name]} {
    $inst swapMaster [$db findMaster [string range $name 0 end-1]SL]
  }
}

# The SRAM clock pins leave the clock net while the tree is built, or the tree builder would give
# the macros a branch of their own, far ahead of the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# The lockup latches between the history's columns leave the clock net while the tree is built, so that
# each column's 64 registers can fill one leaf cluster, and then take the clock net of the register that
# launches into them: a latch closes on the same edge as its launching register and opens half a period
# later. The 16 latches behind the sample register, which lie far from it, stay on its gate's tree, whose
# leaves the tree builder places for them.
set history_latches {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]
      && [string match $scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]} {
    set clock_pin [$inst findITerm CLK]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm ENA] ne "NULL"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      puts "Error: lockup latch [$inst getName] is not clocked by a clock gate"
      exit 1
    }
    if {![string match $scan_shift_path_pattern [string map {\\ {}} [$gate getName]]]} {
      continue
    }
    lappend history_latches [list $clock_pin $gate]
    $clock_pin disconnect
  }
}
puts "cts: [llength $history_latches] lockup latches of the history off the tree"

clock_tree_synthesis -buf_list $clock_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
# Each latch takes the clock net of the register that launches into it, through the repeaters of
# placement.
foreach entry $history_latches {
  lassign $entry clock_pin gate
  set launch ""
  set net [[[$clock_pin getInst] findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $launch eq "" && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    } elseif {[$driver findITerm CLK] ne "NULL"} {
      set launch $driver
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launch eq ""} {
    puts "Error: no register launches into lockup latch [[$clock_pin getInst] getName]"
    exit 1
  }
  $clock_pin connect [[$launch findITerm CLK] getNet]
}
# Each lockup latch stands beside the buffer of its leaf, so that it adds no long wire to the leaf and
# closes ahead of its launching register.
# The leaves of the history's columns route at twice the width and spacing, which halves the skew
# along each leaf's wire between the two registers of a hop.
create_ndr -name history_leaf -width *2 -spacing *2
set history_leaves {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]
      && [string match $scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend history_leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
set history_leaves [lsort -unique $history_leaves]
foreach leaf $history_leaves {
  assign_ndr -ndr history_leaf -net $leaf
}
foreach entry $history_latches {
  set latch [[lindex $entry 0] getInst]
  set near $latch
  foreach iterm [[[$latch findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set near [$iterm getInst]
    }
  }
  $latch setLocation {*}[lrange [$near getLocation] 0 1]
  $latch setPlacementStatus PLACED
}
puts "cts: [llength $history_leaves] leaves of the history at twice the width and spacing, latches at their leaf buffers"

# core_clk's port meets a buffer at its pin, as ing_clk's meets its first pad, so that both ports drive the
# same small load and the 80 um from the pin to the tree's root count in the block's latency. Driven from
# outside, that wire put 25 ps at SS ahead of core_clk's first load, which the crossing's alignment on
# latency from each port's first loads left to the timer alone (run r29).
set core_clock_bterm [$block findBTerm core_clk]
set box [lindex [[lindex [$core_clock_bterm getBPins] 0] getBoxes] 0]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell $clock_port_buffer -net [[$core_clock_bterm getNet] getName] -buffer_name core_clk_port \
  -location [list $x $y]
detailed_placement
estimate_parasitics -placement
set report [open $results_dir/cts.rpt w]
puts $report "tree"
write_clock_report $report $timing_corners

# Free nets of the core tree, those ahead of every clock gate, are the places where a macro can hang.
proc free_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[free_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Each macro hangs on the nearest free net of the core tree, behind buffers that bring its clock to
# a little ahead of the registers' mean arrival: its inputs then need little hold padding at the
# fast corner, and its read data gain that much setup time.
set register_mean [lindex [arrival_spread [register_clock_pins core_clk] $slow] 1]
set target [expr {$register_mean - $macro_clock_lead}]
set candidates {}
# The port's own net is no candidate, so that the pin drives its port buffer alone.
set port_net [[$block findBTerm core_clk] getNet]
foreach net [free_tree_nets $port_net] {
  if {$net eq $port_net} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend candidates [list $net [lrange [$iterm getAvgXY] 1 2] [clock_arrival $sink_pin $slow core_clk]]
    }
  }
}

# A macro's branch starts at the tree's sink nearest to the macro that leaves time for a buffer
# every repeater_distance along the way, so that the tree net takes no long wire and its registers
# keep their arrival.
proc microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}
foreach iterm $macro_clock_pins {
  set macro_point [lrange [$iterm getAvgXY] 1 2]
  lassign [microns $macro_point] x y
  set best ""
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate net point arrival
    lassign [microns $point] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    set repeaters [expr {int($distance / $repeater_distance) + 1}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [list $net $sink_x $sink_y $repeaters]
      set nearest_distance $distance
    }
    if {$arrival + $repeaters * $repeater_delay <= $target && ($best eq "" || $distance < $best_distance)} {
      set best [list $net $sink_x $sink_y $repeaters]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  lassign $best net sink_x sink_y repeaters
  $iterm connect $net
  set inst_name [[$iterm getInst] getName]
  set pin [get_pins $inst_name/clk]
  for {set index 0} {$index < $repeaters} {incr index} {
    set share [expr {$index / double($repeaters)}]
    set location [list [expr {$sink_x + $share * ($x - $sink_x)}] [expr {$sink_y + $share * ($y - $sink_y)}]]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -buffer_name macro_clock_delay -location $location
  }
  estimate_parasitics -placement
  for {set step 0} {$step < 24} {incr step} {
    set arrival [clock_arrival $pin $slow core_clk]
    if {$arrival >= $target - $crossing_clock_tolerance} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -buffer_name macro_clock_delay -location [list $x $y]
    estimate_parasitics -placement
  }
  puts [format "macro %s clock at %.1f ps against registers at %.1f ps" $inst_name $arrival $register_mean]
}

# ing_clk padded at its root until its crossing registers lead core_clk's by crossing_tree_lead, both
# counted from their ports' first loads, once the macros, whose outputs make crossing registers, are back
# on the tree
set root_net [[$block findBTerm ing_clk] getNet]
for {set step 0} {$step < 24} {incr step} {
  set latencies [crossing_latencies $slow]
  set gap [expr {[lindex [side_range $latencies core_clk] 1] - [lindex [side_range $latencies ing_clk] 1]}]
  puts [format "ing_clk root: ing_clk's crossing registers %.1f ps ahead of core_clk's" $gap]
  if {$gap < $crossing_tree_lead + $crossing_clock_tolerance} {
    break
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net [$root_net getName] -buffer_name ing_clk_delay
  estimate_parasitics -placement
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts $report "before repair"
write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner

# Setup is repaired here. Hold waits for the next stage, which puts the chains in order along the
# tree first, since most ends that miss hold here are chain hops.
outside_shift_paths {repair_timing -setup -setup_margin $cts_setup_margin}
set hold_cells {}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hops of the history array under the margin are mended at their clocks, ahead of any repair of hold: the
# leaf buffers of a column's split leaves are sized against each other first, so that a leaf nearer the head
# is clocked no later than the one that launches into it, and then a hop's registers trade clock nets.
mend_shift_path_leaves $report $shift_path_tree_margin 3 0
mend_shift_path_hops $report $shift_path_tree_margin
mend_shift_path_launches $report $shift_path_tree_margin
detailed_placement
estimate_parasitics -placement

puts $report "after repair"
write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner
set cell_area [standard_cell_area]
set hold_area [instance_area $hold_cells]
puts $report [format "hold_cells %d hold_area_um2 %.1f standard_cell_area_um2 %.1f hold_share_pct %.2f" \
  [llength $hold_cells] $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $report

set handle [open $results_dir/hold_cells_cts.txt w]
puts $handle [join $hold_cells \n]
close $handle

write_db $results_dir/6_1_cts.odb
write_def $results_dir/6_1_cts.def
