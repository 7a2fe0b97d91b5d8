# The wide-outline derivative, nce_wide
#
# The derivative runs the base's flow scripts on the updated kit (KIT=eco) in
# a folder of its own, $(BUILD)/wide, with its own settings, floorplan and
# clock tree stage. The base's and the grade's files are not changed: the
# derivative's make runs in a run-time tree, $(BUILD)/wide/src, whose files
# link to the project's, except
#   flow/NAME    for each wide/flow/NAME, the base's flow/NAME with the
#                derivative's lines after it (settings), and for each
#                wide/flow/NAME.patch, the base's flow/NAME with that patch
#                applied (stages that the derivative changes: the floorplan's
#                macro columns and the clock tree's regions)
# The constraints and design file are the base's. The joined files are written
# only when their content changes, so the derivative's stages follow content,
# as the base's do. The databases go to $(BUILD)/wide/out.
#
#   make wide_STAGE    any stage of the base's Makefile for the derivative, such
#                      as wide_stitch, wide_global_route or wide_all
#   WIDE_DIR=FOLDER WIDE_ARRANGEMENT=NAME
#                      a trial of another macro arrangement of the settings in
#                      a folder of its own (the arrangement's line follows the
#                      derivative's settings)

ifneq ($(NCE_VARIANT),wide)
ifneq ($(NCE_GRADE),950)

WIDE_DIR ?= $(BUILD)/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_JOINED = $(patsubst wide/%,%,$(filter-out %.patch,$(wildcard wide/flow/*)))
WIDE_PATCHED = $(patsubst wide/%.patch,%,$(wildcard wide/flow/*.patch))
WIDE_LINKS := Makefile eco.mk patch.mk metal_eco.mk requirements.txt design.json constraints doc eco grade950 wide model rtl scripts signoff tb tests
WIDE_MAKE = $(MAKE) --no-print-directory -C $(WIDE_SRC) NCE_VARIANT=wide KIT=eco BUILD=../out THREADS=$(THREADS)

.PHONY: wide_src wide_generated
wide_generated:
	$(PYTHON) wide/generate.py --check

# Writes a file only where its content differs, through a temporary file, so
# that a link left from an earlier layout is replaced and not written through.
define wide_write
	if cmp -s $(1).new $(1) && test ! -L $(1); then rm $(1).new; else mv -f $(1).new $(1); fi
endef

wide_src: wide_generated
	mkdir -p $(WIDE_SRC)/flow $(WIDE_DIR)/out
	for name in $(WIDE_LINKS); do ln -sfn $(ROOT)/$$name $(WIDE_SRC)/$$name; done
	for path in flow/*; do \
	  if [ ! -e wide/$$path ] && [ ! -e wide/$$path.patch ]; then ln -sfn $(ROOT)/$$path $(WIDE_SRC)/$$path; fi; \
	done
	for path in $(WIDE_JOINED); do \
	  test -f $$path || { echo "wide/$$path continues no base file"; exit 1; }; \
	  cat $$path wide/$$path > $(WIDE_SRC)/$$path.new; \
	  if [ $$path = flow/settings.tcl ] && [ -n "$(WIDE_ARRANGEMENT)" ]; then \
	    printf '\n# Trial of another arrangement (WIDE_ARRANGEMENT)\nset wide_arrangement %s\n' "$(WIDE_ARRANGEMENT)" >> $(WIDE_SRC)/$$path.new; \
	  fi; \
	  $(call wide_write,$(WIDE_SRC)/$$path); \
	done
	for path in $(WIDE_PATCHED); do \
	  patch -s -o - $$path wide/$$path.patch > $(WIDE_SRC)/$$path.new || { echo "wide/$$path.patch no longer applies"; exit 1; }; \
	  $(call wide_write,$(WIDE_SRC)/$$path); \
	done

# The derivative's floorplan and scan targets: its own columns, spines and pin
# order, and the base's other checks (wide/check_floorplan.py), on the placed
# database and, for CI, on the stitched global placement. The base's
# check_floorplan holds the base's columns, so the derivative's all target
# runs this one in its place.
WIDE_FLOW := $(WIDE_DIR)/out/flow
WIDE_CHECK = openroad -no_init -no_splash -exit -python wide/check_floorplan.py \
  --floorplan $(WIDE_FLOW)/scan.odb --settings $(WIDE_SRC)/flow/settings.tcl

.PHONY: wide_all wide_check_floorplan wide_check_floorplan_selftest wide_check_floorplan_global wide_check_floorplan_global_selftest
wide_all: wide_src
	$(WIDE_MAKE) finish image views
	$(MAKE) --no-print-directory wide_check_floorplan

wide_check_floorplan: wide_src
	$(WIDE_MAKE) detail_place
	$(WIDE_CHECK) --placed $(WIDE_FLOW)/detail_place.odb

wide_check_floorplan_selftest: wide_src
	$(WIDE_MAKE) detail_place
	$(WIDE_CHECK) --placed $(WIDE_FLOW)/detail_place.odb --selftest

wide_check_floorplan_global: wide_src
	$(WIDE_MAKE) stitch
	$(WIDE_CHECK) --placed $(WIDE_FLOW)/stitch.odb --global-placement

wide_check_floorplan_global_selftest: wide_src
	$(WIDE_MAKE) stitch
	$(WIDE_CHECK) --placed $(WIDE_FLOW)/stitch.odb --global-placement --selftest

# The derivative's flow to GDS, the signoff command and its own checks
.PHONY: signoff_wide
signoff_wide:
	THREADS=$(THREADS) wide/signoff.sh

# The derivative's sign-off names the updated kit's extraction rules under
# build/kit_eco, which the base's kit_eco target writes.
wide_%: wide_src
	$(WIDE_MAKE) $*

endif
endif
