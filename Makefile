# Tikopia-DSF: RTL, bench, models and layout flow.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/levels.mk
include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tb/tb.mk
include tools/sim.mk
include model/model.mk
include formal/formal.mk
include flow/eco.mk
include flow/compare.mk
include flow/tables.mk
include scripts/checks.mk

SIGNOFF ?= signoff

.PHONY: ci lint function-ci signoff signoff-one

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MODMISSING -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
	  --top-module dsf_top $(DESIGN_FILES) tb/models/sg13g2_slgcp_1.sv $(filter %.v,$(MACRO_FILES))

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
function-ci:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# WHOLE SIGN-OFF
# Each level in turn, from a clean build to GDS: the sign-off command, our own checks and the dequeue rate, the
# hand-off views of the same layout, each read back, the integration notes' tables written from them, and the
# fingerprint of the layout as the next ECO base. Once a layout is built every step
# runs, so that one failed check still leaves the views and the fingerprint; the target then fails at the end
# and names the levels and steps that failed.
SIGNOFF_FLAGS ?=
signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-one || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed at$$failed"; exit 1; fi

signoff-one:
	$(MAKE) -B -j $(words $(FILL_LAYERS)) $(FLOW_DIR)/final.gds
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) rate || failed="$$failed rate"; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) views-readback || failed="$$failed views-readback"; \
	$(MAKE) integration-tables || failed="$$failed integration-tables"; \
	$(MAKE) fingerprint || failed="$$failed fingerprint"; \
	if [ -n "$$failed" ]; then echo "make signoff $(LEVEL): failed:$$failed"; exit 1; fi
