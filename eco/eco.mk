.PHONY: ci-eco eco-src eco-synth eco-netlist eco-except eco-route eco-repair eco-final eco-gds eco-views eco-checks eco eco-picture signoff-eco signoff-eco-checks function-eco coverage-eco compare-release compare-views clean-eco

# RELEASE 1.1 ECO
# The fix is laid out on the routed 1.0 top, which the unchanged flow builds in
# build/pucch_top. The patched sources live in build/eco/src and the ECO's
# stages write build/pucch_top_eco.
ECO       := build/pucch_top_eco
ECO_TREE  := build/eco
ECO_SRC   := $(ECO_TREE)/src
ECO_START := $(TOP)/routed.odb
ECO_HEAD  := build/pucch_head
ECO_ENV    = $(TOP_ENV) OUT=$(ECO)
ECO_EARLY_ENV = $(TOP_EARLY_ENV) OUT=$(ECO)
# The router sweeps the whole die in its first two iterations (10 to 15 minutes
# each on 8 threads) and works only around markers after that. It stops early
# once no marker is left.
ECO_DROUTE_ITER ?= 16
# The repair's few buffers settle within the first sweeps, and later iterations
# only meet the 1.0 database's clock-spacing markers again.
ECO_REPAIR_DROUTE_ITER ?= 8
# Each repair ends with a session in shift, which buffers the patch's scan hops
# that miss the hold margin there.
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_ROUTE_ADJUST ?=
# The new cells' fence starts this far (um) above the top region's south edge,
# and the global placer spreads them to this density.
ECO_FENCE_SOUTH ?= 1.85
ECO_DENSITY ?= 0.6

ECO_SOURCES := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# PATCHED SOURCES
# A fresh copy of the repository's sources with every patch applied, whenever a
# source or a patch changes in content.
eco-src: $(ECO_TREE)/src.ok
$(ECO_TREE)/src.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@$(STAMP)
$(ECO_TREE)/src.ok: $(ECO_TREE)/src.sha
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $$patch || exit 1; \
	done
	touch $@
$(ECO_RTL): $(ECO_TREE)/src.ok ;

# SYNTHESIS
# The patched RTL with the settings of the 1.0 top's synthesis.
eco-synth: $(ECO)/synth.v
$(ECO)/synth.sha: $(ECO_RTL) flow/synth.tcl flow/cell_report.py FORCE
	@$(STAMP) $(call values,$(SYNTH_SETTINGS) TOP_SYNTH_OPTIONS)
$(ECO)/synth.v: $(ECO)/synth.sha
	@mkdir -p $(@D)/logs
	TOP=pucch_top OUT=$(@D) BLOCKS=pucch_head RTL_FILES="$(ECO_RTL)" SYNTH_OPTIONS="$(TOP_SYNTH_OPTIONS)" \
	  yosys -q -c flow/synth.tcl -l $(@D)/logs/synth.log
	python3 flow/cell_report.py $(@D) pucch_top

# NETLIST PATCH
# The changed logic from the new synthesis, copied into the 1.0 database without
# its fill, with the lists of added and removed cells and of changed nets.
eco-netlist: $(ECO)/netlist.odb
$(ECO)/netlist.sha: $(ECO_START) $(ECO)/synth.v $(wildcard eco/netlist_eco.*) flow/platform.tcl FORCE
	@$(STAMP) $(call values,$(OR_SETTINGS) DONT_USE TOP_REGION ECO_FENCE_SOUTH ECO_DENSITY)
$(ECO)/netlist.odb: $(ECO)/netlist.sha
	@mkdir -p $(@D)/logs
	$(ECO_EARLY_ENV) ECO_START=$(ECO_START) ECO_SYNTH=$(ECO)/synth.v ECO_FENCE_SOUTH=$(ECO_FENCE_SOUTH) ECO_DENSITY=$(ECO_DENSITY) \
	  $(OPENROAD) eco/netlist_eco.tcl 2>&1 | tee $(@D)/logs/netlist.log
$(ECO)/added.txt $(ECO)/removed.txt $(ECO)/nets.txt: $(ECO)/netlist.odb ;

# ROUTE, REPAIR, ROUTE AGAIN
# The changed nets are routed on the 1.0 wires, the repair mends what the change
# broke on that route's extraction, and its nets are routed the same way. These
# stages time the partitions on their views from before the partition's ECO, as
# the 1.0 top's route does, so they run beside the partition's layout. A repair
# stage keeps the extraction that it timed on beside its database, which the
# next route passes on when the repair made no edit.
# Each route also lays out again the untouched nets whose M1 or M2 wiring lies
# over the stage's new or resized cells.
NEIGHBOUR_NETS = openroad -python -no_splash eco/neighbour_nets.py

