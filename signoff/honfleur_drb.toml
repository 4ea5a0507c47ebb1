include = ["signoff/honfleur_drb.limits.toml", "signoff/honfleur_drb.common.toml"]
design = "design.json"

[vars]
layout = "build/flow/main"
synth = "build/synth/honfleur_drb.v"
source = "."
design = "design.json"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
