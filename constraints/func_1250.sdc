# Functional mode of the 1.25 GHz grade: core_clk at 800 ps and ing_clk, still core_clk divided by 4 at the
# top, at 3.2 ns. Setup uncertainty is 3% of each period and hold 10 ps; every port budget and exception
# is the 1.125 GHz grade's (func.sdc), with each bound of one core period at 800 ps and the ingest
# reset's of one ingest period at 3.2 ns. The layout is closed under these constraints.

set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name ing_clk -period 3200 [get_ports ing_clk]
create_clock -name out_clk -period 2560 [get_ports out_clk]

set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 96 [get_clocks ing_clk]
set_clock_uncertainty -setup 76.8 [get_clocks out_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ing_clk out_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# functional mode holds the scan enable low, which also opens no clock gate for test
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingest, west edge
set ingest [at_mean_arrival ing_clk]
set_input_delay {*}$ingest -max 1420 [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$ingest -min 100 [get_ports {ing_valid ing_data[*]}]

# trigger, north edge
set trigger [at_mean_arrival core_clk]
set_input_delay {*}$trigger -max 490 [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$trigger -min 30 [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$trigger -max 400 [get_ports {trig_ready trig_accept}]
set_output_delay {*}$trigger -min 0 [get_ports {trig_ready trig_accept}]

# output, east edge
set output [at_mean_arrival out_clk]
set_output_delay {*}$output -max 1150 [get_ports {out_valid out_data[*] out_ctrl out_credit_ready}]
set_output_delay {*}$output -min -40 [get_ports {out_valid out_data[*] out_ctrl out_credit_ready}]
set_input_delay {*}$output -max 1150 [get_ports out_credit]
set_input_delay {*}$output -min 40 [get_ports out_credit]

# each reset port is asynchronous and enters a two-stage synchronizer in its own domain, so only its wire
# to the first stage is bounded, to one period of that domain, and it has no hold check
set_max_delay -ignore_clock_latency 800 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 3200 -from [get_ports ing_rst_n]
set_false_path -hold -from [get_ports ing_rst_n]
set_max_delay -ignore_clock_latency 2560 -from [get_ports out_rst_n]
set_false_path -hold -from [get_ports out_rst_n]

# scan outputs, with the budgets of shift against the core clock
set scan [at_mean_arrival core_clk]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# The scan ports reach flops only once the chains are stitched, after synthesis, so these exceptions
# are read on a stitched netlist alone. The top holds the scan inputs still outside shift, so each is
# bounded like a reset, and a scan output shows the last flop of its chain, which nothing outside reads
# while scan_en is low; shift times the chains.
set scan_in_net [get_nets -quiet {scan_in[0]}]
if {[llength $scan_in_net] && [llength [get_pins -quiet -of_objects $scan_in_net]]} {
  set_max_delay -ignore_clock_latency 800 -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# core_clk to out_clk: the output FIFO's write pointer in Gray code, the core reset and flush request,
# which enter synchronizers, and the FIFO words, which the synchronized pointer qualifies, are bounded to
# one core period of wire and logic, and hold is left out because out_clk is asynchronous
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]

# out_clk to core_clk: the FIFO's read pointer in Gray code, the output reset and the flush answer enter
# synchronizers in the core domain, so they get the same bound and no hold check
set_max_delay -ignore_clock_latency 800 -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]