eco-route: $(ECO)/routed.odb
$(ECO)/route_neighbours.txt: $(ECO)/netlist.odb $(ECO)/added.txt $(ECO)/nets.txt eco/neighbour_nets.py
	$(NEIGHBOUR_NETS) --db $(ECO)/netlist.odb --cells $(ECO)/added.txt --routed $(ECO)/nets.txt --out $@
$(ECO)/route.sha: $(ECO)/netlist.odb $(ECO)/nets.txt $(ECO)/route_neighbours.txt eco/route_eco.tcl flow/platform.tcl FORCE
	@$(STAMP) $(call values,ECO_ROUTE_ADJUST ECO_DROUTE_ITER TOP_CLOCK_LAYERS)
$(ECO)/routed.odb: $(ECO)/route.sha
	$(ECO_EARLY_ENV) ECO_STAGE=route ECO_IN=$(ECO)/netlist.odb ECO_NETS=$(ECO)/nets.txt ECO_OUT=$@ \
	  ECO_NEIGHBOURS=$(ECO)/route_neighbours.txt ECO_CELLS=$(ECO)/added.txt \
	  ECO_DROUTE_ITER=$(ECO_DROUTE_ITER) ECO_ROUTE_ADJUST="$(ECO_ROUTE_ADJUST)" $(OPENROAD) eco/route_eco.tcl 2>&1 | tee $(@D)/logs/route.log

eco-repair: $(ECO)/rerouted.odb
$(ECO)/repair.sha: $(ECO)/routed.odb $(ECO)/added.txt eco/repair_eco.tcl eco/hold_shift_eco.tcl eco/legalize.tcl flow/platform.tcl constraints/pucch_top.sdc \
  $(HEAD_PRE)/pucch_head_ss.lib $(HEAD_PRE)/pucch_head_ff.lib FORCE
	@$(STAMP) $(call values,HOLD_MARGIN MAX_WIRE_LENGTH DONT_USE TOP_DISPLACEMENT)
$(ECO)/repaired.odb: $(ECO)/repair.sha
	$(ECO_EARLY_ENV) ECO_STAGE=repair ECO_IN=$(ECO)/routed.odb ECO_ADDED=$(ECO)/added.txt ECO_OUT=$@ \
	  $(OPENROAD) eco/repair_eco.tcl 2>&1 | tee $(@D)/logs/repair.log
	$(ECO_EARLY_ENV) ECO_STAGE=repair ECO_IN=$@ ECO_SPEF=$(ECO)/routed.spef ECO_OUT=$@ \
	  ECO_ADDED="$(ECO)/added.txt $(ECO)/repair_added.txt" ECO_NETS="$(ECO)/nets.txt $(ECO)/repair_nets.txt" \
	  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) $(OPENROAD) eco/hold_shift_eco.tcl 2>&1 | tee $(@D)/logs/repair_shift_hold.log
	cp $(ECO)/routed.spef $(ECO)/repaired.spef
$(ECO)/repair_nets.txt $(ECO)/repair_added.txt $(ECO)/repair_resized.txt: $(ECO)/repaired.odb ;

$(ECO)/repair_neighbours.txt: $(ECO)/repaired.odb $(ECO)/repair_nets.txt eco/neighbour_nets.py
	$(NEIGHBOUR_NETS) --db $(ECO)/repaired.odb --cells $(ECO)/repair_added.txt $(ECO)/repair_resized.txt \
	  --routed $(ECO)/repair_nets.txt --out $@
$(ECO)/rerouted.odb: $(ECO)/repaired.odb $(ECO)/repair_nets.txt $(ECO)/repair_neighbours.txt eco/route_eco.tcl
	$(ECO_EARLY_ENV) ECO_STAGE=repair_route ECO_IN=$(ECO)/repaired.odb ECO_NETS=$(ECO)/repair_nets.txt ECO_OUT=$@ \
	  ECO_NEIGHBOURS=$(ECO)/repair_neighbours.txt ECO_CELLS="$(ECO)/repair_added.txt $(ECO)/repair_resized.txt" \
	  ECO_DROUTE_ITER=$(ECO_REPAIR_DROUTE_ITER) ECO_ROUTE_ADJUST="$(ECO_ROUTE_ADJUST)" $(OPENROAD) eco/route_eco.tcl 2>&1 | tee $(@D)/logs/repair_route.log

# FINAL VIEWS
# The same repair, timed on the partition's final views, which differ from the
# early ones by the partition's own ECO. In 1.0 the top needed no edit at this
# point, and then the route copies the database.
$(ECO)/retime.sha: $(ECO)/rerouted.odb $(ECO)/repair_added.txt eco/repair_eco.tcl eco/hold_shift_eco.tcl eco/legalize.tcl \
  $(HEAD)/pucch_head.lef $(HEAD)/pucch_head_ss.lib $(HEAD)/pucch_head_ff.lib FORCE
	@$(STAMP) $(call values,HOLD_MARGIN MAX_WIRE_LENGTH DONT_USE TOP_DISPLACEMENT)
