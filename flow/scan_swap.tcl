source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/2_1_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
foreach pair $scan_twins {
  set twin [$db findMaster [lindex $pair 1]]
  if {$twin ne "NULL"} {
    dict set twins [lindex $pair 0] $twin
  }
}

# The twin has two pins more, so the flop is made anew under its own name and wired as before.
proc swap_to_twin {inst twin} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $::block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
}

# every flop to its scan twin, but those of a shift path, whose chain runs through their data inputs
set swapped 0
set kept 0
set spares 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    continue
  } elseif {[string match $scan_shift_path_pattern [string map {\\ {}} [$inst getName]]] && [string match DFF* $name]} {
    set history_master [$db findMaster [regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t$history_flavour_suffix]]
    if {$history_master eq "NULL"} {
      puts "Error: no [regsub {_ASAP7_75t_S?L$} $name _ASAP7_75t$history_flavour_suffix] for [$inst getName]"
      exit 1
    }
    $inst swapMaster $history_master
    incr kept
  } elseif {[dict exists $twins $name]} {
    swap_to_twin $inst [dict get $twins $name]
    incr swapped
  } elseif {[string match DFF* $name] || [string match ASYNC* $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing]} {
  puts "Error: [llength $missing] flops have no scan twin, the first [lindex $missing 0]"
  exit 1
}
puts "scan: $swapped flops swapped to their scan twins, $kept flops of shift paths kept plain in RVT, $spares spare cells left alone"
global_connect

write_db $results_dir/3_scan.odb
write_def $results_dir/3_scan.def
