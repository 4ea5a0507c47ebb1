source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Chains are stitched by place before the clock tree exists, so that neighbours in a chain often hang
# on different leaves of the tree. They are put in order here, by leaf and by clock arrival, and hold
# is repaired in shift and then in the functional mode.
read_db $results_dir/6_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results_dir/scan_reorder.rpt w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}]
}

# early and late clock arrival at a pin at the fast corner
proc clock_window {pin} {
  with_output_to_variable text [list report_arrival -scene $::fast_corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Nets of the clock tree from the clock port down to a net, through buffers and clock gates, with the
# arrival window at each net's driver and the gates on the way.
proc tree_path {net} {
  set name [$net getName]
  if {[info exists ::tree_paths($name)]} {
    return $::tree_paths($name)
  }
  set parent NULL
  set pin ""
  set ::tree_gates($name) {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set pin [get_ports [$bterm getName]]
      set ::tree_ports($name) [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
      if {[$driver findITerm ENA] ne "NULL"} {
        set ::tree_gates($name) [list $driver]
      }
    }
  }
  set ::tree_windows($name) [expr {$pin eq "" ? {} : [clock_window $pin]}]
  set path {}
  if {$parent ne "NULL"} {
    set path [tree_path $parent]
    set ::tree_gates($name) [concat $::tree_gates([$parent getName]) $::tree_gates($name)]
    set ::tree_ports($name) $::tree_ports([$parent getName])
  } elseif {![info exists ::tree_ports($name)]} {
    set ::tree_ports($name) ""
  }
  lappend path $name
  set ::tree_paths($name) $path
  return $path
}

# Scan elements that a net feeds, through buffers and inverters: {kind instance output_net inverted}.
# The repairs before this stage rebuffered some of the flops' outputs with pairs of inverters. A flop of
# a shift path is entered at its data input.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::scan_outputs} {
      lappend found [list port $bterm NULL $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst [[$inst findITerm QN] getNet] $inverted]
    } elseif {$pin eq "D" && [string match DLL* $master] && [string match $::scan_shift_path_pattern [plain [$inst getName]]]} {
      lappend found [list pathlatch $inst [[$inst findITerm Q] getNet] $inverted]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst [[$inst findITerm Q] getNet] $inverted]
    } elseif {$pin eq "D" && [$inst findITerm SI] eq "NULL" && [string match $::scan_shift_path_pattern [plain [$inst getName]]]} {
      lappend found [list path $inst [[$inst findITerm QN] getNet] $inverted]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm Y] ne "NULL"
              && [[$inst findITerm Y] getNet] ne "NULL"} {
      set more [scan_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
      if {[llength $more]} {
        lappend found {*}$more
        lappend ::scan_buffers $inst
      }
    }
  }
  return $found
}

# The scan output is reconnected at the pin furthest back from the port behind which the path feeds
# the port alone and does not invert, so that no functional load moves with it.
proc exit_attach {bterm} {
  set attach $bterm
  set net [$bterm getNet]
  set inverted 0
  while {1} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      break
    }
    set inverted [expr {$inverted ^ [string match *INV* $master]}]
    if {!$inverted} {
      set attach [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $attach
}

# chains as stitched, traced from each scan input
set scan_buffers {}
set scan_inputs [lsort -dictionary [lmap port [get_ports $scan_in_pattern] {get_full_name $port}]]
set scan_outputs [lmap port [get_ports $scan_out_pattern] {get_full_name $port}]
set chains {}
foreach scan_in $scan_inputs {
  set bterm [$block findBTerm $scan_in]
  set net [$bterm getNet]
  set elements {}
  set scan_out ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set ends [lsearch -all -inline -index 0 $loads port]
    if {[llength $ends] == 1 && [llength $loads] == 1} {
      set scan_out [[lindex $ends 0 1] getName]
      break
    }
    if {[llength $loads] != 1 || [lindex $loads 0 3]} {
      puts "Error: $scan_in meets [llength $loads] scan elements after [llength $elements], or an inverted one"
      exit 1
    }
    lassign [lindex $loads 0] kind inst net
    if {[string match $spare_prefix* [$inst getName]]} {
      puts "Error: spare register [$inst getName] is in the chain from $scan_in"
      exit 1
    }
    if {![llength $elements]} {
      set entry_net [[$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] getNet]
    }
    lappend elements [list $kind $inst]
  }
  if {$scan_out eq "" || $scan_out ni $scan_outputs || [lindex $ends 0 3]} {
    puts "Error: the chain from $scan_in reaches no scan output, or an inverted one"
    exit 1
  }
  set exit_port [$block findBTerm $scan_out]
  lappend chains [dict create scan_in $scan_in scan_out $scan_out elements $elements entry_net $entry_net \
    exit_attach [exit_attach $exit_port] entry_point [port_centre $bterm] exit_point [port_centre $exit_port]]
}
if {[llength $chains] != $scan_chain_count} {
  puts "Error: [llength $chains] chains traced, $scan_chain_count planned"
  exit 1
}

