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
