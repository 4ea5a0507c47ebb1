# Hold of chosen hops of the history array on a sign-off's own layout and parasitics at the fast corner,
# and the clock leaves of their columns. Run from the repository's top folder:
#   HOLD_SIGNOFF=<sign-off folder> HOLD_HOPS="column stage ..." openroad -no_init -exit scripts/hold_hops.tcl
# A hop is named by its column and its capturing stage, which the next stage launches into.
foreach name {HOLD_SIGNOFF HOLD_HOPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_hops FAIL $name is not set"
    exit 1
  }
}
set signoff $::env(HOLD_SIGNOFF)
set hops $::env(HOLD_HOPS)
if {[llength $hops] % 2} {
  puts "hold_hops FAIL HOLD_HOPS needs pairs of column and stage"
  exit 1
}
set_thread_count 4

# libraries as the sign-off reads them, its own copies of the register libraries first
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
    if {$lib eq ""} {
      puts "hold_hops FAIL no $group $flavour library at FF"
      exit 1
    }
    if {[file exists $signoff/liberty$lib]} {
      set lib $signoff/liberty$lib
    }
    puts "liberty $lib"
    read_liberty $lib
  }
}
read_liberty $kit/fakeram7_2048x39.lib
read_liberty $kit/fakeram_256x128.lib

foreach file [list $signoff/layout/final.odb $signoff/parasitics/FF.spef constraints/func.sdc] {
  if {![file readable $file]} {
    puts "hold_hops FAIL cannot read $file"
    exit 1
  }
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The port budgets ask for arrivals while the SDC is read, which keeps the nets' reduced models of that
# moment, so the parasitics are read again as the sign-off does.
read_spef $signoff/parasitics/FF.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register {column stage} {
  return "u_fir.u_history.g_stage\[$stage\].g_column\[$column\].value\$_DFF_P_"
}

# register masters over the whole array, and the leaf of every register
set masters [dict create]
set stages_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_fir\.u_history\.g_stage\[(\d+)\]\.g_column\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> stage column]} {
    dict incr masters [[$inst getMaster] getName]
    set net [[$inst findITerm CLK] getNet]
    dict set leaf_of $column $stage $net
  }
}
puts "\nhistory registers by master"
dict for {master count} $masters {
  puts [format "%-24s %6d" $master $count]
}
set spread [dict create]
dict for {column stages} $leaf_of {
  dict incr spread [llength [lsort -unique [dict values $stages]]]
}
puts "\ncolumns by number of clock leaves"
foreach leaves [lsort -integer [dict keys $spread]] {
  puts [format "%d leaves %4d columns" $leaves [dict get $spread $leaves]]
}

# hops of one leaf against hops between two leaves, from the slack at each capturing D pin
set same {}
set apart {}
dict for {column stages} $leaf_of {
  for {set stage 0} {$stage < 63} {incr stage} {
    set slack [get_property [get_pins [register $column $stage]/D] slack_min]
    if {[dict get $stages $stage] eq [dict get $stages [expr {$stage + 1}]]} {
      lappend same $slack
    } else {
      lappend apart $slack
    }
  }
}
puts "\nin-column hops at FF, func: slack_ps"
puts [format "%-14s %6s %8s %8s %8s" group hops worst median under_6]
foreach {label values} [list "one leaf" $same "two leaves" $apart] {
  set sorted [lsort -real $values]
  set under 0
  foreach value $sorted {
    if {$value < 6.0} {
      incr under
    }
  }
  puts [format "%-14s %6d %8.3f %8.3f %8d" $label [llength $sorted] [lindex $sorted 0] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] $under]
}

# timing split of each hop, from the full report of its path
proc split_hop {column stage} {
  set launch [register $column [expr {$stage + 1}]]
  set capture [register $column $stage]
  with_output_to_variable text [list report_checks -from [get_pins $launch/CLK] -to [get_pins $capture/D] \
    -path_delay min -format full_clock_expanded -digits 3]
  set side launch
  set points {launch {} capture {}}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
      dict lappend points $side [list $pin $delay $time]
    } elseif {[regexp {data arrival time} $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)} $line -> delay time what]} {
      dict set found $what $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set found slack $slack
    }
  }
  foreach {side pin} [list launch $launch/CLK capture $capture/CLK] {
    set list [dict get $points $side]
    set at [lsearch -exact -index 0 $list $pin]
    if {$at < 1} {
      puts "hold_hops FAIL no clock pin $pin in the report of hop $column $stage"
      puts $text
      exit 1
    }
    dict set found $side [lindex $list $at 2]
    dict set found ${side}_tree [lindex $list $at-1 2]
    dict set found ${side}_leaf [lindex $list $at 1]
    dict set found ${side}_buffer [lindex $list $at-1 0]
    if {$side eq "launch"} {
      dict set found clock_to_output [lindex $list $at+1 1]
      dict set found data_wire [lindex $list $at+2 1]
    }
  }
  foreach key {slack {clock uncertainty} {clock reconvergence pessimism} {library hold time}} {
    if {![dict exists $found $key]} {
      puts "hold_hops FAIL no '$key' in the report of hop $column $stage"
      exit 1
    }
  }
  return $found
}

