source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# Release 1.3 on release 1.2's routed database: the requantizer rounds half to even. A new register keeps
# the low byte of the low partial product's zero test, whose byte the 1.2 netlist no longer holds, and a
# tie clears bit 0 of the quotient's input.
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

set block [ord::get_db_block]
set report [open $results_dir/eco.rpt w]

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc register_output {name} {
  return [pin_net [start_inst "$name\$_DFF_P_"] QN]
}

# taps
set unit u_fir.u_requantizer
set quotient_bit [start_inst "$unit.quotient\[0\]\$_DFF_P_"]
set rounded_bit [pin_net $quotient_bit D]
set pipe_clock [pin_net $quotient_bit CLK]

# The operand is the MAC sum that select_q picks, formed in one cell a bit ahead of the multiplier.
set operand {}
for {set bit 0} {$bit < 8} {incr bit} {
  set sum_i [register_output "u_fir.u_mac.sum_i\[$bit\]"]
  set sum_q [register_output "u_fir.u_mac.sum_q\[$bit\]"]
  set found {}
  foreach iterm [$sum_q getITerms] {
    set inst [$iterm getInst]
    if {![string match "$unit.*" [$inst getName]] || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$sum_i getITerms] {
      if {[$other getInst] eq $inst} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1 || ![string match OAI22* [[[lindex $found 0] getMaster] getName]]} {
    fail "no single operand select for bit $bit"
  }
  set select [lindex $found 0]
  if {[pin_net $select A2] ne $sum_q || [pin_net $select B2] ne $sum_i} {
    fail "operand select [$select getName] is wired unlike the others"
  }
  lappend operand [pin_net $select Y]
}

set scale_inverted {}
set low_inverted {}
set high_inverted {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend scale_inverted [register_output "u_fir.u_scale_table.scale\[$bit\]"]
  lappend low_inverted [register_output "$unit.product_low\[[expr {$bit + 8}]\]"]
  lappend high_inverted [register_output "$unit.product_high\[$bit\]"]
}

# The new register follows product_low[15] in its scan chain.
set chain_before "$unit.product_low\[15\]\$_DFF_P_"
set chains_in [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set position [lsearch -exact $chain_lines "  flop $chain_before core_clk"]
if {$position < 0 || ![regexp {^  flop (\S+) core_clk$} [lindex $chain_lines $position+1] -> chain_after]} {
  fail "no scan successor of $chain_before in the core domain"
}
set scan_before [start_inst $chain_before]
set scan_after [start_inst $chain_after]
set scan_in_net [pin_net $scan_after SI]
set scan_enable [pin_net $scan_before SE]

# Routes of the nets that the edits touch are renewed at the end of the session; every other wire stays.
global_route -start_incremental

# cells and nets
set new_insts {}
set touched_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block "$::unit.round_even_${name}_net"]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  lappend ::touched_nets $net
  return $net
}

proc new_cell {name master connections} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    fail "instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {[lsearch -exact $::touched_nets $net] < 0} {
      lappend ::touched_nets $net
    }
  }
  lappend ::new_insts $inst
  return $inst
}

proc gate {name master args} {
  set output [new_net $name]
  new_cell "$::unit.round_even_$name" $master [concat $args [list Y $output]]
  return $output
}

# low byte of operand x scale[7:0] is zero: trailing zeros of the two add up to 8 or more
set operand_zero {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend operand_zero [gate operand_inverted_$bit INVx1_ASAP7_75t_L A [lindex $operand $bit]]
}
set operand_prefix [dict create 1 [lindex $operand_zero 0]]
set scale_prefix [dict create 1 [lindex $scale_inverted 0]]
for {set bits 2} {$bits <= 8} {incr bits} {
  dict set operand_prefix $bits [gate operand_zero_$bits AND2x2_ASAP7_75t_L \
    A [dict get $operand_prefix [expr {$bits - 1}]] B [lindex $operand_zero $bits-1]]
  dict set scale_prefix $bits [gate scale_zero_$bits AND2x2_ASAP7_75t_L \
    A [dict get $scale_prefix [expr {$bits - 1}]] B [lindex $scale_inverted $bits-1]]
}
set pairs {}
foreach {first second} {1 2 3 4 5 6} {
  lappend pairs [gate pairs_$first$second AOI22xp5_ASAP7_75t_L \
    A1 [dict get $operand_prefix $first] A2 [dict get $scale_prefix [expr {8 - $first}]] \
    B1 [dict get $operand_prefix $second] B2 [dict get $scale_prefix [expr {8 - $second}]]]
}
lappend pairs [gate pairs_78 AOI211xp5_ASAP7_75t_L A1 [dict get $operand_prefix 7] A2 [dict get $scale_prefix 1] \
  B [dict get $operand_prefix 8] C [dict get $scale_prefix 8]]
