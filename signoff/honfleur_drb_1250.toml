include = ["signoff/honfleur_drb_1250.limits.toml", "signoff/honfleur_drb.common.toml"]
design = "design_1250.json"

[vars]
layout = "build/flow/main"
synth = "build/synth/honfleur_drb.v"
source = "."
func_sdc = "constraints/func_1250.sdc"
design = "design_1250.json"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1250.sdc"]
