yosys -import

set output $::env(CELL_MODELS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Functions come from the typical Liberty of each threshold flavour that the flow uses.
set clock_gates {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]] end]
    read_liberty -ignore_miss_func -ignore_buses $lib
    set handle [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
      zlib push gunzip $handle
    }
    lappend clock_gates {*}[regexp -all -inline {cell \((ICG[^)]*)\)} [read $handle]]
    close $handle
  }
}
write_verilog -noattr $output

# The clock gates' statetables are beyond read_liberty, so each gets a latch that holds the enable
# while the clock is high.
set handle [open $output a]
foreach {match name} $clock_gates {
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
