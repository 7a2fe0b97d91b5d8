# Amazonite-NCE, flat block
include = "signoff/nce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"
