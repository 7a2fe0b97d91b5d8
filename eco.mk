# Kit update

.PHONY: kit_eco check_kit check_kit_selftest

INSTALLED_KIT := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := $(PYTHON) flow/kit_update.py --installed $(INSTALLED_KIT)

# Updated kit beside the frozen build
# The ECO scripts read it from here, while the frozen stages keep build/kit.
UPDATED_KIT := $(BUILD)/kit_eco/asap7
BANNED_CELLS := $(BUILD)/kit_eco/banned_cells.txt

$(BUILD)/kit_eco/asap7.stamp: flow/kit_update.py $(BUILD)/kit/asap7.stamp
	$(KIT_UPDATE) --out $(UPDATED_KIT) --list $(BANNED_CELLS)
	$(call stamp,$$(find $(UPDATED_KIT) -type f | sort) $(BANNED_CELLS))
	touch $@

kit_eco: $(BUILD)/kit_eco/asap7.stamp
UPDATED_STAMP := $(BUILD)/kit_eco/asap7.stamp

# A whole build with the updated kit
# make KIT=eco BUILD=build/eco STAGE updates that build's own kit copy in place
# of the plain one, so the content stamps of every stage follow the update.
ifeq ($(KIT),eco)
ifeq ($(BUILD),build)
$(error KIT=eco needs a build folder of its own, such as BUILD=build/eco)
endif
UPDATED_KIT := $(BUILD)/kit/asap7
BANNED_CELLS := $(BUILD)/kit/banned_cells.txt
UPDATED_STAMP := $(BUILD)/kit/asap7.stamp

$(BUILD)/kit/asap7.stamp: $(BUILD)/kit/updated

$(BUILD)/kit/updated: flow/kit_update.py $(BUILD)/kit/asap7/config.mk
	$(KIT_UPDATE) --out $(UPDATED_KIT) --list $(BANNED_CELLS)
	touch $@
endif

# Kit check
CHECK_KIT := $(PYTHON) scripts/check_kit.py --installed $(INSTALLED_KIT) --updated $(UPDATED_KIT) --list $(BANNED_CELLS)

check_kit: $(UPDATED_STAMP)
	$(CHECK_KIT)

check_kit_selftest: $(UPDATED_STAMP)
	$(CHECK_KIT) --selftest

# Kit-update ECO
# A stage on the frozen final database with the updated kit, in a folder of its
# own. The frozen stages and their scripts are left as they are.
ECO := $(BUILD)/eco
ECO_LOGS := $(ECO)/logs
ECO_ENV := NCE_FLOW=$(ROOT)/$(ECO) PLATFORM_DIR=$(ROOT)/$(UPDATED_KIT) NCE_FROZEN=$(ROOT)/$(FLOW) \
  NCE_BANNED_CELLS=$(ROOT)/$(BANNED_CELLS)

.PHONY: eco eco_repair eco_route eco_post_route eco_timing eco_views eco_scan_shift check_eco check_eco_selftest

$(ECO)/repair.stamp: $(FLOW)/final.odb $(UPDATED_STAMP) FORCE
	$(call stamp,flow/eco.tcl flow/electrical.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(BANNED_CELLS) $(UPDATED_STAMP) $<)

$(ECO)/repair.odb: $(ECO)/repair.stamp
	mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/repair.log

eco_repair: $(ECO)/repair.odb

$(ECO)/route.stamp: $(ECO)/repair.odb FORCE
	$(call stamp,flow/eco_route.tcl scripts/eco_route.sh flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $<)

$(ECO)/detail_route.odb: $(ECO)/route.stamp
	$(ECO_ENV) NCE_THREADS=$(THREADS) scripts/eco_route.sh $(ECO_LOGS)/detail_route.log

eco_route: $(ECO)/detail_route.odb

# Setup and hold repair by Vt on the routed ECO database, with its extraction
# by the updated rules, as the frozen flow's stage after routing does
$(ECO)/post_route.stamp: $(ECO)/detail_route.odb FORCE
	$(call stamp,flow/post_route_extract.tcl flow/post_route.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $<)

$(ECO)/post_route.odb: $(ECO)/post_route.stamp
	$(ECO_ENV) $(OPENROAD) flow/post_route_extract.tcl 2>&1 | tee $(ECO_LOGS)/post_route_extract.log
	$(ECO_ENV) $(OPENROAD) flow/post_route.tcl 2>&1 | tee $(ECO_LOGS)/post_route.log

eco_post_route: $(ECO)/post_route.odb

# Fill, netlist, GDS and parasitics, as the frozen design's finish stage
# writes them, with the updated kit
$(ECO)/finish.stamp: $(ECO)/post_route.odb FORCE
	$(call stamp,flow/finish.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $<)

