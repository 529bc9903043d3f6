include = ["signoff/pucch_top.limits.toml", "flow/pucch_top_bumps.toml"]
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

# Views of the hardened partition, written from its layout one corner a session
[[macro]]
name = "pucch_head"
lef = "build/pucch_head/pucch_head.lef"
gds = "build/pucch_head/final.gds"
lib = { slow = "build/pucch_head/pucch_head_ss.lib", typical = "build/pucch_head/pucch_head_tt.lib", fast = "build/pucch_head/pucch_head_ff.lib" }

# Scan chains are stitched after placement, so in the RTL the scan outputs are
# tied low and scan_en reaches only the clock gates' test enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
