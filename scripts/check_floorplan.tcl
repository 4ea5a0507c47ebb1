source [file join [file dirname [info script]] .. flow settings.tcl]

set results $::env(FLOW_RESULTS)
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/5_place.def"}]
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$results/3_scan.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$results/scan_chains_stitch.txt"}]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach file [list $placed_def $start_def $chain_file] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]

# starting utilization, on the scan netlist before any buffer
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_used 0.0
set handle [open $start_def]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "unknown cell $master_name in $start_def"
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set used [expr {$used + [area_of $master]}]
      if {[string match "*- $spare_prefix*" $line]} {
        set spare_used [expr {$spare_used + [area_of $master]}]
      }
    }
  }
}
close $handle
set utilization [expr {$used / $core_area}]
set message [format "starting utilization %.2f %% against %.0f %%, spare cells counted (%.1f um2, %.2f %% without)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] $spare_used [expr {100 * ($used - $spare_used) / $core_area}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc macro_index {inst} {
  if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    fail "no index in [$inst getName]"
    return -1
  }
  return $index
}

# macro columns and orientation: every macro upright, pairs back to back with their pins facing out,
# and the columns in the planned order from west to east
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [list [[$inst getMaster] getName] [macro_index $inst]] $inst
  }
}
if {[dict size $macros] != 12} {
  fail "found [dict size $macros] macros, planned 12"
}
set previous_east [$core xMin]
set order_ok 1
foreach column $outline_columns {
  lassign $column kind name value members facing
  if {$kind eq "logic"} {
    continue
  }
  set master [expr {$value eq "bank" ? $bank_master : $tap_master}]
  set column_east $previous_east
  foreach index $members {
    if {![dict exists $macros [list $master $index]]} {
      fail "$name: no $master with index $index"
      continue
    }
    set inst [dict get $macros [list $master $index]]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      fail "[$inst getName] is not upright ([$inst getOrient])"
    }
    if {[pin_side $inst] ne $facing} {
      fail "[$inst getName] has its pins facing [pin_side $inst], not $facing"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] leaves the core"
    }
    if {[$box xMin] < $previous_east} {
      set order_ok 0
    }
    set column_east [expr {max($column_east, [$box xMax])}]
  }
  set previous_east $column_east
}
if {$order_ok} {
  pass "macro columns in order west to east"
} else {
  fail "macro columns out of the planned order"
}
pass "macro orientations checked"

# keep-outs: no row inside a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] lies within the keep-out of [$inst getName]"
      break
    }
  }
}
pass "keep-outs around [dict size $macros] macros"

# pins on their planned sides: trigger pins over the middle of the centre column
set trigger_x {}
foreach bterm [$block getBTerms] {
  if {[string match trig_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend trigger_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
}
set centre_x [expr {[llength $trigger_x] ? ([tcl::mathfunc::min {*}$trigger_x] + [tcl::mathfunc::max {*}$trigger_x]) / 2.0 : 0}]
set west_macro [tcl::mathfunc::min {*}[lmap inst [dict values $macros] {[$inst getBBox] xMin}]]
set east_macro [tcl::mathfunc::max {*}[lmap inst [dict values $macros] {[$inst getBBox] xMax}]]
if {$centre_x <= $west_macro || $centre_x >= $east_macro} {
  fail "trigger pins centred at [format %.2f [um $centre_x]] um, outside the macro columns"
}
set span [expr {$trigger_pin_span * $dbu / 2.0}]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach rule $port_sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set ok [expr {$side eq $wanted}]
    set centre_port 0
    foreach pattern $centre_ports {
      if {[string match $pattern $name]} {
        set centre_port 1
      }
    }
    if {$centre_port} {
      if {abs($x - ([$core xMin] + [$core xMax]) / 2.0) > $centre_pin_span * $dbu / 2.0} {
        set ok 0
      }
    } elseif {$side eq "north" && abs($x - $centre_x) > $span} {
      set ok 0
    }
    if {!$ok} {
      fail "pin $name is on the $side edge at [format {%.2f %.2f} [um $x] [um $y]], planned $wanted"
      incr misplaced
    }
    incr checked
  }
}
if {!$misplaced} {
  pass "$checked pins on their planned sides"
}

# routing layers
set tech [ord::get_db_tech]
set signal_low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set signal_high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set power_low [[$tech findLayer [lindex $power_layers 0]] getRoutingLevel]
if {$signal_low < 1 || [lindex $signal_layers 1] ne "M7" || $power_layers ne {M8 M9}} {
  fail "settings route signals on [join $signal_layers -] and power on [join $power_layers -]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $signal_low || $level > $signal_high} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set mesh [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] >= $power_low} {
        if {!$supply} {
          fail "signal net [$net getName] has a wire on [$layer getName]"
        }
        dict incr mesh [$layer getName]
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach box [[$net getWire] getShapes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_high} {
        fail "signal net [$net getName] routed on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach layer $power_layers {
  if {![dict exists $mesh $layer]} {
    fail "no supply mesh on $layer"
  }
}
pass "signals on [join $signal_layers -], mesh on [dict keys $mesh]"

# scan chains: the hand-off file against the netlist, traced from each scan_in port, through scan inputs,
# lockup latches and the data inputs of shift paths
set listed [dict create]
set chain_names {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+)} $line -> chain scan_in scan_out length]} {
    dict set listed $chain [list $scan_in $scan_out $length]
  }
}
close $handle
if {[dict size $listed] != $scan_chain_count} {
  fail "[dict size $listed] chains listed, $scan_chain_count planned"
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      lappend found $iterm
    } elseif {$pin eq "D" && [$inst findITerm SI] eq "NULL" && [string match DFF* $master]
              && [string match $::scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $iterm
    } elseif {[repeater_output $iterm] ne "NULL"} {
      lappend found {*}[scan_loads [repeater_output $iterm]]
    }
  }
  return $found
}

proc repeater_output {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$inst findITerm Y] ne "NULL"
      && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

proc ports_behind {net} {
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set output [repeater_output $iterm]
    if {$output ne "NULL"} {
      lappend names {*}[ports_behind $output]
    }
  }
  return $names
}

set lengths {}
dict for {chain entry} $listed {
  lassign $entry scan_in scan_out length
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    if {$scan_out in [ports_behind $net]} {
      set ended 1
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm QN] ne "NULL"} {
      incr flops
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended || $flops != $length} {
    fail "chain $chain from $scan_in: traced $flops flops ([expr {$ended ? "reaches" : "does not reach"}] $scan_out), listed $length"
  }
  lappend lengths $flops
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > (1.0 + $scan_chain_tolerance) * $shortest} {
    fail "chains of $shortest to $longest flops"
  } else {
    pass "[llength $lengths] chains of $shortest to $longest flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
