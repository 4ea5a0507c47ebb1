# Last hold repair, on the sign-off's own extraction of the finished layout, in one session of both
# modes at SS and FF. The flow's extraction has read scan hops up to 8 ps better than the sign-off's
# (run r21), which no margin of the repairs before can cover without padding thousands of ends. With
# each mode in a session of its own, shift's hold repair sized cells on functional paths with no view of
# their setup at SS, and cost up to 100 ps there (run r38). Nets that an earlier round added are not in
# the extraction and are read without wires.
set timing_modes {func shift}
source [file join [file dirname [info script]] load_scenes.tcl]
source [file join [file dirname [info script]] reports.tcl]

# instances and nets named by the markers of a router report
proc router_markers {file} {
  set insts {}
  set nets {}
  if {![file exists $file]} {
    return [list $insts $nets]
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:.*inst:(\S+)} $line match name]} {
      lappend insts $name
    }
    if {[regexp {srcs:.*net:(\S+)} $line match name]} {
      lappend nets $name
    }
  }
  close $handle
  return [list [lsort -unique $insts] [lsort -unique $nets]]
}

set stage_in $::env(FLOW_ECO_IN)
set stage_out $::env(FLOW_ECO_OUT)
read_db $results_dir/$stage_in.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_ECO_SDC)
read_sdc -mode shift $::env(FLOW_ECO_SHIFT_SDC)
foreach corner $timing_corners {
  read_spef -name $corner [file join $::env(FLOW_SPEF_DIR) $corner.spef]
}
define_mode_scenes
in_each_mode {set_propagated_clock [all_clocks]}
set_mode func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_tree_layers -]

set report [open $results_dir/$stage_out.rpt w]
set slow_scene func_[lindex $timing_corners 0]
set fast_corner func_$fast_corner
puts $report "before"
write_timing_report $report $slow_scene $fast_corner
set cells_before [lsort [instance_names]]

remove_fillers
global_route -start_incremental
mend_shift_path_leaves $report $eco_hold_margin 3 0
mend_shift_path_launches $report $eco_hold_margin
repair_hold_outside_shift_paths $eco_hold_margin
detailed_placement
global_route -end_incremental
puts $report "after, new nets without wires"
write_timing_report $report $slow_scene $fast_corner
set_thread_count $route_thread_count
detailed_route -output_drc $results_dir/${stage_out}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1

# The router can leave an end-of-line keep-out between a net's M2 wire and a neighbouring register's pin
# (run r39, with the register in the next sites). The register named by a marker moves by a few sites, and
# its nets and the marked nets are routed again from scratch, up to three tries.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  lassign [router_markers $results_dir/${stage_out}_drc.rpt] marked_insts marked_nets
  if {![llength $marked_insts] && ![llength $marked_nets]} {
    break
  }
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {($attempt % 2 ? 1 : -1) * 2 * $attempt * $site_width}]
  global_route -start_incremental
  set nets {}
  foreach name $marked_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach name $marked_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  detailed_placement
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts $report [format "router markers at %s: moved %.3f um, %d nets routed again" [join $marked_insts " "] \
    [expr {$step / double([$block getDbUnitsPerMicron])}] [llength [lsort -unique $nets]]]
  detailed_route -output_drc $results_dir/${stage_out}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
}
set_thread_count $thread_count

set new_cells {}
foreach name [instance_names] {
  if {[lsearch -exact -sorted $cells_before $name] < 0} {
    lappend new_cells $name
  }
}

set fillers {}
foreach cell $filler_cells {
  lappend fillers $cell [regsub {_L$} $cell _SL] [regsub {_L$} $cell _R]
}
filler_placement $fillers
global_connect
check_placement -verbose
puts $report "wiring_faults [check_wiring]"

write_db $results_dir/$stage_out.odb
write_def $results_dir/$stage_out.def
write_verilog $results_dir/$stage_out.v

set markers 0
if {[file exists $results_dir/${stage_out}_drc.rpt]} {
  set handle [open $results_dir/${stage_out}_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts $report [format "new_cells %d new_area_um2 %.1f drc_markers %d" [llength $new_cells] [instance_area $new_cells] $markers]

# Hold cells carry the name that hold repair gives them, at every stage.
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set cell_area [standard_cell_area]
set hold_area [instance_area $hold_cells]
puts $report [format "hold_cells %d hold_area_um2 %.1f standard_cell_area_um2 %.1f hold_share_pct %.2f" \
  [llength $hold_cells] $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $report
