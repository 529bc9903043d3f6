.PHONY: check-views

# SOURCES
# The routed databases of both levels. A run may point these elsewhere, and the
# views then come from that pass without any stage of the flow being rerun.
VIEW_HEAD      ?= $(HEAD)
VIEW_TOP       ?= $(TOP)
VIEW_CHECKS    := build/checks/views
VIEW_THREADS   ?= 2
VIEW_MARGIN_PS ?= 3
VIEW_OPENROAD   = THREADS=$(VIEW_THREADS) openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_STA        = sta -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_CORNERS   := ss tt ff
VIEW_MODES     := func shift

view_files = $(addprefix $(VIEWS)/$(1),.gds .lef .v _pg.v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
VIEW_FILES := $(call view_files,pucch_head) $(call view_files,pucch_top)
VIEW_OKS   := $(foreach level,pucch_head pucch_top,$(VIEW_CHECKS)/lef_$(level).ok $(VIEW_CHECKS)/gds_$(level).ok \
                $(VIEW_CORNERS:%=$(VIEW_CHECKS)/timing_$(level)_%.ok) $(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_$(level)_%.ok))

# LAYOUT, NETLISTS AND PARASITICS
# Taken as the flow wrote them. ASAP7 has one set of extraction rules, so one
# SPEF serves every corner. The SPEF is put in order of names and loses its
# date, so that two builds of one layout hand off the same file.
define view_copies
$(VIEWS)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)_pg.v: $(2)/final_pg.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1).spef: $(2)/final.spef flow/sort_spef.py
	@mkdir -p $$(@D)
	python3 flow/sort_spef.py $$< --out $$@
$(VIEWS)/$(1).lef: $(2)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call view_copies,pucch_head,$(VIEW_HEAD)))
$(eval $(call view_copies,pucch_top,$(VIEW_TOP)))

# TIMING MODELS
# The partition's models are the ones that the top was built and signed off
# with. The top's are written here from its database, one corner a session, on
# the partition's hand-off model of the same corner. The writer puts a pin's
# timing groups in the order of their clocks' addresses and sums the area in
# single precision in the order of instance numbers, so every model is handed
# off with its groups sorted and the area of flow/model_area.tcl.
VIEW_MODELS := $(VIEW_CHECKS)/models
view_area = FLOW_DIR=flow OUT=$(1) TOP=$(2) MODEL_CORNER=$(3) MODEL_AREA=$(VIEW_MODELS)/$(2)_$(3)_area.txt $(4) \
  $(VIEW_OPENROAD) flow/model_area.tcl > $(VIEW_CHECKS)/logs/$(2)_$(3)_area.log 2>&1

$(VIEWS)/pucch_head_%.lib: $(VIEW_HEAD)/pucch_head_%.lib $(VIEW_HEAD)/final.odb flow/model_area.tcl flow/sort_model.py \
  flow/platform.tcl
	@mkdir -p $(@D) $(VIEW_CHECKS)/logs $(VIEW_MODELS)
	$(call view_area,$(VIEW_HEAD),pucch_head,$*,)
	python3 flow/sort_model.py $< --area-file $(VIEW_MODELS)/pucch_head_$*_area.txt --out $@
$(VIEWS)/pucch_top_%.lib: $(VIEW_TOP)/final.odb $(VIEW_TOP)/final.spef $(VIEWS)/pucch_head_%.lib \
  flow/timing_model.tcl flow/block_view.tcl flow/platform.tcl flow/model_area.tcl flow/sort_model.py constraints/pucch_top.sdc
	@mkdir -p $(@D) $(VIEW_CHECKS)/logs $(VIEW_MODELS)
	FLOW_DIR=flow TOP=pucch_top OUT=$(VIEW_TOP) SDC=constraints/pucch_top.sdc BLOCK_LIBS=$(VIEWS)/pucch_head_$*.lib \
	  MODEL_CORNER=$* MODEL_FILE=$(VIEW_MODELS)/pucch_top_$*.lib $(VIEW_OPENROAD) flow/timing_model.tcl \
	  > $(VIEW_CHECKS)/logs/pucch_top_$*_write.log 2>&1
	$(call view_area,$(VIEW_TOP),pucch_top,$*,BLOCK_LIBS=$(VIEWS)/pucch_head_$*.lib)
	python3 flow/sort_model.py $(VIEW_MODELS)/pucch_top_$*.lib --area-file $(VIEW_MODELS)/pucch_top_$*_area.txt --out $@

# CONSTRAINTS
# One file per mode, written from the level's SDC read with that mode on its
# routed database (flow/view_sdc.tcl), with the figures its readback must repeat.
$(VIEWS)/pucch_head_%.sdc: $(VIEW_HEAD)/final.odb $(VIEW_HEAD)/final.spef flow/view_sdc.tcl flow/platform.tcl \
  constraints/pucch_head.sdc
	@mkdir -p $(@D) $(VIEW_CHECKS)/logs
	FLOW_DIR=flow TOP=pucch_head OUT=$(VIEW_HEAD) SDC=constraints/pucch_head.sdc VIEW_MODE=$* VIEW_FILE=$@ \
	  VIEW_FIGURES=$(VIEW_CHECKS)/pucch_head_$*_figures.txt \
	  $(VIEW_OPENROAD) flow/view_sdc.tcl > $(VIEW_CHECKS)/logs/pucch_head_$*_sdc.log 2>&1
