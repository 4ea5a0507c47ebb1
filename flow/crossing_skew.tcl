source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The tree's estimates place the crossing registers of a side to within 30 ps of where the extracted wires
# put them (run r29), so the clocks of the crossing registers are aligned here, on the routed layout: a pad
# at ing_clk's root moves all of its registers, and a delay buffer in front of a leaf's early crossing
# registers moves those alone. Each round is routed and extracted before the next is measured.
read_db $results_dir/6_3_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
set_extraction_rules_file $extraction_rules
set slow [lindex $timing_corners 0]
set block [ord::get_db_block]
set report [open $results_dir/skew.rpt w]

proc latest_latency {pins clock} {
  set entry [port_entry $clock $::slow]
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $::slow $clock]
    if {$value ne ""} {
      lappend values [expr {$value - $entry}]
    }
  }
  return [tcl::mathfunc::max {*}$values]
}

# the skew at the worst of the session's corners
proc worst_skew {} {
  set worst 0.0
  foreach corner $::timing_corners {
    set worst [expr {max($worst, [crossing_skew [crossing_latencies $corner]])}]
  }
  return $worst
}

proc report_skew {label latencies} {
  lassign [side_range $latencies core_clk] core_early core_mean core_late
  lassign [side_range $latencies ing_clk] ing_early ing_mean ing_late
  puts $::report [format "%s: core %.1f..%.1f mean %.1f ps, ing %.1f..%.1f mean %.1f ps, skew %.1f ps" $label \
    $core_early $core_late $core_mean $ing_early $ing_late $ing_mean [crossing_skew $latencies]]
}

# Each delay cell is tried on an inserted buffer. A cell stays only where it leaves the figure better
# than without the buffer, and the buffer is taken out where none does.
proc keep_best_cell {name score_command} {
  set best ""
  foreach cell $::crossing_delay_cells {
    replace_cell $name $cell
    set score [uplevel 1 $score_command]
    if {$best eq "" || $score < $best_score} {
      set best $cell
      set best_score $score
    }
  }
  replace_cell $name $best
  return [list $best $best_score]
}

extract_for_timing
global_route
set added {}
for {set round 0} {$round < $crossing_rounds} {incr round} {
  set latencies [crossing_latencies $slow]
  report_skew "round $round" $latencies
  set before [worst_skew]
  puts $report [format "  worst over %s: %.1f ps" $timing_corners $before]
  if {$before <= $crossing_skew_target} {
    break
  }
  global_route -start_incremental

  # ing_clk's root: a pad of the size that leaves the least skew at the worst corner, if any pad lowers it
  set root_net [[$block findBTerm ing_clk] getNet]
  lassign [lindex [lsort -real -index 1 [dict get $latencies core_clk]] end] core_pin core_late
  lassign [side_range $latencies ing_clk] ing_early ing_mean ing_late
  set padded 0
  if {$round == 0 && $ing_late < $core_late - $crossing_window / 2.0} {
    set name ing_clk_delay_routed_$round
    insert_buffer -buffer_cell [lindex $crossing_delay_cells 0] -net [$root_net getName] -buffer_name $name
    set inst [[lindex [[[$block findBTerm ing_clk] getNet] getITerms] 0] getInst]
    set name [$inst getName]
    lassign [keep_best_cell $name {worst_skew}] cell after
    if {$after < $before - 1.0} {
      puts $report [format "  ing_clk root pad %s %s: skew %.1f to %.1f ps" $name $cell $before $after]
      lappend added $name
      set padded 1
    } elseif {$name ne ""} {
      remove_buffers [list $name]
      puts $report [format "  no ing_clk root pad lowers the skew of %.1f ps" $before]
    }
    set latencies [crossing_latencies $slow]
  }

  # Early crossing registers of each side, by leaf, go behind a delay buffer that brings them up to the
  # later side's latest, once a pad at the root is routed. The reference then stays, so that no round
  # raises it. The buffer's wires are not yet routed when its size is chosen, and add a few ps. The
  # smallest buffer adds about 20 ps, more than the window, so a leaf may end up to crossing_overshoot
  # past the reference where no size lands below it (run r38).
  if {!$padded && ![info exists reference]} {
    set reference [expr {max([lindex [side_range $latencies core_clk] 2], [lindex [side_range $latencies ing_clk] 2])}]
  }
  foreach clock [expr {$padded ? {} : {core_clk ing_clk}}] {
    set groups [dict create]
    foreach entry [dict get $latencies $clock] {
      lassign $entry pin latency
      if {$latency < $reference - $crossing_window} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $pin
      }
    }
    dict for {net pins} $groups {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $pins])}]
        set y [expr {$y + $pin_y / double([llength $pins])}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set before [latest_latency $pins $clock]
      set new_net [insert_buffer -buffer_cell [lindex $crossing_delay_cells 0] -load_pins $pins \
        -buffer_name crossing_clock_delay -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
      set driver ""
      foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      set goal [expr {$reference - $crossing_wire_allowance}]
      lassign [keep_best_cell $driver {expr {abs($goal - [latest_latency $pins $clock])}}] cell miss
      set after [latest_latency $pins $clock]
      if {$driver ne "" && ($after > $reference + $crossing_overshoot || $after < $before + 1.0)} {
        remove_buffers [list $driver]
        puts $report [format "  %s leaf %s: no delay cell fits (%d registers at %.1f ps)" $clock $net [llength $pins] $before]
        continue
      }
      puts $report [format "  %s leaf %s: %s before %d registers, %.1f to %.1f ps" $clock $net $cell [llength $pins] \
        $before $after]
      lappend added $driver
    }
  }

  detailed_placement
  global_route -end_incremental
  set_thread_count $route_thread_count
  detailed_route -output_drc $results_dir/skew_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
  set_thread_count $thread_count
  extract_for_timing
}
report_skew "routed" [crossing_latencies $slow]
puts $report [format "  worst over %s: %.1f ps" $timing_corners [worst_skew]]
puts $report [format "cells_added %d area_um2 %.1f" [llength $added] [instance_area $added]]

write_db $results_dir/6_3_skew.odb

write_clock_report $report $timing_corners
write_timing_report $report $slow $fast_corner
close $report