$(ECO)/final.odb: $(ECO)/finish.stamp
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) $(ECO_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/finish.log

$(ECO)/final.gds: $(ECO)/final.odb

eco: $(ECO)/final.odb

# Timing of both modes at SS and FF, one session each, as sign-off reads the
# constraints
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO)/reports/timing_$(mode)_$(corner).txt))

$(ECO)/reports/timing_%.txt: $(ECO)/final.odb flow/eco_timing.tcl
	NCE_MODE=$(word 1,$(subst _, ,$*)) NCE_CORNER=$(word 2,$(subst _, ,$*)) $(ECO_ENV) \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/timing_$*.log

eco_timing: $(ECO_TIMING)

# Hand-off views of the ECO database, each corner in a session of its own
$(ECO)/views.stamp: $(ECO)/final.odb FORCE
	$(call stamp,flow/views.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $(ECO)/finish.stamp)

$(ECO)/views/nce.lef: $(ECO)/views.stamp
	for corner in $(VIEW_CORNERS); do \
	  NCE_CORNER=$$corner $(ECO_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$$corner.log; \
	done
	cp $(ECO)/final.v $(ECO)/views/

eco_views: $(ECO)/views/nce.lef
	$(MAKE) --no-print-directory eco_handoff_sdc

# Hand-off constraints of the ECO database, as for the frozen design. The kit
# update changes the Liberty only by dont_use marks on the banned cells, so
# the installed kit's sequential cells serve here too.
ECO_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO)/views/nce_$(mode)_$(corner).sdc))

$(ECO)/views/nce_func_%.sdc: $(ECO)/views/nce_%.spef flow/handoff_sdc.tcl constraints/func.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=func NCE_CORNER=$* $(ECO_ENV) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(ECO_LOGS)/handoff_sdc_func_$*.log

$(ECO)/views/nce_shift_%.sdc: $(ECO)/views/nce_%.spef flow/handoff_sdc.tcl constraints/shift.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=shift NCE_CORNER=$* $(ECO_ENV) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(ECO_LOGS)/handoff_sdc_shift_$*.log

.PHONY: eco_handoff_sdc eco_handoff_timing
eco_handoff_sdc: $(ECO_HANDOFF_SDC)

# Timing of the ECO's views alone in OpenSTA
ECO_HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO)/reports/handoff_$(mode)_$(corner).txt))

$(ECO)/reports/handoff_%.txt: $(ECO)/views/nce_%.sdc flow/handoff_timing.tcl
	NCE_VIEWS=$(ROOT)/$(ECO)/views NCE_REPORTS=$(ROOT)/$(ECO)/reports FLOW_HOME=$(FLOW_HOME) \
	  NCE_MODE=$(word 1,$(subst _, ,$*)) NCE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/handoff_timing.tcl 2>&1 | tee $(ECO_LOGS)/handoff_timing_$*.log

eco_handoff_timing: $(ECO_HANDOFF_TIMING)

# IR results of each rail from the ECO's sign-off run, beside its views
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/nce_eco

.PHONY: eco_handoff
eco_handoff: eco_views
	$(MAKE) --no-print-directory eco_handoff_timing
	test -f $(ECO_SIGNOFF_OUT)/ir/VDD.voltage.csv -a -f $(ECO_SIGNOFF_OUT)/ir/VSS.voltage.csv
	mkdir -p $(ECO)/views/ir
	cp $(ECO_SIGNOFF_OUT)/ir/VDD.voltage.csv $(ECO_SIGNOFF_OUT)/ir/VSS.voltage.csv $(ECO)/views/ir/

# ECO targets: banned cells, macro places, the frozen design's margin over the
# update's cost, and the frozen design's own targets on the ECO database
CHECK_ECO := openroad -no_init -no_splash -exit -python scripts/check_eco.py \
  --frozen $(FLOW)/final.odb --eco $(ECO)/final.odb --netlist $(ECO)/final.v --banned $(BANNED_CELLS) \
  --floorplan $(FLOW)/scan.odb --kit $(UPDATED_KIT) --threads $(THREADS) \
  --signoff $(ECO_SIGNOFF_OUT) --frozen-signoff $(CHECK_SIGNOFF) --frozen-slack $(ECO)/reports/eco_frozen_slack.txt \
  --spef '$(ECO_SIGNOFF_OUT)/parasitics/{CORNER}.spef' --spef '$(ECO)/final.{corner}.spef'

check_eco: $(ECO)/final.odb
	$(CHECK_ECO)

check_eco_selftest: $(ECO)/final.odb
	$(CHECK_ECO) --selftest

eco_scan_shift: $(ECO)/final.odb
	SCAN_WORK=$(ECO)/scan_shift PLATFORM_DIR=$(UPDATED_KIT) scripts/scan_shift.sh $(ECO)/final.odb

eco_spare_report: $(ECO)/final.odb
	$(SPARE_REPORT) --final $(ECO)/final.odb --signoff $(ECO_SIGNOFF_OUT) --out $(ECO)/reports/spares.txt
