include = "signoff/pucch_top.limits.toml"
design = "design.json"

[files]
synth = "build/pucch_top/synth.v"
odb = "build/pucch_top/final.odb"
gds = "build/pucch_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_top.sdc"]

[[macro]]
name = "fakeram_256x64"
