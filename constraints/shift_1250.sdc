# Scan shift of the 1.25 GHz grade: the tester clocks are the 1.125 GHz grade's (shift.sdc), and the
# reset ports' wires are bounded to one core period of this grade, 800 ps.

set_units -time ps -capacitance fF

# tester clocks, one on each clock port
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
create_clock -name scan_clk_ing -period 10000 [get_ports ing_clk]
create_clock -name scan_clk_out -period 10000 [get_ports out_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the top drives the three ports from one tester clock within 50 ps of each other, so hold between
# different ports gets that much more uncertainty
foreach launch {scan_clk_core scan_clk_ing scan_clk_out} {
    foreach capture {scan_clk_core scan_clk_ing scan_clk_out} {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 60 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# shift mode holds the scan enable high, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports, timed against the core port's tester clock, which the other two follow within 50 ps
set tester [at_mean_arrival scan_clk_core]
set_input_delay {*}$tester -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tester -min 500 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$tester -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets, against the tester clock on their own clock port
set ingest [at_mean_arrival scan_clk_ing]
set_input_delay {*}$ingest -max 1420 [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$ingest -min 100 [get_ports {ing_valid ing_data[*]}]

set trigger [at_mean_arrival scan_clk_core]
set_input_delay {*}$trigger -max 490 [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$trigger -min 30 [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$trigger -max 400 [get_ports {trig_ready trig_accept}]
set_output_delay {*}$trigger -min 0 [get_ports {trig_ready trig_accept}]

set output [at_mean_arrival scan_clk_out]
set_output_delay {*}$output -max 1150 [get_ports {out_valid out_data[*] out_ctrl out_credit_ready}]
set_output_delay {*}$output -min -40 [get_ports {out_valid out_data[*] out_ctrl out_credit_ready}]
set_input_delay {*}$output -max 1150 [get_ports out_credit]
set_input_delay {*}$output -min 40 [get_ports out_credit]

# each reset port is asynchronous and enters a two-stage synchronizer, so only its wire to the first
# stage is bounded, to one core period, and it has no hold check
set_max_delay -ignore_clock_latency 800 -from [get_ports {core_rst_n ing_rst_n out_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ing_rst_n out_rst_n}]