puts "\nhops at FF, func (ps; early launch, late capture; tree ends at the leaf buffer's output)"
puts [format "%-6s %-7s %8s %8s %7s %8s %8s %7s %7s %6s %6s %7s %7s %7s  %s" column stage launch l_tree l_leaf \
  capture c_tree c_leaf clk_qn wire hold uncert crpr slack leaves]
foreach {column stage} $hops {
  set hop [split_hop $column $stage]
  set leaves [expr {[dict get $hop launch_buffer] eq [dict get $hop capture_buffer] ? "one" : "two"}]
  puts [format "%-6d %-7s %8.2f %8.2f %7.2f %8.2f %8.2f %7.2f %7.2f %6.2f %6.2f %7.2f %7.2f %7.3f  %s" $column \
    "[expr {$stage + 1}]->$stage" [dict get $hop launch] [dict get $hop launch_tree] [dict get $hop launch_leaf] \
    [dict get $hop capture] [dict get $hop capture_tree] [dict get $hop capture_leaf] \
    [dict get $hop clock_to_output] [dict get $hop data_wire] [dict get $hop {library hold time}] \
    [dict get $hop {clock uncertainty}] [dict get $hop {clock reconvergence pessimism}] [dict get $hop slack] $leaves]
}

# The router's length report goes to a file alone, so each net's figure is read back from one.
proc routed_length {net} {
  close [file tempfile path /tmp/hold_hops_length.csv]
  report_wire_length -net $net -detailed_route -file $path
  set length ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "drt:" && [lindex $line 1] eq $net} {
      set length [lindex $line 2]
    }
  }
  close $handle
  file delete $path
  if {$length eq ""} {
    puts "hold_hops FAIL no routed length of $net"
    exit 1
  }
  return $length
}

# leaves of the chosen columns: buffer, sinks, routed length, and the order of clock arrival by stage
puts "\nleaves of the chosen columns (length of the routed wire in the layout)"
foreach column [lsort -integer -unique [dict keys [dict create {*}$hops]]] {
  set stages [dict get $leaf_of $column]
  foreach net [lsort -unique [dict values $stages]] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    set owned {}
    dict for {stage leaf} $stages {
      if {$leaf eq $net} {
        lappend owned $stage
      }
    }
    set owned [lsort -integer $owned]
    set length [routed_length [$net getName]]
    puts [format "column %3d leaf %-34s %-20s sinks %3d length_um %7s stages %d..%d (%d)" $column [$net getName] \
      [[$driver getMaster] getName] $sinks $length [lindex $owned 0] [lindex $owned end] [llength $owned]]
  }

  # early arrival at each register, ranked from the first to arrive
  set arrivals {}
  for {set stage 0} {$stage < 64} {incr stage} {
    lappend arrivals [list $stage [get_property [get_pins [register $column $stage]/CLK] arrival_min_rise]]
  }
  set ranked [lsort -real -index 1 $arrivals]
  set rank [dict create]
  set index 0
  foreach entry $ranked {
    dict set rank [lindex $entry 0] $index
    incr index
  }
  set later 0
  for {set stage 0} {$stage < 63} {incr stage} {
    if {[lindex $arrivals $stage 1] > [lindex $arrivals $stage+1 1]} {
      incr later
    }
  }
  set ascending [expr {[lmap entry $ranked {lindex $entry 0}] eq [lsort -integer [dict keys $rank]]}]
  set descending [expr {[lmap entry $ranked {lindex $entry 0}] eq [lsort -integer -decreasing [dict keys $rank]]}]
  puts [format "column %3d arrival %.2f..%.2f ps; hops whose capture arrives after its launch %d of 63; monotonic %s" \
    $column [lindex $ranked 0 1] [lindex $ranked end 1] $later \
    [expr {$ascending ? "rising with stage" : $descending ? "falling with stage" : "no"}]]
  puts "  rank by stage 0..63: [lmap entry $arrivals {dict get $rank [lindex $entry 0]}]"
}
