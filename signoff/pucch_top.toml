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

# Scan chains are stitched after placement, so in the RTL the scan outputs are
# tied low and scan_en reaches only the clock gates' test enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
