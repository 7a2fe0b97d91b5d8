# Metal-only ECO on the kit-update ECO's database

.PHONY: metal_eco metal_eco_synth metal_eco_diff metal_eco_patch metal_eco_route metal_eco_timing \
  check_metal_eco check_metal_eco_selftest

# The start database and the output folder can be pointed elsewhere, so that a
# trial runs on a copy.
METAL_ECO ?= $(BUILD)/metal_eco
METAL_START ?= $(ECO)/final.odb
METAL_LOGS := $(METAL_ECO)/logs
METAL_REPORTS := $(METAL_ECO)/reports
METAL_MAP := flow/metal_eco.map
METAL_ENV := NCE_FLOW=$(abspath $(METAL_ECO)) PLATFORM_DIR=$(ROOT)/$(UPDATED_KIT) \
  NCE_METAL_START=$(abspath $(METAL_START)) NCE_METAL_MAP=$(ROOT)/$(METAL_MAP)

# Synthesis of the patched RTL
# The same settings and kit as the frozen design's synthesis, with the file
# list of the patched copy's design.json.
METAL_SYNTH_WORK := $(METAL_ECO)/synth
PATCHED_RTL = $$($(PYTHON) -c 'import json, os, sys; print(" ".join(map(os.path.abspath, json.load(open(sys.argv[1]))["files"])))' $(PATCHED)/design.json)

$(METAL_ECO)/synth.stamp: $(PATCHED)/design.json $(BUILD)/kit/asap7.stamp FORCE
	$(call stamp,$(PATCHED_RTL) flow/synth.mk flow/synth_names.tcl $(BUILD)/kit/asap7.stamp $<)

$(METAL_ECO)/synth.v: $(METAL_ECO)/synth.stamp
	rm -rf $(METAL_SYNTH_WORK)
	mkdir -p $(METAL_LOGS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/synth.mk \
	  WORK_HOME=$(abspath $(METAL_SYNTH_WORK)) PLATFORM_DIR=$(PLATFORM_DIR) NCE_RTL_FILES="$(PATCHED_RTL)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) synth 2>&1 | tee $(METAL_LOGS)/synth.log
	cp $(METAL_SYNTH_WORK)/results/asap7/nce/base/1_2_yosys.v $@

metal_eco_synth: $(METAL_ECO)/synth.v

# Changed cones
# The patched synthesis against the frozen design's, with the patch inputs
# also named in the start database's netlist.
METAL_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(UPDATED_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib*))) \
  $(UPDATED_KIT)/lib/NLDM/fakeram7_256x256.lib $(UPDATED_KIT)/lib/NLDM/fakeram_256x128.lib
ECO_DIFF := $(PYTHON) scripts/eco_diff.py

$(METAL_REPORTS)/eco_diff.txt: $(FLOW)/synth.v $(METAL_ECO)/synth.v $(METAL_START) scripts/eco_diff.py $(UPDATED_STAMP)
	$(ECO_DIFF) --base $(FLOW)/synth.v --patched $(METAL_ECO)/synth.v --names $(METAL_START:.odb=.v) \
	  --liberty $(METAL_LIBERTY) --out $@

metal_eco_diff: $(METAL_REPORTS)/eco_diff.txt

# Spares
# The change is mapped onto the nearest free spares by the entries of the
# map, and only the nets that it changes lose their wires.
$(METAL_ECO)/patch.stamp: $(METAL_START) $(UPDATED_STAMP) FORCE
	$(call stamp,flow/metal_eco.tcl $(METAL_MAP) flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $<)

