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

# Ingress comes from the demapper next to the pins, as at the top
[[timing.port]]
name = "ing_valid"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_first"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_data"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_ready"
modes = ["func"]
against = "pin"
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The partition keeps 300 ps of the cycle at its other ports, the top the rest
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ing_ready"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

# Crossings of the partition
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ing_rst_n"]
to = ["u_ing_rst.meta_reg"]
modes = ["func"]
reason = "either reset enters the ingress domain's port reset synchronizer as data, so the ready flop changes only at an ingress edge"

[[crossing]]
scheme = "synchroniser"
from = ["ing_rst_n"]
to = ["u_ing_rst_core.meta_reg"]
modes = ["func"]
reason = "the framing logic reads the ingress reset as data, so the reset enters the core domain through a synchronizer of its assertion and release, which also clears the FIFO's core side"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage*_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of the core domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ing_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.read_gray[*]_reg", "u_ing_fifo.u_write_sync.d[*]_reg"]
reason = "Gray pointers of the ingress FIFO, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_ing_fifo.g_entry[*].entry[*]_reg"]
reason = "FIFO words, read only once the write pointer that covers them has passed its synchronizer"
