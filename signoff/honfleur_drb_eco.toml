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

# Release 1.3 is an ECO on release 1.2's routed layout, which make rebuilds from the unchanged flow.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_fir.u_requantizer.low_byte_zero$_DFF_P_"]
reason = "the new register is a sink of the requantizer's clock leaf"

# Targets of the change, from the estimate made before the first ECO run (the ECO plan, section
# "Estimate and targets"): 54 cells of logic and the register and up to 10 delay or repair cells, and the
# 36 nets that the cone taps or changes besides its own 56, with as many again for wires that the router
# moves to make way. No start cell goes, moves or changes size. Fill cells are not counted by the check.
[[goal]]
figure = "cells_added"
max = 64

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
max = 184

# bugs planted in the new logic of the patched requantizer, which the patched bench's run of ties must catch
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
