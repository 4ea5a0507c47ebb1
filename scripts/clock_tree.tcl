source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(OWN_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set crossing_goal $::env(CROSSING_SKEW_GOAL_PS)
set spef [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]

foreach flavour $vt_flavours {
  foreach group $cell_groups {
    set lib [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
    if {$lib eq ""} {
      puts "clock_tree FAIL no $group $flavour Liberty at corner $corner"
      exit 1
    }
    read_liberty $lib
  }
}
foreach extra $extra_libraries {
  lassign $extra group flavour
  set lib [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] end]
  if {$lib eq ""} {
    puts "clock_tree FAIL no $group $flavour Liberty at corner $corner"
    exit 1
  }
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
set block [read_layout $::env(OWN_DEF)]

# The timer passes no rising edge through a clock gate whose enable is tied high, which would leave
# its registers without a latency. In this session alone such an enable is moved to a free net.
set freed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  if {[$enable getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect [odb::dbNet_create $block free_enable_$freed]
      incr freed
      break
    }
  }
}
read_sdc $::env(OWN_SDC)

# latencies are propagated arrivals of the rising edge, without the SDC's derates
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
  if {![file readable $spef]} {
    puts "clock_tree FAIL missing $spef"
    exit 1
  }
  read_spef $spef
  set parasitics [file tail $spef]

  # The timer builds its graph only on a first search, and a property read ahead of that finds no
  # vertex for the pin and crashes it.
  sta::worst_slack_cmd max
} else {
  source $rc_script
  set_wire_rc -signal -layer $signal_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
set source "[file tail $::env(OWN_DEF)], $parasitics"

# The tree's sinks are the flip-flops: clock gates, lockup latches and macros are left out.
proc registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {$master ni $::macro_masters && ![string match ICG* $master]} {
      lappend found $cell
    }
  }
  return $found
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Early and late arrivals differ through the Liberty's capacitance ranges, and the arrival is taken
# midway between them.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The SDC's driving cell puts its own delay between the clock port and the first loads. The latency
# counts from those loads, since that delay lies outside the block.
proc entry {clock} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [arrival $pin]
    }
  }
  if {![llength $loads] || "" in $loads} {
    puts "clock_tree FAIL no arrival at the loads of the $clock port"
    exit 1
  }
  return [tcl::mathfunc::min {*}$loads]
}

proc latency {cell clock} {
  set pin [pin_of $cell CLK]
  if {$pin eq ""} {
    return ""
  }
  set value [arrival $pin]
  return [expr {$value eq "" ? "" : $value - [dict get $::entries $clock]}]
}

set failed 0
proc verdict {value limit} {
  if {$value <= $limit} {
    return PASS
  }
  set ::failed 1
  return FAIL
}

set latencies [dict create]
set entries [dict create]
foreach clock {core_clk ing_clk out_clk} {
  dict set entries $clock [entry $clock]
  set cells [registers $clock]
  set values {}
  set shut 0
  foreach cell $cells {
    set value [latency $cell $clock]
    # spare registers wait behind their column's spare clock gate, held shut
    if {$value eq "" && [string match $spare_prefix* [get_full_name $cell]]} {
      incr shut
      continue
    }
    if {$value eq ""} {
      puts "clock_tree FAIL no arrival of $clock at [get_full_name $cell]"
      exit 1
    }
    dict set latencies [get_full_name $cell] $value
    lappend values $value
  }
  if {![llength $values]} {
    puts "clock_tree FAIL no registers on $clock"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_insertion %s %s %.1f ps (mean %.1f ps over %d registers, %d spare registers behind shut gates and the port's driving cell of %.1f ps left out) limit %s ps %s (%s)" \
    $clock $corner $latest $mean [llength $values] $shut [dict get $entries $clock] $insertion_limit \
    [verdict $latest $insertion_limit] $source]
  puts [format "clock_skew %s %s %.1f ps (%.1f to %.1f ps) limit %s ps %s (%s)" \
    $clock $corner [expr {$latest - $earliest}] $earliest $latest $skew_limit \
    [verdict [expr {$latest - $earliest}] $skew_limit] $source]
}

# Crossing registers launch into the other domain or capture from it through logic. They are found
# in the netlist, forward from the other domain's register and macro outputs and back from its
# register, macro and clock gate inputs, through every cell that holds no state.
set domain [dict create]
set sequential [dict create]
foreach clock {core_clk ing_clk} {
  foreach cell [registers $clock] {
    dict set domain [get_full_name $cell] $clock
  }
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] in $macro_masters} {
      dict set sequential [get_full_name $cell] $clock
    }
  }
}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  foreach clock [get_property [pin_of $cell CLK] clocks] {
    dict set sequential [get_full_name $cell] [get_name $clock]
  }
}
set sequential [dict merge $sequential $domain]

