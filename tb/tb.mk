TB_MK        := tb/tb.mk

TB_BUILD     ?= build/tb
TB_JOBS      ?= 2
VERILATOR    ?= verilator
PYTHON       ?= python3
SRAM_MODELS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

design_field  = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
DESIGN_FILES := $(call design_field,d['files'])
BENCH_FILES  := $(call design_field,d['bench']['files'])
BENCH_RUNS   ?= $(call design_field,chr(39) + a + chr(39) for a in d['bench']['plusargs'])
CORE_PERIOD  := $(call design_field,[str(d['clocks'][0]['period_ns'])])
# Sign-off brings its own models of kit cells; this build uses the kit's SRAM models and ours
# of the clock gate, whose kit model relies on timing-check delays.
MACRO_FILES  := $(foreach m,$(call design_field,d['macros']),$(SRAM_MODELS)/$(m).v) \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.sv
# Checkers bound into units of the queue manager. Sign-off keeps its bench to the design's ports,
# so they are built here and left out of design.json.
BENCH_CHECKERS := tb/dsf_tb_internal.sv

VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -j $(TB_JOBS)

.PHONY: bench bench-seeds bench-faults bench-latency-bad virus-probe queue-proofs rate rate-bad model-test cases

# BENCH
$(TB_BUILD)/bench/dsf_tb: $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) $(wildcard tb/*.svh) $(MACRO_FILES)
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dsf_tb --Mdir $(TB_BUILD)/bench -o dsf_tb \
	  $(MACRO_FILES) $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) > $(TB_BUILD)/bench.build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/bench.build.log; false)

# Every run must end on BENCH PASS, with no BENCH FAIL, error or failed assertion before it
bench: $(TB_BUILD)/bench/dsf_tb
	@failed=0; passed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/bench/dsf_tb $$run +period_ns=$(CORE_PERIOD) > $(TB_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$last" | grep -q '^BENCH PASS' && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TB_BUILD)/$$name.log; then \
	    printf 'PASS  %-28s %6.2f s\n' $$name $$seconds; \
	    passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL  %-28s %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $(TB_BUILD)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(TB_BUILD)/$$name.log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every run again from random start states, with the clock phases and random choices of each seed
SEEDS ?= 1 2 3 4 5 6 7 8

bench-seeds: $(TB_BUILD)/bench/dsf_tb
	@failed=0; passed=0; \
	for seed in $(SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	    $(TB_BUILD)/bench/dsf_tb $$run +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(CORE_PERIOD) > $(TB_BUILD)/$$name.seed$$seed.log 2>&1; \
	    last=$$(grep -v '^- ' $(TB_BUILD)/$$name.seed$$seed.log | tail -1); \
	    if ! echo "$$last" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' $(TB_BUILD)/$$name.seed$$seed.log; then \
	      printf 'FAIL  %-24s seed %s  %s\n' $$name $$seed "$$(grep -m1 'BENCH FAIL' $(TB_BUILD)/$$name.seed$$seed.log)"; \
	      failed=$$((failed + 1)); \
	    else \
	      passed=$$((passed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PLANTED FAULTS FOR THE BOUND CHECKERS
# Each fault goes into a copy of the RTL, and the run named with it must fail with every message
# listed. A fault whose text is no longer found fails too. The RTL's own assertions would stop a
# run at their first failure, so the run goes on past them to reach the checkers.
INTERNAL_FAULTS ?= tests/cases/bench_internal_faults.txt

bench-faults: $(MACRO_FILES) $(BENCH_FILES) $(BENCH_CHECKERS)
	@failed=0; caught=0; \
	while IFS='|' read -r name file run expected edit; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  dir=$(TB_BUILD)/faults/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s rtl/$$file $$dir/rtl/$$file; then \
	    printf 'FAIL    %-24s not found in %s\n' $$name $$file; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(VERILATOR) $(VERILATOR_FLAGS) --top-module dsf_tb --Mdir $$dir/obj -o dsf_tb $(MACRO_FILES) \
	       $(patsubst rtl/%,$$dir/rtl/%,$(DESIGN_FILES)) $(BENCH_FILES) $(BENCH_CHECKERS) > $$dir/build.log 2>&1; then \
	    printf 'FAIL    %-24s does not build\n' $$name; failed=$$((failed + 1)); continue; \
	  fi; \
	  $$dir/obj/dsf_tb +test=$$run +period_ns=$(CORE_PERIOD) +verilator+error+limit+1000 > $$dir/run.log 2>&1 < /dev/null; \
	  missing=""; \
	  for message in $$(echo "$$expected" | tr ' ;' '~ '); do \
	    text=$$(echo "$$message" | tr '~' ' '); \
	    grep 'BENCH FAIL' $$dir/run.log | grep -q -F -- "$$text" || missing="$$missing [$$text]"; \
	  done; \
	  if [ -z "$$missing" ]; then \
	    printf 'CAUGHT  %-24s %s\n' $$name "$$(grep 'BENCH FAIL' $$dir/run.log | grep -m1 -F -- "$$(echo "$$expected" | cut -d';' -f1)")"; \
	    caught=$$((caught + 1)); \
	  else \
	    printf 'MISSED  %-24s by +test=%s:%s\n' $$name $$run "$$missing"; failed=$$((failed + 1)); \
	  fi; \
	done < $(INTERNAL_FAULTS); \
	echo "$$caught caught, $$failed failed"; \
	test $$failed -eq 0

# The fault that moves the commit-to-read latency, alone: one build and the virus run
bench-latency-bad:
	@mkdir -p $(TB_BUILD)
	grep '^commit_read_latency|' $(INTERNAL_FAULTS) > $(TB_BUILD)/commit_read_fault.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-faults INTERNAL_FAULTS=$(TB_BUILD)/commit_read_fault.txt

# VIRUS PROBE
# The bench with a probe bound in, on the virus run as design.json gives it: where the line reset falls, the
# frame that it cuts, and each statistics index's first and last store.
VIRUS_RUN ?= $(call design_field,[a for a in d['bench']['plusargs'] if a.split()[0] == '+test=virus'][:1])

virus-probe: $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) $(wildcard tb/*.svh) $(MACRO_FILES) tb/dsf_tb_virus_probe.sv
	@mkdir -p $(TB_BUILD)/probe
	test -n "$(VIRUS_RUN)"
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dsf_tb --Mdir $(TB_BUILD)/probe -o dsf_tb \
	  $(MACRO_FILES) $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKERS) tb/dsf_tb_virus_probe.sv \
	  > $(TB_BUILD)/probe.build.log 2>&1 || (tail -40 $(TB_BUILD)/probe.build.log; false)
	$(TB_BUILD)/probe/dsf_tb $(VIRUS_RUN) +period_ns=$(CORE_PERIOD) > $(TB_BUILD)/virus_probe.log 2>&1; \
	  status=$$?; grep '^FIGURE virus_\(start\|full\|window\|commit\|line_reset_drops\)\|^FIGURE enqueue\|^PROBE\|^BENCH' \
	  $(TB_BUILD)/virus_probe.log; test $$status -eq 0 && grep -q '^BENCH PASS' $(TB_BUILD)/virus_probe.log && \
	  ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TB_BUILD)/virus_probe.log

# QUEUE MANAGER PROOFS
# The one-entry link and descriptor queues never overflow, the dequeue's descriptor matches its frame, its
# ahead queue never takes a third link, and a grant never meets an empty or pending head, each under the port
# rules of its properties file, which give their reasons. Each proof must also fail once a rule of its case file
# is dropped.
QUEUE_PROOFS := dsf_queue_store_link dsf_dequeue_descriptor dsf_queue_store_desc dsf_dequeue_ahead dsf_queue_table_grant
PROOF_FAULTS ?= tests/cases/queue_proof_faults.txt
SBY          ?= sby

queue-proofs:
	@mkdir -p $(TB_BUILD)/proofs; failed=0; passed=0; \
	for proof in $(QUEUE_PROOFS); do \
	  for task in prove cover; do \
	    if $(SBY) -f -d $(TB_BUILD)/proofs/$$proof.$$task formal/$$proof.sby $$task > $(TB_BUILD)/proofs/$$proof.$$task.log 2>&1; then \
	      printf 'PASS    %-24s %s\n' $$proof $$task; passed=$$((passed + 1)); \
	    else \
	      printf 'FAIL    %-24s %s  %s\n' $$proof $$task "$$(grep -m1 'failed assertion\|unreached\|ERROR' $(TB_BUILD)/proofs/$$proof.$$task.log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	while IFS='|' read -r name proof edit; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  dir=$(TB_BUILD)/proofs/faults/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  sed "$$edit" formal/$${proof}_props.sv > $$dir/$${proof}_props.sv; \
	  sed "s#^formal/$${proof}_props.sv#$$dir/$${proof}_props.sv#" formal/$$proof.sby > $$dir/$$proof.sby; \
	  if cmp -s formal/$${proof}_props.sv $$dir/$${proof}_props.sv; then \
	    printf 'FAIL    %-24s rule not found in %s\n' $$name $$proof; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(SBY) -f -d $$dir/run $$dir/$$proof.sby prove > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ] && grep -q 'failed assertion' $$dir/run.log; then \
	    printf 'PASS    %-24s fails without its rule: %s\n' $$name "$$(grep -m1 -o 'failed assertion [^ ]*' $$dir/run.log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL    %-24s still proved, or no answer, without its rule\n' $$name; failed=$$((failed + 1)); \
	  fi; \
	done < $(PROOF_FAULTS); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DEQUEUE RATE UNIT TEST
RATE_FILES := $(filter-out rtl/dsf_top.sv,$(DESIGN_FILES)) tb/unit/dsf_rate_tb.sv

$(TB_BUILD)/rate/dsf_rate_tb: $(RATE_FILES) $(MACRO_FILES)
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dsf_rate_tb --Mdir $(TB_BUILD)/rate -o dsf_rate_tb \
	  $(MACRO_FILES) $(RATE_FILES) > $(TB_BUILD)/rate.build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/rate.build.log; false)

# The free sink must see one word per core cycle, and the stalling sink must keep every line slot filled
rate: $(TB_BUILD)/rate/dsf_rate_tb
	$(TB_BUILD)/rate/dsf_rate_tb +period_ns=$(CORE_PERIOD) | tee $(TB_BUILD)/rate.log
	@grep -v '^- ' $(TB_BUILD)/rate.log | tail -1 | grep -q '^BENCH PASS'
	@! grep -q 'BENCH FAIL\|%Error' $(TB_BUILD)/rate.log

# RAISED HOLD LEVEL
# Each case raises the builder's HOLD_LEVEL in a copy of the RTL. The free sink must still pass, and the
# stalling sink must fail with every message listed. The run goes on past the RTL's assertion, so that
# the scoreboard at the FIFO port must find the overwritten word as well.
RATE_FAULTS ?= tests/cases/rate_hold_faults.txt

rate-bad: $(RATE_FILES) $(MACRO_FILES)
	@failed=0; caught=0; \
	while IFS='|' read -r name raise expected; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  dir=$(TB_BUILD)/rate_bad/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -i "s/^\( *localparam int HOLD_LEVEL *= \)\(.*\);/\1\2 + $$raise;/" $$dir/rtl/dsf_builder.sv; \
	  if cmp -s rtl/dsf_builder.sv $$dir/rtl/dsf_builder.sv; then \
	    printf 'FAIL    %-18s HOLD_LEVEL not found\n' $$name; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! $(VERILATOR) $(VERILATOR_FLAGS) --top-module dsf_rate_tb --Mdir $$dir/obj -o dsf_rate_tb $(MACRO_FILES) \
	       $(patsubst rtl/%,$$dir/rtl/%,$(RATE_FILES)) > $$dir/build.log 2>&1; then \
	    printf 'FAIL    %-18s does not build\n' $$name; failed=$$((failed + 1)); continue; \
	  fi; \
	  $$dir/obj/dsf_rate_tb +period_ns=$(CORE_PERIOD) +sink=free > $$dir/free.log 2>&1 < /dev/null; \
	  $$dir/obj/dsf_rate_tb +period_ns=$(CORE_PERIOD) +sink=stall +verilator+error+limit+1000 \
	    > $$dir/stall.log 2>&1 < /dev/null; \
	  if ! grep -v '^- ' $$dir/free.log | tail -1 | grep -q '^BENCH PASS'; then \
	    printf 'FAIL    %-18s free sink: %s\n' $$name "$$(grep -m1 'BENCH FAIL\|%Error' $$dir/free.log)"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  missing=""; \
	  for message in $$(echo "$$expected" | tr ' ;' '~ '); do \
	    text=$$(echo "$$message" | tr '~' ' '); \
	    grep 'BENCH FAIL\|%Error' $$dir/stall.log | grep -q -F -- "$$text" || missing="$$missing [$$text]"; \
	  done; \
	  if grep -v '^- ' $$dir/stall.log | tail -1 | grep -q '^BENCH PASS' || [ -n "$$missing" ]; then \
	    printf 'MISSED  %-18s stalling sink:%s\n' $$name "$$missing"; failed=$$((failed + 1)); \
	  else \
	    printf 'CAUGHT  %-18s %s\n' $$name "$$(grep -m1 'BENCH FAIL\|%Error' $$dir/stall.log)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done < $(RATE_FAULTS); \
	echo "$$caught caught, $$failed failed"; \
	test $$failed -eq 0 && test $$caught -gt 0

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/dsf_model.py --cases tests/cases
