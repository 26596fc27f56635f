# Base revision

design = "design.json"

[files]
synth = "build/synth/blonde_cfm.synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/blonde_cfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blonde_cfm_shift.sdc"]
