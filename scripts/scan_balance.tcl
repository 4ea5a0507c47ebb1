source [file join [file dirname [info script]] read_layout.tcl]

set chain_file $::env(OWN_CHAINS)
set start_def $::env(OWN_START_DEF)
set failed 0

# chain order file
if {![file readable $chain_file]} {
  puts "scan_chain_balance FAIL missing $chain_file"
  exit 1
}
set listed [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+)$} $line -> chain scan_in scan_out length]} {
    dict set listed $chain [list $scan_in $scan_out $length]
  } elseif {![regexp {^  (flop|path|lockup) \S+ \S+$} $line]} {
    puts "scan_chain_balance FAIL unread line in $chain_file: $line"
    exit 1
  }
}
close $handle

# Each chain is traced in the stitched netlist from its scan input, through repeaters, lockup latches
# and the data inputs of the history's shift paths, to its scan output.
set block [read_layout $::env(OWN_DEF)]

# {scan elements after the net, through repeaters} and whether the net reaches the port
proc follow {net port} {
  set found {}
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop [[$inst findITerm QN] getNet]]
    } elseif {$pin eq "D" && [$inst findITerm SI] eq "NULL" && [string match DFF* $master]
              && [string match $::scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [list flop [[$inst findITerm QN] getNet]]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch [[$inst findITerm Q] getNet]]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lassign [follow [[$inst findITerm Y] getNet] $port] more more_reached
      lappend found {*}$more
      set reached [expr {$reached || $more_reached}]
    }
  }
  return [list $found $reached]
}

set lengths {}
dict for {chain entry} $listed {
  lassign $entry scan_in scan_out length
  set bterm [$block findBTerm $scan_in]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set ended 0
  set broken "no net on $scan_in"
  while {$net ne "NULL"} {
    lassign [follow $net $scan_out] next ended
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan elements after flop $flops"
      break
    }
    lassign [lindex $next 0] kind net
    set broken "an unconnected $kind after flop $flops"
    if {$kind eq "flop"} {
      incr flops
    }
  }
  if {!$ended || $flops != $length} {
    puts "chain $chain from $scan_in: traced $flops flops ([expr {$ended ? "to $scan_out" : $broken}]), listed $length"
    set failed 1
  }
  lappend lengths $flops
}

# Spare registers stay out of the chains, each scan input on a spare tie, but for those that a metal-only
# change has put to use and joined to a chain.
set used [dict create]
if {[info exists ::env(OWN_SPARES_USED)] && $::env(OWN_SPARES_USED) ne ""} {
  set handle [open $::env(OWN_SPARES_USED)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      dict set used [string trim $line] 1
    }
  }
  close $handle
}
set spare_registers 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [$inst findITerm SI] eq "NULL"
      || [dict exists $used [$inst getName]]} {
    continue
  }
  incr spare_registers
  set net [[$inst findITerm SI] getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match $spare_prefix* [[$iterm getInst] getName]]
          && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    puts "spare register [$inst getName] has its scan input on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    set failed 1
  }
}

# Starting utilization is the floorplan's measure, standard cells and macros over the core, on the scan
# netlist before any buffer was added. Spare cells are placed by then and count, as they take rows from
# the placement.
if {![file readable $start_def]} {
  puts "starting_utilization FAIL missing $start_def"
  exit 1
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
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
      puts "starting_utilization FAIL unknown cell $master_name in $start_def"
      exit 1
    }
    if {[$master getType] eq "BLOCK" || [is_standard_cell $master]} {
      set used [expr {$used + [area_um2 $master]}]
      if {[string match "*- $spare_prefix*" $line]} {
        set spare_used [expr {$spare_used + [area_um2 $master]}]
      }
    }
  }
}
close $handle
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $target_utilization}]
set tolerance [expr {100.0 * $utilization_tolerance}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "starting_utilization %.2f %% (%.0f um2 of %.0f um2 core; spares counted, %.1f um2, %.2f %% without) target %.0f +- %.0f %% %s (%s)" \
  $utilization $used $core_area $spare_used [expr {100.0 * ($used - $spare_used) / $core_area}] $target $tolerance \
  $verdict [file tail $start_def]]
if {$verdict ne "PASS"} {
  set failed 1
}

if {[dict size $listed] != $scan_chain_count || [llength $lengths] == 0 || [tcl::mathfunc::min {*}$lengths] == 0} {
  puts "scan_chain_balance FAIL [dict size $listed] chains listed, $scan_chain_count planned"
  exit 1
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set limit [expr {100.0 * $scan_chain_tolerance}]
set verdict [expr {!$failed && $spread <= $limit ? "PASS" : "FAIL"}]
puts [format "scan_chain_balance %.2f %% (%d chains of %d to %d flops as traced; %d spare registers outside them) limit %.0f %% %s (%s)" \
  $spread [llength $lengths] $shortest $longest $spare_registers $limit $verdict [file tail $::env(OWN_DEF)]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
