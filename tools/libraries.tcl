set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner cells, LVT ahead of SLVT, and the SRAMs last because the first library sets the units
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set macro_libraries [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x128.lib]

# The layout's history registers are RVT flops, which the equivalence check reads too.
set check_libraries [concat $libraries [lsort [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]] $macro_libraries]
lappend libraries {*}$macro_libraries

set lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram_256x128.lef]

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    puts [join $check_libraries " "]
}
