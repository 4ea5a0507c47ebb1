set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# typical Liberty of each threshold flavour that the flow uses, RVT for the history registers alone
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] end]
  }
}
lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*]] end]
if {$argc == 0} {
  puts [join $libraries]
  exit
}

# Synthesis writes no model for a clock gate, whose statetable it can't read. Each gets a latch here
# that holds the enable while the clock is high.
set output [lindex $argv 0]
set clock_gates {}
foreach lib $libraries {
  set handle [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $handle
  }
  foreach {match name} [regexp -all -inline {cell \((ICG[^)]*)\)} [read $handle]] {
    lappend clock_gates $name
  }
  close $handle
}
if {![llength $clock_gates]} {
  puts stderr "no clock gate in $libraries"
  exit 1
}

set handle [open $output a]
foreach name $clock_gates {
  puts $handle "
module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(*)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $handle
puts "[llength $clock_gates] clock gate models added to $output"
