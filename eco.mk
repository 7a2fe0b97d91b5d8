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