proc odb_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![dict exists $::sequential [odb_name $inst]] && ![$master isSequential]
                && ![regexp {^(DLL|DHL)} [$master getName]]}]
}

proc clock_of {inst} {
  set name [odb_name $inst]
  return [expr {[dict exists $::sequential $name] ? [dict get $::sequential $name] : ""}]
}

# registers of the clock whose data input the other clock's registers or macros reach through logic
proc capturing_registers {clock} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_of $inst] ni [list "" $clock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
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
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [odb_name $inst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::domain $name] && [dict get $::domain $name] eq $clock} {
        dict set found $name 1
      } elseif {[is_logic $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# registers of the clock that reach, through logic, a data input of the other clock's registers,
# macros or clock gates
proc launching_registers {clock} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_of $inst] ni [list "" $clock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk SI SE} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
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
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [odb_name $inst]
      if {[dict exists $::domain $name] && [dict get $::domain $name] eq $clock} {
        dict set found $name 1
      } elseif {[is_logic $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set core_side [lsort -unique [concat [capturing_registers core_clk] [launching_registers core_clk]]]
set ing_side [lsort -unique [concat [capturing_registers ing_clk] [launching_registers ing_clk]]]
if {![llength $core_side] || ![llength $ing_side]} {
  puts "crossing_skew FAIL no crossing registers found"
  exit 1
}
set core_values [lmap name $core_side {dict get $latencies $name}]
set ing_values [lmap name $ing_side {dict get $latencies $name}]

# every core register against every ing register, so the figure bounds each crossing pair
set skew [expr {max([tcl::mathfunc::max {*}$core_values] - [tcl::mathfunc::min {*}$ing_values],
                    [tcl::mathfunc::max {*}$ing_values] - [tcl::mathfunc::min {*}$core_values])}]
set core_mean [expr {[tcl::mathop::+ {*}$core_values] / [llength $core_values]}]
set ing_mean [expr {[tcl::mathop::+ {*}$ing_values] / [llength $ing_values]}]
# The block's own goal at the crossing registers is tighter than the specification's limit.
puts [format "crossing_skew core_clk-ing_clk %s %.1f ps (%d core_clk registers %.1f to %.1f ps mean %.1f, %d ing_clk registers %.1f to %.1f ps mean %.1f) limit %s ps %s goal %s ps %s (%s)" \
  $corner $skew [llength $core_side] [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values] $core_mean \
  [llength $ing_side] [tcl::mathfunc::min {*}$ing_values] [tcl::mathfunc::max {*}$ing_values] $ing_mean \
  $skew_limit [verdict $skew $skew_limit] $crossing_goal [verdict $skew $crossing_goal] $source]

# the pair that sets the figure
proc extreme {names function} {
  set best ""
  foreach name $names {
    set value [dict get $::latencies $name]
    if {$best eq "" || ($function eq "max" ? $value > $best_value : $value < $best_value)} {
      set best $name
      set best_value $value
    }
  }
  return $best
}
if {[tcl::mathfunc::max {*}$core_values] - [tcl::mathfunc::min {*}$ing_values] >= [tcl::mathfunc::max {*}$ing_values] - [tcl::mathfunc::min {*}$core_values]} {
  set pair [list [extreme $core_side max] [extreme $ing_side min]]
} else {
  set pair [list [extreme $ing_side max] [extreme $core_side min]]
}
puts [format "crossing_pair %s late %s %.1f ps early %s %.1f ps" $corner [lindex $pair 0] \
  [dict get $latencies [lindex $pair 0]] [lindex $pair 1] [dict get $latencies [lindex $pair 1]]]

# Each crossing register with its leaf, for the comparison of stages.
if {[info exists ::env(OWN_CROSSING_TABLE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [odb_name $inst] $inst
  }
  set handle [open $::env(OWN_CROSSING_TABLE) w]
  puts $handle "register\tclock\tlatency_ps\tleaf_net\tleaf_driver\tdriver_cell\tx_um\ty_um"
  foreach {clock names} [list core_clk $core_side ing_clk $ing_side] {
    foreach name $names {
      set inst [dict get $by_name $name]
      set net [[$inst findITerm CLK] getNet]
      set driver ""
      set driver_cell ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [odb_name [$iterm getInst]]
          set driver_cell [[[$iterm getInst] getMaster] getName]
        }
      }
      lassign [$inst getLocation] x y
      puts $handle [format "%s\t%s\t%.2f\t%s\t%s\t%s\t%.3f\t%.3f" $name $clock [dict get $latencies $name] \
        [$net getName] $driver $driver_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $handle
}
exit $failed
