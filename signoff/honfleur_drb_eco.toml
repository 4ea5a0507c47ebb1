include = ["signoff/honfleur_drb.limits.toml", "signoff/honfleur_drb.common.toml"]
design = "eco/design.json"

[vars]
layout = "build/flow/eco"
start = "build/flow/main"
synth = "build/eco/synth/honfleur_drb.v"
source = "build/eco/src"
design = "eco/design.json"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.5 is a metal-only ECO on release 1.4's routed layout, which make rebuilds from the unchanged flow.
# Its spare gates are wired in the metal layers up to M5, and every wire, via and fill from V5 up stays.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Targets of the change, from the estimate made before the first ECO run (Release 1.5: symmetric clip,
# section "Estimate and targets"): the eight level nets that the change taps, the six nets between the six
# spare gates and the result register, and the four tie nets that lose inputs are 18 nets, with half as many
# again for neighbours that the router may move to make way. No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27

# bugs planted in the new clip of the patched requantizer, which the patched bench's run of clip cases must catch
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
