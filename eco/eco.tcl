source [file join [file dirname [info script]] .. flow load_corners.tcl]

# Release 1.5 on release 1.4's routed database, in the metal layers alone: the level -128 (0x80) leaves
# the requantizer as -127 (0x81). Six spare gates of the filter cluster nearest the result register set
# bit 0 of the result's top byte where bits 7 to 1 read 1000000.
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $results_dir/eco.rpt w]

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

# taps: the result register's top byte takes the level, bit k of the level on res_data[24 + k]
set level {}
set result_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [start_inst "u_fir.res_data\[[expr {24 + $bit}]\]\$_DFF_P_"]
  lappend result_bits $register
  lappend level [pin_net $register D]
}
set low_register [lindex $result_bits 0]
foreach net $level {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
    fail "level net [$net getName] is not a net of one driver and its register"
  }
}

# spares: the full cluster of the filter column nearest the low bit's register that holds every kind
set kinds {aoi211xp5 nor2xp33 invx1 nand4xp25 nand2xp5}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_fir_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]
      && [lsearch -exact $kinds $kind] >= 0} {
    dict lappend clusters $cluster $inst
  }
}
set best ""
foreach cluster [dict keys $clusters] {
  set names [lmap inst [dict get $clusters $cluster] {$inst getName}]
  set complete 1
  foreach need {aoi211xp5_0 nor2xp33_0 invx1_0 invx1_1 nand4xp25_0 nand2xp5_0} {
    if {[lsearch -exact $names spare_fir_${cluster}_$need] < 0} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set far 0
  foreach inst [dict get $clusters $cluster] {
    set far [expr {max($far, [distance $inst $low_register])}]
  }
  if {$best eq "" || $far < $best_far} {
    set best $cluster
    set best_far $far
  }
}
if {$best eq ""} {
  fail "no cluster of the filter column holds the spares of the change"
}
set cluster spare_fir_$best

proc spare {kind} {
  set inst [start_inst "$::cluster\_$kind"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "[$inst getName] is in use already"
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match "spare_*" [[$iterm getNet] getName]])} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie"
    }
  }
  return $inst
}

set rails_any [spare aoi211xp5_0]
set rails_mid [spare nor2xp33_0]
set rail_six [spare invx1_0]
set rail_detect [spare nand4xp25_0]
set low_inverted [spare invx1_1]
set low_set [spare nand2xp5_0]
set used [list $rails_any $rails_mid $rail_six $rail_detect $low_inverted $low_set]

# Routes of the nets that the edits touch are renewed at the end of the session. Every other wire stays.
global_route
global_route -start_incremental

set touched_nets {}
proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block "u_fir.u_requantizer.clip_$name"]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  touch $net
  return $net
}

# Each input leaves its tie for a signal, and the tie net is routed again with the inputs that stay.
# Spares and their ties are dont_touch, which is lifted for the edit alone.
proc wire {inst connections} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
}

lassign $level l0 l1 l2 l3 l4 l5 l6 l7
set upper_low [new_net upper_low]
set middle_low [new_net middle_low]
set bit6_low [new_net bit6_low]
set rail_n [new_net rail_n]
set bit0_n [new_net bit0_n]
set bit0 [new_net bit0]

# bits 3 to 1 low: AOI211 with both inputs of its AND on bit 1
wire $rails_any [list A1 $l1 A2 $l1 B $l2 C $l3 Y $upper_low]
wire $rails_mid [list A $l4 B $l5 Y $middle_low]
wire $rail_six [list A $l6 Y $bit6_low]
wire $rail_detect [list A $l7 B $upper_low C $middle_low D $bit6_low Y $rail_n]
wire $low_inverted [list A $l0 Y $bit0_n]
wire $low_set [list A $bit0_n B $rail_n Y $bit0]
set low_d [$low_register findITerm D]
$low_d disconnect
$low_d connect $bit0

set spares_out [open $results_dir/spares_used.txt w]
puts $report "cluster $cluster, farthest spare [format %.1f $best_far] um from [$low_register getName]"
puts $report "spares used [llength $used]"
foreach inst $used {
  puts $spares_out [$inst getName]
  puts $report [format "  %s %s %.1f um" [$inst getName] [[$inst getMaster] getName] [distance $inst $low_register]]
}
close $spares_out

# The touched nets stay on M2 to M5, so that the vias from V5 up and the layers above stay as they are.
set eco_layers M2-M5
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_net_routing -layers $eco_layers [lmap net $touched_nets {$net getName}]
global_route -end_incremental

# changed cone on the global routes
set ends [list $low_d]
foreach register [lrange $result_bits 1 end] {
  lappend ends [$register findITerm D]
}
proc end_slack {iterm corner delay} {
  set path [lindex [find_timing_paths -to [get_pins [$iterm getName /]] -path_delay $delay -corner $corner] 0]
  return [get_property $path slack]
}
estimate_parasitics -global_routing
foreach corner $timing_corners {
  foreach iterm $ends {
    puts $report [format "global routes %s %s setup %.1f ps hold %.1f ps" $corner [$iterm getName /] \
      [end_slack $iterm $corner max] [end_slack $iterm $corner min]]
  }
}

set_thread_count $route_thread_count
detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter $droute_end_iteration -bridge_antennas -verbose 1
set_thread_count $thread_count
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
puts $report "drc_markers $markers"
puts $report "touched nets [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "  [$net getName]"
}

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v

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