# flops and latches: clock leaf, domain, place and clock arrival. A shift path stays whole behind the
# flop that enters it, which then stands for the path in the order, up to the path's last flop.
array set path_members {}
foreach chain $chains {
  set previous ""
  set entry ""
  foreach element [dict get $chain elements] {
    lassign $element kind inst
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    set flop_leaf($name) [$leaf getName]
    set flop_domain($name) $tree_ports([lindex [tree_path $leaf] 0])
    set flop_place($name) [centre $inst]
    set odb_name([plain $name]) $name
    if {$kind in {path pathlatch}} {
      if {$entry eq ""} {
        set entry $previous
        set path_members($entry) {}
      }
      lappend path_members($entry) [list $kind $name]
      set previous $name
      continue
    }
    if {$entry ne ""} {
      set path_end [lindex $path_members($entry) end 1]
      set flop_window($path_end) [clock_window [get_pins $path_end/CLK]]
      set entry ""
    }
    if {$kind eq "flop"} {
      set flop_window($name) [clock_window [get_pins $name/CLK]]
      if {$previous ne ""} {
        set launch_of($name) $previous
      }
      set previous $name
    } else {
      set previous ""
    }
  }
  if {$entry ne ""} {
    set path_end [lindex $path_members($entry) end 1]
    set flop_window($path_end) [clock_window [get_pins $path_end/CLK]]
  }
}
puts $report "shift paths [array size path_members] of [lsort -unique [lmap {entry members} [array get path_members] {llength [lsearch -all -index 0 $members path]}]] flops"
proc scan_length {elements} {
  return [expr {[llength [lsearch -all -index 0 $elements flop]] + [llength [lsearch -all -index 0 $elements path]]}]
}

# Hop from flop a to flop b: the clock skew that its hold must cover, late capture against early
# launch less the part of the tree that both share.
proc hop_skew {a b} {
  set path_a $::tree_paths($::flop_leaf($a))
  set path_b $::tree_paths($::flop_leaf($b))
  set common ""
  foreach net_a $path_a net_b $path_b {
    if {$net_a ne $net_b} {
      break
    }
    set common $net_a
  }
  set shared 0.0
  if {$common ne "" && [llength $::tree_windows($common)] == 2} {
    lassign $::tree_windows($common) early late
    set shared [expr {$late - $early}]
  }
  return [expr {[lindex $::flop_window($b) 1] - [lindex $::flop_window($a) 0] - $shared}]
}

proc chain_order {chain} {
  set order {}
  foreach element [dict get $chain elements] {
    lappend order [[lindex $element 1] getName]
  }
  return $order
}

proc scan_wire {} {
  set total 0.0
  foreach chain $::chains {
    set order [chain_order $chain]
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      set total [expr {$total + [microns $::flop_place($a) $::flop_place($b)]}]
    }
  }
  return $total
}

