# THE L AGAINST ITS BASE
# For a release that must leave the L as it is, the L built from this tree is compared with its ECO base as make
# base rebuilds it from the base commit: the fingerprint, the final DEF byte for byte, and a digest of every GDS
# layer. The fingerprint alone skips Metal1 to Metal5 and Via1 to Via4, so a change to the routing scripts that
# both levels use would pass it.
LAYOUT_UNCHANGED_DIR = $(LEVEL_DIR)/checks/layout_unchanged
LAYOUT_UNCHANGED_BAD_DIR = $(LEVEL_DIR)/checks/layout_unchanged_bad
LAYOUT_COMPARE = python3 scripts/layout_compare.py --lyp $(KIT_LAYERS)

.PHONY: layout-unchanged layout-unchanged-bad

ifeq ($(LEVEL),dsf_150)
layout-unchanged: scripts/layout_compare.py scripts/base_fingerprint.py $(FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory base
	rm -rf $(LAYOUT_UNCHANGED_DIR) && mkdir -p $(LAYOUT_UNCHANGED_DIR)
	python3 scripts/base_fingerprint.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds --lyp $(KIT_LAYERS) \
	  --check $(BASE_FINGERPRINT) > $(LAYOUT_UNCHANGED_DIR)/fingerprint_check.txt \
	  || { cat $(LAYOUT_UNCHANGED_DIR)/fingerprint_check.txt; exit 1; }
	tail -n 1 $(LAYOUT_UNCHANGED_DIR)/fingerprint_check.txt
	$(LAYOUT_COMPARE) --base $(BASE_FLOW) --layout $(FLOW_DIR) --layer-tables $(LAYOUT_UNCHANGED_DIR) \
	  > $(LAYOUT_UNCHANGED_DIR)/compare.txt; status=$$?; cat $(LAYOUT_UNCHANGED_DIR)/compare.txt; exit $$status

# The comparison must fail on the base commit built with the hold margin at global route changed, which
# make base-fingerprint-bad lays out. That layout is reused when it is there, because it takes a whole layout
# run and neither its commit nor its setting changes. Exit status 1 is required, since 2 means that the
# comparison could not run.
layout-unchanged-bad: scripts/layout_compare.py
	$(MAKE) --no-print-directory base
	test -e $(BASE_BAD_FLOW)/final.gds || $(MAKE) --no-print-directory base-fingerprint-bad
	rm -rf $(LAYOUT_UNCHANGED_BAD_DIR) && mkdir -p $(LAYOUT_UNCHANGED_BAD_DIR)
	$(LAYOUT_COMPARE) --base $(BASE_FLOW) --layout $(BASE_BAD_FLOW) --layer-tables $(LAYOUT_UNCHANGED_BAD_DIR) \
	  > $(LAYOUT_UNCHANGED_BAD_DIR)/compare.txt; test $$? -eq 1 \
	  || { cat $(LAYOUT_UNCHANGED_BAD_DIR)/compare.txt; echo "the comparison did not fail on the changed setting"; exit 1; }
	grep -E '^DEF differs|differs$$|only in|^LAYOUT' $(LAYOUT_UNCHANGED_BAD_DIR)/compare.txt
	grep -q '^LAYOUT DIFFERS: ' $(LAYOUT_UNCHANGED_BAD_DIR)/compare.txt
else
layout-unchanged layout-unchanged-bad:
	@echo "LAYOUT UNCHANGED STOP: only dsf_150 has a release layout to compare with, not $(LEVEL)"; exit 1
endif
