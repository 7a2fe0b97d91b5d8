# Amazonite-NCE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
FLOW := $(BUILD)/flow
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs

DESIGN_JSON ?= design.json
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS := constraints/func.sdc

# Flops map to DFFHQN so that scan can swap them for SDFH. The platform's list
# replaces the one in flow/synth.mk, so ORFS gets it on its command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export PLATFORM_DIR := $(ROOT)/$(BUILD)/kit/asap7
export NCE_ROOT := $(ROOT)
export NCE_FLOW := $(ROOT)/$(FLOW)
export NCE_THREADS := $(THREADS)
export NCE_DONT_USE := $(DONT_USE_CELLS)

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Content stamps: a stamp is rewritten only when the hashes of its inputs change,
# so stages follow content and not the dates of a fresh checkout. The thread
# count is part of every stamp, since the placer and router give results that
# repeat only at one count. Each make writes its own temporary file and renames
# it, so that two makes that run side by side can check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "threads $(THREADS)"; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

.PHONY: ci all kit synth floorplan grid scan global_place spares stitch resize detail_place place cts global_route detail_route route post_route finish views check_floorplan check_floorplan_selftest check_floorplan_global check_floorplan_global_selftest scan_shift scan_shift_selftest image clean FORCE
all: finish check_floorplan image views

# Kit copy
# The flow runs on its own copy of the platform, so that a kit update can be
# applied to the copy by script.
$(BUILD)/kit/asap7/config.mk:
	mkdir -p $(BUILD)/kit
	rm -rf $(BUILD)/kit/asap7
	cp -r $(FLOW_HOME)/platforms/asap7 $(BUILD)/kit/asap7

$(BUILD)/kit/asap7.stamp: $(BUILD)/kit/asap7/config.mk FORCE
	$(call stamp,$$(find $(BUILD)/kit/asap7 -type f | sort))

kit: $(BUILD)/kit/asap7.stamp

# Synthesis
SYNTH_WORK := $(BUILD)/synth
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/nce/base

$(FLOW)/synth.stamp: $(BUILD)/kit/asap7.stamp FORCE
	$(call stamp,$(RTL_FILES) flow/synth.mk flow/synth_names.tcl $<)

$(FLOW)/synth.v: $(FLOW)/synth.stamp
	rm -rf $(SYNTH_WORK)
	mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/synth.mk \
	  WORK_HOME=$(ROOT)/$(SYNTH_WORK) PLATFORM_DIR=$(PLATFORM_DIR) NCE_RTL_FILES="$(abspath $(RTL_FILES))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

$(REPORTS)/synth_cells.txt: $(FLOW)/synth.v flow/cell_count.tcl
	mkdir -p $(REPORTS)
	$(OPENROAD) flow/cell_count.tcl 2>&1 | tee $(LOGS)/cell_count.log

synth: $(FLOW)/synth.v $(REPORTS)/synth_cells.txt

