source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $results_dir/columns.tcl

# occupied spans of each row, from the taps and macros placed so far
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row x_low y_low x_high y_high
    if {[$box yMin] < $y_high && [$box yMax] > $y_low} {
      dict lappend occupied $y_low [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at {y x_low x_high} {
  if {[dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      if {$x_low < [lindex $span 1] && $x_high > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

proc tied_high {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
      return 1
    }
  }
  return 0
}

# The clock net of a domain's spare registers: the port's net, or the output of the clock's
# always-enabled gate, whose enable a tie cell holds high.
proc spare_clock_net {port} {
  set net [[$::block findBTerm $port] getNet]
  if {[lsearch -exact $::spare_gated_clocks $port] < 0} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$gate findITerm ENA] ne "NULL" && [tied_high [$gate findITerm ENA]]
        && [[$gate findITerm GCLK] getNet] ne "NULL"} {
      return [[$gate findITerm GCLK] getNet]
    }
  }
  puts "Error: no always-enabled clock gate on $port"
  exit 1
}

# Cells of a cluster fill rows from the one nearest its centre outwards, each row up to the cluster's
# width, on free sites of the row's own orientation.
proc place_cluster {cells x y x_min x_max} {
  set width [expr {round($::spare_cluster_width * $::dbu)}]
  set by_distance [lsort -integer -index 0 [lmap entry $::rows {
    list [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $y)}] {*}$entry
  }]]
  set index 0
  foreach entry $by_distance {
    lassign $entry distance row row_low y_low row_high y_high
    set site_width [[$row getSite] getWidth]
    set low [expr {max($row_low, $x_min, $x - $width / 2)}]
    set low [expr {$row_low + ($low - $row_low + $site_width - 1) / $site_width * $site_width}]
    set high [expr {min($row_high, $x_max, $low + $width)}]
    set at $low
    while {$index < [llength $cells] && $at < $high} {
      set inst [lindex $cells $index]
      set cell_width [[$inst getMaster] getWidth]
      if {$at + $cell_width > $high} {
        break
      }
      if {![free_at $y_low $at [expr {$at + $cell_width}]]} {
        incr at $site_width
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $at $y_low
      $inst setPlacementStatus FIRM
      dict lappend ::occupied $y_low [list $at [expr {$at + $cell_width}]]
      incr at $cell_width
      incr index
    }
    if {$index == [llength $cells]} {
      return
    }
  }
  puts "Error: no room for [llength $cells] spare cells at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
  exit 1
}

proc high_input {master_name} {
  foreach pattern $::spare_high_inputs {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Ties of one level for a list of input pins, at most spare_tie_fanout loads each.
proc tie_inputs {cluster level pins} {
  set master [$::db findMaster [expr {$level eq "high" ? $::spare_tie_high : $::spare_tie_low}]]
  set ties {}
  set count [expr {([llength $pins] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set tie 0} {$tie < $count} {incr tie} {
    set inst [odb::dbInst_create $::block $master ${cluster}_tie_${level}_$tie]
    set net [odb::dbNet_create $::block ${cluster}_$level$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin [lrange $pins [expr {$tie * [llength $pins] / $count}] [expr {($tie + 1) * [llength $pins] / $count - 1}]] {
      $pin connect $net
    }
    lappend ties $inst
  }
  return $ties
}

set core_height [[$block getCoreArea] dy]
set core_low [[$block getCoreArea] yMin]
set listing [open $results_dir/spare_cells_placed.txt w]
set counts [dict create]
set spare_area 0.0
foreach column $spare_columns {
  lassign $column region clock across along kit
  lassign [dict get $outline_x $region] west east

  # A column's spare registers hang behind a spare clock gate whose enables are tied low, so that their
  # branch of the tree exists but does not switch. A change that uses one ties the gate's enable high.
  set gate_master [$db findMaster $spare_clock_gate]
  set gate [odb::dbInst_create $block $gate_master $spare_prefix${region}_clock_gate]
  [$gate findITerm CLK] connect [spare_clock_net $clock]
  set clock_net [odb::dbNet_create $block $spare_prefix${region}_clock]
  $clock_net setSigType CLOCK
  [$gate findITerm GCLK] connect $clock_net
  set gate_tie [lindex [tie_inputs $spare_prefix${region}_clock_gate low [list [$gate findITerm ENA] [$gate findITerm SE]]] 0]
  set gate_x [expr {round(($west + $east) / 2.0 * $dbu)}]
  set gate_y [expr {round($core_low + $core_height / 2.0)}]
  place_cluster [list $gate $gate_tie] $gate_x $gate_y [expr {round($west * $dbu)}] [expr {round($east * $dbu)}]
  foreach inst [list $gate $gate_tie] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    lassign [$inst getLocation] left bottom
    puts $listing [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [$master getName] \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$inst getOrient] $region \
      [expr {$inst eq $gate ? $clock : "-"}]]
  }
  dict incr counts clock_gate
  dict incr counts tie
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $along} {incr j} {
      set cluster $spare_prefix${region}_[expr {$i * $along + $j}]
      set cells {}
      set high_pins {}
      set low_pins {}
      foreach {name count} [dict get $spare_kits $kit] {
        set master [$db findMaster $name$spare_flavour]
        if {$master eq "NULL"} {
          puts "Error: no cell $name$spare_flavour"
          exit 1
        }
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create $block $master ${cluster}_[string tolower $name]_$k]
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } elseif {[high_input $name]} {
              lappend high_pins $iterm
            } else {
              lappend low_pins $iterm
            }
          }
          lappend cells $inst
          dict incr counts $name
        }
      }
      set ties [concat [tie_inputs $cluster high $high_pins] [tie_inputs $cluster low $low_pins]]
      dict incr counts tie [llength $ties]

      # ties in the middle of their loads
      set middle [expr {[llength $cells] / 2}]
      set cells [concat [lrange $cells 0 [expr {$middle - 1}]] $ties [lrange $cells $middle end]]
      set x [expr {round(($west + ($i + 0.5) * ($east - $west) / $across) * $dbu)}]
      set y [expr {round($core_low + ($j + 0.5) * $core_height / double($along))}]
      place_cluster $cells $x $y [expr {round($west * $dbu)}] [expr {round($east * $dbu)}]

      foreach inst $cells {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set clock_pin [expr {[$inst findITerm CLK] eq "NULL" ? "" : $clock}]
        lassign [$inst getLocation] left bottom
        puts $listing [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [$master getName] \
          [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$inst getOrient] $region \
          [expr {$clock_pin eq "" ? "-" : $clock_pin}]]
      }
    }
  }
}
close $listing

# Repairs leave spare gates, ties and tie nets alone. Spare registers stay free of dont_touch, which
# would stop the tree builder. They drive nothing, so no repair reaches them.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [string match $spare_prefix* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
global_connect

puts "spares: [dict size $counts] kinds, [tcl::mathop::+ {*}[dict values $counts]] cells, [format %.2f $spare_area] um2"
dict for {name count} $counts {
  puts "spares: $name $count"
}
write_db $results_dir/2_1_spares.odb
