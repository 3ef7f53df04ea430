# METAL-ONLY ECO
# The base is a released layout with spare cells, laid out again from its commit in this repository's history
# and held to its committed fingerprint. A change is a patch in eco/ on a copy of the sources, named by
# ECO_PATCH, and the ECO stage makes it on the base's routed, filled database with spare cells and metal alone.
# Each level has its own base: its fingerprint file, its base folder, and the level passed to the base's build.
ifeq ($(LEVEL),dsf_150)
BASE_FINGERPRINT ?= eco/base_fingerprint.txt
else
BASE_FINGERPRINT ?= eco/base_fingerprint_$(LEVEL:dsf_%=%).txt
endif
BASE_COMMIT ?= $(shell awk '$$1 == "commit" { print $$2 }' $(BASE_FINGERPRINT) 2>/dev/null)
BASE_SOURCE = $(LEVEL_DIR)/base/source
BASE_FLOW = $(BASE_SOURCE)/$(LEVEL_DIR)/flow
ECO_PATCH ?=
ECO_DIR ?= $(LEVEL_DIR)/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_FLOW = $(ECO_DIR)/flow

.PHONY: base base-build base-fingerprint base-fingerprint-bad eco-source

# BASE
# The commit's own tree is extracted and built as it stands; a tree already extracted from the same commit is
# only brought up to date. A missing commit stops the build: the new RTL is never laid out in its place.
base-build:
	@test -n "$(BASE_COMMIT)" || { echo "BASE STOP: $(BASE_FINGERPRINT) names no base commit"; exit 1; }
	@git cat-file -e "$(BASE_COMMIT)^{commit}" 2>/dev/null \
	  || { echo "BASE STOP: commit $(BASE_COMMIT) is not in this repository's history"; exit 1; }
	@if [ "$$(cat $(BASE_SOURCE)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && echo $(BASE_COMMIT) > $(BASE_SOURCE)/.commit; \
	fi
	$(MAKE) -C $(BASE_SOURCE) LEVEL=$(LEVEL) -j $(words $(FILL_LAYERS)) $(LEVEL_DIR)/flow/final.gds \
	  $(LEVEL_DIR)/flow/fingerprint.txt

base: base-build
	python3 scripts/base_fingerprint.py --def $(BASE_FLOW)/final.def --gds $(BASE_FLOW)/final.gds --lyp $(KIT_LAYERS) \
	  --check $(BASE_FINGERPRINT) > $(BASE_FLOW)/fingerprint_check.txt \
	  || { cat $(BASE_FLOW)/fingerprint_check.txt; echo "BASE STOP: the rebuilt base differs from its fingerprint"; exit 1; }
	tail -1 $(BASE_FLOW)/fingerprint_check.txt

# Written once, from the base built out of its commit: make base-fingerprint BASE_COMMIT=HASH
base-fingerprint: base-build
	python3 scripts/base_fingerprint.py --def $(BASE_FLOW)/final.def --gds $(BASE_FLOW)/final.gds --lyp $(KIT_LAYERS) \
	  --commit $(BASE_COMMIT) --write $(BASE_FINGERPRINT)

# ECO SOURCES
# The tracked files are copied and the patch applied to the copy, whose design description names its files.
# The copy's RTL, bench, proofs and design description must first equal the base commit's, so that no later
# edit of the tree enters the ECO unseen. Documents are not frozen, and the patch holds none.
FROZEN_PATHS = rtl tb formal design.json
ECO_INPUTS := $(shell git ls-files 2>/dev/null | grep -v -E '^(eco|doc|runs)/|^README')

# $(call frozen_compare,FOLDER) compares FOLDER's frozen paths with the base commit's. The open-item list
# tb/pending stands beside the bench but records the sign-off's open items, which later runs add to, so it is
# left out.
frozen_compare = rm -rf $(1).base && mkdir -p $(1).base && : > $(1).frozen.txt \
  && git archive $(BASE_COMMIT) $(FROZEN_PATHS) | tar -x -C $(1).base || exit 1; \
  status=0; for path in $(FROZEN_PATHS); do diff -r -q -x pending $(1).base/$$path $(1)/$$path >> $(1).frozen.txt 2>&1 || status=1; done; \
  rm -rf $(1).base; \
  if [ $$status -ne 0 ]; then cat $(1).frozen.txt; echo "ECO STOP: $(1) differs from commit $(BASE_COMMIT) in $(FROZEN_PATHS)"; exit 1; fi

$(ECO_DESIGN): $(ECO_PATCH) scripts/eco_design.py $(ECO_INPUTS)
	@test -n "$(ECO_PATCH)" || { echo "ECO STOP: no patch named (make eco ECO_PATCH=eco/NAME.patch)"; exit 1; }
	@! grep -n '^+++ b/' $(ECO_PATCH) | grep -v -E '^[0-9]+:\+\+\+ b/(rtl/|tb/|formal/|design\.json)' \
	  || { echo "ECO STOP: $(ECO_PATCH) changes files outside $(FROZEN_PATHS)"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git ls-files | grep -v '^eco/' | tar -c -T - | tar -x -C $(ECO_SOURCE)
	@$(call frozen_compare,$(ECO_SOURCE))
	@echo "frozen paths equal commit $(BASE_COMMIT): $(FROZEN_PATHS)"
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

eco-source: $(ECO_DESIGN)

# The comparison must stop on a copy with one RTL file edited.
FROZEN_BAD = $(ECO_DIR)/frozen_bad
.PHONY: eco-frozen-bad
eco-frozen-bad:
	rm -rf $(FROZEN_BAD) && mkdir -p $(FROZEN_BAD)
	git ls-files | grep -v '^eco/' | tar -c -T - | tar -x -C $(FROZEN_BAD)
	sed -i 's/localparam logic \[3:0\]  SETTLE_CYCLES = 4.d8;/localparam logic [3:0]  SETTLE_CYCLES = 4'"'"'d9;/' \
	  $(FROZEN_BAD)/rtl/dsf_ahb_slave.sv
	grep -q "SETTLE_CYCLES = 4'd9" $(FROZEN_BAD)/rtl/dsf_ahb_slave.sv
	( $(call frozen_compare,$(FROZEN_BAD)) ) > $(ECO_DIR)/frozen_bad.log 2>&1; test $$? -ne 0
	cat $(ECO_DIR)/frozen_bad.log
	grep -q '^ECO STOP: .* differs from commit' $(ECO_DIR)/frozen_bad.log
	grep -q 'rtl/dsf_ahb_slave.sv' $(ECO_DIR)/frozen_bad.log

# The patched copy's own lint, its register proofs and their bad case, which reverses bit 7's priority.
.PHONY: eco-ci
eco-ci: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) lint formal formal-bad

# The comparison must fail on a base built from the same commit with one flow setting changed: here the hold
# margin at global route, which gives other hold buffers. The level's settings file takes the change last.
BASE_BAD = $(LEVEL_DIR)/base_bad/source
BASE_BAD_FLOW = $(BASE_BAD)/$(LEVEL_DIR)/flow
base-fingerprint-bad:
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_BAD)
	echo 'set route_hold_margin 0.14' >> $(BASE_BAD)/$(SETTINGS)
	$(MAKE) -C $(BASE_BAD) LEVEL=$(LEVEL) -j $(words $(FILL_LAYERS)) $(LEVEL_DIR)/flow/final.gds
	! python3 scripts/base_fingerprint.py --def $(BASE_BAD_FLOW)/final.def --gds $(BASE_BAD_FLOW)/final.gds \
	  --lyp $(KIT_LAYERS) --check $(BASE_FINGERPRINT) > $(BASE_BAD)/../fingerprint_check.txt
	grep -q 'FINGERPRINT DIFFERS' $(BASE_BAD)/../fingerprint_check.txt
	grep -E '^(base|built): (instances|layer)' $(BASE_BAD)/../fingerprint_check.txt | head -20 || true
	tail -1 $(BASE_BAD)/../fingerprint_check.txt