set low_zero [gate low_byte_zero NAND4xp25_ASAP7_75t_L A [lindex $pairs 0] B [lindex $pairs 1] \
  C [lindex $pairs 2] D [lindex $pairs 3]]

# the register, in the scan chain after product_low[15]
set flag_inverted [new_net low_byte_zero_inverted]
[$scan_after findITerm SI] disconnect
[$scan_after findITerm SI] connect $flag_inverted
lappend touched_nets $scan_in_net $pipe_clock $scan_enable
set flag [new_cell "$unit.low_byte_zero\$_DFF_P_" SDFHx1_ASAP7_75t_L \
  [list CLK $pipe_clock D $low_zero SE $scan_enable SI $scan_in_net QN $flag_inverted]]

# Bits 15:8 of the sum are product_low[15:8] + product_high[7:0] with no carry in, and equal 0x80 where
# each bit's sum equals the carry that the bits below must give it.
set equal [list [gate byte_equal_0 XNOR2xp5_ASAP7_75t_L A [lindex $low_inverted 0] B [lindex $high_inverted 0]]]
for {set bit 1} {$bit < 8} {incr bit} {
  set below [expr {$bit - 1}]
  set carry [gate carry_$below NAND2xp5_ASAP7_75t_L A [lindex $low_inverted $below] B [lindex $high_inverted $below]]
  set half_sum [gate half_sum_$bit XOR2xp5_ASAP7_75t_L A [lindex $low_inverted $bit] B [lindex $high_inverted $bit]]
  set compare [expr {$bit < 7 ? "XNOR2xp5_ASAP7_75t_L" : "XOR2xp5_ASAP7_75t_L"}]
  lappend equal [gate byte_equal_$bit $compare A $half_sum B $carry]
}
set low_half [gate byte_low_half NAND4xp25_ASAP7_75t_L A [lindex $equal 0] B [lindex $equal 1] \
  C [lindex $equal 2] D [lindex $equal 3]]
set high_half [gate byte_high_half NAND4xp25_ASAP7_75t_L A [lindex $equal 4] B [lindex $equal 5] \
  C [lindex $equal 6] D [lindex $equal 7]]
set not_tie [gate not_tie OR3x1_ASAP7_75t_L A $flag_inverted B $low_half C $high_half]

# bit 0 of the quotient's input
[$quotient_bit findITerm D] disconnect
lappend touched_nets $rounded_bit
set even_bit [gate even_bit AND2x2_ASAP7_75t_L A $rounded_bit B $not_tie]
[$quotient_bit findITerm D] connect $even_bit

puts $report "new cells [llength $new_insts]"
foreach inst $new_insts {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}

# placement
# Each new cell starts at the centre of the start cells that it reads or drives, and the legalizer then
# moves the new cells alone, into sites that fill cells give up within a window around the requantizer.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set start_neighbours {}
foreach inst $new_insts {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $pipe_clock || $net eq $scan_enable} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $new_insts $other_inst] < 0 && [lsearch -exact $neighbours $other_inst] < 0} {
        lappend neighbours $other_inst
      }
    }
  }
  dict set start_neighbours $inst $neighbours
}
set placed [lmap inst $new_insts {expr {[llength [dict get $start_neighbours $inst]] ? $inst : [continue]}}]
foreach inst $placed {
  $inst setLocation {*}[centre [dict get $start_neighbours $inst]]
}
foreach inst $new_insts {
  if {[lsearch -exact $placed $inst] < 0} {
    set linked {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[lsearch -exact $placed [$other getInst]] >= 0} {
          lappend linked [$other getInst]
        }
      }
    }
    if {![llength $linked]} {
      fail "[$inst getName] has no placed neighbour"
    }
    $inst setLocation {*}[centre $linked]
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

set window_margin [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set x_low [expr {min($x_low, $x - $window_margin)}]
  set y_low [expr {min($y_low, $y - $window_margin)}]
  set x_high [expr {max($x_high, $x + $window_margin)}]
  set y_high [expr {max($y_high, $y + $window_margin)}]
}
puts $report [format "window %.2f %.2f %.2f %.2f um" {*}[lmap value [list $x_low $y_low $x_high $y_high] \
  {expr {double($value) / [$block getDbUnitsPerMicron]}}]]

