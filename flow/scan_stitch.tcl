source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set_dont_use $dont_use_cells
source $rc_script

source $results_dir/columns.tcl

proc unit_zone {name} {
  foreach zone $::unit_zones {
    lassign $zone patterns first last low high
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set west [lindex [dict get $::outline_x $first] 0]
        set east [lindex [dict get $::outline_x $last] 1]
        set dbu [$::block getDbUnitsPerMicron]
        return [list [expr {round(($west + $low * ($east - $west)) * $dbu)}] [expr {round(($west + $high * ($east - $west)) * $dbu)}]]
      }
    }
  }
  return {}
}

# Each unit starts spread over its zone, and a ring bank's logic in front of its bank's pins, so that
# the placer keeps the order of the data.
set core [$block getCoreArea]
set depth [expr {round($bank_logic_depth * [$block getDbUnitsPerMicron])}]
set bank_zones [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {^(.*\.u_bank)\.} [string map {\\ {}} [$inst getName]] -> prefix
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      dict set bank_zones $prefix [list [expr {[$box xMin] - $depth}] [$box xMin]]
    } else {
      dict set bank_zones $prefix [list [$box xMax] [expr {[$box xMax] + $depth}]]
    }
  }
}
expr {srand(1)}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set zone {}
  dict for {prefix range} $bank_zones {
    if {[string first $prefix. $name] == 0} {
      set zone $range
      break
    }
  }
  if {![llength $zone]} {
    set zone [unit_zone $name]
  }
  if {![llength $zone]} {
    set zone [list [$core xMin] [$core xMax]]
  }
  lassign $zone x_low x_high
  set y_low [$core yMin]
  set y_high [$core yMax]
  $inst setLocation [expr {int($x_low + rand() * ($x_high - $x_low))}] [expr {int($y_low + rand() * ($y_high - $y_low))}]
  $inst setPlacementStatus PLACED
}
global_placement -skip_initial_place -density $placement_density

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach input [[$iterm getInst] getITerms] {
          if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"
              && ([[$input getMTerm] getName] in {A CLK})} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan flops and their domains, spare registers aside
set flops {}
set domain_x [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL" || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$domain eq ""} {
    puts "Error: scan flop [$inst getName] has no clock port"
    exit 1
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $domain $x $y]
  dict lappend domain_x $domain $x
}

# domains ranked west to east by their flops' mean position
set ranked {}
dict for {domain xs} $domain_x {
  lappend ranked [list $domain [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
}
set rank [dict create]
set index 0
foreach pair [lsort -real -index 1 $ranked] {
  dict set rank [lindex $pair 0] $index
  incr index
}
puts "scan: domains west to east [lmap pair [lsort -real -index 1 $ranked] {lindex $pair 0}]"

# First stages of synchronizers: flops of a synchronizer whose output reaches the D pin of another flop
# of the same synchronizer, directly or through a repeater.
proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[$inst findITerm Y] ne "NULL" && [input_count $inst] == 1} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[data_loads $output]
      }
    }
  }
  return $found
}

