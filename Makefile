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

.PHONY: ci lint function-ci signoff

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MODMISSING -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD -Wno-SPECIFYIGN -Wno-EOFNEWLINE \
	  --top-module dsf_top $(DESIGN_FILES) tb/models/sg13g2_slgcp_1.sv $(filter %.v,$(MACRO_FILES))

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
# Release 1.4 is the patched copy of release 1.3's sources, so its bench, coverage and mutants are judged.
ECO_SIGNOFF_CONFIG = signoff/dsf_eco.toml
function-ci: $(ECO_DESIGN)
	$(SIGNOFF) lock
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# WHOLE SIGN-OFF
# Release 1.4: release 1.3's layout rebuilt from its own commit and held to its fingerprint, the ECO stage of
# this commit on it, the patched copy's lint and register proofs, the sign-off command on the ECO layout, our own
# checks and the dequeue rate on the patched copy, and the hand-off views of the ECO layout, each read back.
ECO_SIGNOFF_RUN = build/signoff/dsf-eco
ECO_VIEWS = FLOW_DIR=$(ECO_FLOW) VIEWS_RUN=$(ECO_SIGNOFF_RUN) VIEWS_CONFIG=$(ECO_SIGNOFF_CONFIG) VIEWS_BENCH=$(ECO_SOURCE) \
  VIEWS_MAKE_FLAGS="FLOW_ROUTED=eco"
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) eco
	$(MAKE) eco-ci
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -C $(ECO_SOURCE) checks rate FLOW_DIR=$(abspath $(ECO_FLOW)) SIGNOFF_RUN=$(abspath $(ECO_SIGNOFF_RUN)) \
	  CHECKS_DIR=$(abspath build/checks)
	$(MAKE) views $(ECO_VIEWS)
	$(MAKE) views-readback $(ECO_VIEWS)
	$(MAKE) eco-views-compare
