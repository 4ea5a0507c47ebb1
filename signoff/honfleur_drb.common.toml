# The parts of the sign-off configuration that the two speed grades share. Each including configuration
# sets its modes and the variables layout, synth, source and design.
related_clocks = [["core_clk", "ing_clk"], ["scan_clk_core", "scan_clk_ing", "scan_clk_out"]]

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
name = ["out_valid", "out_data*", "out_ctrl", "out_credit_ready"]
modes = ["shift"]
output_ns = [-0.040, 1.15]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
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

# delay constants over the whole 16-bit range, which the main testbench's tables never reach
[[extra_bench]]
top = "honfleur_drb_delay_tb"
files = ["tb/macros/fakeram7_2048x39.v", "tb/macros/fakeram_256x128.v", "tb/honfleur_drb_capture.sv",
         "tb/honfleur_drb_model.sv", "tb/honfleur_drb_delay_tb.sv"]
plusargs = ["+test=delay_range"]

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

[[allow]]
what = "latch"
names = ["u_fir.u_history.g_tail_latch*"]
reason = "lockup latches at the tail of each column of the filter's history array, open while the clock of the register that launches into them is low, so that the hop between two clock gates has half a period of hold"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en is low in functional mode"

# chip bumps, one row of each supply every 100 um along the strip, VDD at a quarter and VSS at three
# quarters of the die's height, each a 16 um pad on every M9 strap of its net under it; the points are
# printed by scripts/bump_sources.tcl from the placed layout
[power]
sources.VDD = [
    ["M9", 50.660, 37.200],
    ["M9", 50.660, 41.200],
    ["M9", 50.660, 45.200],
    ["M9", 50.660, 49.200],
    ["M9", 56.660, 37.200],
    ["M9", 56.660, 41.200],
    ["M9", 56.660, 45.200],
    ["M9", 56.660, 49.200],
    ["M9", 62.660, 37.200],
    ["M9", 62.660, 41.200],
    ["M9", 62.660, 45.200],
    ["M9", 62.660, 49.200],
    ["M9", 152.660, 37.200],
    ["M9", 152.660, 41.200],
    ["M9", 152.660, 45.200],
    ["M9", 152.660, 49.200],
    ["M9", 158.660, 37.200],
    ["M9", 158.660, 41.200],
    ["M9", 158.660, 45.200],
    ["M9", 158.660, 49.200],
    ["M9", 164.660, 37.200],
    ["M9", 164.660, 41.200],
    ["M9", 164.660, 45.200],
    ["M9", 164.660, 49.200],
    ["M9", 254.660, 37.200],
    ["M9", 254.660, 41.200],
    ["M9", 254.660, 45.200],
    ["M9", 254.660, 49.200],
    ["M9", 260.660, 37.200],
    ["M9", 260.660, 41.200],
    ["M9", 260.660, 45.200],
    ["M9", 260.660, 49.200],
    ["M9", 350.660, 37.200],
    ["M9", 350.660, 41.200],
    ["M9", 350.660, 45.200],
    ["M9", 350.660, 49.200],
    ["M9", 356.660, 37.200],
    ["M9", 356.660, 41.200],
    ["M9", 356.660, 45.200],
    ["M9", 356.660, 49.200],
    ["M9", 362.660, 37.200],
    ["M9", 362.660, 41.200],
    ["M9", 362.660, 45.200],
    ["M9", 362.660, 49.200],
    ["M9", 452.660, 37.200],
    ["M9", 452.660, 41.200],
    ["M9", 452.660, 45.200],
    ["M9", 452.660, 49.200],
    ["M9", 458.660, 37.200],
    ["M9", 458.660, 41.200],
    ["M9", 458.660, 45.200],
    ["M9", 458.660, 49.200],
    ["M9", 464.660, 37.200],
    ["M9", 464.660, 41.200],
    ["M9", 464.660, 45.200],
    ["M9", 464.660, 49.200],
]
sources.VSS = [
    ["M9", 53.660, 123.600],
    ["M9", 53.660, 127.600],
    ["M9", 53.660, 131.600],
    ["M9", 53.660, 135.600],
    ["M9", 59.660, 123.600],
    ["M9", 59.660, 127.600],
    ["M9", 59.660, 131.600],
    ["M9", 59.660, 135.600],
    ["M9", 149.660, 123.600],
    ["M9", 149.660, 127.600],
    ["M9", 149.660, 131.600],
    ["M9", 149.660, 135.600],
    ["M9", 155.660, 123.600],
    ["M9", 155.660, 127.600],
    ["M9", 155.660, 131.600],
    ["M9", 155.660, 135.600],
    ["M9", 161.660, 123.600],
    ["M9", 161.660, 127.600],
    ["M9", 161.660, 131.600],
    ["M9", 161.660, 135.600],
    ["M9", 251.660, 123.600],
    ["M9", 251.660, 127.600],
    ["M9", 251.660, 131.600],
    ["M9", 251.660, 135.600],
    ["M9", 257.660, 123.600],
    ["M9", 257.660, 127.600],
    ["M9", 257.660, 131.600],
    ["M9", 257.660, 135.600],
    ["M9", 263.660, 123.600],
    ["M9", 263.660, 127.600],
    ["M9", 263.660, 131.600],
    ["M9", 263.660, 135.600],
    ["M9", 353.660, 123.600],
    ["M9", 353.660, 127.600],
    ["M9", 353.660, 131.600],
    ["M9", 353.660, 135.600],
    ["M9", 359.660, 123.600],
    ["M9", 359.660, 127.600],
    ["M9", 359.660, 131.600],
    ["M9", 359.660, 135.600],
    ["M9", 449.660, 123.600],
    ["M9", 449.660, 127.600],
    ["M9", 449.660, 131.600],
    ["M9", 449.660, 135.600],
    ["M9", 455.660, 123.600],
    ["M9", 455.660, 127.600],
    ["M9", 455.660, 131.600],
    ["M9", 455.660, 135.600],
    ["M9", 461.660, 123.600],
    ["M9", 461.660, 127.600],
    ["M9", 461.660, 131.600],
    ["M9", 461.660, 135.600],
]

