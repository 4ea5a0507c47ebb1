proc clock_arrival {pin corner {clock ""}} {
  if {$clock eq ""} {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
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

# Registers at either end of the paths between two clocks, by the clock that each belongs to.
proc crossing_clock_pins {from_clock to_clock} {
  set found [dict create $from_clock {} $to_clock {}]
  foreach path [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach {end clock} [list startpoint $from_clock endpoint $to_clock] {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [$pin instance]
      set cell_name [get_property $cell ref_name]
      if {[lsearch -exact $::macro_masters $cell_name] >= 0 || [string match ICG* $cell_name]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1 && [lsearch -exact [dict get $found $clock] $clock_pin] < 0} {
        dict lappend found $clock $clock_pin
      }
    }
  }
  return $found
}

proc crossing_pins {} {
  set pins [dict create core_clk {} ing_clk {}]
  foreach {from to} {ing_clk core_clk core_clk ing_clk} {
    dict for {clock list} [crossing_clock_pins $from $to] {
      dict set pins $clock [lsort -unique [concat [dict get $pins $clock] $list]]
    }
  }
  return $pins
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
