# SCAN SHIFT AND FOUR-STATE SIMULATION
# A scan database needs the chain report that the flow writes beside it, in
# reports/scan_chains.txt. The four-state inputs may be databases or netlists.
HEAD_ODB  ?= build/pucch_head/final.odb
TOP_ODB   ?= build/pucch_top/final.odb
XSIM_HEAD ?= $(HEAD_ODB)
XSIM_TOP  ?= $(TOP_ODB)
CHECKS_OUT := build/checks

.PHONY: scan-sim scan-sim-head scan-sim-cut scan-sim-top xsim xsim-rtl xsim-netlist

scan-sim: scan-sim-head scan-sim-cut scan-sim-top

scan-sim-head:
	python3 checks/scan_sim.py --level head --head $(HEAD_ODB) --out $(CHECKS_OUT)/scan_head

# The chain cut in a copy of the partition must fail at its own output and
# nowhere else.
scan-sim-cut:
	python3 checks/scan_sim.py --level head --head $(HEAD_ODB) --cut 3 --out $(CHECKS_OUT)/scan_cut; test $$? -eq 1
	grep -q '^scan_out\[3\] .* FAIL' $(CHECKS_OUT)/scan_cut/report.txt
	test $$(grep -c ' pass$$' $(CHECKS_OUT)/scan_cut/report.txt) -eq 7

scan-sim-top:
	python3 checks/scan_sim.py --level top --head $(HEAD_ODB) --top $(TOP_ODB) --out $(CHECKS_OUT)/scan_top

xsim: xsim-rtl xsim-netlist

# A release whose RTL is a patched copy names each changed file and its copy.
XSIM_RTL_REPLACE ?=
xsim-rtl:
	python3 checks/xsim.py $(addprefix --replace ,$(XSIM_RTL_REPLACE)) --out $(CHECKS_OUT)/xsim_rtl

xsim-netlist:
	python3 checks/xsim.py --head $(XSIM_HEAD) --top $(XSIM_TOP) --out $(CHECKS_OUT)/xsim_netlist

# MEMORY BIST
# The whole strip's netlists with every SRAM model, driven through the TAP alone.
BIST_HEAD ?= $(HEAD)/final.v
BIST_TOP  ?= $(TOP)/final.v
BIST_JOBS ?= 3

.PHONY: bist-sim bist-sim-strip bist-sim-wrong

bist-sim: bist-sim-strip bist-sim-wrong

bist-sim-strip:
	python3 checks/bist_sim.py --head $(BIST_HEAD) --top $(BIST_TOP) --jobs $(BIST_JOBS) --out $(CHECKS_OUT)/bist

# The stuck cell in head 1 judged against the fault-free status must fail on
# the read of MBIST_STATUS after done, with that head's fail bit set.
bist-sim-wrong:
	python3 checks/bist_sim.py --head $(BIST_HEAD) --top $(BIST_TOP) --only head1 --expect head1:done=0x03e --jobs 1 --out $(CHECKS_OUT)/bist_wrong; test $$? -eq 1
	grep -q '^head1 *FAIL' $(CHECKS_OUT)/bist_wrong/report.txt
	grep -q '^  done *expected 0x03e *read 0x0be  MISMATCH$$' $(CHECKS_OUT)/bist_wrong/report.txt
	test $$(grep -c MISMATCH $(CHECKS_OUT)/bist_wrong/report.txt) -eq 1

# RESET COPIES TAKEN AS DATA
# Both levels run, and the target fails if either finds a flop or cannot run.
.PHONY: reset-data

reset-data:
	@mkdir -p $(CHECKS_OUT)/reset_data
	python3 checks/reset_data.py designs/pucch_head.json --out $(CHECKS_OUT)/reset_data --log $(CHECKS_OUT)/reset_data_head.log; \
	  head=$$?; \
	  python3 checks/reset_data.py design.json --out $(CHECKS_OUT)/reset_data --log $(CHECKS_OUT)/reset_data_top.log; \
	  test $$head -eq 0 -a $$? -eq 0