$(ECO)/retimed.odb: $(ECO)/retime.sha
	cmp $(HEAD_PRE)/pucch_head.lef $(HEAD)/pucch_head.lef
	$(ECO_ENV) ECO_STAGE=retime ECO_IN=$(ECO)/rerouted.odb ECO_ADDED="$(ECO)/added.txt $(ECO)/repair_added.txt" ECO_OUT=$@ \
	  $(OPENROAD) eco/repair_eco.tcl 2>&1 | tee $(@D)/logs/retime.log
	$(ECO_ENV) ECO_STAGE=retime ECO_IN=$@ ECO_SPEF=$(ECO)/rerouted.spef ECO_OUT=$@ \
	  ECO_ADDED="$(ECO)/added.txt $(ECO)/repair_added.txt $(ECO)/retime_added.txt" \
	  ECO_NETS="$(ECO)/nets.txt $(ECO)/repair_nets.txt $(ECO)/retime_nets.txt" \
	  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) $(OPENROAD) eco/hold_shift_eco.tcl 2>&1 | tee $(@D)/logs/retime_shift_hold.log
	cp $(ECO)/rerouted.spef $(ECO)/retimed.spef
$(ECO)/retime_nets.txt $(ECO)/retime_added.txt $(ECO)/retime_resized.txt: $(ECO)/retimed.odb ;

$(ECO)/retime_neighbours.txt: $(ECO)/retimed.odb $(ECO)/retime_nets.txt eco/neighbour_nets.py
	$(NEIGHBOUR_NETS) --db $(ECO)/retimed.odb --cells $(ECO)/retime_added.txt $(ECO)/retime_resized.txt \
	  --routed $(ECO)/retime_nets.txt --out $@
$(ECO)/eco.odb: $(ECO)/retimed.odb $(ECO)/retime_nets.txt $(ECO)/retime_neighbours.txt eco/route_eco.tcl
	$(ECO_ENV) ECO_STAGE=retime_route ECO_IN=$(ECO)/retimed.odb ECO_NETS=$(ECO)/retime_nets.txt ECO_OUT=$@ \
	  ECO_NEIGHBOURS=$(ECO)/retime_neighbours.txt ECO_CELLS="$(ECO)/retime_added.txt $(ECO)/retime_resized.txt" \
	  ECO_DROUTE_ITER=$(ECO_REPAIR_DROUTE_ITER) ECO_ROUTE_ADJUST="$(ECO_ROUTE_ADJUST)" $(OPENROAD) eco/route_eco.tcl 2>&1 | tee $(@D)/logs/retime_route.log

# FILL, DATABASE AND STREAM
# The flow's own finish on the ECO's database. The stream reads the partition's
# GDS after the kit's, and keeps each cell from the first file that holds it.
eco-final: $(ECO)/final.odb
$(ECO)/final.sha: $(ECO)/eco.odb flow/finish.tcl FORCE
	@$(STAMP) $(call values,$(FINISH_SETTINGS))
$(ECO)/final.odb: $(ECO)/final.sha eco/scan_report.tcl
	$(ECO_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/logs/final.log
	$(ECO_ENV) ECO_IN=$@ $(OPENROAD) eco/scan_report.tcl 2>&1 | tee $(@D)/logs/scan_report.log
$(ECO)/final.def $(ECO)/final.v $(ECO)/final_pg.v $(ECO)/final.spef: $(ECO)/final.odb ;

eco-gds: $(ECO)/final.gds
$(ECO)/final.gds: $(ECO)/final.odb eco/gds_eco.py eco/check_gds_cells.py flow/gds.py $(ECO_HEAD)/final.gds
	$(PYTHON) eco/gds_eco.py --def $(ECO)/final.def --tech $(KLAYOUT_TECH) --top pucch_top \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(ECO_HEAD)/pucch_head.lef --gds $(GDS_FILES) $(ECO_HEAD)/final.gds \
	  --empty fakeram_256x64 --out $@ 2>&1 | tee $(@D)/logs/gds.log
	$(PYTHON) eco/check_gds_cells.py --gds $@ --top pucch_top --library $(GDS_FILES) $(ECO_HEAD)/final.gds \
	  2>&1 | tee $(@D)/logs/check_gds_cells.log

$(ECO)/pucch_top.lef: $(ECO)/final.odb flow/abstract.tcl
	$(ECO_ENV) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/logs/abstract.log

$(ECO)/final.png: $(ECO)/final.odb flow/image.tcl
	$(ECO_ENV) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > /dev/null 2>&1

eco: $(ECO)/final.gds $(ECO)/pucch_top.lef $(ECO)/final.png

# The README's pictures of the ECO: the routed strip, and the top region cut
# from the same drawing (its columns 2,900 to 4,300 of 7,200).
eco-picture: doc/img/pucch_top_eco_routed.png doc/img/pucch_top_eco_region.png
doc/img/pucch_top_eco_routed.png: $(ECO)/final.png
	convert $< -resize 1400x -colors 64 -strip $@
doc/img/pucch_top_eco_region.png: $(ECO)/final.png
	convert $< -crop 1400x1551+2900+0 +repage -resize 700x -colors 64 -strip $@

# VIEWS
# The hand-off views of release 1.1 as views.mk makes them, with the ECO's
# database as the top, in a folder of their own.
ECO_VIEWS := $(ECO)/views
eco-views: $(ECO)/final.gds $(ECO)/pucch_top.lef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) VIEW_TOP=$(ECO) VIEWS=$(ECO_VIEWS) VIEW_CHECKS=$(ECO)/checks/views check-views

