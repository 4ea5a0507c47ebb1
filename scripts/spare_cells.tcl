source [file join [file dirname [info script]] read_layout.tcl]

set layout $::env(OWN_DEF)
set placed_file $::env(OWN_SPARES)
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]

# Spares that a metal-only change has put to use, one name a line: their inputs and outputs may leave the
# ties, and only their cell and place are held.
set used [dict create]
if {[info exists ::env(OWN_SPARES_USED)] && $::env(OWN_SPARES_USED) ne ""} {
  if {![file readable $::env(OWN_SPARES_USED)]} {
    puts "spare_cells FAIL missing $::env(OWN_SPARES_USED)"
    exit 1
  }
  set handle [open $::env(OWN_SPARES_USED)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
      dict set used [string trim $line] 1
    }
  }
  close $handle
}

# spare cells as the spare stage placed them
if {![file readable $placed_file]} {
  puts "spare_cells FAIL missing $placed_file"
  exit 1
}
set placed [dict create]
set handle [open $placed_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\S+) ([0-9.]+) ([0-9.]+) (\S+) (\S+) (\S+)$} $line -> name cell x y orient region clock]} {
    puts "spare_cells FAIL unread line in $placed_file: $line"
    exit 1
  }
  dict set placed $name [list $cell $x $y $orient $region $clock]
}
close $handle
if {![dict size $placed]} {
  puts "spare_cells FAIL no spare cells listed in $placed_file"
  exit 1
}

if {[string match *.odb $layout]} {
  if {![file readable $layout]} {
    puts "spare_cells FAIL no layout at $layout"
    exit 1
  }
  read_db $layout
  set block [ord::get_db_block]
} else {
  set block [read_layout $layout]
}
set dbu [$block getDbUnitsPerMicron]

set faults [dict create missing 0 moved 0 changed 0 unlisted 0 untied 0 connected 0 clocks 0]
proc fault {kind message} {
  dict incr ::faults $kind
  if {[tcl::mathop::+ {*}[dict values $::faults]] <= 20} {
    puts "  $message"
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

proc high_input {master_name} {
  foreach pattern $::spare_high_inputs {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The clock port behind a clock pin, through the tree's buffers, inverters and clock gates, and the
# net at the pin.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# every spare in the layout against its listed cell, place and orientation
set found [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![dict exists $placed $name]} {
    fault unlisted "$name ([[$inst getMaster] getName]) is not a listed spare cell"
    continue
  }
  dict set found $name $inst
  lassign [dict get $placed $name] cell x y orient region clock
  lassign [$inst getLocation] left bottom
  set now_x [expr {$left / double($dbu)}]
  set now_y [expr {$bottom / double($dbu)}]
  if {[[$inst getMaster] getName] ne $cell} {
    fault changed "$name is [[$inst getMaster] getName], placed as $cell"
  }
  if {abs($now_x - $x) > 0.0005 || abs($now_y - $y) > 0.0005 || [$inst getOrient] ne $orient
      || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault moved [format "%s is at %.3f %.3f %s %s, placed at %.3f %.3f %s fixed" $name $now_x $now_y \
      [$inst getOrient] [string tolower [$inst getPlacementStatus]] $x $y $orient]
  }
}
dict for {name entry} $placed {
  if {![dict exists $found $name]} {
    fault missing "$name ([lindex $entry 0]) is missing"
  }
}
foreach name [dict keys $used] {
  if {![dict exists $placed $name]} {
    fault unlisted "$name is listed as used but is no spare cell"
  }
}

# Inputs on spare ties of their level, ties loading spare inputs alone, outputs open, and registers on
# the clock of their region.
set area 0.0
set kinds [dict create gates 0 registers 0 clock_gates 0 ties 0]
set clock_nets [dict create]
dict for {name inst} $found {
  set master [$inst getMaster]
  set area [expr {$area + [area_um2 $master]}]
  if {[is_tie $inst]} {
    dict incr kinds ties
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [plain [[$load getInst] getName]]
          }
        }
      }
      set foreign [lsearch -all -inline -not $loads $spare_prefix*]
      if {[llength $foreign] || ($net ne "NULL" && [llength [$net getBTerms]])} {
        fault connected "$name drives [llength $foreign] cells outside the spares[expr {[llength $foreign] ? ", the first [lindex $foreign 0]" : " and a port"}]"
      }
      if {[llength $loads] > $spare_tie_fanout} {
        fault untied "$name ties [llength $loads] inputs, more than $spare_tie_fanout"
      }
    }
    continue
  }
  set base [regsub $spare_flavour\$ [$master getName] {}]
  set level [expr {[high_input $base] ? "CORE_TIEHIGH" : "CORE_TIELOW"}]
  set clock_net ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin eq "CLK"} {
      set clock_net $net
    } elseif {[dict exists $used $name]} {
      continue
    } elseif {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend drivers [$driver getInst]
          }
        }
      }
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] || ![string match $spare_prefix* [plain [[lindex $drivers 0] getName]]]
          || [[[lindex $drivers 0] getMaster] getType] ne $level} {
        fault untied "$name/$pin is [expr {$net eq "NULL" ? "open" : "on [plain [$net getName]], not on a spare [expr {$level eq "CORE_TIEHIGH" ? "TIEHI" : "TIELO"}] cell"}]"
      }
    } elseif {[$iterm isOutputSignal] && $pin ne "GCLK" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      fault connected "$name/$pin drives [plain [$net getName]]"
    }
  }
  set listed_clock [lindex [dict get $placed $name] 5]
  if {$clock_net eq ""} {
    dict incr kinds gates
    if {$listed_clock ne "-"} {
      fault changed "$name was placed as a register of $listed_clock"
    }
    continue
  }
  dict incr kinds [expr {[string match ICG* [$master getName]] ? "clock_gates" : "registers"}]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$port ne $listed_clock} {
    fault clocks "$name is clocked [expr {$port eq "" ? "by no clock port" : "from $port"}], placed on $listed_clock"
  }
  dict set clock_nets $name [expr {$clock_net eq "NULL" ? "-" : [plain [$clock_net getName]]}]
}