# hold at the fast corner: every endpoint, and the hops of the chains alone
proc hold_summary {label} {
  set counts [dict create all 0 scan 0]
  set worsts [dict create all 0.0 scan 0.0]
  set totals [dict create all 0.0 scan 0.0]
  foreach path [find_timing_paths -path_delay min -scene $::fast_corner -slack_max 0 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set kinds all
    if {![get_property $end is_port]} {
      set pin [get_name [get_property $end liberty_port]]
      set master [get_property [get_property $end instance] ref_name]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend kinds scan
      }
    }
    foreach kind $kinds {
      dict incr counts $kind
      dict set worsts $kind [expr {min([dict get $worsts $kind], $slack)}]
      dict set totals $kind [expr {[dict get $totals $kind] + $slack}]
    }
  }
  foreach kind {all scan} {
    puts $::report [format "%s hold_%s %s endpoints %d worst_ps %.1f tns_ps %.1f" $label $::fast_corner \
      [expr {$kind eq "all" ? "all" : "scan_hops"}] [dict get $counts $kind] [dict get $worsts $kind] [dict get $totals $kind]]
  }
}

hold_summary "stitched"
puts $report [format "stitched scan_wire_um %.0f" [scan_wire]]

proc write_chains {file} {
  set handle [open $file w]
  set index 0
  foreach chain $::chains {
    set elements [dict get $chain elements]
    puts $handle "chain $index [dict get $chain scan_in] [dict get $chain scan_out] flops [scan_length $elements]"
    foreach element $elements {
      lassign $element kind inst
      set name [$inst getName]
      if {$kind in {flop path}} {
        set domain $::flop_domain($name)
        puts $handle "  $kind [plain $name] $domain"
      } elseif {$kind eq "pathlatch"} {
        puts $handle "  lockup [plain $name] $::flop_domain($name)"
      } else {
        puts $handle "  lockup [plain $name] $domain"
      }
    }
    incr index
  }
  close $handle
}
write_chains $results_dir/scan_chains_traced.txt

# The hold that a hop has before its skew is measured on the chains as stitched: a short hop has the
# lower twentieth of it, and each micron of a long hop adds wire delay at the lower tenth of the rates
# seen.
set si_pins {}
foreach name [array names launch_of] {
  lappend si_pins [get_pins $name/SI]
}
set short_margins {}
set long_hops {}
foreach path [find_timing_paths -to $si_pins -path_delay min -scene $fast_corner -group_path_count 1000000 \
                -endpoint_path_count 1] {
  set capture $odb_name([get_name [get_property [get_property $path endpoint] instance]])
  set launch $launch_of($capture)
  set distance [microns $flop_place($launch) $flop_place($capture)]
  set margin [expr {[get_property $path slack] + [hop_skew $launch $capture]}]
  if {$distance < 5} {
    lappend short_margins $margin
  } elseif {$distance >= 10} {
    lappend long_hops [list $margin $distance]
  }
}
set hop_margin [lindex [lsort -real $short_margins] [expr {[llength $short_margins] / 20}]]
set rates [lsort -real [lmap hop $long_hops {expr {([lindex $hop 0] - $hop_margin) / [lindex $hop 1]}}]]
set hop_rate [expr {[llength $rates] ? max(0.0, [lindex $rates [expr {[llength $rates] / 10}]]) : 0.0}]
puts $report [format "hop hold before skew %.1f ps plus %.2f ps per um, from %d short and %d long hops" \
  $hop_margin $hop_rate [llength $short_margins] [llength $long_hops]]

