.PHONY: flat-timing ir-maps check-floorplan

CHECKS        := build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD = THREADS=$(CHECK_THREADS) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA      = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# INPUTS
# The routed databases and their extraction by default. CHECK_STAGE=placed reads
# placed.odb and times it on the placement estimate of its parasitics instead.
CHECK_STAGE ?= final
HEAD_BUILD  ?= build/pucch_head
TOP_BUILD   ?= build/pucch_top
HEAD_DB     ?= $(HEAD_BUILD)/$(CHECK_STAGE).odb
TOP_DB      ?= $(TOP_BUILD)/$(CHECK_STAGE).odb
HEAD_LIB_ss ?= $(HEAD_BUILD)/pucch_head_ss.lib
HEAD_LIB_ff ?= $(HEAD_BUILD)/pucch_head_ff.lib
ifeq ($(CHECK_STAGE),placed)
HEAD_SPEF_ss ?= $(CHECKS)/estimate/pucch_head.spef
TOP_SPEF_ss  ?= $(CHECKS)/estimate/pucch_top.spef
else
HEAD_SPEF_ss ?= $(HEAD_BUILD)/final.spef
TOP_SPEF_ss  ?= $(TOP_BUILD)/final.spef
endif
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
HEAD_SPEF_ff ?= $(HEAD_SPEF_ss)
TOP_SPEF_ff  ?= $(TOP_SPEF_ss)

# FLAT TIMING
FLAT_MARGIN_PS ?= 10
TIMING_RUNS := $(foreach view,own flat,$(foreach mode,func shift,$(foreach corner,ss ff,$(CHECKS)/timing/$(view)_$(mode)_$(corner).txt)))
TIMING_ENV   = CHECKS_DIR=$(CHECKS) TOP_SDC=constraints/pucch_top.sdc TIMING_MODE=$(word 1,$(subst _, ,$*)) \
               TIMING_CORNER=$(word 2,$(subst _, ,$*)) TOP_NETLIST=$(CHECKS)/netlist/pucch_top.v

# The report is build/checks/flat_timing.txt, and the stamp is written only
# when it passes.
flat-timing: $(CHECKS)/flat_timing.ok
$(CHECKS)/flat_timing.ok: $(TIMING_RUNS) flow/flat_timing.tcl
	TIMING_STEP=compare CHECKS_DIR=$(CHECKS) FLAT_MARGIN_PS=$(FLAT_MARGIN_PS) $(CHECK_STA) flow/flat_timing.tcl
	touch $@

$(CHECKS)/netlist/pucch_head.v: $(HEAD_DB) flow/flat_timing.tcl
	@mkdir -p $(@D)
	TIMING_STEP=netlist CHECKS_DIR=$(CHECKS) FLOW_DIR=flow CHECK_ODB=$< NETLIST=$@ $(CHECK_OPENROAD) flow/flat_timing.tcl
$(CHECKS)/netlist/pucch_top.v: $(TOP_DB) flow/flat_timing.tcl
	@mkdir -p $(@D)
	TIMING_STEP=netlist CHECKS_DIR=$(CHECKS) FLOW_DIR=flow CHECK_ODB=$< NETLIST=$@ $(CHECK_OPENROAD) flow/flat_timing.tcl

$(CHECKS)/estimate/pucch_head.spef: $(HEAD_DB) flow/flat_timing.tcl flow/platform.tcl
	@mkdir -p $(@D)
	TIMING_STEP=netlist CHECKS_DIR=$(CHECKS) FLOW_DIR=flow CHECK_ODB=$< ESTIMATE_SPEF=$@ \
	  $(CHECK_OPENROAD) flow/flat_timing.tcl
$(CHECKS)/estimate/pucch_top.spef: $(TOP_DB) $(HEAD_LIB_ss) flow/flat_timing.tcl flow/platform.tcl
	@mkdir -p $(@D)
	TIMING_STEP=netlist CHECKS_DIR=$(CHECKS) FLOW_DIR=flow CHECK_ODB=$< BLOCK_LIBS=$(HEAD_LIB_ss) ESTIMATE_SPEF=$@ \
	  $(CHECK_OPENROAD) flow/flat_timing.tcl

$(CHECKS)/timing/flat_%.txt: $(CHECKS)/netlist/pucch_head.v $(CHECKS)/netlist/pucch_top.v \
  $(HEAD_SPEF_ss) $(HEAD_SPEF_ff) $(TOP_SPEF_ss) $(TOP_SPEF_ff) flow/flat_timing.tcl constraints/pucch_top.sdc
	@mkdir -p $(@D)
	$(TIMING_ENV) TIMING_STEP=flat HEAD_NETLIST=$(CHECKS)/netlist/pucch_head.v \
	  HEAD_SPEF=$(HEAD_SPEF_$(word 2,$(subst _, ,$*))) TOP_SPEF=$(TOP_SPEF_$(word 2,$(subst _, ,$*))) \
	  $(CHECK_STA) flow/flat_timing.tcl > $(@D)/flat_$*.log 2>&1
$(CHECKS)/timing/own_%.txt: $(CHECKS)/netlist/pucch_top.v $(HEAD_LIB_ss) $(HEAD_LIB_ff) $(TOP_SPEF_ss) $(TOP_SPEF_ff) \
  flow/flat_timing.tcl constraints/pucch_top.sdc
	@mkdir -p $(@D)
	$(TIMING_ENV) TIMING_STEP=own HEAD_LIB=$(HEAD_LIB_$(word 2,$(subst _, ,$*))) \
	  TOP_SPEF=$(TOP_SPEF_$(word 2,$(subst _, ,$*))) $(CHECK_STA) flow/flat_timing.tcl > $(@D)/own_$*.log 2>&1