# ECO SYNTHESIS
# The patched RTL goes through the same synthesis as the base. Its netlist is what the ECO layout is proved
# equal to. The design description is read when make starts, so synthesis runs in a make of its own.
ECO_SYNTH = $(ECO_FLOW)/synth/dsf_synth.v
.PHONY: eco-synth eco-patch eco eco-route eco-check eco-stop-bad eco-patch-bad
eco-synth: $(ECO_DESIGN)
	mkdir -p $(ECO_FLOW)
	$(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) FLOW_DIR=$(ECO_FLOW) $(ECO_SYNTH)

# PATCH
# Rectification points found by simulation of the base netlist against the new one, the cone behind them
# synthesized again with spare cell types alone, and each of its cells mapped onto a free spare.
ECO_PATCH_DIR = $(ECO_DIR)/patch
STDCELL_LIB = $(firstword $(SLOW_LIBS))
eco-patch: base eco-synth
	rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --old $(BASE_FLOW)/final.v --new $(ECO_SYNTH) --liberty $(SLOW_LIBS) \
	  --hold scan_en=0 --skip-output scan_out --out $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	sed -n '/^Points chosen/,/^Self-check/p' $(ECO_PATCH_DIR)/report.txt
	$(call synthesize_cone,$(ECO_PATCH_DIR))
	python3 scripts/eco_patch.py --old $(BASE_FLOW)/final.v --new $(ECO_SYNTH) --liberty $(SLOW_LIBS) \
	  --hold scan_en=0 --skip-output scan_out --out $(ECO_PATCH_DIR) --patch $(ECO_PATCH_DIR)/cone_mapped.v \
	  > $(ECO_PATCH_DIR)/check_mapped.log 2>&1 || { tail -20 $(ECO_PATCH_DIR)/check_mapped.log; exit 1; }
	tail -1 $(ECO_PATCH_DIR)/check_mapped.log
	python3 scripts/view_spef.py --spef $(BASE_FLOW)/final.spef --corner slow --out $(ECO_PATCH_DIR)/base_slow.spef
	ln -sfn $(abspath $(BASE_FLOW)/final.odb) $(ECO_PATCH_DIR)/final.odb
	DSF_SPEF=$(ECO_PATCH_DIR)/base_slow.spef DSF_PORTS=$(ECO_PATCH_DIR)/cone_ports.map DSF_OUT=$(ECO_PATCH_DIR)/cone_timing.txt \
	  $(MAKE) --no-print-directory FLOW_DIR=$(ECO_PATCH_DIR) eco-timing
	python3 scripts/eco_map.py --cone $(ECO_PATCH_DIR)/cone_mapped.v --map $(ECO_PATCH_DIR)/cone_ports.map \
	  --netlist $(BASE_FLOW)/final.v --def $(BASE_FLOW)/final.def --lef $(PICTURE_LEFS) \
	  --timing $(ECO_PATCH_DIR)/cone_timing.txt --edits $(ECO_PATCH_DIR)/edits.txt --report $(ECO_PATCH_DIR)/map.txt
	head -12 $(ECO_PATCH_DIR)/map.txt
	$(call check_constants,$(ECO_PATCH_DIR)/edits.txt) > $(ECO_PATCH_DIR)/constants.txt; status=$$?; \
	  cat $(ECO_PATCH_DIR)/constants.txt; exit $$status