# Floorplan, power grid and scan replacement
$(FLOW)/floorplan.stamp: $(FLOW)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(BUILD)/kit/asap7.stamp $<)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(FLOW)/grid.stamp: $(FLOW)/floorplan.odb FORCE
	$(call stamp,flow/grid.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/grid.odb: $(FLOW)/grid.stamp
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(LOGS)/grid.log

$(FLOW)/scan.stamp: $(FLOW)/grid.odb FORCE
	$(call stamp,flow/scan.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

floorplan: $(FLOW)/floorplan.odb
grid: $(FLOW)/grid.odb
scan: $(FLOW)/scan.odb

# Placement and scan chains
$(FLOW)/global_place.stamp: $(FLOW)/scan.odb FORCE
	$(call stamp,flow/global_place.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/global_place.odb: $(FLOW)/global_place.stamp
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

# Spare cells after global placement, so that they go where there is room
$(FLOW)/spares.stamp: $(FLOW)/global_place.odb FORCE
	$(call stamp,flow/spares.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/spares.odb: $(FLOW)/spares.stamp
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/spares.log

$(FLOW)/stitch.stamp: $(FLOW)/spares.odb FORCE
	$(call stamp,flow/stitch.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/stitch.odb: $(FLOW)/stitch.stamp
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

$(FLOW)/resize.stamp: $(FLOW)/stitch.odb FORCE
	$(call stamp,flow/resize.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/resize.odb: $(FLOW)/resize.stamp
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(LOGS)/resize.log

$(FLOW)/detail_place.stamp: $(FLOW)/resize.odb FORCE
	$(call stamp,flow/detail_place.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/detail_place.odb: $(FLOW)/detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/detail_place.log

global_place: $(FLOW)/global_place.odb
spares: $(FLOW)/spares.odb
stitch: $(FLOW)/stitch.odb
resize: $(FLOW)/resize.odb
detail_place: $(FLOW)/detail_place.odb
place: detail_place

# Clock tree and routing
$(FLOW)/cts.stamp: $(FLOW)/detail_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(FLOW)/global_route.stamp: $(FLOW)/cts.odb FORCE
	$(call stamp,flow/global_route.tcl flow/electrical.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/global_route.odb: $(FLOW)/global_route.stamp
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log

$(FLOW)/detail_route.stamp: $(FLOW)/global_route.odb FORCE
	$(call stamp,flow/detail_route.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(FLOW)/detail_route.odb: $(FLOW)/detail_route.stamp
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/detail_route.log

cts: $(FLOW)/cts.odb
global_route: $(FLOW)/global_route.odb
detail_route: $(FLOW)/detail_route.odb
route: detail_route

# Setup repair by Vt on the routed database, with extracted parasitics
$(FLOW)/post_route.stamp: $(FLOW)/detail_route.odb FORCE
	$(call stamp,flow/post_route_extract.tcl flow/post_route.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(BUILD)/kit/asap7.stamp $<)

$(FLOW)/post_route.odb: $(FLOW)/post_route.stamp
	$(OPENROAD) flow/post_route_extract.tcl 2>&1 | tee $(LOGS)/post_route_extract.log
	$(OPENROAD) flow/post_route.tcl 2>&1 | tee $(LOGS)/post_route.log

post_route: $(FLOW)/post_route.odb

# Fill, final database, netlist, GDS and parasitics
# The GDS is streamed with the ORFS scripts under FLOW_HOME at run time.
$(FLOW)/finish.stamp: $(FLOW)/post_route.odb FORCE
	$(call stamp,flow/finish.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(BUILD)/kit/asap7.stamp $<)

$(FLOW)/final.odb: $(FLOW)/finish.stamp
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(FLOW)/final.gds: $(FLOW)/final.odb

finish: $(FLOW)/final.odb

# Hand-off views for the chip top
# A timing model and parasitics for each corner, each corner in a session of
# its own, the abstract, a copy of the netlist, and the hand-off constraints.
VIEW_CORNERS := SS TT FF

$(FLOW)/views.stamp: $(FLOW)/final.odb FORCE
	$(call stamp,flow/views.tcl flow/settings.tcl $(CONSTRAINTS) $(FLOW)/finish.stamp)

$(FLOW)/views/nce.lef: $(FLOW)/views.stamp
	for corner in $(VIEW_CORNERS); do \
	  NCE_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	cp $(FLOW)/final.v $(FLOW)/views/

views: $(FLOW)/views/nce.lef
	$(MAKE) --no-print-directory handoff_sdc

# Hand-off constraints
# One file for each mode and corner, from the committed constraints and the
# clock latencies of the final database with that corner's parasitics, each
# in a session of its own. They follow the views' parasitics, which every
# views run writes again, and not the stages before, so they can also be
# made beside views that were built elsewhere.
HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW)/views/nce_$(mode)_$(corner).sdc))

# Sequential Liberty of the installed kit whose clock gates OpenSTA times as in
# silicon, for the latencies and the timing of scan shift
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SEQ_LIBERTY := $(BUILD)/handoff_liberty
SEQ_LIBERTY_FILES := $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT RVT SLVT,$(SEQ_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
export NCE_SEQ_LIBERTY := $(ROOT)/$(SEQ_LIBERTY)

$(SEQ_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib flow/handoff_liberty.py
	$(PYTHON) flow/handoff_liberty.py $< $@

$(FLOW)/views/nce_func_%.sdc: $(FLOW)/views/nce_%.spef flow/handoff_sdc.tcl constraints/func.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=func NCE_CORNER=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_func_$*.log

$(FLOW)/views/nce_shift_%.sdc: $(FLOW)/views/nce_%.spef flow/handoff_sdc.tcl constraints/shift.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=shift NCE_CORNER=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_shift_$*.log

.PHONY: handoff_liberty handoff_sdc handoff_timing
handoff_liberty: $(SEQ_LIBERTY_FILES)
handoff_sdc: $(HANDOFF_SDC)

# Timing of each mode and corner in OpenSTA from the views alone: the view
# netlist, that corner's parasitics, the installed kit's and the macros'
# Liberty, and the hand-off constraints
STA := sta -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/handoff_$(mode)_$(corner).txt))

$(REPORTS)/handoff_%.txt: $(FLOW)/views/nce_%.sdc flow/handoff_timing.tcl
	NCE_VIEWS=$(ROOT)/$(FLOW)/views NCE_REPORTS=$(ROOT)/$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	  NCE_MODE=$(word 1,$(subst _, ,$*)) NCE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/handoff_timing.tcl 2>&1 | tee $(LOGS)/handoff_timing_$*.log

handoff_timing: $(HANDOFF_TIMING)

# IR results of each rail from the last sign-off run, beside the views
SIGNOFF_OUT ?= $(BUILD)/signoff/nce

.PHONY: handoff
# The views are timed alone in OpenSTA before they are handed off.
handoff: views
	$(MAKE) --no-print-directory handoff_timing
	test -f $(SIGNOFF_OUT)/ir/VDD.voltage.csv -a -f $(SIGNOFF_OUT)/ir/VSS.voltage.csv
	mkdir -p $(FLOW)/views/ir
	cp $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(FLOW)/views/ir/

# Floorplan targets and layout picture
CHECK_FLOORPLAN := openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
  --floorplan $(FLOW)/scan.odb --placed $(FLOW)/detail_place.odb --settings flow/settings.tcl

check_floorplan: $(FLOW)/detail_place.odb
	$(CHECK_FLOORPLAN)

check_floorplan_selftest: $(FLOW)/detail_place.odb
	$(CHECK_FLOORPLAN) --selftest

# The same targets on the stitched global placement, for CI
CHECK_GLOBAL := openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
  --floorplan $(FLOW)/scan.odb --placed $(FLOW)/stitch.odb --settings flow/settings.tcl --global-placement

check_floorplan_global: $(FLOW)/stitch.odb
	$(CHECK_GLOBAL)

check_floorplan_global_selftest: $(FLOW)/stitch.odb
	$(CHECK_GLOBAL) --selftest

image: $(REPORTS)/detail_place.png

$(REPORTS)/detail_place.png: $(FLOW)/detail_place.odb flow/image.py
	$(PYTHON_EXE) flow/image.py $(FLOW)/detail_place.def $@

# Scan shift simulation of the final netlist
FINAL_ODB ?= $(FLOW)/final.odb

scan_shift:
	scripts/scan_shift.sh $(FINAL_ODB)

scan_shift_selftest:
	scripts/scan_shift.sh --selftest $(FINAL_ODB)

clean:
	rm -rf $(FLOW) $(SYNTH_WORK)

FORCE:

# Continuous integration
ci:
	scripts/ci.sh

# Own sign-off scripts
# Signal layers and the static drop of each rail are judged by the signoff
# command itself (routing and ir), so no own script covers them.
CHECK_FINAL ?= $(FLOW)/final.odb
CHECK_SIGNOFF ?= $(BUILD)/signoff/nce
CHECK_TARGETS := openroad -no_init -no_splash -exit -threads $(THREADS) -python scripts/check_targets.py \
  --floorplan $(FLOW)/scan.odb --final $(CHECK_FINAL) --signoff $(CHECK_SIGNOFF) --frozen-design \
  --spef '$(CHECK_SIGNOFF)/parasitics/{CORNER}.spef' --spef '$(FLOW)/final.{corner}.spef'

.PHONY: signoff check_targets check_targets_selftest

# The flow to GDS, the signoff command, then check_targets, scan_shift and
# four_state; then the kit-update ECO, its signoff run and its own checks.
# It goes on past a failure and fails at the end.
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# The plan measures the trees with extracted parasitics, so sign-off needs a SPEF.
check_targets:
	$(CHECK_TARGETS) --require-spef

check_targets_selftest:
	$(CHECK_TARGETS) --selftest

.PHONY: four_state
four_state:
	scripts/four_state.sh

# Spare cells of a final database, with their share of its sign-off power
SPARE_REPORT := openroad -no_init -no_splash -exit -python scripts/spare_report.py
.PHONY: spare_report spare_report_selftest eco_spare_report

spare_report: $(FLOW)/final.odb
	$(SPARE_REPORT) --final $(FLOW)/final.odb --signoff $(CHECK_SIGNOFF) --out $(REPORTS)/spares.txt

spare_report_selftest: $(FLOW)/final.odb
	$(SPARE_REPORT) --final $(FLOW)/final.odb --signoff $(CHECK_SIGNOFF) --selftest
include eco.mk patch.mk metal_eco.mk grade950/grade.mk $(wildcard wide/wide.mk)
