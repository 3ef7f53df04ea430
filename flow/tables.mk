# INTEGRATION TABLES
# The integration notes include each level's clock insertion and port timing tables from doc/tables. Both are
# written from the read-back of the level's views (make views-readback) and the sign-off run of the same layout,
# and are committed with the release whose views they come from. TABLES_RELEASE names that release in the
# tables' note (for example TABLES_RELEASE=1.6).
TABLES_DIR = doc/tables
TABLES_RELEASE ?=
TABLES_BAD_DIR ?= $(VIEWS_DIR)/tables_bad
INTEGRATION_TABLES = python3 scripts/integration_tables.py --level $(LEVEL) \
  $(if $(TABLES_RELEASE),--release $(TABLES_RELEASE))

.PHONY: integration-tables integration-tables-bad

integration-tables: scripts/integration_tables.py scripts/readback_summary.py
	$(INTEGRATION_TABLES) --views $(VIEWS_DIR) --run $(VIEWS_RUN) \
	  --clocks $(TABLES_DIR)/$(LEVEL)_clock_insertion.rst --ports $(TABLES_DIR)/$(LEVEL)_port_timing.rst

# BAD INPUTS
# Each case is a copy of the read-back folder with one fault, and the script must stop on it with the message
# given and write neither table.
# $(call tables_bad_case,CASE,EDIT,TEXT) copies the read-back to TABLES_BAD_DIR/CASE, runs EDIT in its readback
# folder, and expects the failure to say TEXT.
define tables_bad_case
	mkdir -p $(TABLES_BAD_DIR)/$(1)/views
	cp $(VIEWS_DIR)/MANIFEST.txt $(TABLES_BAD_DIR)/$(1)/views/
	cp -r $(READBACK_DIR) $(TABLES_BAD_DIR)/$(1)/views/readback
	cd $(TABLES_BAD_DIR)/$(1)/views/readback && $(2)
	! $(INTEGRATION_TABLES) --views $(TABLES_BAD_DIR)/$(1)/views --run $(VIEWS_RUN) \
	  --clocks $(TABLES_BAD_DIR)/$(1)/clock_insertion.rst --ports $(TABLES_BAD_DIR)/$(1)/port_timing.rst \
	  > $(TABLES_BAD_DIR)/$(1)/result.txt
	cat $(TABLES_BAD_DIR)/$(1)/result.txt
	$(call expect_failure,$(TABLES_BAD_DIR)/$(1)/result.txt,^TABLES CANNOT RUN: $(3))
	! ls $(TABLES_BAD_DIR)/$(1)/*.rst* 2> /dev/null
endef

# The cases: the fast corner's latency report is gone, clk_line is cut from the typical one, and the slow one's
# latency lines have lost their earliest figure.
TABLES_NO_CLOCK = awk '/^Clock clk_line/ { exit } { print }' block_latency_typ.txt > cut.txt \
  && mv cut.txt block_latency_typ.txt
TABLES_NO_FIGURE = sed -i 's/^ *[0-9.]* \( *[0-9.]* latency\)$$/        \1/' block_latency_slow.txt

integration-tables-bad: scripts/integration_tables.py
	rm -rf $(TABLES_BAD_DIR) && mkdir -p $(TABLES_BAD_DIR)
	$(call tables_bad_case,no_corner,rm block_latency_fast.txt,no .*/block_latency_fast.txt$$)
	$(call tables_bad_case,no_clock,$(TABLES_NO_CLOCK),.*block_latency_typ.txt reports clocks clk_core. clk_fabric. the)
	$(call tables_bad_case,no_figure,$(TABLES_NO_FIGURE),.*block_latency_slow.txt:[0-9]*: cannot read)
	@echo "INTEGRATION TABLES BAD: 3 of 3 cases failed as expected"
