lappend dont_use_cells {*}$delay_cells

set results_dir $::env(FLOW_RESULTS)
file mkdir $results_dir

# Sessions of one mode leave the mode unnamed. A session of several names them here, each with its
# own constraints and a scene for each corner.
if {![info exists timing_modes]} {
  set timing_modes {}
}

proc in_each_mode {body} {
  if {![llength $::timing_modes]} {
    return [uplevel 1 $body]
  }
  foreach mode $::timing_modes {
    set_mode $mode
    uplevel 1 $body
  }
}

# Timing from extracted wires goes to the timer through a SPEF, unless the router's hook file gives a
# direct way.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results_dir/extracted.spef
  read_spef $::results_dir/extracted.spef
}
# hold repair at the fast corner, by the router's hook where it has a better one
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Data inputs of the history array's registers. A hop of the array joins two registers by a wire, within
# a column behind one clock gate, or from the head of one column to the tail of the next behind two gates
# on one enable; the 16 tail registers of the first sample take the sample register's output. A hop's
# hold is mended at its cause, the skew between the two registers' clocks, so the repairs of hold leave
# these inputs out.
proc shift_path_data_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]
        && [string match DFF* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
  return $pins
}

# A repair run with the history's data inputs out of its hold checks: the setup repairs also pad ends
# that their own changes leave short of hold.
proc outside_shift_paths {command} {
  set pins [shift_path_data_pins]
  in_each_mode {set_false_path -hold -to $pins}
  set code [catch {uplevel 1 $command} result]
  in_each_mode {unset_path_exceptions -hold -to $pins}
  if {$code} {
    return -code error $result
  }
  return $result
}

proc repair_hold_outside_shift_paths {margin} {
  unset_dont_use $::delay_cells
  outside_shift_paths [list repair_hold $margin]
  set_dont_use $::delay_cells
}

# Hops of the history array that miss hold at the fast corner, worst first: {slack launch capture}.
# Below the margin, in time units, a hop counts as a miss.
proc shift_path_misses {pins {margin 0.0}} {
  set misses {}
  foreach path [find_timing_paths -to $pins -path_delay min -scene $::fast_corner -slack_max $margin \
                  -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend misses [list [get_property $path slack] \
      [get_name [get_property [get_property $path startpoint] instance]] \
      [get_name [get_property [get_property $path endpoint] instance]]]
  }
  return [lsort -real -index 0 $misses]
}

proc shift_path_hold_sum {pins {margin 0.0}} {
  set sum 0.0
  foreach miss [shift_path_misses $pins $margin] {
    set sum [expr {$sum + [lindex $miss 0] - $margin}]
  }
  return $sum
}

# a register or clock gate of the history array
proc shift_path_register {inst} {
  return [string match $::scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]
}

# The clock pin of the clock gate that drives a register's clock net.
proc clock_gate_pin {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm ENA] ne "NULL"} {
      return [[$iterm getInst] findITerm CLK]
    }
  }
  return NULL
}

# A hop of the history array that misses hold is mended at its cause, the skew between the clocks of
# its two registers. The capturing register, or where the two registers hang on different clock gates
# the capturing register's gate, takes its clock from the net that clocks its launching counterpart,
# or the launching one from the capturing one's net, so that both share their clock down to that net;
# the gates share one enable, so the function stays.
# A move stays only where the sum of the misses of all hops falls, and a hop that no move mends is
# reported and left to the sign-off's judgement, never padded.
proc mend_shift_path_hops {report {margin 0.0}} {
  set block [ord::get_db_block]
  set pins [shift_path_data_pins]
  set misses [shift_path_misses $pins $margin]
  set before [shift_path_hold_sum $pins $margin]
  puts $report [format "shift path hops under %.1f ps of hold before mending %d, sum %.1f ps" $margin [llength $misses] $before]
  set moved 0
  foreach miss $misses {
    lassign $miss slack launch_name capture_name
    set launch [$block findInst $launch_name]
    set capture [$block findInst $capture_name]
    # Only registers of the array, and only the array's own gates, which share one enable, trade clocks.
    if {$launch eq "NULL" || $capture eq "NULL" || ![shift_path_register $launch] || ![shift_path_register $capture]} {
      continue
    }
    set moves [list [list [$capture findITerm CLK] [$launch findITerm CLK]] [list [$launch findITerm CLK] [$capture findITerm CLK]]]
    set launch_gate [clock_gate_pin $launch]
    set capture_gate [clock_gate_pin $capture]
    if {$launch_gate ne "NULL" && $capture_gate ne "NULL" && [$launch_gate getInst] ne [$capture_gate getInst]
        && [shift_path_register [$launch_gate getInst]] && [shift_path_register [$capture_gate getInst]]} {
      lappend moves [list $capture_gate $launch_gate] [list $launch_gate $capture_gate]
    }
    foreach move $moves {
      lassign $move pin counterpart
      set old_net [$pin getNet]
      set new_net [$counterpart getNet]
      if {$old_net eq $new_net} {
        continue
      }
      $pin disconnect
      $pin connect $new_net
      estimate_parasitics -placement
      set after [shift_path_hold_sum $pins $margin]
      if {$after > $before + 0.05} {
        set before $after
        incr moved
        puts $report [format "  %s takes the clock of %s: sum %.1f ps" [[$pin getInst] getName] \
          [[$counterpart getInst] getName] $after]
        break
      }
      $pin disconnect
      $pin connect $old_net
      estimate_parasitics -placement
    }
  }
  set left [shift_path_misses $pins $margin]
  puts $report [format "shift path hops under the margin after mending %d, sum %.1f ps, %d moves" [llength $left] $before $moved]
  foreach miss $left {
    puts $report [format "  left %.1f ps from %s to %s" {*}$miss]
  }
}