# CONSTANTS
# $(call check_constants,EDITS) fails an edit that draws a constant from anything but a spare group's tie-low
# net or an idle spare inverter on one, or that connects a pin to a port or to a net that a mode holds.
check_constants = python3 scripts/eco_constants.py --edits $(1) --netlist $(BASE_FLOW)/final.v --lef $(PICTURE_LEFS) \
  --sdc constraints/dsf_func.sdc constraints/dsf_shift.sdc

# The check must fail on edits made the old way: a constant 0 taken from the held scan_en, and one declared
# from a functional net.
.PHONY: eco-constants-bad
eco-constants-bad:
	mkdir -p $(ECO_DIR)
	$(call check_constants,tests/cases/eco_constants_old_way.txt) > $(ECO_DIR)/constants_bad.log 2>&1; test $$? -eq 1
	cat $(ECO_DIR)/constants_bad.log
	grep -q '^CONSTANT FAULT: .* is connected to port scan_en' $(ECO_DIR)/constants_bad.log
	grep -q '^CONSTANT FAULT: constant 0 at .* which is no spare tie-low net' $(ECO_DIR)/constants_bad.log

# STAGE
# The base's final database is the start. The stage makes the edits, routes the touched nets, repairs antennas
# with spare diodes and writes the routed views; fill and GDS follow as in the flow.
eco: eco-patch
	cp $(BASE_FLOW)/final.odb $(ECO_FLOW)/base.odb
	mkdir -p $(ECO_FLOW)/reports && cp $(BASE_FLOW)/reports/scan_chains.txt $(ECO_FLOW)/reports/
	DSF_PATCH=$(ECO_PATCH_DIR)/edits.txt $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) eco-route
	python3 scripts/eco_nets.py --def $(ECO_FLOW)/routed.def --nets $(ECO_FLOW)/reports/eco_touched.txt \
	  > $(ECO_FLOW)/reports/eco_nets.txt
	cat $(ECO_FLOW)/reports/eco.txt $(ECO_FLOW)/reports/routed_slack.txt
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_ROUTED=eco -j $(words $(FILL_LAYERS)) $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory eco-check

eco-route:
	$(call route_stage,eco)

# The base's arrival times at the patch cone's inputs and required times at its outputs, which weigh the
# mapping's wires by criticality
.PHONY: eco-timing
eco-timing:
	$(call route_stage,eco_timing)