$(VIEWS)/pucch_top_%.sdc: $(VIEW_TOP)/final.odb $(VIEW_TOP)/final.spef $(VIEW_HEAD)/pucch_head_ss.lib \
  $(VIEW_HEAD)/pucch_head_ff.lib flow/view_sdc.tcl flow/platform.tcl constraints/pucch_top.sdc
	@mkdir -p $(@D) $(VIEW_CHECKS)/logs
	FLOW_DIR=flow TOP=pucch_top OUT=$(VIEW_TOP) SDC=constraints/pucch_top.sdc VIEW_MODE=$* VIEW_FILE=$@ \
	  BLOCK_LIBS=$(VIEW_HEAD)/pucch_head_ss.lib BLOCK_FAST_LIBS=$(VIEW_HEAD)/pucch_head_ff.lib \
	  VIEW_FIGURES=$(VIEW_CHECKS)/pucch_top_$*_figures.txt \
	  $(VIEW_OPENROAD) flow/view_sdc.tcl > $(VIEW_CHECKS)/logs/pucch_top_$*_sdc.log 2>&1

# CHECKS
# Each view is read back once before the manifest vouches for it: the LEF's
# outline, pin sides and layers, the GDS's top cell and the partition's copies
# in the top, each model's port timing against the routed netlist at its corner,
# and each SDC's figures on the hand-off netlist.
VIEW_ENV = FLOW_DIR=flow VIEW_WORK=$(VIEW_CHECKS) VIEW_MARGIN_PS=$(VIEW_MARGIN_PS)

$(VIEW_CHECKS)/lef_%.ok: $(VIEWS)/%.lef $(VIEWS)/%.v flow/check_lef.tcl flow/settings.mk
	@mkdir -p $(@D)
	VIEW_LEVEL=$* VIEW_LEF=$(VIEWS)/$*.lef VIEW_NETLIST=$(VIEWS)/$*.v \
	  $(VIEW_OPENROAD) flow/check_lef.tcl 2>&1 | tee $(VIEW_CHECKS)/lef_$*.txt
	touch $@

$(VIEW_CHECKS)/gds_pucch_head.ok: $(VIEWS)/pucch_head.gds flow/check_gds.py flow/settings.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/check_gds.py --gds $< --top pucch_head --outline $(HEAD_WIDTH) $(HEAD_HEIGHT) \
	  --empty fakeram_256x64 2>&1 | tee $(VIEW_CHECKS)/gds_pucch_head.txt
	touch $@
$(VIEW_CHECKS)/gds_pucch_top.ok: $(VIEWS)/pucch_top.gds $(VIEWS)/pucch_head.gds flow/check_gds.py flow/settings.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/check_gds.py --gds $< --top pucch_top --outline $(DIE_WIDTH) $(DIE_HEIGHT) \
	  --empty fakeram_256x64 --block pucch_head --block-gds $(VIEWS)/pucch_head.gds \
	  --block-x $(HEAD_X) --block-y $(HEAD_Y) $(if $(HEAD_ORIENT),--block-orient $(HEAD_ORIENT)) 2>&1 | tee $(VIEW_CHECKS)/gds_pucch_top.txt
	touch $@

define view_timing
$(VIEW_CHECKS)/timing_$(1)_$(2).ok: $(VIEWS)/$(1)_$(2).lib $(VIEWS)/$(1).v $(VIEWS)/$(1).spef $(3) \
  flow/view_timing.tcl flow/block_view.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)/logs
	$$(VIEW_ENV) VIEW_STEP=layout VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_NETLIST=$(VIEWS)/$(1).v VIEW_SPEF=$(VIEWS)/$(1).spef \
	  VIEW_SDC=constraints/$(1).sdc VIEW_BLOCK_LIB=$(3) $$(VIEW_STA) flow/view_timing.tcl > $$(@D)/logs/$(1)_$(2)_layout.log 2>&1
	$$(VIEW_ENV) VIEW_STEP=model VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_MODEL=$(VIEWS)/$(1)_$(2).lib \
	  $$(VIEW_STA) flow/view_timing.tcl 2>&1 | tee $$(@D)/logs/$(1)_$(2)_model.log
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,pucch_head,$(corner),)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,pucch_top,$(corner),$(VIEWS)/pucch_head_$(corner).lib)))

define view_constraints
$(VIEW_CHECKS)/sdc_$(1)_$(2).ok: $(VIEWS)/$(1)_$(2).sdc $(VIEWS)/$(1).v $(VIEWS)/$(1).spef $(3) flow/view_timing.tcl
	@mkdir -p $$(@D)/logs
	$$(VIEW_ENV) VIEW_STEP=sdc VIEW_LEVEL=$(1) VIEW_NETLIST=$(VIEWS)/$(1).v VIEW_SPEF=$(VIEWS)/$(1).spef \
	  VIEW_SDC=$(VIEWS)/$(1)_$(2).sdc VIEW_FIGURES=$(VIEW_CHECKS)/$(1)_$(2)_figures.txt $(4) \
	  $$(VIEW_STA) flow/view_timing.tcl 2>&1 | tee $$(@D)/logs/$(1)_$(2)_sdc_readback.log
	touch $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,pucch_head,$(mode),,)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,pucch_top,$(mode),$(VIEWS)/pucch_head_ss.lib $(VIEWS)/pucch_head_ff.lib,\
  BLOCK_LIBS=$(VIEWS)/pucch_head_ss.lib BLOCK_FAST_LIBS=$(VIEWS)/pucch_head_ff.lib)))

# MANIFEST
# Written only once every check has passed, over exactly the view files.
check-views: $(VIEWS)/manifest.sha256
$(VIEWS)/manifest.sha256: $(VIEW_FILES) $(VIEW_OKS)
	@stray=$$(cd $(VIEWS) && ls -A | grep -vxF -e manifest.sha256 $(addprefix -e ,$(notdir $(VIEW_FILES)))); \
	  if [ -n "$$stray" ]; then echo "FAIL $(VIEWS) holds files that are no view: $$stray"; exit 1; fi
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > manifest.sha256