# Hops of the history array that come within a margin of missing hold on extracted wires, between two
# leaves of the clock tree, are mended at their cause, the skew between the two leaves: the capturing register's leaf buffer takes the
# next larger size of the tree's buffers, so that its leaf is clocked earlier, or the launching one's the
# next smaller, so that its leaf is clocked later. The margin covers the sign-off's own extraction. A size
# stays only where the sum by which the history's hops fall short of the margin falls and the worst hold and setup of the whole block stay as they were or better.
proc leaf_buffer {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::clock_buffers [[[$iterm getInst] getMaster] getName]] >= 0} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Where both registers of a hop hang on one leaf, the skew is the leaf's wire: the capturing register takes
# the clock net of another leaf of the array within shift_path_leaf_reach, the one that leaves the least
# shortfall, if any lowers it.
proc move_to_earlier_leaf {report capture pins margin sum_name} {
  upvar 1 $sum_name before
  set block [ord::get_db_block]
  set pin [$capture findITerm CLK]
  set old_net [$pin getNet]
  lassign [$capture getLocation] x y
  set reach [expr {$::shift_path_leaf_reach * [$block getDbUnitsPerMicron]}]
  set best ""
  set best_sum $before
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0 || ![string match *u_history* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $reach} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || $net eq $old_net} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[shift_path_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    $pin disconnect
    $pin connect $net
    set after [shift_path_hold_sum $pins $margin]
    if {$after > $best_sum + 0.05} {
      set best $net
      set best_sum $after
    }
    $pin disconnect
    $pin connect $old_net
  }
  if {$best eq ""} {
    return 0
  }
  set worst_hold [sta::worst_slack_cmd min]
  set worst_setup [sta::worst_slack_cmd max]
  $pin disconnect
  $pin connect $best
  if {[sta::worst_slack_cmd max] < min($worst_setup, 0.0)} {
    $pin disconnect
    $pin connect $old_net
    return 0
  }
  puts $report [format "  %s takes the clock net %s: sum %.1f ps" [$capture getName] [$best getName] $best_sum]
  set before $best_sum
  return 1
}