# Flops that reset sets to a known value. With scan_en low and the reset ports active, a flop whose D
# is constant and whose clock gates are open takes that value at the next edge, so its QN is held at
# the inverse for the next step, until no flop changes.
set scan_flops {}
foreach chain $chains {
  foreach element [dict get $chain elements] {
    if {[lindex $element 0] eq "flop"} {
      lappend scan_flops [[lindex $element 1] getName]
    }
  }
}
set reset_ports [get_ports $reset_pattern]
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis $reset_level $reset_ports
set reset_step [dict create]
set held_pins {}
for {set step 1} {1} {incr step} {
  set high {}
  set low {}
  foreach name $scan_flops {
    if {[dict exists $reset_step $name]} {
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins $name/D]]
    if {$value ni {0 1}} {
      continue
    }
    set open 1
    foreach gate $tree_gates($flop_leaf($name)) {
      if {[sta::pin_sim_logic_value [get_pins [$gate getName]/ENA]] ne "1"
          && [sta::pin_sim_logic_value [get_pins [$gate getName]/SE]] ne "1"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    dict set reset_step $name $step
    set reset_value($name) $value
    if {$value} {
      lappend low [get_pins $name/QN]
    } else {
      lappend high [get_pins $name/QN]
    }
  }
  if {![llength $high] && ![llength $low]} {
    break
  }
  foreach {level pins} [list 1 $high 0 $low] {
    if {[llength $pins]} {
      set_case_analysis $level $pins
      lappend held_pins {*}$pins
    }
  }
}
unset_case_analysis $held_pins
unset_case_analysis $reset_ports
puts $report "reset flops [dict size $reset_step] of [llength $scan_flops] in [expr {$step - 1}] steps"

# Each chain ends on a reset flop of its last domain, no synchronizer. The one is taken whose D input
# and clock gates see the fewest flops that reset leaves unknown, then the earliest, then the nearest
# to the scan output. The cone is read with reset inactive and scan_en low.
proc end_rank {name exit} {
  set targets [list [get_pins $name/D]]
  foreach gate $::tree_gates($::flop_leaf($name)) {
    lappend targets [get_pins [$gate getName]/ENA]
  }
  set unknown 0
  foreach pin [get_fanin -to $targets -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set source [get_name [get_property $pin instance]]
    if {![info exists ::odb_name($source)] || ![dict exists $::reset_step $::odb_name($source)]} {
      incr unknown
    }
  }
  return [list $name $unknown [dict get $::reset_step $name] [microns $::flop_place($name) $exit]]
}

proc best_end {ranked} {
  return [lindex [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $ranked]]] 0]
}

proc may_end {name} {
  return [expr {[dict exists $::reset_step $name] && ![string match $::synchronizer_pattern [plain $name]]}]
}

set chain_ends {}
set last_domains {}
foreach chain $chains {
  set last_domain {}
  foreach element [lreverse [dict get $chain elements]] {
    if {[lindex $element 0] ne "flop"} {
      break
    }
    lappend last_domain [[lindex $element 1] getName]
  }
  lappend last_domains $last_domain
  set ranked {}
  foreach name $last_domain {
    if {[may_end $name]} {
      lappend ranked [end_rank $name [dict get $chain exit_point]]
    }
  }
  lappend chain_ends [expr {[llength $ranked] ? [best_end $ranked] : {}}]
}

# A chain whose last domain holds no reset flop trades one flop of it for a reset flop of the same
# domain in another chain, the best by the same rule, so that both chains keep their length.
set taken [lmap end $chain_ends {lindex $end 0}]
for {set index 0} {$index < [llength $chains]} {incr index} {
  if {[llength [lindex $chain_ends $index]]} {
    continue
  }
  set chain [lindex $chains $index]
  set last_domain [lindex $last_domains $index]
  set domain $flop_domain([lindex $last_domain 0])
  set ranked {}
  set owner [dict create]
  for {set other 0} {$other < [llength $chains]} {incr other} {
    if {$other == $index} {
      continue
    }
    foreach element [dict get [lindex $chains $other] elements] {
      set name [[lindex $element 1] getName]
      if {[lindex $element 0] eq "flop" && $flop_domain($name) eq $domain && [may_end $name] && $name ni $taken} {
        lappend ranked [end_rank $name [dict get $chain exit_point]]
        dict set owner $name $other
      }
    }
  }
  if {![llength $ranked]} {
    puts "Error: no reset flop of $domain can end the chain from [dict get $chain scan_in]"
    exit 1
  }
  set end [best_end $ranked]
  set donor [lindex $end 0]
  set given [lindex [lsort -real -index 1 [lmap name $last_domain {list $name [microns $flop_place($name) $flop_place($donor)]}]] 0 0]
  set other [dict get $owner $donor]
  foreach {chain_index from to} [list $index $given $donor $other $donor $given] {
    set elements [dict get [lindex $chains $chain_index] elements]
    set position [lsearch -exact -index 1 $elements [$block findInst $from]]
    lset chains $chain_index [dict replace [lindex $chains $chain_index] elements \
      [lreplace $elements $position $position [list flop [$block findInst $to]]]]
  }
  lset chain_ends $index $end
  lappend taken $donor
  puts $report "chain [dict get $chain scan_in] trades [plain $given] for [plain $donor] of the chain from [dict get [lindex $chains $other] scan_in]"
}
set_case_analysis 1 [get_ports $scan_enable_port]

