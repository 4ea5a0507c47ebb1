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

[power.macro_mw]
fakeram7_2048x39 = 4.5
fakeram_256x128 = 3.0

# functional clocks
[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = ["ing_clk*"]
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.010, 0.106667]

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

# one dual-polarization channel step per 256 core cycles at 8 parallel taps
[[goal]]
figure = "bench_realtime_ratio"
min = 1.757

# outline at the specification's starting utilization of 52% (standard cells and macros over the core)
[[goal]]
figure = "die_area_um2"
max = 89500
