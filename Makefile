include flow/settings.mk
include flow/checks.mk
include checks/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth-head place-head abstract-head route-head synth-top place-top route-top ci-flow check-top early bumps clean-head clean-top

HEAD := build/pucch_head
TOP  := build/pucch_top

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
HEAD_RTL   ?= $(COMMON_RTL) $(sort $(wildcard rtl/head/*.sv))
TOP_RTL    ?= $(HEAD_RTL) $(sort $(wildcard rtl/top/*.sv))

# Each stage reruns when the content of its inputs or the values of its settings
# change, never for a date alone (see flow/stamp.py).
values   = $(foreach name,$(1),$(name)=$($(name)))
STAMP    = python3 flow/stamp.py $@ $(filter-out FORCE,$^) --
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG      = 2>&1 | tee $(@D)/logs/$(basename $(@F)).log

SYNTH_SETTINGS = CLOCK_PS DONT_USE SLOW_LIBS SRAM_LIB FLOP_LIB TIE_HI TIE_LO BUF_CELL
OR_SETTINGS    = THREADS TECH_LEF CELL_LEFS SRAM_LEF SLOW_LIBS SRAM_LIB
HEAD_FLOORPLAN = HEAD_WIDTH HEAD_HEIGHT MACRO_HALO PIN_STRIP TAP_DISTANCE
HEAD_GRID      = M5_PITCH M6_PITCH M7_PITCH MACRO_M5_PITCH MACRO_M5_STRAPS MACRO_PIN_CLEAR MACRO_HALO
PLACE_SETTINGS = PLACE_DENSITY DONT_USE TIE_HI TIE_LO MAX_FANOUT MAX_WIRE_LENGTH
TOP_FLOORPLAN  = DIE_WIDTH DIE_HEIGHT HEAD_X HEAD_Y HEAD_HEIGHT TOP_REGION END_PIN_SPAN MACRO_HALO PIN_STRIP TAP_DISTANCE
TOP_GRID       = M5_PITCH M6_PITCH TOP_M7_PITCH BUMP_STRAP MACRO_HALO

HEAD_ENV = FLOW_DIR=flow TOP=pucch_head OUT=$(HEAD) SDC=constraints/pucch_head.sdc \
           SCAN_CHAINS=8 SCAN_IN_FIRST=0 SCAN_OUT_FIRST=0 SIGNAL_LAYERS=$(HEAD_SIGNAL_LAYERS) CLOCK_LAYERS=$(HEAD_CLOCK_LAYERS) \
           DPL_DISPLACEMENT="$(HEAD_DISPLACEMENT)" PIN_FILE=$(HEAD_PIN_FILE)
# The top is laid out through routing on the partition's views from before its
# ECO (HEAD_PRE), so that it does not wait for the partition's ECO route. Its own
# ECO, finish and views read the partition's final views.
HEAD_PRE  := $(HEAD)/pre
TOP_BASE  = FLOW_DIR=flow TOP=pucch_top OUT=$(TOP) SDC=constraints/pucch_top.sdc \
            SCAN_CHAINS=4 SCAN_IN_FIRST=8 SCAN_OUT_FIRST=16 SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
            DPL_DISPLACEMENT="$(TOP_DISPLACEMENT)"
TOP_EARLY_ENV = $(TOP_BASE) BLOCK_LEFS=$(HEAD_PRE)/pucch_head.lef BLOCK_LIBS=$(HEAD_PRE)/pucch_head_ss.lib \
                BLOCK_FAST_LIBS=$(HEAD_PRE)/pucch_head_ff.lib
TOP_ENV   = $(TOP_BASE) BLOCK_LEFS=$(HEAD)/pucch_head.lef BLOCK_LIBS=$(HEAD)/pucch_head_ss.lib \
            BLOCK_FAST_LIBS=$(HEAD)/pucch_head_ff.lib
HEAD_EARLY_ENV = $(HEAD_ENV)

# PARTITION
synth-head: $(HEAD)/synth.v
place-head: $(HEAD)/placed.odb $(HEAD)/placed.png
abstract-head: $(HEAD)/pucch_head.lef $(HEAD)/pucch_head_ss.lib $(HEAD)/pucch_head_tt.lib $(HEAD)/pucch_head_ff.lib

$(HEAD)/synth.sha: $(HEAD_RTL) flow/synth.tcl flow/cell_report.py FORCE
	@$(STAMP) LANES=$(LANES) $(call values,$(SYNTH_SETTINGS))
$(HEAD)/synth.v: $(HEAD)/synth.sha
	@mkdir -p $(@D)/logs
	TOP=pucch_head OUT=$(@D) BLOCKS= RTL_FILES="$(HEAD_RTL)" \
	  yosys -q -c flow/synth.tcl -l $(@D)/logs/synth.log
	python3 flow/cell_report.py $(@D) pucch_head LANES=$(LANES)

$(HEAD)/scan.sha: $(HEAD)/synth.v flow/scan_replace.tcl flow/platform.tcl constraints/pucch_head.sdc FORCE
	@$(STAMP) $(call values,$(OR_SETTINGS))
$(HEAD)/scan.odb: $(HEAD)/scan.sha
	$(HEAD_ENV) $(OPENROAD) flow/scan_replace.tcl $(LOG)

$(HEAD)/floorplan.sha: $(HEAD)/scan.odb flow/floorplan_head.tcl flow/pins.tcl FORCE
	@$(STAMP) $(call values,$(HEAD_FLOORPLAN))
$(HEAD)/floorplan.odb: $(HEAD)/floorplan.sha
	$(HEAD_ENV) $(OPENROAD) flow/floorplan_head.tcl $(LOG)

$(HEAD)/pdn.sha: $(HEAD)/floorplan.odb flow/pdn_head.tcl FORCE
	@$(STAMP) $(call values,$(HEAD_GRID))
$(HEAD)/pdn.odb: $(HEAD)/pdn.sha
	$(HEAD_ENV) $(OPENROAD) flow/pdn_head.tcl $(LOG)

$(HEAD)/place.sha: $(HEAD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl constraints/pucch_head.sdc $(HEAD_PIN_FILE) FORCE
	@$(STAMP) $(call values,$(PLACE_SETTINGS) HEAD_SIGNAL_LAYERS HEAD_CLOCK_LAYERS)
$(HEAD)/placed.odb: $(HEAD)/place.sha
	$(HEAD_ENV) $(OPENROAD) flow/place.tcl $(LOG)
$(HEAD)/placed.png: $(HEAD)/placed.odb flow/image.tcl
	$(HEAD_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > /dev/null 2>&1

# Views for the top, from the routed partition, each in a session of its own with
# one corner loaded.
$(HEAD)/pucch_head.lef: $(HEAD)/final.odb flow/abstract.tcl
	$(HEAD_ENV) $(OPENROAD) flow/abstract.tcl $(LOG)
$(HEAD)/pucch_head_%.lib: $(HEAD)/final.odb flow/timing_model.tcl flow/platform.tcl constraints/pucch_head.sdc
	$(HEAD_ENV) BLOCK_VIEW=1 MODEL_CORNER=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(@D)/logs/timing_model_$*.log

# The same views of the routed partition before its ECO, on the extraction that
# the ECO's func session makes of it. The abstract covers every layer that it
# uses whole, so it does not depend on the routes: the top's ECO checks that
# the final one is the same.
$(HEAD_PRE)/pucch_head.lef: $(HEAD)/eco_func.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(HEAD_ENV) ABSTRACT_DB=$(HEAD)/routed.odb ABSTRACT_FILE=$@ $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(HEAD)/logs/abstract_pre.log
$(HEAD_PRE)/pucch_head_%.lib: $(HEAD)/eco_func.odb flow/timing_model.tcl flow/platform.tcl constraints/pucch_head.sdc
	@mkdir -p $(@D)
	$(HEAD_ENV) BLOCK_VIEW=1 MODEL_CORNER=$* MODEL_DB=$(HEAD)/routed.odb MODEL_SPEF=$(HEAD)/eco_func.spef MODEL_FILE=$@ \
	  $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(HEAD)/logs/timing_model_pre_$*.log

# TOP
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb $(TOP)/placed.png

$(TOP)/synth.sha: $(TOP_RTL) flow/synth.tcl flow/cell_report.py FORCE
	@$(STAMP) $(call values,$(SYNTH_SETTINGS) TOP_SYNTH_OPTIONS)
$(TOP)/synth.v: $(TOP)/synth.sha
	@mkdir -p $(@D)/logs
	TOP=pucch_top OUT=$(@D) BLOCKS=pucch_head RTL_FILES="$(TOP_RTL)" SYNTH_OPTIONS="$(TOP_SYNTH_OPTIONS)" \
	  yosys -q -c flow/synth.tcl -l $(@D)/logs/synth.log
	python3 flow/cell_report.py $(@D) pucch_top

$(TOP)/scan.sha: $(TOP)/synth.v $(HEAD_PRE)/pucch_head.lef $(HEAD_PRE)/pucch_head_ss.lib flow/scan_replace.tcl flow/platform.tcl constraints/pucch_top.sdc FORCE
	@$(STAMP) $(call values,$(OR_SETTINGS))
$(TOP)/scan.odb: $(TOP)/scan.sha
	$(TOP_EARLY_ENV) $(OPENROAD) flow/scan_replace.tcl $(LOG)

$(TOP)/floorplan.sha: $(TOP)/scan.odb flow/floorplan_top.tcl flow/pins.tcl FORCE
	@$(STAMP) $(call values,$(TOP_FLOORPLAN))
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(TOP_EARLY_ENV) $(OPENROAD) flow/floorplan_top.tcl $(LOG)

$(TOP)/pdn.sha: $(TOP)/floorplan.odb flow/pdn_top.tcl FORCE
	@$(STAMP) $(call values,$(TOP_GRID))
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	$(TOP_EARLY_ENV) $(OPENROAD) flow/pdn_top.tcl $(LOG)

$(TOP)/place.sha: $(TOP)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/channels_top.tcl constraints/pucch_top.sdc FORCE
	@$(STAMP) $(call values,$(PLACE_SETTINGS) TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_REGION END_PIN_SPAN)
$(TOP)/placed.odb: $(TOP)/place.sha
	$(TOP_EARLY_ENV) $(OPENROAD) flow/place.tcl $(LOG)
$(TOP)/placed.png: $(TOP)/placed.odb flow/image.tcl
	$(TOP_EARLY_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > /dev/null 2>&1

# LAYOUT
# Tree, routing, fill and stream, the same scripts at both levels but for the
# tree, which the top builds from its own script.
CTS_SETTINGS   = CTS_ROOT_BUF CTS_BUFS HOLD_MARGIN FAST_LIBS
ROUTE_SETTINGS = ROUTE_ADJUST HOLD_MARGIN
FINISH_SETTINGS = FILL_CELLS
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

define layout_stages
$(1)/cts.sha: $(1)/placed.odb $(7) flow/scan_order.tcl flow/scan_stitch.tcl flow/cts_repair.tcl flow/hold_shift.tcl flow/platform.tcl $(3) FORCE
	@$$(STAMP) $$(call values,$$(CTS_SETTINGS) $(4))
$(1)/cts.odb: $(1)/cts.sha
	$$($(2)_EARLY_ENV) $$(OPENROAD) $(7) 2>&1 | tee $(1)/logs/tree.log
	$$($(2)_EARLY_ENV) $$(OPENROAD) flow/scan_order.tcl 2>&1 | tee $(1)/logs/scan_order.log
	$$($(2)_EARLY_ENV) $$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(1)/logs/cts_repair.log
	$$($(2)_EARLY_ENV) HOLD_STAGE=cts $$(OPENROAD) flow/hold_shift.tcl $$(LOG)

$(1)/route.sha: $(1)/cts.odb flow/route.tcl flow/hold_shift.tcl flow/droute.tcl FORCE
	@$$(STAMP) $$(call values,$$(ROUTE_SETTINGS) $(4))
$(1)/routed.odb: $(1)/route.sha
	$$($(2)_EARLY_ENV) $$(OPENROAD) flow/route.tcl 2>&1 | tee $(1)/logs/grt.log
	$$($(2)_EARLY_ENV) HOLD_STAGE=grt $$(OPENROAD) flow/hold_shift.tcl 2>&1 | tee $(1)/logs/shift_hold_grt.log
	$$($(2)_EARLY_ENV) $$(OPENROAD) flow/droute.tcl $$(LOG)

# The last violations on the extracted routed database, func first, then shift.
$(1)/eco.sha: $(1)/routed.odb flow/eco.tcl flow/platform.tcl $(8) FORCE
	@$$(STAMP) $$(call values,HOLD_MARGIN $(4))
$(1)/eco_func.odb: $(1)/eco.sha $(9)
	$(if $(9),cmp $(9) $(HEAD)/pucch_head.lef)
	$$($(2)_ENV) ECO_MODE=func ECO_IN=$(1)/routed.odb ECO_OUT=$(1)/eco_func.odb $$(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/logs/eco_func.log
$(1)/eco.odb: $(1)/eco_func.odb
	$$($(2)_ENV) ECO_MODE=shift ECO_IN=$(1)/eco_func.odb ECO_OUT=$(1)/eco.odb $$(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/logs/eco_shift.log

# Fill, then the last setup misses by faster flavours of the same cells, which
# move no wire (flow/trim.tcl).
$(1)/final.sha: $(1)/eco.odb flow/finish.tcl flow/trim.tcl FORCE
	@$$(STAMP) $$(call values,$$(FINISH_SETTINGS))
$(1)/final.odb: $(1)/final.sha
	$$($(2)_ENV) $$(OPENROAD) flow/finish.tcl $$(LOG)
	$$($(2)_ENV) $$(OPENROAD) flow/trim.tcl 2>&1 | tee $(1)/logs/trim.log

# A level with blocks is streamed so that each cell is written once, and its
# stream is checked for that.
$(1)/final.gds: $(1)/final.odb flow/gds.py $(if $(5),eco/gds_eco.py eco/check_gds_cells.py) $(5)
	$$(PYTHON) $(if $(5),eco/gds_eco.py,flow/gds.py) --def $(1)/final.def --tech $$(KLAYOUT_TECH) --top $(notdir $(1)) \
	  --lef $$(TECH_LEF) $$(CELL_LEFS) $$(SRAM_LEF) $(abspath $(6)) --gds $$(GDS_FILES) $(5) --empty fakeram_256x64 --out $$@ \
	  2>&1 | tee $(1)/logs/gds.log
	$(if $(5),$$(PYTHON) eco/check_gds_cells.py --gds $$@ --top $(notdir $(1)) --library $$(GDS_FILES) $(5) \
	  2>&1 | tee $(1)/logs/check_gds_cells.log)
endef
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Arguments: build folder, environment, inputs of the tree and routing, their
# settings, block GDS, block LEF, tree script, inputs of the ECO, and the block
# abstract that the early stages used, which must equal the final one.
$(eval $(call layout_stages,$(HEAD),HEAD,constraints/pucch_head.sdc,HEAD_CLOCK_LAYERS HEAD_DISPLACEMENT,,,flow/cts.tcl,constraints/pucch_head.sdc,))
$(eval $(call layout_stages,$(TOP),TOP,constraints/pucch_top.sdc $(HEAD_PRE)/pucch_head_ff.lib flow/channels_top.tcl,TOP_CLOCK_LAYERS TOP_DISPLACEMENT,$(HEAD)/final.gds,$(HEAD)/pucch_head.lef,flow/cts_top.tcl,constraints/pucch_top.sdc $(HEAD)/pucch_head.lef $(HEAD)/pucch_head_ss.lib $(HEAD)/pucch_head_ff.lib flow/channels_top.tcl,$(HEAD_PRE)/pucch_head.lef))

route-head: $(HEAD)/final.gds abstract-head $(HEAD)/final.png
route-top: $(TOP)/final.gds $(TOP)/pucch_top.lef $(TOP)/final.png

$(HEAD)/final.png: $(HEAD)/final.odb flow/image.tcl
	$(HEAD_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > /dev/null 2>&1
$(TOP)/final.png: $(TOP)/final.odb flow/image.tcl
	$(TOP_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > /dev/null 2>&1

$(TOP)/pucch_top.lef: $(TOP)/final.odb flow/abstract.tcl
	$(TOP_ENV) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/logs/abstract.log

# BENCH SOURCES
# The top's bench is the 1.0 testbench with the patches of later releases and
# of the phase search_cut, which tests a core reset inside a search. They are
# applied to a copy of the sources in build/eco/src whenever a source or a
# patch changes in content, and the top's sign-off configurations read the copy.
BENCH_TREE    := build/eco
BENCH_SRC     := $(BENCH_TREE)/src
BENCH_SOURCES := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
BENCH_PATCHES := eco/bench.patch eco/bench_1_2.patch eco/bench_1_3.patch eco/bench_search_cut.patch
.PHONY: bench-src
bench-src: $(BENCH_TREE)/src.ok
$(BENCH_TREE)/src.sha: $(BENCH_SOURCES) $(BENCH_PATCHES) FORCE
	@$(STAMP)
$(BENCH_TREE)/src.ok: $(BENCH_TREE)/src.sha
	rm -rf $(BENCH_SRC) $@
	mkdir -p $(BENCH_SRC)
	cp -r rtl tb model tests $(BENCH_SRC)/
	for patch in $(abspath $(BENCH_PATCHES)); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(BENCH_SRC) -i $$patch || exit 1; \
	done
	touch $@

# HAND-OFF VIEWS
# Layout, abstract, timing views, netlist, parasitics and constraints of both levels.
.PHONY: views signoff
VIEWS := build/views
include flow/views.mk
views: route-head route-top
	$(MAKE) check-views

# OWN CHECKS
# The project's checks beside the sign-off command, on the routed databases.
.PHONY: own-checks
own-checks: check-floorplan flat-timing ir-maps scan-sim xsim bist-sim reset-data

# SIGN-OFF
# Every level from RTL to GDS, then the sign-off command on each and the
# project's own checks. The partition's sign-off needs only the partition, and
# the own checks only the views, so under make -j 3 the first runs beside the
# top's layout and the second beside both sign-off runs. The top's check levels
# reads the partition's verdict from build/signoff/pucch_head, so the top's run
# starts only once the partition's has ended. Each step runs even when another
# fails, and the target fails at the end if any of them did.
.PHONY: signoff-head signoff-top signoff-checks
SIGNOFF_HEAD_JOBS ?= 4
SIGNOFF_TOP_JOBS  ?= 6
# SIGNOFF_FLAGS=--release applies the release bars, as a release is built.
SIGNOFF_FLAGS ?=
signoff-head: route-head
	@mkdir -p build/signoff; rm -f build/signoff/pucch_head.failed
	signoff run signoff/pucch_head.toml --out build/signoff/pucch_head -j $(SIGNOFF_HEAD_JOBS) $(SIGNOFF_FLAGS) || touch build/signoff/pucch_head.failed
signoff-top: views signoff-head bench-src
	@mkdir -p build/signoff; rm -f build/signoff/pucch_top.failed
	signoff run signoff/pucch_top.toml --out build/signoff/pucch_top -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || touch build/signoff/pucch_top.failed
signoff-checks: views
	@mkdir -p build/signoff; rm -f build/signoff/own-checks.failed
	$(MAKE) own-checks || touch build/signoff/own-checks.failed
signoff: signoff-head signoff-top signoff-checks
	@failed="$$(cd build/signoff && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' ')"; \
	  if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# CHECKS
# The partition through placement, held to the plan and to its constraints in
# both modes; CI runs this on every landing.
CHECK_HEAD = CHECK_ODB=$(HEAD)/placed.odb SCAN_CHAINS=8 UTIL_MIN=0.50 UTIL_MAX=0.68 SIGNAL_TOP=M6 SUPPLY_TOP=M7

ci-flow: $(HEAD)/checks.ok
$(HEAD)/checks.sha: $(HEAD)/placed.odb flow/check_floorplan.tcl flow/check_design.tcl flow/platform.tcl constraints/pucch_head.sdc FORCE
	@$(STAMP) $(CHECK_HEAD)
$(HEAD)/checks.ok: $(HEAD)/checks.sha
	$(CHECK_HEAD) $(OPENROAD) flow/check_floorplan.tcl $(LOG)
	$(HEAD_ENV) CHECK_MODE=func $(OPENROAD) flow/check_design.tcl 2>&1 | tee $(@D)/logs/check_func.log
	$(HEAD_ENV) CHECK_MODE=shift $(OPENROAD) flow/check_design.tcl 2>&1 | tee $(@D)/logs/check_shift.log
	touch $@

CHECK_TOP = CHECK_ODB=$(TOP)/placed.odb SCAN_CHAINS=4 UTIL_MIN=0.70 UTIL_MAX=0.85 SIGNAL_TOP=M7 SUPPLY_TOP=M9

check-top: $(TOP)/checks.ok
$(TOP)/checks.sha: $(TOP)/placed.odb flow/check_floorplan.tcl flow/check_bumps.tcl flow/pucch_top_bumps.toml FORCE
	@$(STAMP) $(CHECK_TOP)
$(TOP)/checks.ok: $(TOP)/checks.sha
	$(CHECK_TOP) $(OPENROAD) flow/check_floorplan.tcl $(LOG)
	CHECK_ODB=$(TOP)/placed.odb BUMPS=flow/pucch_top_bumps.toml $(OPENROAD) flow/check_bumps.tcl 2>&1 | tee $(@D)/logs/check_bumps.log
	touch $@

early: $(HEAD)/placed.odb $(TOP)/synth.v bench-src
	signoff run signoff/pucch_head.toml --early $(HEAD)/placed.odb --out build/signoff/pucch_head.early -j 2
	signoff run signoff/pucch_top.toml --early $(TOP)/synth.v --out build/signoff/pucch_top.early -j 2

# Bump map for signoff's drop analysis, committed with its generator.
bumps: flow/pucch_top_bumps.toml
flow/pucch_top_bumps.toml: flow/bumps.py flow/settings.mk
	python3 flow/bumps.py --die $(DIE_WIDTH) $(DIE_HEIGHT) --strap $(BUMP_STRAP) --out $@

clean-head:
	rm -rf $(HEAD)
clean-top:
	rm -rf $(TOP)

# TESTS
# Bench, mutants and coverage of both levels side by side, then the partition through
# placement with its checks and the early runs. This is the test command of CI.
.PHONY: ci function-top function-head coverage-top coverage-head cases picture
ci: function-top function-head coverage-top coverage-head ci-square ci-flow early reset-data

function-top: bench-src
	signoff run signoff/pucch_top.toml --only lock,design,bench,mutants -j 6 --out build/signoff/pucch_top.function

function-head:
	signoff run signoff/pucch_head.toml --only lock,design,bench,mutants -j 6 --out build/signoff/pucch_head.function

coverage-top: bench-src
	signoff run signoff/pucch_top.toml --only lock,design,coverage -j 2 --out build/signoff/pucch_top.coverage

coverage-head:
	signoff run signoff/pucch_head.toml --only lock,design,coverage -j 2 --out build/signoff/pucch_head.coverage

# Test cases and expected reports from the model
cases:
	python3 model/test_model.py
	python3 model/make_cases.py

# The README's pictures, from the placed partition and the routed levels
IR_PICTURES := $(foreach i,0 1 2 3,doc/img/ir/ir_u_head$(i).png)
picture: doc/img/pucch_head_placed.png doc/img/pucch_head_routed.png doc/img/pucch_top_routed.png $(IR_PICTURES)
doc/img/pucch_head_placed.png: $(HEAD)/placed.png
	mkdir -p $(@D)
	convert $< -resize 480x -colors 32 -strip $@
doc/img/pucch_head_routed.png: $(HEAD)/final.png
	convert $< -resize 640x -colors 64 -strip $@
doc/img/pucch_top_routed.png: $(TOP)/final.png
	convert $< -resize 1400x -colors 64 -strip $@
# The IR maps of the four placements, drawn by the own check ir-maps
$(IR_PICTURES): doc/img/ir/%.png: build/checks/ir_maps.ok
	mkdir -p $(@D)
	cp build/checks/$*.png $@

# NEAR-SQUARE DERIVATIVE
include square/square.mk