# Hold margin that the block keeps for timing at the top. Hold inside an ASAP7 block read 4 to 6 ps worse
# in flat timing across a top than in the block's own timing ("closing: tool traps between a stock flow and
# sign-off", section "asap7, at 20,000 cells and more", in the sign-off's notes). The worst hold over both
# modes and the three corners is held to 6 ps, the upper end of that range.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# bugs planted in the requantizer's rounding half to even, which the bench's run of ties must catch
[[fault]]
name = "requantizer_half_up"
patch = "tests/cases/requantizer_half_up.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_low_byte_stuck"
patch = "tests/cases/requantizer_low_byte_stuck.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_tie_byte_short"
patch = "tests/cases/requantizer_tie_byte_short.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_even_negative_only"
patch = "tests/cases/requantizer_even_negative_only.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_tie_after_saturation"
patch = "tests/cases/requantizer_tie_after_saturation.patch"
fails = "bench"
release = true

# bugs planted in the requantizer's symmetric clip, which the bench's run of clip cases must catch
[[fault]]
name = "requantizer_clip_low_rail_0x80"
patch = "tests/cases/requantizer_clip_low_rail_0x80.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_clip_saturated_only"
patch = "tests/cases/requantizer_clip_saturated_only.patch"
fails = "bench"
release = true

# bugs planted in the core reset's mends, which the bench's runs reset_handshake and reset_mask must catch
[[fault]]
name = "trigger_handshake_ungated"
patch = "tests/cases/trigger_handshake_ungated.patch"
fails = "bench"
release = true

[[fault]]
name = "core_reset_not_stretched"
patch = "tests/cases/core_reset_not_stretched.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_clip_fixup_ignores_bit7"
patch = "tests/cases/requantizer_clip_fixup_ignores_bit7.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_clip_detect_short"
patch = "tests/cases/requantizer_clip_detect_short.patch"
fails = "bench"
release = true

[[fault]]
name = "requantizer_clip_high_rail_0x7e"
patch = "tests/cases/requantizer_clip_high_rail_0x7e.patch"
fails = "bench"
release = true

# A bug planted in the start offsets' multiplier, which the testbench of delay constants over the whole range must
# catch. The sign-off's bench check runs only the main testbench, which meets constants of 12,800 and above only
# at DM 128.
[[fault]]
name = "rewind_tree_row_dropped"
patch = "tests/cases/rewind_tree_row_dropped.patch"
command = "make own-delay-range OWN_DIR=build/own_fault OWN_DESIGN=$design"
says = "delay_range FAIL"
release = true

# own checks, each on a copy of the layout, netlist or RTL damaged by a script in tests/cases
[[fault]]
name = "scan_chain_short_by_one"
build = "make own-case CASE=shorten_chain OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-scan-balance OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "limit 10 % FAIL"
needs = ["$layout/6_final.def", "$layout/3_scan.def", "$layout/scan_chains.txt"]
release = true

