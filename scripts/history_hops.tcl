# Hold on the history array's hops at the fast corner, on a database of the clock tree stage or later,
# with the placement's estimated parasitics: how many hops miss the flow's hold margin without a delay
# cell, the clock skew between their two registers, whether both hang on one leaf of the tree, and the
# delay and buffer cells that drive a history register. Also the standard-cell area and the count of
# standard-cell instances of the database.
#   HOPS_DB      database to read
#   HOPS_REPORT  report to write
source [file join [file dirname [info script]] .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

foreach name {HOPS_DB HOPS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "history_hops FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(HOPS_DB)]} {
  puts "history_hops FAIL no database at $::env(HOPS_DB)"
  exit 1
}
read_db $::env(HOPS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $rc_script
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set report [open $::env(HOPS_REPORT) w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# history registers and their clock leaves
set history {}
foreach inst [$block getInsts] {
  if {[string match $scan_shift_path_pattern [plain [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend history $inst
    set leaf([$inst getName]) [[[$inst findITerm CLK] getNet] getName]
  }
}
if {![llength $history]} {
  puts "history_hops FAIL no history register matches $scan_shift_path_pattern"
  exit 1
}
puts $report "history registers [llength $history], clock leaves [llength [lsort -unique [lmap {name net} [array get leaf] {set net}]]]"

# cells
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr count
  }
}
puts $report [format "standard cells %d area_um2 %.1f" $count [standard_cell_area]]

# delay and buffer cells whose output drives a history register's data or scan input
set drivers [dict create]
foreach inst $history {
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set cell [[$other getInst] getMaster]
      if {[$other isOutputSignal] && [regexp {^(HB|BUF|DLY)} [$cell getName]]} {
        dict lappend drivers $pin [[$other getInst] getName]
      }
    }
  }
}
# Hold repair names its cells hold<n>; the others are repeaters of setup, slew and load repair.
foreach pin {D SI} {
  set cells [expr {[dict exists $drivers $pin] ? [lsort -unique [dict get $drivers $pin]] : {}}]
  set hold [lsearch -all -inline -regexp $cells {^hold[0-9]+$}]
  puts $report [format "hold cells driving history %s pins %d area_um2 %.1f, other buffers %d area_um2 %.1f" $pin \
    [llength $hold] [instance_area $hold] [expr {[llength $cells] - [llength $hold]}] \
    [expr {[instance_area $cells] - [instance_area $hold]}]]
}

# hold on the hops, in each mode
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set pins [lmap inst $history {get_pins [$inst getName]/D}]
  set hops 0
  set missing 0
  set negative 0
  set worst ""
  set same_leaf 0
  set skews {}
  set window_cache [dict create]
  foreach path [find_timing_paths -to $pins -path_delay min -scene $fast_corner -group_path_count [llength $pins] \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr hops
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack >= $hold_margin} {
      continue
    }
    incr missing
    if {$slack < 0} {
      incr negative
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [get_name [get_property $start instance]]
    set capture [get_name [get_property $end instance]]
    set launch_arrival [clock_arrival [get_pins $launch/CLK] $fast_corner]
    set capture_arrival [clock_arrival [get_pins $capture/CLK] $fast_corner]
    if {$launch_arrival ne "" && $capture_arrival ne ""} {
      lappend skews [expr {$capture_arrival - $launch_arrival}]
    }
    set launch_leaf [[[[$block findInst $launch] findITerm CLK] getNet] getName]
    set capture_leaf [[[[$block findInst $capture] findITerm CLK] getNet] getName]
    if {$launch_leaf eq $capture_leaf} {
      incr same_leaf
    }
  }
  set sorted [lsort -real $skews]
  set median [expr {[llength $sorted] ? [lindex $sorted [expr {[llength $sorted] / 2}]] : 0.0}]
  set largest [expr {[llength $sorted] ? [lindex $sorted end] : 0.0}]
  puts $report [format "%s hold_%s hops %d below_margin_%.0fps %d negative %d worst_ps %.1f same_leaf %d skew_median_ps %.1f skew_max_ps %.1f" \
    $mode $fast_corner $hops $hold_margin $missing $negative [expr {$worst eq "" ? 0.0 : $worst}] $same_leaf $median $largest]
}
close $report
puts "history_hops: written [file tail $::env(HOPS_REPORT)]"