# OWN CHECKS
# The project's checks on the ECO's databases and netlists, reports in
# build/checks_eco.
# The RTL's four-state run reads the patched copy of every file that a patch changes.
ECO_CHECKS := build/checks_eco
ECO_CHANGED_RTL := $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
eco-checks: $(ECO)/final.gds $(ECO_TREE)/src.ok
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) TOP_BUILD=$(ECO) TOP_ODB=$(ECO)/final.odb BIST_TOP=$(ECO)/final.v \
	  CHECKS=$(ECO_CHECKS) CHECKS_OUT=$(ECO_CHECKS) XSIM_RTL_REPLACE="$(foreach file,$(ECO_CHANGED_RTL),$(file)=$(ECO_SRC)/$(file))" \
	  own-checks

# FROZEN EXCEPTIONS
# The committed except list must be the one that this build's netlist patch gives.
eco-except: $(ECO)/frozen_except.toml
$(ECO)/frozen_except.toml: $(ECO)/removed.txt $(ECO)/added.txt eco/frozen_except.py signoff/pucch_top_eco_except.toml
	python3 eco/frozen_except.py --removed $(ECO)/removed.txt --added $(ECO)/added.txt --out $@.new
	cmp $@.new signoff/pucch_top_eco_except.toml
	mv $@.new $@

# SIGN-OFF
# After the partition's, since the check levels reads its verdict. It reads the
# ECO's database and stream and the partition's views, not the ECO's views.
signoff-eco: $(ECO)/final.gds eco-except signoff-head
	@mkdir -p build/signoff; rm -f build/signoff/pucch_top_eco.failed
	signoff run signoff/pucch_top_eco.toml --out build/signoff/pucch_top_eco -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) \
	  || touch build/signoff/pucch_top_eco.failed

# The project's checks start from the ECO's stream too, beside the sign-off
# run and the views, and run side by side in a make of their own.
ECO_CHECK_JOBS ?= 3
signoff-eco-checks: $(ECO)/final.gds
	@mkdir -p build/signoff; rm -f build/signoff/own-checks-eco.failed
	$(MAKE) -j $(ECO_CHECK_JOBS) eco-checks || touch build/signoff/own-checks-eco.failed

# CI runs the configuration's lock, design and bench checks; mutants and
# coverage come with its full sign-off.
ci-eco: eco-src
	signoff run signoff/pucch_top_eco.toml --only lock,design,bench -j 4 --out build/signoff/pucch_top_eco.ci

function-eco: eco-src
	signoff run signoff/pucch_top_eco.toml --only lock,design,bench,mutants -j 6 --out build/signoff/pucch_top_eco.function

coverage-eco: eco-src
	signoff run signoff/pucch_top_eco.toml --only lock,design,coverage -j 2 --out build/signoff/pucch_top_eco.coverage

# RELEASE CHECKSUMS
# The build's release files against the committed SHA-256 of the release runs:
# the 1.0 top's netlist and DEF from r05, which built 1.0, and the partition, the
# 1.0 top's routed database and the ECO's netlist and DEF from r06, which built
# 1.1 and no 1.0 netlist. Run after any change to a shared make file or script.
compare-release:
	python3 eco/compare_builds.py --only pucch_top/final.v --only pucch_top/final.def --check build runs/r05_sha256.txt
	python3 eco/compare_builds.py --only pucch_head --only pucch_top/routed.odb --only pucch_top_eco --check build runs/r06_sha256.txt

# A views folder byte for byte against another build's, where only the streams'
# dates and the SPEF's *DATE line may differ.
VIEWS_REFERENCE ?=
compare-views:
	@test -n "$(VIEWS_REFERENCE)" || { echo "compare-views: VIEWS_REFERENCE must name a views folder"; exit 1; }
	python3 eco/compare_builds.py --strict --views $(ECO_VIEWS) $(VIEWS_REFERENCE)

clean-eco:
	rm -rf $(ECO) $(ECO_TREE)