set first_stages [dict create]
foreach entry $flops {
  set inst [lindex $entry 0]
  set output [[$inst findITerm QN] getNet]
  if {![string match $synchronizer_pattern [$inst getName]] || $output eq "NULL"} {
    continue
  }
  set instance [string range [$inst getName] 0 [string last . [$inst getName]]]
  foreach other [data_loads $output] {
    if {$other ne $inst && [$other findITerm SI] ne "NULL"
        && [string range [$other getName] 0 [string last . [$other getName]]] eq $instance} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# Shift paths: the registers of the history array keep their plain flops, since their own data inputs
# shift them in both modes. A path starts at the data input that a scan flop's output drives and runs
# from flop to flop, each output driving the next data input, through the array's lockup latches
# between columns, to the flop whose output drives no further one. Each chain takes one path whole,
# right after the scan flop that enters it.
proc shift_path_element {inst} {
  return [expr {[string match $::scan_shift_path_pattern [string map {\\ {}} [$inst getName]]]
                && [$inst findITerm SI] eq "NULL" && [regexp {^(DFF|DLL)} [[$inst getMaster] getName]]}]
}

proc shift_path_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [shift_path_element [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc element_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

set path_flops 0
set path_elements 0
foreach inst [$block getInsts] {
  if {[shift_path_element $inst]} {
    incr path_elements
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr path_flops
    }
  }
}
set shift_paths [dict create]
set on_paths 0
set flops_on_paths 0
foreach entry $flops {
  set inst [lindex $entry 0]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || ![llength [shift_path_loads $output]]} {
    continue
  }
  set members {}
  set next [shift_path_loads $output]
  while {[llength $next] == 1} {
    set member [lindex $next 0]
    lappend members $member
    set output [element_output $member]
    set next [expr {$output eq "NULL" ? {} : [shift_path_loads $output]}]
    if {[llength $members] > $path_elements} {
      break
    }
  }
  if {[llength $next] > 1 || [llength $members] > $path_elements} {
    puts "Error: the shift path after [$inst getName] branches or closes on itself"
    exit 1
  }
  dict set shift_paths [$inst getName] $members
  incr on_paths [llength $members]
  foreach member $members {
    if {[string match DFF* [[$member getMaster] getName]]} {
      incr flops_on_paths
    }
  }
}
if {$on_paths != $path_elements || $flops_on_paths != $path_flops || [dict size $shift_paths] != $scan_chain_count} {
  puts "Error: [dict size $shift_paths] shift paths hold $on_paths of $path_elements flops and latches; each of $scan_chain_count chains takes one"
  exit 1
}
puts "scan: [dict size $shift_paths] shift paths of [expr {$path_flops / $scan_chain_count}] flops and [expr {($path_elements - $path_flops) / $scan_chain_count}] lockup latches each"

# Chains are lanes of equal count from south to north, each running west to east, one domain after
# another, so that each chain changes domain at most once per domain boundary. The flops that enter a
# shift path are shared out one to a lane, from south to north.
set scan_inputs [lsort -dictionary [lmap port [get_ports $scan_in_pattern] {get_full_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports $scan_out_pattern] {get_full_name $port}]]
if {[llength $scan_inputs] != $scan_chain_count || [llength $scan_outputs] != $scan_chain_count} {
  puts "Error: $scan_chain_count chains need as many scan_in and scan_out ports"
  exit 1
}
proc port_y {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set scan_inputs [lsort -command {apply {{a b} {expr {[port_y $a] - [port_y $b]}}}} $scan_inputs]
set scan_outputs [lsort -command {apply {{a b} {expr {[port_y $a] - [port_y $b]}}}} $scan_outputs]

set path_entries {}
set lane_flops {}
foreach entry $flops {
  if {[dict exists $shift_paths [[lindex $entry 0] getName]]} {
    lappend path_entries $entry
  } else {
    lappend lane_flops $entry
  }
}
set path_entries [lsort -integer -index 3 $path_entries]
set by_height [lsort -integer -index 3 $lane_flops]
set total [llength $by_height]
set lanes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set lane {}
  foreach entry [concat [lrange $by_height $first $last] [list [lindex $path_entries $chain]]] {
    lappend lane [linsert $entry end [dict get $rank [lindex $entry 1]]]
  }
  lappend lanes $lane
}

# A synchronizer flop may not come right before a lockup latch, since a first stage may feed its second
# stage alone, so each domain's run in a lane needs a flop that is not a synchronizer's to end it. A run of
# synchronizer flops alone trades one of them for another flop of its domain from the nearest lane that
# keeps one.
proc plain_flops {lane domain} {
  set found {}
  foreach entry $lane {
    if {[lindex $entry 1] eq $domain && ![string match $::synchronizer_pattern [[lindex $entry 0] getName]]
        && ![dict exists $::shift_paths [[lindex $entry 0] getName]]} {
      lappend found $entry
    }
  }
  return $found
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach domain [lsort -unique [lmap entry [lindex $lanes $chain] {lindex $entry 1}]] {
    if {[llength [plain_flops [lindex $lanes $chain] $domain]]} {
      continue
    }
    set traded 0
    for {set step 1} {$step < $scan_chain_count && !$traded} {incr step} {
      foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
        if {$other < 0 || $other >= $scan_chain_count || $traded} {
          continue
        }
        set candidates [plain_flops [lindex $lanes $other] $domain]
        if {[llength $candidates] < 2} {
          continue
        }
        set lane [lindex $lanes $chain]
        set other_lane [lindex $lanes $other]
        set given [lsearch -index 1 $lane $domain]
        set entry [lindex $lane $given]
        set nearest [lindex [lsort -integer -index 0 [lmap candidate $candidates {
          list [expr {abs([lindex $candidate 2] - [lindex $entry 2]) + abs([lindex $candidate 3] - [lindex $entry 3])}] $candidate
        }]] 0 1]
        set taken [lsearch -exact $other_lane $nearest]
        lset lanes $chain $given [lindex $other_lane $taken]
        lset lanes $other $taken $entry
        puts "scan: [[lindex $entry 0] getName] from lane $chain trades places with [[lindex $other_lane $taken 0] getName] of lane $other"
        set traded 1
      }
    }
    if {!$traded} {
      puts "Error: the $domain flops of lane $chain are all synchronizer flops, and no lane has one to trade"
      exit 1
    }
  }
}

set chains {}
foreach lane $lanes {
  set lane [lsort -integer -index 4 [lsort -integer -index 2 $lane]]
  set end [expr {[llength $lane] - 1}]
  for {set position $end} {$position > 0} {incr position -1} {
    if {![dict exists $first_stages [[lindex $lane $position 0] getName]]} {
      break
    }
  }
  if {$position != $end} {
    set lane [linsert [lreplace $lane $position $position] end [lindex $lane $position]]
  }
  lappend chains $lane
}

# stitching, with a lockup latch at each change of domain
set lockup [$db findMaster $scan_lockup_master]
set lockups 0
set report [open $results_dir/scan_chains_stitch.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [lindex $scan_inputs $chain]
  set scan_out [lindex $scan_outputs $chain]
  set previous_net [port_net $scan_in]
  set previous_domain ""
  set previous_flop ""
  set elements {}
  foreach entry [lindex $chains $chain] {
    lassign $entry inst domain
    if {$previous_flop ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$lockups]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[lrange [$previous_flop getLocation] 0 1]
      $latch setPlacementStatus PLACED
      lappend elements "lockup [string map {\\ {}} [$latch getName]] $previous_domain"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "scan_${chain}_[llength $elements]_qn"]
    lappend elements "flop [string map {\\ {}} [$inst getName]] $domain"
    set previous_domain $domain
    set previous_flop $inst
    if {[dict exists $shift_paths [$inst getName]]} {
      foreach member [dict get $shift_paths [$inst getName]] {
        set kind [expr {[string match DFF* [[$member getMaster] getName]] ? "path" : "lockup"}]
        lappend elements "$kind [string map {\\ {}} [$member getName]] $domain"
        set previous_flop $member
      }
      set previous_net [element_output $previous_flop]
    }
  }

  # The RTL ties the scan outputs low, and a tie cell goes once it drives nothing else.
  set bterm [$block findBTerm $scan_out]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[llength [$old_net getITerms]] == 1 && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $previous_net

  set length [expr {[llength [lsearch -all $elements "flop *"]] + [llength [lsearch -all $elements "path *"]]}]
  lappend lengths $length
  puts $report "chain $chain $scan_in $scan_out flops $length"
  foreach element $elements {
    puts $report "  $element"
  }
}
close $report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $scan_chain_count chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest > (1.0 + $scan_chain_tolerance) * $shortest} {
  puts "Error: chain lengths differ by more than [expr {100 * $scan_chain_tolerance}] %"
  exit 1
}

# scan enable to every SE, through a buffer tree of bounded fanout
set enable_net [port_net $scan_enable_port]
foreach entry $flops {
  [[lindex $entry 0] findITerm SE] connect $enable_net
}

proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set left [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $left / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $left] \
                 [split_loads [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

set buffer [$db findMaster $scan_buffer_master]
set level 0
set buffers 0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $scan_buffer_fanout} {
    break
  }
  set groups [expr {([llength $loads] + $scan_buffer_fanout - 1) / $scan_buffer_fanout}]
  foreach group [split_loads $loads $groups] {
    set name scan_enable_${level}_$buffers
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block ${name}_y]
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $enable_net
    incr buffers
  }
  incr level
}
puts "scan: scan_en tree of $buffers buffers in $level levels"

global_connect

write_db $results_dir/4_stitch.odb
write_def $results_dir/4_stitch.def