# Sizing goes one step a hop in each pass, over up to the given passes. Registers move to another leaf only
# where the parasitics are extracted.
proc mend_shift_path_leaves {report margin {passes 1} {move_registers 1}} {
  set block [ord::get_db_block]
  set pins [shift_path_data_pins]
  set misses [shift_path_misses $pins $margin]
  set before [shift_path_hold_sum $pins $margin]
  set worst_setup [sta::worst_slack_cmd max]
  puts $report [format "shift path hops under %.1f ps of hold %d, sum %.1f ps" $margin [llength $misses] $before]
  set changes 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pass_changes $changes
    foreach miss [shift_path_misses $pins $margin] {
      lassign $miss slack launch_name capture_name
      set launch [$block findInst $launch_name]
      set capture [$block findInst $capture_name]
      if {$launch eq "NULL" || $capture eq "NULL" || ![shift_path_register $launch] || ![shift_path_register $capture]} {
        continue
      }
      set launch_leaf [leaf_buffer $launch]
      set capture_leaf [leaf_buffer $capture]
      if {$launch_leaf eq "" || $capture_leaf eq ""} {
        continue
      }
      if {$launch_leaf eq $capture_leaf} {
        if {$move_registers && [move_to_earlier_leaf $report $capture $pins $margin before]} {
          incr changes
        }
        continue
      }
      set candidates {}
      set index [lsearch -exact $::clock_buffers [[$capture_leaf getMaster] getName]]
      if {$index + 1 < [llength $::clock_buffers]} {
        lappend candidates [list $capture_leaf [lindex $::clock_buffers [expr {$index + 1}]]]
      }
      set index [lsearch -exact $::clock_buffers [[$launch_leaf getMaster] getName]]
      if {$index > 0} {
        lappend candidates [list $launch_leaf [lindex $::clock_buffers [expr {$index - 1}]]]
      }
      foreach candidate $candidates {
        lassign $candidate buffer cell
        set old_cell [[$buffer getMaster] getName]
        set worst_hold [sta::worst_slack_cmd min]
        replace_cell [$buffer getName] $cell
        set after [shift_path_hold_sum $pins $margin]
        if {$after > $before + 0.05 && [sta::worst_slack_cmd min] >= min($worst_hold, 0.0)
            && [sta::worst_slack_cmd max] >= min($worst_setup, 0.0)} {
          puts $report [format "  %s %s to %s: sum %.1f ps" [$buffer getName] $old_cell $cell $after]
          set before $after
          incr changes
          break
        }
        replace_cell [$buffer getName] $old_cell
      }
    }
    if {$changes == $pass_changes} {
      break
    }
  }
  set left [shift_path_misses $pins $margin]
  puts $report [format "shift path hops under the margin after sizing leaves %d, sum %.1f ps, %d changes" \
    [llength $left] $before $changes]
  foreach miss $left {
    puts $report [format "  left %.1f ps from %s to %s" {*}$miss]
  }
}

# A hop still under the margin takes the next larger register of the history's flavour as its launching
# register, whose clock-to-output is slower (about 5 ps at FF from x1 to x2). The size stays only where the
# sum of the shortfalls falls and the worst setup stays as it was or better.
proc mend_shift_path_launches {report margin} {
  set block [ord::get_db_block]
  set pins [shift_path_data_pins]
  set before [shift_path_hold_sum $pins $margin]
  set worst_setup [sta::worst_slack_cmd max]
  set changes 0
  foreach miss [shift_path_misses $pins $margin] {
    lassign $miss slack launch_name capture_name
    set launch [$block findInst $launch_name]
    if {$launch eq "NULL" || ![shift_path_register $launch]} {
      continue
    }
    set old_cell [[$launch getMaster] getName]
    if {![regexp {^DFFHQNx([12])(_ASAP7_75t_.*)$} $old_cell -> size suffix]} {
      continue
    }
    set cell DFFHQNx[expr {$size + 1}]$suffix
    replace_cell $launch_name $cell
    set after [shift_path_hold_sum $pins $margin]
    if {$after > $before + 0.05 && [sta::worst_slack_cmd max] >= min($worst_setup, 0.0)} {
      puts $report [format "  %s %s to %s: sum %.1f ps" $launch_name $old_cell $cell $after]
      set before $after
      incr changes
    } else {
      replace_cell $launch_name $old_cell
    }
  }
  set left [shift_path_misses $pins $margin]
  puts $report [format "shift path hops under the margin after sizing launching registers %d, sum %.1f ps, %d changes" \
    [llength $left] $before $changes]
  foreach miss $left {
    puts $report [format "  left %.1f ps from %s to %s" {*}$miss]
  }
}

# The leaves of the history's columns carry a lockup latch besides their 64 registers. A leaf whose
# clock slew at a sink exceeds the limit, in time units at the slow corner, on extracted wires takes the
# next larger of the tree's buffers until it meets the limit.
proc size_shift_path_leaves {report limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DLL)} [[$inst getMaster] getName]] && [shift_path_register $inst]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [get_pins [$inst getName]/CLK]
    }
  }
  set resized 0
  set over 0
  dict for {leaf pins} $leaves {
    set driver ""
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $::clock_buffers [[[$iterm getInst] getMaster] getName]] >= 0} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    while {1} {
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      set index [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
      if {$worst <= $limit || $index + 1 >= [llength $::clock_buffers]} {
        break
      }
      replace_cell [$driver getName] [lindex $::clock_buffers [expr {$index + 1}]]
      incr resized
    }
    if {$worst > $limit} {
      incr over
      puts $report [format "  leaf %s: clock slew %.1f ps over %.1f ps at the largest buffer" $leaf $worst $limit]
    }
  }
  puts $report "history leaves sized for clock slew: $resized steps, $over leaves still over [format %.1f $limit] ps"
}