[[fault]]
name = "filter_registers_padded_for_hold"
build = "make own-case CASE=pad_filter_registers OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-hold-share OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "limit 8 % FAIL"
needs = ["$layout/6_final.def"]
release = true

[[fault]]
name = "filter_cells_slvt"
build = "make own-case CASE=filter_to_slvt OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-slvt-share OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "limit 25 % FAIL"
needs = ["$layout/6_final.def"]
release = true

[[fault]]
name = "ing_clock_root_delayed"
build = "make own-case CASE=late_ing_clock_root OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-clock-tree OWN_SDC=$func_sdc OWN_RUN=$layout OWN_DIR=build/own_fault OWN_CORNERS=SS SIGNOFF_LAYOUT=$layout/6_final.def SIGNOFF_SPEF=$layout/handoff/honfleur_drb_CORNER.spef"
says = "goal 30 ps FAIL"
needs = ["$layout/6_final.def", "$layout/handoff/honfleur_drb_SS.spef"]
release = true

[[fault]]
name = "out_clock_root_delayed"
build = "make own-case CASE=slow_out_clock_root OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-clock-tree OWN_SDC=$func_sdc OWN_RUN=$layout OWN_DIR=build/own_fault OWN_CORNERS=SS SIGNOFF_LAYOUT=$layout/6_final.def SIGNOFF_SPEF=$layout/handoff/honfleur_drb_CORNER.spef"
says = "limit 350 ps FAIL"
needs = ["$layout/6_final.def", "$layout/handoff/honfleur_drb_SS.spef"]
release = true

[[fault]]
name = "out_register_clock_late"
build = "make own-case CASE=late_out_register_clock OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-clock-tree OWN_SDC=$func_sdc OWN_RUN=$layout OWN_DIR=build/own_fault OWN_CORNERS=SS SIGNOFF_LAYOUT=$layout/6_final.def SIGNOFF_SPEF=$layout/handoff/honfleur_drb_CORNER.spef"
says = "limit 80 ps FAIL"
needs = ["$layout/6_final.def", "$layout/handoff/honfleur_drb_SS.spef"]
release = true

[[fault]]
name = "scan_shift_short_chain"
build = "make own-case CASE=shorten_chain OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-scan-shift OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "15 of 16 chains shift their listed length"
needs = ["$layout/6_final.def", "$layout/scan_chains.txt"]
release = true

[[fault]]
name = "scan_order_flops_swapped"
build = "tclsh tests/cases/swap_chain_flops.tcl $layout/scan_chains.txt $layout/scan_chains.txt"
command = "make own-scan-order OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "misplaced 2 polarity 2"
needs = ["$layout/6_final.def", "$layout/scan_chains.txt"]
release = true

[[fault]]
name = "out_ctrl_reset_dropped_rtl"
build = "tclsh tests/cases/drop_out_ctrl_reset.tcl $source/rtl/out_link.sv"
command = "make own-x-rtl OWN_DIR=build/own_fault OWN_DESIGN=$design"
says = "(unknown: out_ctrl) FAIL"
release = true

[[fault]]
name = "out_ctrl_open_input_synthesis"
build = "tclsh tests/cases/open_out_ctrl_netlist.tcl $synth"
command = "make own-x-synth OWN_DIR=build/own_fault OWN_SYNTH_NETLIST=$synth"
says = "(unknown: out_ctrl) FAIL"
needs = ["$synth"]
release = true

[[fault]]
name = "out_ctrl_open_input_layout"
build = "make own-case CASE=open_out_ctrl_layout OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-x-layout OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "(unknown: out_ctrl) FAIL"
needs = ["$layout/6_final.def"]
release = true

[[fault]]
name = "spare_register_moved_and_retied"
build = "make own-case CASE=move_spare_cell OWN_RUN=$layout OWN_CASE_DEF=$layout/6_final.def OWN_DIR=build/own_fault"
command = "make own-spare-cells OWN_RUN=$layout OWN_DIR=build/own_fault"
says = "moved 1, changed 0, unlisted 0, untied 1"
needs = ["$layout/6_final.def", "$layout/spare_cells_placed.txt"]
release = true

[[fault]]
name = "ring_bank_facing_away"
build = "make own-case CASE=turn_ring_bank OWN_RUN=$layout OWN_CASE_DEF=$layout/5_place.def OWN_DIR=build/own_fault"
command = "make check-floorplan RUN=$layout"
says = "has its pins facing west, not east"
needs = ["$layout/5_place.def", "$layout/3_scan.def", "$layout/scan_chains_stitch.txt"]
release = true
