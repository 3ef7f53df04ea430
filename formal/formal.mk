# REGISTER PROOFS
FORMAL_DIR := build/formal
FORMAL_BAD_DIR := $(FORMAL_DIR)/clear_wins
FORMAL_JOBS ?= 3
SBY ?= sby

.PHONY: formal formal-bad

# $(call formal_run,BLOCK,TASKS) runs tasks of one block's proof from the current folder, which holds
# rtl/, formal/ and tb/models/, into task folders named after the block.
formal_run = $(SBY) -f -j $(FORMAL_JOBS) --prefix $(1) formal/dsf_$(1)_regs.sby $(2) > $(1).log 2>&1

# $(call formal_expect,FOLDER,BLOCK,TASK,STATUS) passes when the task in FOLDER ended with STATUS.
formal_expect = test -f $(1)/$(2)_$(3)/$(4) \
  || { grep -h 'summary\|DONE\|ERROR' $(1)/$(2).log | tail -20; echo "$(2) $(3) did not end in $(4)"; exit 1; }

# PROOFS
# Each block must end in PASS by k-induction, and every cover must be reached.
formal:
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/core_* $(FORMAL_DIR)/line_*
	$(SBY) -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/core formal/dsf_core_regs.sby prove cover \
	  > $(FORMAL_DIR)/core.log 2>&1 || true
	$(SBY) -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/line formal/dsf_line_regs.sby prove cover \
	  > $(FORMAL_DIR)/line.log 2>&1 || true
	$(call formal_expect,$(FORMAL_DIR),core,prove,PASS)
	$(call formal_expect,$(FORMAL_DIR),core,cover,PASS)
	$(call formal_expect,$(FORMAL_DIR),line,prove,PASS)
	$(call formal_expect,$(FORMAL_DIR),line,cover,PASS)
	grep -h 'successful proof\|DONE' $(FORMAL_DIR)/core.log $(FORMAL_DIR)/line.log
	@echo "FORMAL PASS"

# REVERSED PRIORITY
# On the patched copy the proof must fail on the set-beats-clear property alone, and every other
# property must still be proved. The patch reverses the priority of STATUS bit 7 in the core block
# and of both LINE_STATUS bits in the line block.
FORMAL_BAD_PATCH ?= tests/cases/regs_free_list_clear_wins.patch

formal-bad:
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_BAD_DIR) && mkdir -p $(FORMAL_BAD_DIR)/tb
	cp -r rtl formal $(FORMAL_BAD_DIR)/
	cp -r tb/models $(FORMAL_BAD_DIR)/tb/
	patch -d $(FORMAL_BAD_DIR) -p1 --forward < $(FORMAL_BAD_PATCH)
	for block in core line; do \
	  ( cd $(FORMAL_BAD_DIR) && $(call formal_run,$${block},prove without_set_wins) ) || true; \
	  $(call formal_expect,$(FORMAL_BAD_DIR),$${block},prove,FAIL); \
	  $(call formal_expect,$(FORMAL_BAD_DIR),$${block},without_set_wins,PASS); \
	  failed=$$(sed -n 's/.*failed assertion \([^ ]*\).*/\1/p' $(FORMAL_BAD_DIR)/$${block}_prove/logfile.txt | sort -u); \
	  echo "$$block: failed $$failed"; \
	  test "$$failed" = "dsf_$${block}_regs_props.a_status_set_wins" \
	    || { echo "$$block: expected a_status_set_wins alone to fail"; exit 1; }; \
	done
	@echo "FORMAL BAD CASE FAILS AS EXPECTED"
