include = "signoff/honfleur_drb.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ing_clk"], ["scan_clk_core", "scan_clk_ing", "scan_clk_out"]]

[vars]
layout = "build/flow/main"

[files]
synth = "build/synth/honfleur_drb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port budgets that the specification's interface gives beside the locked ones
[[timing.port]]
name = ["out_credit"]
modes = ["func", "shift"]
input_ns = [0.040, 1.15]

[[timing.port]]
name = ["trig_ready", "trig_accept"]
modes = ["func", "shift"]
output_ns = [0.0, 0.40]

# shift keeps the functional budgets on the functional ports
[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.10, 1.42]

[[timing.port]]
name = ["trig_valid", "trig_data*"]
modes = ["shift"]
input_ns = [0.030, 0.490]

[[timing.port]]
name = ["out_valid", "out_data*", "out_ctrl"]
modes = ["shift"]
output_ns = [-0.040, 1.15]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.5, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.5, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ing_rst_n", "out_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters a two-stage synchronizer in its own domain"

# scan outputs
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "in functional mode a scan output shows the last flop of its chain, from any domain, and nothing outside reads it"

# output FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray[*"]
to = ["u_out_fifo.u_write_pointer_sync.*"]
reason = "write pointer in Gray code, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_gray[*"]
to = ["u_out_fifo.u_read_pointer_sync.*"]
reason = "read pointer in Gray code, one bit changes per word"

# reset status and the FIFO's reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_out_reset_sync.second_stage$*"]
to = ["u_out_fifo.u_out_reset_sync.*"]
reason = "output domain reset, seen in the core domain as out_in_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage$*"]
to = ["u_out_fifo.u_core_reset_sync.*"]
reason = "core domain reset, seen in the output domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.out_flush$*"]
to = ["u_out_fifo.u_out_flush_sync.*"]
reason = "flush answer of the reset handshake, a level held until the core side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.core_flush$*"]
to = ["u_out_fifo.u_core_flush_sync.*"]
reason = "flush request of the reset handshake, a level held until the output side answers"

# output FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.g_entry*"]
reason = "FIFO words are read only behind the synchronized write pointer, which passes them after they are written"

[[allow]]
what = "unread_input"
names = ["trig_data[50]", "trig_data[51]", "trig_data[52]", "trig_data[53]", "trig_data[54]", "trig_data[55]", "trig_data[56]", "trig_data[57]", "trig_data[58]", "trig_data[59]", "trig_data[60]", "trig_data[61]", "trig_data[62]", "trig_data[63]"]
reason = "reserved bits of the trigger word, which the block ignores"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en is low in functional mode"

# chip bumps, one row of each supply every 100 um along the strip, VDD at a quarter and VSS at
# three quarters of the die's height, each on the nearest M9 strap of its net.
[power]
sources.VDD = [
    ["M9", 45.688, 32.13],
    ["M9", 153.008, 32.13],
    ["M9", 238.864, 32.13],
    ["M9", 346.184, 32.13],
    ["M9", 453.504, 32.13],
    ["M9", 539.360, 32.13],
    ["M9", 646.680, 32.13],
]
sources.VSS = [
    ["M9", 48.288, 96.39],
    ["M9", 155.608, 96.39],
    ["M9", 241.464, 96.39],
    ["M9", 348.784, 96.39],
    ["M9", 456.104, 96.39],
    ["M9", 541.960, 96.39],
    ["M9", 649.280, 96.39],
]