$(METAL_ECO)/repair.odb: $(METAL_ECO)/patch.stamp
	mkdir -p $(METAL_LOGS)
	$(METAL_ENV) $(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(METAL_LOGS)/patch.log

# The patched database against the patched synthesis, before the route
# The used spare flop stands for the new register, and the other spares and
# the scan lockup latches are left out, since only the layout has them.
METAL_REGISTER := u_regs/stop_on_tag_error
$(METAL_REPORTS)/patch_screen.txt: $(METAL_ECO)/repair.odb $(METAL_ECO)/synth.v scripts/eco_diff.py
	$(ECO_DIFF) --base $(METAL_ECO)/synth.v --patched $(METAL_ECO)/repair.v --liberty $(METAL_LIBERTY) \
	  --rename $(METAL_REGISTER)=$$(awk '$$2 == "flop" { print $$3 }' $(METAL_REPORTS)/metal_eco.spares.txt) \
	  --ignore 'spare_*' 'scan_lockup_*' --equal --out $@

metal_eco_patch: $(METAL_REPORTS)/patch_screen.txt

# Detailed route of the changed nets by the kit-update ECO's route stage,
# which routes repair.odb of the folder in NCE_FLOW
$(METAL_ECO)/route.stamp: $(METAL_REPORTS)/patch_screen.txt FORCE
	$(call stamp,flow/eco_route.tcl scripts/eco_route.sh flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(METAL_ECO)/repair.odb)

$(METAL_ECO)/detail_route.odb: $(METAL_ECO)/route.stamp
	$(METAL_ENV) NCE_THREADS=$(THREADS) scripts/eco_route.sh $(METAL_LOGS)/detail_route.log

metal_eco_route: $(METAL_ECO)/detail_route.odb

# Fill, netlist, GDS and parasitics, as the other designs' finish stage
# writes them. No repair runs after the route, since a Vt swap or a new cell
# would change a base layer, so the routed database goes to the finish stage
# as it is.
$(METAL_ECO)/finish.stamp: $(METAL_ECO)/detail_route.odb FORCE
	$(call stamp,flow/finish.tcl flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $<)

$(METAL_ECO)/final.odb: $(METAL_ECO)/finish.stamp
	ln -sf detail_route.odb $(METAL_ECO)/post_route.odb
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) $(METAL_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(METAL_LOGS)/finish.log

$(METAL_ECO)/final.gds: $(METAL_ECO)/final.odb

metal_eco: $(METAL_ECO)/final.odb

# Timing of both modes at SS and FF, one session each
METAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(METAL_REPORTS)/timing_$(mode)_$(corner).txt))

$(METAL_REPORTS)/timing_%.txt: $(METAL_ECO)/final.odb flow/eco_timing.tcl
	NCE_MODE=$(word 1,$(subst _, ,$*)) NCE_CORNER=$(word 2,$(subst _, ,$*)) $(METAL_ENV) \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(METAL_LOGS)/timing_$*.log

metal_eco_timing: $(METAL_TIMING)

# Spares used, nets changed and wire length by layer against the start
CHECK_METAL_ECO := openroad -no_init -no_splash -exit -python scripts/check_metal_eco.py \
  --start $(METAL_START) --final $(METAL_ECO)/final.odb --spares $(METAL_REPORTS)/metal_eco.spares.txt \
  --out $(METAL_REPORTS)/check_metal_eco.txt

check_metal_eco: $(METAL_ECO)/final.odb
	$(CHECK_METAL_ECO)

check_metal_eco_selftest: $(METAL_ECO)/final.odb
	$(CHECK_METAL_ECO) --selftest

# Hand-off views of the metal-only ECO, each corner in a session of its own,
# with its constraints and their timing from the views alone, as for the
# other designs
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/nce_metal_eco

.PHONY: metal_eco_views metal_eco_handoff_sdc metal_eco_handoff_timing metal_eco_handoff check_metal_targets \
  metal_eco_scan_shift metal_eco_spare_report

$(METAL_ECO)/views.stamp: $(METAL_ECO)/final.odb FORCE
	$(call stamp,flow/views.tcl flow/settings.tcl $(CONSTRAINTS) $(UPDATED_STAMP) $(METAL_ECO)/finish.stamp)

$(METAL_ECO)/views/nce.lef: $(METAL_ECO)/views.stamp
	for corner in $(VIEW_CORNERS); do \
	  NCE_CORNER=$$corner $(METAL_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(METAL_LOGS)/views_$$corner.log; \
	done
	cp $(METAL_ECO)/final.v $(METAL_ECO)/views/

metal_eco_views: $(METAL_ECO)/views/nce.lef
	$(MAKE) --no-print-directory metal_eco_handoff_sdc

METAL_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(METAL_ECO)/views/nce_$(mode)_$(corner).sdc))

