# The 950 MHz speed grade, nce_950
#
# The grade runs the base's flow scripts on the updated kit (KIT=eco) in a
# folder of its own, $(BUILD)/g950, with its own settings, constraints and
# design file. The base's files are not changed: the grade's make runs in a
# run-time tree, $(BUILD)/g950/src, whose files link to the project's, except
#   flow/NAME               for each grade950/flow/NAME, the base's flow/NAME
#                           with the grade's lines after it (settings and
#                           synthesis settings), and for each
#                           grade950/flow/NAME.patch, the base's flow/NAME
#                           with that patch applied (stages that the grade
#                           changes)
#   constraints/func.sdc    grade950/func.sdc (generated from the base's)
#   design.json             grade950/design.json (generated from the base's)
# The joined files are written only when their content changes, so the
# grade's stages follow content, as the base's do. The databases go to
# $(BUILD)/g950/out.
#
#   make g950_STAGE    any stage of the base's Makefile for the grade, such as
#                      g950_stitch, g950_global_route or g950_all

ifneq ($(NCE_GRADE),950)

G950 := $(BUILD)/g950
G950_SRC := $(G950)/src
G950_JOINED = $(patsubst grade950/%,%,$(filter-out %.patch,$(wildcard grade950/flow/*)))
G950_PATCHED = $(patsubst grade950/%.patch,%,$(wildcard grade950/flow/*.patch))
G950_LINKS := Makefile eco.mk patch.mk metal_eco.mk requirements.txt doc eco grade950 model rtl scripts signoff tb tests
G950_MAKE = $(MAKE) --no-print-directory -C $(G950_SRC) NCE_GRADE=950 KIT=eco BUILD=../out THREADS=$(THREADS)

.PHONY: g950_src g950_generated
g950_generated:
	$(PYTHON) grade950/generate.py --check

# Writes a file only where its content differs, through a temporary file, so
# that a link left from an earlier layout is replaced and not written through.
define g950_join
	cat $(1) > $(2).new && if cmp -s $(2).new $(2) && test ! -L $(2); then rm $(2).new; else mv -f $(2).new $(2); fi
endef

g950_src: g950_generated
	mkdir -p $(G950_SRC)/flow $(G950_SRC)/constraints $(G950)/out
	for name in $(G950_LINKS); do ln -sfn $(ROOT)/$$name $(G950_SRC)/$$name; done
	for path in flow/*; do \
	  if [ ! -e grade950/$$path ] && [ ! -e grade950/$$path.patch ]; then ln -sfn $(ROOT)/$$path $(G950_SRC)/$$path; fi; \
	done
	ln -sfn $(ROOT)/constraints/shift.sdc $(G950_SRC)/constraints/shift.sdc
	ln -sfn $(ROOT)/grade950/func.sdc $(G950_SRC)/constraints/func.sdc
	ln -sfn $(ROOT)/grade950/design.json $(G950_SRC)/design.json
	for path in $(G950_JOINED); do \
	  test -f $$path || { echo "grade950/$$path continues no base file"; exit 1; }; \
	  $(call g950_join,$$path grade950/$$path,$(G950_SRC)/$$path); \
	done
	for path in $(G950_PATCHED); do \
	  patch -s -o - $$path grade950/$$path.patch > $(G950_SRC)/$$path.patched || { echo "grade950/$$path.patch no longer applies"; exit 1; }; \
	  if cmp -s $(G950_SRC)/$$path.patched $(G950_SRC)/$$path && test ! -L $(G950_SRC)/$$path; then rm $(G950_SRC)/$$path.patched; \
	  else mv -f $(G950_SRC)/$$path.patched $(G950_SRC)/$$path; fi; \
	done

# The grade's flow to GDS, the signoff command and the grade's own checks
.PHONY: signoff_950
signoff_950:
	THREADS=$(THREADS) grade950/signoff.sh

# The grade's sign-off names the updated kit's extraction rules under
# build/kit_eco, which the base's kit_eco target writes.
g950_%: g950_src
	$(G950_MAKE) $*

endif