# A hop is priced in microns of wire: its length, and where its hold falls short of the repair's
# margin, a hold cell worth scan_hold_cell_wire and scan_hold_wire_per_ps for each picosecond missing.
proc hop_price {a b} {
  if {$a < 0 || $b < 0} {
    return 0.0
  }
  if {[info exists ::price_cache($a,$b)]} {
    return $::price_cache($a,$b)
  }
  set from $::group_last($a)
  set to $::group_first($b)
  set distance [microns $::flop_place($from) $::flop_place($to)]
  set missing [expr {[hop_skew $from $to] + $::hold_margin - $::hop_margin - $::hop_rate * $distance}]
  set price $distance
  if {$missing > 0} {
    set price [expr {$price + $::scan_hold_cell_wire + $::scan_hold_wire_per_ps * $missing}]
  }
  set ::price_cache($a,$b) $price
  return $price
}

# One domain of a chain: flops of one clock leaf stay together, and the leaves start in order of place
# along the longer side, from the end nearest the entry. Each leaf then moves to the place within
# scan_reorder_reach leaves that prices the chain lowest, until no move helps; hops from a later leaf
# to an earlier one need no hold cell, so they price low. A last flop, if given, stays last.
proc order_domain {flops entry last} {
  set xs [lmap name $flops {lindex $::flop_place($name) 0}]
  set ys [lmap name $flops {lindex $::flop_place($name) 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sign [expr {abs([lindex $entry $axis] - $low) <= abs([lindex $entry $axis] - $high) ? 1 : -1}]

  set leaves [dict create]
  foreach name $flops {
    set leaf [expr {[info exists ::path_members($name)] ? "path $name" : $::flop_leaf($name)}]
    dict lappend leaves $leaf [list $name [expr {$sign * [lindex $::flop_place($name) $axis]}]]
  }
  array unset ::group_first
  array unset ::group_last
  array unset ::price_cache
  set members [dict create]
  set starts {}
  set last_group -1
  set group 0
  dict for {leaf list} $leaves {
    set names [lmap item [lsort -real -index 1 $list] {lindex $item 0}]
    if {$last in $names} {
      set names [concat [lsearch -all -inline -exact -not $names $last] [list $last]]
      set last_group $group
    } else {
      set along [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 1}]] / double([llength $list])}]
      set across [expr {[tcl::mathop::+ {*}[lmap name $names {lindex $::flop_place($name) [expr {1 - $axis}]}]] \
                        / double([llength $names])}]
      lappend starts [list $group $along $across]
    }
    dict set members $group $names
    incr group
  }

  # With a last flop short of the far end, the leaves beyond it go out on one side of the domain and
  # come back on the other, so that the chain reaches that flop without a long hop back.
  set order [lmap item [lsort -real -index 1 $starts] {lindex $item 0}]
  if {$last_group >= 0} {
    set turn [expr {$sign * [lindex $::flop_place($last) $axis]}]
    set order {}
    set far {}
    foreach item [lsort -real -index 1 $starts] {
      if {[lindex $item 1] <= $turn} {
        lappend order [lindex $item 0]
      } else {
        lappend far $item
      }
    }
    if {[llength $far]} {
      set sides [lsort -real [lmap item $far {lindex $item 2}]]
      set middle [lindex $sides [expr {[llength $sides] / 2}]]
      set back {}
      foreach item $far {
        if {[lindex $item 2] < $middle} {
          lappend order [lindex $item 0]
        } else {
          set back [linsert $back 0 [lindex $item 0]]
          dict set members [lindex $item 0] [lreverse [dict get $members [lindex $item 0]]]
        }
      }
      lappend order {*}$back
    }
    lappend order $last_group
  }
  foreach group $order {
    set ::group_first($group) [lindex [dict get $members $group] 0]
    set ::group_last($group) [lindex [dict get $members $group] end]
    if {[info exists ::path_members($::group_last($group))]} {
      set ::group_last($group) [lindex $::path_members($::group_last($group)) end 1]
    }
  }

  set count [llength $order]
  set movable [expr {$last_group >= 0 ? $count - 1 : $count}]
  set moved 1
  while {$moved} {
    set moved 0
    for {set index 0} {$index < $movable} {incr index} {
      set group [lindex $order $index]
      set before [expr {$index > 0 ? [lindex $order [expr {$index - 1}]] : -1}]
      set after [expr {$index + 1 < $count ? [lindex $order [expr {$index + 1}]] : -1}]
      set removal [expr {[hop_price $before $group] + [hop_price $group $after] - [hop_price $before $after]}]
      set best -1e-6
      set best_place -1
      set first [expr {max(0, $index - $::scan_reorder_reach)}]
      set final [expr {min($movable, $index + $::scan_reorder_reach + 1)}]
      for {set place $first} {$place <= $final} {incr place} {
        if {$place == $index || $place == $index + 1} {
          continue
        }
        set a [expr {$place > 0 ? [lindex $order [expr {$place - 1}]] : -1}]
        set b [expr {$place < $count ? [lindex $order $place] : -1}]
        set change [expr {[hop_price $a $group] + [hop_price $group $b] - [hop_price $a $b] - $removal}]
        if {$change < $best} {
          set best $change
          set best_place $place
        }
      }
      if {$best_place >= 0} {
        set order [lreplace $order $index $index]
        if {$best_place > $index} {
          incr best_place -1
        }
        set order [linsert $order $best_place $group]
        set moved 1
      }
    }
  }
  return [concat {*}[lmap group $order {dict get $members $group}]]
}

