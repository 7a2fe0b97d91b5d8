# Patched copy of the RTL, model and tests for the metal-only ECO

.PHONY: patched patched_model_test

PATCHED := $(BUILD)/patched
PATCHED_SOURCES := rtl model tb tests
ECO_PATCH := eco/error_ctrl.patch

# rtl/, model/ and tests/ stay as the frozen design has them, and the change
# is applied to a copy, with the extra benches from eco/tb beside it.
$(PATCHED)/inputs.stamp: FORCE
	$(call stamp,$$(find $(PATCHED_SOURCES) eco -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCH) design.json patch.mk)

# Every path of design.json that starts in a copied folder moves into the copy.
define PATCHED_DESIGN
import json
import sys

design_file, prefix, *copied = sys.argv[1:]

def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in copied and "/" in value:
        return prefix + "/" + value
    return value

json.dump(move(json.load(open(design_file))), sys.stdout, indent=2)
print()
endef
export PATCHED_DESIGN

# The patch must apply exactly, so an offset or fuzz stops the build as a
# failed hunk does.
$(PATCHED)/design.json: $(PATCHED)/inputs.stamp
	rm -rf $(addprefix $(PATCHED)/,$(PATCHED_SOURCES)) $@ $(PATCHED)/patch.log
	cp -r $(PATCHED_SOURCES) $(PATCHED)/
	patch -p1 -d $(PATCHED) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(abspath $(ECO_PATCH)) > $(PATCHED)/patch.log \
	  || { cat $(PATCHED)/patch.log; echo "$(ECO_PATCH) does not apply to rtl/, model/ and tests/"; exit 1; }
	cat $(PATCHED)/patch.log
	if grep -qi 'offset\|fuzz' $(PATCHED)/patch.log; then echo "$(ECO_PATCH) applies only with an offset or fuzz"; exit 1; fi
	mkdir -p $(PATCHED)/tb/extra
	for bench in $(wildcard eco/tb/*.sv); do cp $$bench $(PATCHED)/tb/extra/; done
	$(PYTHON) -c "$$PATCHED_DESIGN" design.json $(PATCHED) $(PATCHED_SOURCES) > $@

patched: $(PATCHED)/design.json

patched_model_test: $(PATCHED)/design.json
	$(PYTHON) -m pytest -q -p no:cacheprovider $(PATCHED)/tests/test_model.py
