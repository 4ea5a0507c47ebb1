source [file join [file dirname [info script]] .. flow load_corner.tcl]

set top $::env(FLOW_TOP)
set netlist $::env(READ_BACK_NETLIST)
set view $::env(READ_BACK_VIEW)
set table $::env(READ_BACK_TABLE)
set faults 0

# ports of the hand-off netlist, as its module declares them
proc netlist_ports {netlist} {
  set ports {}
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $handle
  if {![llength $ports]} {
    error "no ports in $netlist"
  }
  return $ports
}

# The netlist with the corner's SPEF, where every net that drives a load must be annotated, or the
# block as one cell of its Liberty view and LEF in a wrapper with the same ports.
if {$view eq "netlist"} {
  read_verilog $netlist
  link_design $top
  read_spef $::env(READ_BACK_SPEF)
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "report_parasitic_annotation not understood:\n$report"
  }

  # A driver whose net has no load needs no parasitics: the router leaves such a net without wires.
  set missing {}
  set dangling 0
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin_error port [get_ports $name]]
    }
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which is no pin"
    }
    set net [$pin net]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  if {[llength $missing] + $dangling != $unannotated + $partial} {
    error "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers and lists [expr {[llength $missing] + $dangling}]"
  }
  puts "annotation [file tail $::env(READ_BACK_SPEF)] drivers_without_parasitics [llength $missing] without_load $dangling"
  foreach name $missing {
    puts "read_back FAIL [file tail $::env(READ_BACK_SPEF)] has no parasitics for the net driven by $name (read for [file tail $::env(READ_BACK_SDC)])"
    incr faults
  }
} else {
  read_lef $::env(READ_BACK_LEF)
  read_liberty $::env(READ_BACK_LIB)
  set wrapper $::env(READ_BACK_WORK)/${top}_wrapper.v
  set handle [open $wrapper w]
  set ports [netlist_ports $netlist]
  puts $handle "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $handle "  $top block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${top}_wrapper
}

# The committed constraints choose their reference register once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(READ_BACK_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack at each port, in the libraries' unit (ps), and whether its worst late path
# ends on a set_max_delay; clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc slack_ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}
proc late_bound {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [expr {[[lindex $ends 0] is_path_delay] ? "max_delay" : "clock"}]
}
set handle [open $table w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $handle [join [list $name [get_property $port direction] [slack_ps [get_property $port slack_max]] \
    [slack_ps [get_property $port slack_min]] [late_bound $port]] \t]
}
close $handle
puts "ports [llength [concat [all_inputs] [all_outputs]]] written to [file tail $table]"
exit [expr {$faults ? 1 : 0}]
