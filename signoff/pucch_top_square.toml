include = ["signoff/pucch_top_square.limits.toml", "square/pucch_top_square_bumps.toml"]
name = "pucch_top_square"
design = "designs/pucch_top_eco.json"

# The near-square top, laid out afresh from the strip top's synthesis, with the
# strip top's bench, mutants and coverage
[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# The build folder, which a trial layout may move with -D layout=FOLDER
[vars]
layout = "build/pucch_top_square"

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

# Code that no input reaches
[[coverage.exclude]]
module = "mbist"
text = ["if (check_2 & (|mismatch)) begin"]
reason = "the fail flag rises only on a read that differs from the word written. The bench and coverage runs take the kit's behavioural fakeram_256x64, which writes whole words and has no define or plusarg that injects a fault, and the bench may not reach inside the design. The flag is reached by the netlist BIST simulation (make bist-sim), whose SRAM model plants a stuck cell from plusargs and in which each engine's fail bit rises for a fault in its own macros"

[[coverage.exclude]]
module = "corr_phase"
text = ["default: phase ="]
reason = "SLOT_CFG rejects groups 30 and 31 before they are written, so only a group word never written since power-up can hold them, and simulation starts such a word at 0"

[[coverage.exclude]]
module = "corr_phase"
text = ["(index < 4'd12) ? phase[index] : 1"]
reason = "the subcarrier index of head_frame wraps from 11 to 0"

[[coverage.exclude]]
module = "nrg_sum"
text = ["if (exponent > 7'd63)"]
reason = "a head energy is below 2^55, so the sum of four is below 2^57 and its exponent at most 46"

[[coverage.exclude]]
module = "detect"
text = ["default:"]
reason = "state_t uses 10 of the 16 codes of its 4 bits, and no input leads to the other six"

[[coverage.exclude]]
module = "seq"
text = ["default: engine <= ENG_IDLE;"]
reason = "engine_t uses 3 of the 4 codes of its 2 bits, and no input leads to the fourth"

# Crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["bist_status[*]_reg", "tap_bist_mask[*]_reg", "tap_bist_start_reg"]
reason = "BIST start, mask and status are levels, held while they cross between tck and clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rst_sync.meta_reg"]
modes = ["func"]
reason = "the core reset enters the port reset synchronizer as data, so cmd_ready and rpt_valid change only at a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_trst_abort_sync.meta_reg"]
modes = ["func"]
reason = "the BIST abort reads trst_n as data, so trst_n enters a synchronizer of its own into clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_trst_sync.stage*_reg", "u_trst_core_sync.stage*_reg"]
modes = ["func"]
reason = "trst_n asserts at once and is released through a two-stage synchronizer in each domain that it clears, u_trst_sync into tck and u_trst_core_sync into clk"

[[crossing]]
scheme = "other"
from = ["u_rst_sync.*", "ing*_rst_n"]
to = ["u_head*.rst_n", "u_head*.ing_rst_n"]
modes = ["func"]
reason = "each partition synchronizes the core reset and its ingress reset again into both of its domains, as its own crossings list"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries nothing in func, where scan_en holds every chain and the scan pipeline's contents are unused"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n", "ing*_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds every reset high while it shifts"
