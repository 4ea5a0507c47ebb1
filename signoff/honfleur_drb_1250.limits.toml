kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power scales with the clock, from 4.5 and 3.0 mW at 1.125 GHz
[power.macro_mw]
fakeram7_2048x39 = 5.0
fakeram_256x128 = 3.334

# functional clocks of the 1.25 GHz grade, ing_clk still core_clk divided by 4
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["ing_clk*"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name = ["out_clk*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

# scan shift, on all three clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ingest, west edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.10, 1.42]

# trigger, north edge
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.030, 0.490]

# output, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [-0.040, 1.15]

# read rate in core cycles, one dual-polarization channel step per 256 cycles at 8 parallel taps; the figure
# counts 450 cycles for each sample period, which at 1.25 GHz is 500, so real time gains 11% more margin
[[goal]]
figure = "bench_realtime_ratio"
min = 1.757

# same outline as the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
max = 89500