# The ECO layout judged by the level's own ECO configuration, with the level's limits and its base as [frozen]
.PHONY: eco-signoff
eco-signoff:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The ECO layout keeps the base's instances and every layer below Metal1, Activ fill included.
eco-check:
	python3 scripts/base_fingerprint.py --def $(ECO_FLOW)/final.def --gds $(ECO_FLOW)/final.gds --lyp $(KIT_LAYERS) \
	  --check $(BASE_FINGERPRINT) > $(ECO_FLOW)/fingerprint_check.txt \
	  || { cat $(ECO_FLOW)/fingerprint_check.txt; echo "ECO STOP: the ECO layout changed what a metal-only change keeps"; exit 1; }
	tail -1 $(ECO_FLOW)/fingerprint_check.txt

# The mapping must stop, and write no edit, on a cone that needs more spares of a type than the groups hold.
eco-stop-bad:
	rm -rf $(ECO_DIR)/stop_bad && mkdir -p $(ECO_DIR)/stop_bad
	python3 scripts/eco_map.py --cone tests/cases/eco_cone_no_spare.v --map tests/cases/eco_cone_no_spare.map \
	  --netlist $(BASE_FLOW)/final.v --def $(BASE_FLOW)/final.def --lef $(PICTURE_LEFS) \
	  --edits $(ECO_DIR)/stop_bad/edits.txt --report $(ECO_DIR)/stop_bad/map.txt > $(ECO_DIR)/stop_bad/log.txt 2>&1; \
	  test $$? -eq 2
	cat $(ECO_DIR)/stop_bad/log.txt
	grep -q '^ECO STOP: .* needs a free sg13g2_mux2_1 .* none is left' $(ECO_DIR)/stop_bad/log.txt
	test ! -e $(ECO_DIR)/stop_bad/edits.txt

# The patch's own check must fail on the resynthesized cone with one output inverted: the last, since the
# first is often a constant 0 whose loads another point masks, so that its inversion changes nothing (the
# larger trial on the rectangle's release 1.7 base passes both checks with its first output inverted).
eco-patch-bad:
	python3 scripts/eco_patch.py --old $(BASE_FLOW)/final.v --new $(ECO_SYNTH) --liberty $(SLOW_LIBS) \
	  --hold scan_en=0 --skip-output scan_out --out $(ECO_PATCH_DIR) --patch $(ECO_PATCH_DIR)/cone_mapped.v \
	  --invert-output -1 > $(ECO_DIR)/patch_bad.log 2>&1; test $$? -eq 1
	tail -3 $(ECO_DIR)/patch_bad.log

# The formal check must fail on release 1.7's cone for the larger trial on the rectangle's base, which passed
# the random check: its output also drives logic that must keep the old value.
FORMAL_BAD = $(ECO_DIR)/formal_bad
.PHONY: eco-formal-bad
eco-formal-bad:
	@test "$(LEVEL)" = dsf_rect || { echo "eco-formal-bad runs on the rectangle's base (LEVEL=dsf_rect)"; exit 1; }
	@grep -q "11'd1980" $(ECO_SOURCE)/rtl/dsf_enqueue.sv 2>/dev/null && test -e $(ECO_SYNTH) || { echo "eco-formal-bad \
	  needs the larger trial first: make eco LEVEL=dsf_rect ECO_PATCH=tests/cases/eco_trial_upper.patch"; exit 1; }
	rm -rf $(FORMAL_BAD) && mkdir -p $(FORMAL_BAD)
	cp tests/cases/eco_cone_shared_load.map $(FORMAL_BAD)/cone_ports.map
	python3 scripts/eco_patch.py --old $(BASE_FLOW)/final.v --new $(ECO_SYNTH) --liberty $(SLOW_LIBS) \
	  --hold scan_en=0 --skip-output scan_out --out $(FORMAL_BAD) --patch tests/cases/eco_cone_shared_load.v \
	  > $(FORMAL_BAD)/log.txt 2>&1; test $$? -eq 1
	tail -4 $(FORMAL_BAD)/log.txt
	grep -q 'frame_bytes.6.*differs in the formal check' $(FORMAL_BAD)/log.txt

# VIEWS AGAINST THE BASE
# The chip top keeps the base's abstract and pins: the base's abstract and slow and fast timing models are
# written from its own layout and compared with the ECO's views.
BASE_VIEWS = $(BASE_SOURCE)/$(LEVEL_DIR)/views
.PHONY: eco-views-compare
eco-views-compare:
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) LEVEL=$(LEVEL) $(addprefix $(LEVEL_DIR)/views/,dsf_top.lef dsf_top_slow.lib \
	  dsf_top_fast.lib)
	python3 scripts/view_compare.py --base $(BASE_VIEWS) --eco $(VIEWS_DIR) > $(VIEWS_DIR)/compare_base.txt; status=$$?; \
	  cat $(VIEWS_DIR)/compare_base.txt; exit $$status
