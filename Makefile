# Tikopia-DSF: RTL, bench, models and layout flow.
SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tb/tb.mk
include tools/sim.mk
include model/model.mk
include formal/formal.mk
include flow/eco.mk
include scripts/checks.mk

SIGNOFF ?= signoff

.PHONY: ci lint function-ci eco-ci signoff

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MODMISSING -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
	  --top-module dsf_top $(DESIGN_FILES) tb/models/sg13g2_slgcp_1.sv $(filter %.v,$(MACRO_FILES))

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
# The sign-off judges release 1.1, the patched copy of the sources.
function-ci: $(ECO_DESIGN)
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# The patched copy's own lint, register proofs and their bad case, and the ECO mapping's stop on a cone that
# the spares cannot hold.
eco-ci: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) lint formal formal-bad

# WHOLE SIGN-OFF
# Release 1.1: the base rebuilt from its own commit and held to its fingerprint, the ECO stage of this commit on
# it, the sign-off command on the ECO layout, then our own checks and the dequeue rate on the patched copy, and
# the hand-off views of the ECO layout, each read back.
ECO_VIEWS = FLOW_DIR=$(ECO_FLOW) VIEWS_MAKE_FLAGS="FLOW_ROUTED=eco"
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) eco
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -C $(ECO_SOURCE) checks rate FLOW_DIR=$(abspath $(ECO_FLOW)) SIGNOFF_RUN=$(abspath build/signoff/dsf) \
	  CHECKS_DIR=$(abspath build/checks)
	$(MAKE) views $(ECO_VIEWS)
	$(MAKE) views-readback $(ECO_VIEWS)
