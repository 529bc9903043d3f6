include = "signoff/pucch_head.limits.toml"
design = "designs/pucch_head.json"

[files]
synth = "build/pucch_head/synth.v"
odb = "build/pucch_head/final.odb"
gds = "build/pucch_head/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pucch_head.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pucch_head.sdc"]

[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