# FLOORPLAN
# Both levels against the plan, with the same limits as the flow's own checks.
check-floorplan: $(CHECKS)/floorplan_pucch_head.ok $(CHECKS)/floorplan_pucch_top.ok
$(CHECKS)/floorplan_pucch_head.ok: $(HEAD_DB) flow/check_floorplan.tcl flow/settings.mk
	@mkdir -p $(@D)
	CHECK_ODB=$< SCAN_CHAINS=8 UTIL_MIN=0.50 UTIL_MAX=0.68 SIGNAL_TOP=M6 SUPPLY_TOP=M7 \
	  $(CHECK_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_pucch_head.txt
	touch $@
$(CHECKS)/floorplan_pucch_top.ok: $(TOP_DB) flow/check_floorplan.tcl flow/settings.mk
	@mkdir -p $(@D)
	CHECK_ODB=$< SCAN_CHAINS=4 UTIL_MIN=0.70 UTIL_MAX=0.85 SIGNAL_TOP=M7 SUPPLY_TOP=M9 \
	  $(CHECK_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_pucch_top.txt
	touch $@

# IR MAPS
# The workload's power is the plan's 160 mW at the typical corner: the macros at
# their Liberty power and one factor on every standard cell's propagated power.
IR_TARGET_MW ?= 160
IR_SUPPLY    ?= 0.70
HEAD_LIB_tt  ?= $(HEAD_BUILD)/pucch_head_tt.lib
BUMP_MAP     ?= flow/pucch_top_bumps.toml
IR_ENV        = FLOW_DIR=flow CHECKS_DIR=$(CHECKS) IR_SUPPLY=$(IR_SUPPLY) HEAD_LIB=$(HEAD_LIB_tt)

ir-maps: $(CHECKS)/ir_maps.ok
$(CHECKS)/ir_maps.ok: $(CHECKS)/ir/pucch_head_VDD.csv $(CHECKS)/ir/pucch_top_VDD.csv flow/ir_maps.py
	python3 flow/ir_maps.py sum --dir $(CHECKS)/ir --out $(CHECKS) --supply $(IR_SUPPLY)
	touch $@

# The sum must fail on every placement when placements.csv gives it a wrong
# mirror, and pass its frame test on the frame that odb gives.
.PHONY: ir-maps-frame
ir-maps-frame: $(CHECKS)/ir_maps.ok checks/ir_frame_test.py
	python3 checks/ir_frame_test.py --dir $(CHECKS)/ir --supply $(IR_SUPPLY)

$(CHECKS)/ir/pucch_head_power.csv: $(HEAD_DB) flow/ir_maps.tcl constraints/pucch_head.sdc
	@mkdir -p $(@D)
	$(IR_ENV) IR_STEP=power CHECK_ODB=$< SDC=constraints/pucch_head.sdc \
	  $(CHECK_OPENROAD) flow/ir_maps.tcl > $(@D)/pucch_head_power.log 2>&1
$(CHECKS)/ir/pucch_top_power.csv: $(TOP_DB) $(HEAD_LIB_tt) flow/ir_maps.tcl constraints/pucch_top.sdc
	@mkdir -p $(@D)
	$(IR_ENV) IR_STEP=power CHECK_ODB=$< SDC=constraints/pucch_top.sdc BLOCK_LIBS=$(HEAD_LIB_tt) \
	  $(CHECK_OPENROAD) flow/ir_maps.tcl > $(@D)/pucch_top_power.log 2>&1

$(CHECKS)/ir/power.txt: $(CHECKS)/ir/pucch_head_power.csv $(CHECKS)/ir/pucch_top_power.csv flow/ir_maps.py
	python3 flow/ir_maps.py scale --dir $(@D) --target-mw $(IR_TARGET_MW)
$(CHECKS)/ir/VDD.vsrc: $(BUMP_MAP) flow/ir_maps.py
	@mkdir -p $(@D)
	python3 flow/ir_maps.py sources --dir $(@D) --bumps $< --supply $(IR_SUPPLY)

$(CHECKS)/ir/pucch_head_VDD.csv: $(CHECKS)/ir/power.txt $(HEAD_DB) $(HEAD_LIB_tt) flow/ir_maps.tcl
	$(IR_ENV) IR_STEP=map CHECK_ODB=$(HEAD_DB) POWER_FILE=$(@D)/pucch_head_scaled.csv \
	  $(CHECK_OPENROAD) flow/ir_maps.tcl > $(@D)/pucch_head_map.log 2>&1
$(CHECKS)/ir/pucch_top_VDD.csv: $(CHECKS)/ir/power.txt $(CHECKS)/ir/VDD.vsrc $(TOP_DB) $(HEAD_LIB_tt) flow/ir_maps.tcl
	$(IR_ENV) IR_STEP=map CHECK_ODB=$(TOP_DB) POWER_FILE=$(@D)/pucch_top_scaled.csv HEAD_BINS=$(@D)/pucch_head_bins.csv \
	  $(CHECK_OPENROAD) flow/ir_maps.tcl > $(@D)/pucch_top_map.log 2>&1