$(METAL_ECO)/views/nce_func_%.sdc: $(METAL_ECO)/views/nce_%.spef flow/handoff_sdc.tcl constraints/func.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=func NCE_CORNER=$* $(METAL_ENV) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(METAL_LOGS)/handoff_sdc_func_$*.log

$(METAL_ECO)/views/nce_shift_%.sdc: $(METAL_ECO)/views/nce_%.spef flow/handoff_sdc.tcl constraints/shift.sdc $(SEQ_LIBERTY_FILES)
	NCE_MODE=shift NCE_CORNER=$* $(METAL_ENV) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(METAL_LOGS)/handoff_sdc_shift_$*.log

metal_eco_handoff_sdc: $(METAL_HANDOFF_SDC)

METAL_HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(METAL_REPORTS)/handoff_$(mode)_$(corner).txt))

$(METAL_REPORTS)/handoff_%.txt: $(METAL_ECO)/views/nce_%.sdc flow/handoff_timing.tcl
	NCE_VIEWS=$(abspath $(METAL_ECO))/views NCE_REPORTS=$(abspath $(METAL_REPORTS)) FLOW_HOME=$(FLOW_HOME) \
	  NCE_MODE=$(word 1,$(subst _, ,$*)) NCE_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/handoff_timing.tcl 2>&1 | tee $(METAL_LOGS)/handoff_timing_$*.log

metal_eco_handoff_timing: $(METAL_HANDOFF_TIMING)

metal_eco_handoff: metal_eco_views
	$(MAKE) --no-print-directory metal_eco_handoff_timing
	test -f $(METAL_SIGNOFF_OUT)/ir/VDD.voltage.csv -a -f $(METAL_SIGNOFF_OUT)/ir/VSS.voltage.csv
	mkdir -p $(METAL_ECO)/views/ir
	cp $(METAL_SIGNOFF_OUT)/ir/VDD.voltage.csv $(METAL_SIGNOFF_OUT)/ir/VSS.voltage.csv $(METAL_ECO)/views/ir/

# The kit-update ECO's targets on the metal-only ECO: power, cell power, clock
# trees, density and Vt share. The setup floor is the base's alone.
CHECK_METAL_TARGETS := openroad -no_init -no_splash -exit -threads $(THREADS) -python scripts/check_targets.py \
  --floorplan $(FLOW)/scan.odb --final $(METAL_ECO)/final.odb --signoff $(METAL_SIGNOFF_OUT) \
  --spef '$(METAL_SIGNOFF_OUT)/parasitics/{CORNER}.spef' --spef '$(METAL_ECO)/final.{corner}.spef' --require-spef

check_metal_targets: $(METAL_ECO)/final.odb
	$(CHECK_METAL_TARGETS)

metal_eco_scan_shift: $(METAL_ECO)/final.odb
	SCAN_WORK=$(METAL_ECO)/scan_shift PLATFORM_DIR=$(UPDATED_KIT) scripts/scan_shift.sh $(METAL_ECO)/final.odb

metal_eco_spare_report: $(METAL_ECO)/final.odb
	$(SPARE_REPORT) --final $(METAL_ECO)/final.odb --signoff $(METAL_SIGNOFF_OUT) --used --out $(METAL_REPORTS)/spares.txt

# The ERROR_CTRL port bench on the metal-only ECO's netlist, from random and
# all-ones starts; the self-test also runs it on the kit-update ECO's
# netlist, which lacks the change, and on a copy with one ECO load broken
METAL_GATESIM := ECO_GATESIM_WORK=$(METAL_ECO)/gatesim PLATFORM_DIR=$(UPDATED_KIT) THREADS=$(THREADS) scripts/eco_gatesim.sh
.PHONY: metal_eco_gatesim metal_eco_gatesim_selftest

metal_eco_gatesim: $(METAL_ECO)/final.odb $(PATCHED)/design.json
	$(METAL_GATESIM) $(METAL_ECO)/final.odb

metal_eco_gatesim_selftest: $(METAL_ECO)/final.odb $(ECO)/final.odb $(PATCHED)/design.json
	$(METAL_GATESIM) --selftest $(METAL_ECO)/final.odb $(ECO)/final.odb