set fill_masters {}
foreach cell $filler_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL] [regsub {_L$} $cell _R]
}
set window_fill {}
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 && [$box xMax] > $x_low && [$box xMin] < $x_high \
      && [$box yMax] > $y_low && [$box yMin] < $y_high} {
    lappend window_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set start_status $inst [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
proc legalize_new_cells {} {
  dict for {inst status} $::start_status {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $::start_status {
    $inst setPlacementStatus $status
  }
}
legalize_new_cells

# first routes
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Hold of the changed cone at the fast corner, estimated on the global routes: an end short of the margin
# gets a delay cell in front of it, and the check is repeated.
set ends [list [$flag findITerm D] [$flag findITerm SI] [$quotient_bit findITerm D] [$scan_after findITerm SI]]
proc end_slack {iterm corner delay} {
  set path [lindex [find_timing_paths -to [get_pins [$iterm getName /]] -path_delay $delay -corner $corner] 0]
  return [get_property $path slack]
}
# The margin covers the step from global routes to the sign-off's extraction, which read scan hops up to
# 8 ps better in the flow's own extraction than in its own (run r21).
set cone_hold_margin 16
set cone_delay_cell HB1xp67_ASAP7_75t_L
set delay_cells {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set short {}
  foreach iterm $ends {
    if {[end_slack $iterm $fast_corner min] < $cone_hold_margin} {
      lappend short $iterm
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach iterm $short {
    set load [$iterm getInst]
    set delayed [new_net delay_${pass}_[llength $delay_cells]]
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $delayed
    set cell [new_cell "$unit.round_even_delay_${pass}_[llength $delay_cells]" $cone_delay_cell [list A $source Y $delayed]]
    $cell setLocation {*}[$load getLocation]
    $cell setPlacementStatus PLACED
    lappend delay_cells $cell
    puts $report "pass $pass: $cone_delay_cell [$cell getName] before [$iterm getName /]"
  }
  legalize_new_cells
  global_route -end_incremental
}
foreach corner $timing_corners {
  foreach iterm $ends {
    puts $report [format "global routes %s %s setup %.1f ps hold %.1f ps" $corner [$iterm getName /] \
      [end_slack $iterm $corner max] [end_slack $iterm $corner min]]
  }
}

# Fill cells that no new cell overlaps go back as they were, and the rest of the gaps take new fill.
set removed_fill {}
foreach fill $window_fill {
  lassign $fill name master x y orient status
  set lib_master [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$lib_master getWidth]}]
  set y_end [expr {$y + [$lib_master getHeight]}]
  set overlap 0
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x_end && [$box yMax] > $y && [$box yMin] < $y_end} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts $report "fill cells in the window [llength $window_fill], given up [llength $removed_fill]"
foreach name $removed_fill {
  puts $report "  removed $name"
}

# detailed routes
set_thread_count $route_thread_count
detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set_thread_count $thread_count
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose
puts $report "wiring_faults [check_wiring]"

set markers 0
if {[file exists $results_dir/eco_drc.rpt]} {
  set handle [open $results_dir/eco_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
set added_fill [lmap inst [$block getInsts] {expr {[string match ECO_FILL_* [$inst getName]] ? [$inst getName] : [continue]}}]
puts $report "drc_markers $markers"
puts $report "fill cells added [llength $added_fill]"
puts $report "touched nets [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "  [$net getName]"
}

# scan chain order with the new register
set chains_out [open $results_dir/scan_chains.txt w]
set chain_header -1
for {set line 0} {$line < [llength $chain_lines]} {incr line} {
  if {[string match "chain *" [lindex $chain_lines $line]]} {
    set chain_header $line
  }
  if {$line == $position} {
    break
  }
}
set header [lindex $chain_lines $chain_header]
if {![regexp {^(chain .* flops )([0-9]+)$} $header -> prefix count]} {
  fail "unreadable chain header $header"
}
lset chain_lines $chain_header "$prefix[expr {$count + 1}]"
set chain_lines [linsert $chain_lines $position+1 "  flop $unit.low_byte_zero\$_DFF_P_ core_clk"]
puts $chains_out [join $chain_lines \n]
close $chains_out

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

# timing of the changed cone on the flow's extraction
extract_for_timing
foreach corner $timing_corners {
  foreach iterm $ends {
    puts $report [format "extracted %s %s setup %.1f ps hold %.1f ps" $corner [$iterm getName /] \
      [end_slack $iterm $corner max] [end_slack $iterm $corner min]]
  }
}
puts $report [format "worst setup %.1f ps, worst hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $report