# new order of each chain, domain by domain, with the lockup latches where they stood
set ordered_chains {}
foreach chain $chains end $chain_ends {
  set entry [dict get $chain entry_point]
  set domain_flops {}
  set elements {}
  foreach element [concat [dict get $chain elements] [list {end {}}]] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      lappend domain_flops [$inst getName]
      continue
    }
    if {$kind in {path pathlatch}} {
      continue
    }
    set ordered [order_domain $domain_flops $entry [expr {$kind eq "end" ? [lindex $end 0] : ""}]]

    # A synchronizer's first stage may feed its second stage alone, so no synchronizer flop comes right
    # before a lockup latch.
    if {$kind eq "latch"} {
      set position [expr {[llength $ordered] - 1}]
      while {$position > 0 && [string match $::synchronizer_pattern [plain [lindex $ordered $position]]]} {
        incr position -1
      }
      set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
    }
    foreach name $ordered {
      lappend elements [list flop [$block findInst $name]]
      if {[info exists path_members($name)]} {
        foreach member $path_members($name) {
          lappend elements [list [lindex $member 0] [$block findInst [lindex $member 1]]]
        }
      }
    }
    set exit [lindex $ordered end]
    if {[info exists path_members($exit)]} {
      set exit [lindex $path_members($exit) end 1]
    }
    set entry $flop_place($exit)
    set domain_flops {}
    if {$kind eq "latch"} {
      lappend elements $element
    }
  }
  lappend ordered_chains [dict replace $chain elements $elements]
}

# rewiring: each scan input to the output of the element before it, and each lockup latch to the
# clock leaf of the flop before it
foreach chain $chains {
  foreach element [dict get $chain elements] {
    lassign $element kind inst
    if {$kind ni {path pathlatch}} {
      [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]] disconnect
    }
  }
}
set chains $ordered_chains
foreach chain $chains {
  set net [dict get $chain entry_net]
  foreach element [dict get $chain elements] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set previous $inst
      continue
    }
    if {$kind eq "path"} {
      set net [[$inst findITerm QN] getNet]
      set previous $inst
      continue
    }
    if {$kind eq "pathlatch"} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    [$inst findITerm D] connect $net
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$previous findITerm CLK] getNet]
    $inst setLocation {*}[lrange [$previous getLocation] 0 1]
    $inst setPlacementStatus PLACED
    set net [[$inst findITerm Q] getNet]
  }

  # The buffer before the scan output moves beside the last flop, which then drives no long wire. A
  # port buffer is kept from repairs, so it is released for the move alone.
  set attach [dict get $chain exit_attach]
  if {[string match *ITerm $attach]} {
    set buffer [$attach getInst]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $attach disconnect
    $attach connect $net
    $buffer setLocation {*}[lrange [$previous getLocation] 0 1]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch $kept
  } else {
    $attach disconnect
    $attach connect $net
  }
}