# the list of the hand-off, by region and name
if {$list_file ne ""} {
  set handle [open $list_file.new w]
  puts $handle [join {name cell x_um y_um region kind clock clock_net state} \t]
  foreach name [lsort -dictionary [dict keys $found]] {
    set inst [dict get $found $name]
    lassign [dict get $placed $name] cell x y orient region clock
    lassign [$inst getLocation] left bottom
    set kind [expr {[is_tie $inst] ? "tie" : [string match ICG* [[$inst getMaster] getName]] ? "clock gate" : [dict exists $clock_nets $name] ? "register" : "gate"}]
    puts $handle [join [list $name [[$inst getMaster] getName] [format %.3f [expr {$left / double($dbu)}]] \
      [format %.3f [expr {$bottom / double($dbu)}]] $region $kind $clock \
      [expr {[dict exists $clock_nets $name] ? [dict get $clock_nets $name] : "-"}] \
      [expr {[dict exists $used $name] ? "used" : "free"}]] \t]
  }
  close $handle
  file rename -force $list_file.new $list_file
}

set total [tcl::mathop::+ {*}[dict values $faults]]
set verdict [expr {$total == 0 ? "PASS" : "FAIL"}]
puts [format "spare_cells %d cells (%d gates, %d registers, %d clock gates, %d ties, %d used) %.2f um2, missing %d, moved %d, changed %d, unlisted %d, untied %d, connected outputs %d, clocks off %d %s (%s)" \
  [dict size $found] [dict get $kinds gates] [dict get $kinds registers] [dict get $kinds clock_gates] [dict get $kinds ties] [dict size $used] $area \
  [dict get $faults missing] [dict get $faults moved] [dict get $faults changed] [dict get $faults unlisted] \
  [dict get $faults untied] [dict get $faults connected] [dict get $faults clocks] $verdict [file tail $layout]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
