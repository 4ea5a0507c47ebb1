include = ["signoff/honfleur_drb.limits.toml", "signoff/honfleur_drb.common.toml"]
design = "design.json"

[vars]
layout = "build/flow/main"
synth = "build/synth/honfleur_drb.v"
source = "."
func_sdc = "constraints/func.sdc"
design = "design.json"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
