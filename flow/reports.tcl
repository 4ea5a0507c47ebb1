proc clock_arrival {pin corner {clock ""}} {
  if {$clock eq ""} {
    # a register behind a clock gate held shut, such as a spare one, has no clock
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      return ""
    }
    set clock [get_name [lindex $clocks 0]]
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Flop clock pins alone: clock gates and macros are no sinks of the tree.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [$pin instance] ref_name]
    if {[lsearch -exact $::macro_masters $cell] < 0 && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_spread {pins corner} {
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# Crossing registers launch into the other domain or capture from it through logic, as the block's own clock
# check finds them: forward from the other domain's register and macro outputs, and back from its register,
# macro and clock gate inputs, through every cell that holds no state. A timing path search finds only each
# end's worst start, and misses launching registers.
proc crossing_pins {} {
  set block [ord::get_db_block]
  set domain [dict create]
  set sequential [dict create]
  set clock_pins [dict create]
  foreach clock {core_clk ing_clk} {
    foreach pin [register_clock_pins $clock] {
      set name [get_full_name [$pin instance]]
      dict set domain $name $clock
      dict set clock_pins $name $pin
    }
    foreach cell [all_registers -clock $clock -cells] {
      if {[lsearch -exact $::macro_masters [get_property $cell ref_name]] >= 0} {
        dict set sequential [get_full_name $cell] $clock
      }
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      foreach clock [get_property $pin clocks] {
        dict set sequential [get_full_name $cell] [get_name $clock]
      }
    }
  }
  set sequential [dict merge $sequential $domain]

  set found [dict create core_clk {} ing_clk {}]
  foreach clock {core_clk ing_clk} {
    # forward to this clock's data inputs, and back from the other clock's inputs to this clock's outputs
    foreach direction {forward backward} {
      set seen [dict create]
      set nets {}
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $sequential $name] || [dict get $sequential $name] eq $clock} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL"} {
            continue
          }
          if {$direction eq "forward" && [$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          } elseif {$direction eq "backward" && [$iterm isInputSignal]
                    && [[$iterm getMTerm] getName] ni {CLK clk SI SE}} {
            lappend nets [$iterm getNet]
          }
        }
      }
      while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set name [string map {\\ {}} [$inst getName]]
          set master [$inst getMaster]
          set logic [expr {![dict exists $sequential $name] && ![$master isSequential]
                           && ![regexp {^(DLL|DHL)} [$master getName]]}]
          if {$direction eq "forward" && [$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $name] && [dict get $domain $name] eq $clock} {
              dict set found $clock $name 1
            } elseif {$logic} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend nets [$output getNet]
                }
              }
            }
          } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
            if {[dict exists $domain $name] && [dict get $domain $name] eq $clock} {
              dict set found $clock $name 1
            } elseif {$logic} {
              foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend nets [$input getNet]
                }
              }
            }
          }
        }
      }
    }
  }
  set pins [dict create]
  foreach clock {core_clk ing_clk} {
    dict set pins $clock [lmap name [lsort [dict keys [dict get $found $clock]]] {dict get $clock_pins $name}]
  }
  return $pins
}

# Latency counts from the first loads of a clock's port, as the block's own clock check counts it: the
# driving cell's delay into the port net lies outside the block, and differs from port to port.
proc port_entry {clock corner} {
  set values {}
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set value [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner $clock]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}$values]
}

# crossing registers' clock pins with their latency from the port, by clock
proc crossing_latencies {corner} {
  set crossing [crossing_pins]
  set result [dict create]
  foreach clock {core_clk ing_clk} {
    set entry [port_entry $clock $corner]
    set values {}
    foreach pin [dict get $crossing $clock] {
      set value [clock_arrival $pin $corner $clock]
      if {$value ne ""} {
        lappend values [list $pin [expr {$value - $entry}]]
      }
    }
    dict set result $clock $values
  }
  return $result
}

# earliest, mean and latest latency of one side
proc side_range {latencies clock} {
  set values [lmap entry [dict get $latencies $clock] {lindex $entry 1}]
  if {![llength $values]} {
    return {0.0 0.0 0.0}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# every core_clk register against every ing_clk register, as the own check counts it
proc crossing_skew {latencies} {
  lassign [side_range $latencies core_clk] core_early core_mean core_late
  lassign [side_range $latencies ing_clk] ing_early ing_mean ing_late
  return [expr {max($core_late - $ing_early, $ing_late - $core_early)}]
}

proc write_clock_report {channel corners} {
  foreach clock {core_clk ing_clk out_clk} {
    set pins [register_clock_pins $clock]
    foreach corner $corners {
      lassign [arrival_spread $pins $corner] early mean late
      puts $channel [format "clock %s %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $pins] $early $mean $late [expr {$late - $early}]]
    }
  }
  set crossing [crossing_pins]
  foreach corner $corners {
    lassign [arrival_spread [dict get $crossing core_clk] $corner] core_early core_mean core_late
    lassign [arrival_spread [dict get $crossing ing_clk] $corner] ing_early ing_mean ing_late
    set worst [expr {max($core_late - $ing_early, $ing_late - $core_early)}]
    puts $channel [format "crossing %s core %d registers %.1f..%.1f ps, ing %d registers %.1f..%.1f ps, mean gap_ps %.1f, worst_skew_ps %.1f" \
      $corner [llength [dict get $crossing core_clk]] $core_early $core_late [llength [dict get $crossing ing_clk]] \
      $ing_early $ing_late [expr {$core_mean - $ing_mean}] $worst]
    set latencies [crossing_latencies $corner]
    lassign [side_range $latencies core_clk] core_early core_mean core_late
    lassign [side_range $latencies ing_clk] ing_early ing_mean ing_late
    puts $channel [format "crossing_from_ports %s core %.1f..%.1f mean %.1f ps, ing %.1f..%.1f mean %.1f ps, skew_ps %.1f" \
      $corner $core_early $core_late $core_mean $ing_early $ing_late $ing_mean [crossing_skew $latencies]]
  }
}

proc write_timing_report {channel slow fast} {
  foreach clock {core_clk ing_clk out_clk} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -scene $slow -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack >= 0} {
        break
      }
      set total [expr {$total + $slack}]
    }
    set hold ""
    set hold_total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay min -scene $fast -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$hold eq ""} {
        set hold $slack
      }
      if {$slack >= 0} {
        break
      }
      set hold_total [expr {$hold_total + $slack}]
    }
    puts $channel [format "timing %s setup_%s wns_ps %s tns_ps %.1f hold_%s wns_ps %s tns_ps %.1f" $clock $slow \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total $fast \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $hold_total]
  }
}

proc standard_cell_area {} {
  set block [ord::get_db_block]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $scale}]
    }
  }
  return $area
}

proc instance_area {names} {
  set block [ord::get_db_block]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set area 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $scale}]
    }
  }
  return $area
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName]
  }
  return $names
}
