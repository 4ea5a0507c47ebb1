lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]

source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}

# the scan stage swaps every flop for its scan twin and places the lockup latches itself, and DFFHQx4
# and DFFLQx4 have no twin
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQNx1_* */SDF* */DLL* */DHL*}

# registers as written, so that the sign-off checks pair them with the RTL's
set_register_policy keep
set_keep_registers

# a choice whose select is unknown after power-up gives the value its arms agree on, as the RTL does in
# a four-state simulation, which several clock gate enables need
set_design_rules -same_polarity -needed_arms

# every module stays a group of cells, so that cells count by unit, with logic optimized across the borders
set_keep_hierarchy -all -across

# wide fan-outs get their buffers here, so that the netlist's own timing is close to the placed one
set_layout_estimate -figures {pin_trees 16}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates and lockup latches stay, also clock gates that a constant enable holds open
set gates [concat [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] \
    [get_cells -hierarchical -quiet -filter "ref_name =~ DLL*" *]]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# cells and area by unit, read back from the netlist
set cell_area {}
foreach lib_cell [get_lib_cells */*] {
    dict set cell_area [get_name $lib_cell] [get_property $lib_cell area]
}
set units {}
set count {}
set area {}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> master name] || ![dict exists $cell_area $master]} {
        continue
    }
    set unit [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
    set kind logic
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set kind flops
    } elseif {[regexp {^ICG} $master]} {
        set kind gates
    } elseif {[regexp {^fakeram} $master]} {
        set kind macros
    }
    dict incr count $unit,$kind
    dict incr count total,$kind
    foreach key [list $unit,$kind total,$kind] {
        dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + [dict get $cell_area $master]}]
    }
    if {$unit ni $units} {
        lappend units $unit
    }
}
close $netlist

set report [open $out_dir/units.txt w]
puts $report [format "%-16s %8s %10s %8s %10s %6s %10s %6s" unit logic logic_um2 flops flops_um2 gates gates_um2 macros]
foreach unit [concat [lsort $units] total] {
    set row [list $unit]
    foreach kind {logic flops gates} {
        lappend row [expr {[dict exists $count $unit,$kind] ? [dict get $count $unit,$kind] : 0}]
        lappend row [expr {[dict exists $area $unit,$kind] ? [dict get $area $unit,$kind] : 0.0}]
    }
    lappend row [expr {[dict exists $count $unit,macros] ? [dict get $count $unit,macros] : 0}]
    puts $report [format "%-16s %8d %10.1f %8d %10.1f %6d %10.1f %6d" {*}$row]
}
close $report