# buffers and inverters that fed scan inputs alone now drive nothing
set removed_buffers 0
set left [lsort -unique $scan_buffers]
set removed 1
while {$removed} {
  set removed 0
  foreach inst $left {
    set output [[$inst findITerm Y] getNet]
    if {![$inst isDoNotTouch] && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
      set left [lsearch -all -inline -exact -not $left $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed_buffers
      set removed 1
    }
  }
}
puts $report "buffers removed from scan inputs $removed_buffers"

detailed_placement
foreach chain $chains {
  foreach element [dict get $chain elements] {
    lassign $element kind inst
    set flop_place([$inst getName]) [centre $inst]
  }
}
estimate_parasitics -placement
hold_summary "reordered"
puts $report [format "reordered scan_wire_um %.0f" [scan_wire]]

# chain ends and lengths
set lengths {}
set index 0
foreach chain $chains end $chain_ends {
  lassign $end name unknown step
  set length [scan_length [dict get $chain elements]]
  lappend lengths $length
  puts $report [format "chain %d %s %s flops %d ends %s reset_value %d step %d unknown_sources %d" $index \
    [dict get $chain scan_in] [dict get $chain scan_out] $length [plain $name] $reset_value($name) $step $unknown]
  incr index
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report "chains $scan_chain_count of $shortest to $longest flops"
if {$longest > (1.0 + $scan_chain_tolerance) * $shortest} {
  puts "Error: chain lengths differ by more than [expr {100 * $scan_chain_tolerance}] %"
  exit 1
}
write_chains $results_dir/scan_chains.txt

# Shift hold is repaired at the fast corner on the ends that miss the margin alone. By default the
# repair also pads ends that meet it narrowly, which after the new order are most of the hops.
set cells_before [lsort [instance_names]]
repair_hold_outside_shift_paths $hold_margin
set shift_cells {}
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    lappend shift_cells $name
  }
}
estimate_parasitics -placement
hold_summary "repaired"

# Functional hold, on hops that the functional constraints time too: the mode's constraints replace
# those of shift. The lockup latches launch on the falling edge of a divided clock, which meets a
# rising edge of the core clock in this mode but not in shift.
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_before [lsort [instance_names]]
repair_hold_outside_shift_paths $hold_margin
set functional_added {}
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    lappend functional_added $name
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts $report "functional"
write_timing_report $report [lindex $timing_corners 0] $fast_corner

# hold cells of both modes
set functional_cells {}
set handle [open $results_dir/hold_cells_cts.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findInst $name] ne "NULL"} {
    lappend functional_cells $name
  }
}
close $handle
set cell_area [standard_cell_area]
foreach {mode cells} [list functional_tree $functional_cells functional_here $functional_added shift $shift_cells] {
  set area [instance_area $cells]
  puts $report [format "hold_cells %s %d area_um2 %.1f share_pct %.2f" $mode [llength $cells] $area [expr {100 * $area / $cell_area}]]
}
set cells [concat $functional_cells $functional_added $shift_cells]
set area [instance_area $cells]
puts $report [format "hold_cells all %d area_um2 %.1f standard_cell_area_um2 %.1f share_pct %.2f" \
  [llength $cells] $area $cell_area [expr {100 * $area / $cell_area}]]
close $report

foreach {file cells} [list hold_cells_shift.txt $shift_cells hold_cells_reorder.txt $functional_added] {
  set handle [open $results_dir/$file w]
  puts $handle [join $cells \n]
  close $handle
}

write_db $results_dir/6_1_reorder.odb
write_def $results_dir/6_1_reorder.def
