# PROJECT CHECKS
# The checks that the sign-off command does not make. Each reads the layout flow's outputs in FLOW_DIR and
# writes only under CHECKS_DIR. CHECK_STAGE names the layout stage whose netlist, DEF and database are judged.
ifndef CHECKS_MK
CHECKS_MK := scripts/checks.mk
include tools/checks.mk

CHECKS_DIR ?= $(LEVEL_DIR)/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 2
CHECK_NETLIST = $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_DEF = $(FLOW_DIR)/$(CHECK_STAGE).def
CHAIN_LIST = $(FLOW_DIR)/reports/scan_chains.txt
RTL_COPY = $(foreach file,$(DESIGN_FILES),$(CHECKS_DIR)/four_state_bad/$(file))

.PHONY: checks checks-bad check-scan check-scan-bad check-four-state check-four-state-bad check-timestamp \
        check-timestamp-bad check-final-layout check-clocks check-clocks-bad check-clock-slew check-fill-timing \
        check-fill-timing-bad check-density-windows check-density-windows-bad check-power-summary \
        check-power-summary-bad power-hold-search check-gate-open check-gate-open-bad wire-length wire-length-bad fill-capacitance \
        check-spare-reach check-spare-reach-bad

checks: check-scan check-four-state check-timestamp check-final-layout check-clocks check-clock-slew check-fill-timing \
        check-density-windows check-gate-open check-power-summary wire-length fill-capacitance check-spare-reach
checks-bad: check-scan-bad check-four-state-bad check-timestamp-bad check-clocks-bad check-floorplan-bad \
            check-fill-timing-bad check-density-windows-bad check-power-summary-bad check-gate-open-bad \
            wire-length-bad check-spare-reach-bad

# $(call expect,LOG,LINE) passes when LOG holds a line that starts with LINE and no line with FAIL or FAULT.
expect = grep -q '^$(2)' $(1) && ! grep -q 'FAIL\|FAULT\|CANNOT RUN' $(1) \
  || { grep -m 12 'FAIL\|FAULT\|CANNOT RUN\|mismatch' $(1); exit 1; }

# $(call expect_failure,LOG,TEXT) passes when the check failed on a bad input and LOG says TEXT.
expect_failure = grep -q '$(2)' $(1) || { echo "the check did not fail as expected on its bad input"; tail -20 $(1); exit 1; }

# SCAN SHIFT
# Every chain of the chain list is flushed with its own pattern and must show it at its scan output after
# exactly its length.
check-scan:
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHAIN_LIST) \
	  --cells $(KIT_CELL_MODELS)/sg13g2_stdcell.v --out $(CHECKS_DIR)/scan
	$(call simulate_scan_shift,$(CHECKS_DIR)/scan) || true
	grep '^chain .*checked\|^SCAN SHIFT' $(CHECKS_DIR)/scan/sim.log || true
	$(call expect,$(CHECKS_DIR)/scan/sim.log,SCAN SHIFT PASS)

check-scan-bad:
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHAIN_LIST) \
	  --cells $(KIT_CELL_MODELS)/sg13g2_stdcell.v --out $(CHECKS_DIR)/scan_bad --break-case tests/cases/scan_chain_break.txt
	$(call simulate_scan_shift,$(CHECKS_DIR)/scan_bad) || true
	grep '^chain 3\|^SCAN SHIFT' $(CHECKS_DIR)/scan_bad/sim.log || true
	$(call expect_failure,$(CHECKS_DIR)/scan_bad/sim.log,^SCAN SHIFT FAIL: 1 of 8 chains)

# FOUR-STATE
# The RTL, the synthesized netlist and the stage's netlist run every bench run from an unknown start. No
# control output may be unknown at an edge of its clock once each reset has been asserted.
check-four-state:
	rm -rf $(CHECKS_DIR)/four_state && mkdir -p $(CHECKS_DIR)/four_state
	python3 scripts/cell_models.py --cells $(KIT_CELL_MODELS)/sg13g2_stdcell.v --out $(CHECKS_DIR)/four_state/cells.v
	$(call simulate_four_state,$(CHECKS_DIR)/four_state/rtl,$(MACRO_FILES) $(DESIGN_FILES))
	$(call simulate_four_state,$(CHECKS_DIR)/four_state/synth,$(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(CHECKS_DIR)/four_state/cells.v $(SRAM_MODEL_FILES) $(SYNTH_NETLIST))
	$(call simulate_four_state,$(CHECKS_DIR)/four_state/$(CHECK_STAGE),$(KIT_CELL_MODELS)/sg13g2_udp.v \
	  $(CHECKS_DIR)/four_state/cells.v $(SRAM_MODEL_FILES) $(CHECK_NETLIST))
	python3 scripts/four_state.py $(CHECKS_DIR)/four_state/rtl $(CHECKS_DIR)/four_state/synth \
	  $(CHECKS_DIR)/four_state/$(CHECK_STAGE)

check-four-state-bad:
	rm -rf $(CHECKS_DIR)/four_state_bad && mkdir -p $(CHECKS_DIR)/four_state_bad
	cp -r rtl $(CHECKS_DIR)/four_state_bad/
	patch -d $(CHECKS_DIR)/four_state_bad -p1 --forward < tests/cases/four_state_bad.patch
	$(call simulate_four_state,$(CHECKS_DIR)/four_state_bad/rtl_run,$(MACRO_FILES) $(RTL_COPY))
	! python3 scripts/four_state.py $(CHECKS_DIR)/four_state_bad/rtl_run > $(CHECKS_DIR)/four_state_bad/result.txt
	cat $(CHECKS_DIR)/four_state_bad/result.txt
	$(call expect_failure,$(CHECKS_DIR)/four_state_bad/result.txt,ahb_hreadyout is x)

# TIMESTAMP TO OUTPUT REGISTER
check-timestamp:
	python3 scripts/timestamp_stages.py --netlist $(CHECK_NETLIST) --settings $(SETTINGS)

check-timestamp-bad:
	mkdir -p $(CHECKS_DIR)/timestamp_bad
	! python3 scripts/timestamp_stages.py --netlist $(CHECK_NETLIST) --settings $(SETTINGS) \
	  --bad-case tests/cases/timestamp_extra_stages.txt --out $(CHECKS_DIR)/timestamp_bad > $(CHECKS_DIR)/timestamp_bad/result.txt
	cat $(CHECKS_DIR)/timestamp_bad/result.txt
	$(call expect_failure,$(CHECKS_DIR)/timestamp_bad/result.txt,TIMESTAMP FAULT: 7 line cycles)

# FINAL LAYOUT
# The floorplan check on the final DEF: outline, macros, pins, routing layers, chains and the TopMetal2 wide
# spacing (TM2.bR) over the power straps and rings. Its bad input is check-floorplan-bad.
check-final-layout:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --settings $(SETTINGS) --chains

# CLOCK SKEW AND INSERTION DELAY
# Every register and macro of each clock against the sign-off's window around the mean arrival, at both corners.
check-clocks:
	mkdir -p $(CHECKS_DIR)/clocks
	$(call measure_clocks,$(CHECK_STAGE),$(CHECKS_DIR)/clocks) || { tail -20 $(CHECKS_DIR)/clocks/clock_skew_$(CHECK_STAGE).log; exit 1; }
	cat $(CHECKS_DIR)/clocks/clock_skew_$(CHECK_STAGE).txt

# TIMING WITH FILL
# The sign-off extracts the layout without its metal fill. The router's extraction sees it, so every endpoint is
# timed before and with fill in each mode, and the largest loss is taken off the slack of the sign-off run in
# SIGNOFF_RUN, endpoint by endpoint, which must stay positive.
FILL_TIMING_DIR = $(CHECKS_DIR)/fill_timing
check-fill-timing:
	mkdir -p $(FILL_TIMING_DIR)
	$(call time_fill,func,$(FILL_TIMING_DIR)) || { tail -20 $(FILL_TIMING_DIR)/fill_timing_func.log; exit 1; }
	$(call time_fill,shift,$(FILL_TIMING_DIR)) || { tail -20 $(FILL_TIMING_DIR)/fill_timing_shift.log; exit 1; }
	python3 scripts/fill_timing.py --dir $(FILL_TIMING_DIR) --run $(SIGNOFF_RUN) \
	  > $(FILL_TIMING_DIR)/bound.txt; status=$$?; cat $(FILL_TIMING_DIR)/bound.txt; exit $$status

# The fill's share of the wire capacitance: the extraction's total over every net, before fill and with it. Both
# extractions must hold the same nets.
fill-capacitance:
	mkdir -p $(FILL_TIMING_DIR)
	awk '$$1 == "*C_UNIT" { unit[FILENAME] = $$2 $$3 } $$1 == "*D_NET" { total[FILENAME] += $$3; nets[FILENAME]++ } \
	  END { before = "$(FLOW_DIR)/routed.spef"; after = "$(FLOW_DIR)/final.spef"; \
	        if (!nets[before] || nets[before] != nets[after] || unit[before] != "1PF" || unit[after] != "1PF") { \
	          print "FILL CAPACITANCE FAULT: nets " nets[before] " and " nets[after] ", units " unit[before] " and " unit[after]; exit 1 } \
	        printf "FILL CAPACITANCE: %d nets, %.1f pF before fill, %.1f pF with it, %.1f%% more\n", \
	          nets[after], total[before], total[after], 100 * (total[after] / total[before] - 1) }' \
	  $(FLOW_DIR)/routed.spef $(FLOW_DIR)/final.spef | tee $(FILL_TIMING_DIR)/capacitance.txt; exit $${PIPESTATUS[0]}

# The same run with every endpoint's slack cut to 1 ps, which the fill's loss exceeds, must fail.
THIN_RUN = $(CHECKS_DIR)/fill_timing_thin
check-fill-timing-bad: check-fill-timing
	for table in $(SIGNOFF_RUN)/timing/*/*/sta.tsv; do \
	  copy=$(THIN_RUN)/$${table#$(SIGNOFF_RUN)/}; mkdir -p $$(dirname $$copy); \
	  awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "slack" { $$5 = "0.001" } { print }' $$table > $$copy; \
	done
	! python3 scripts/fill_timing.py --dir $(FILL_TIMING_DIR) --run $(THIN_RUN) > $(FILL_TIMING_DIR)/bound_bad.txt
	$(call expect_failure,$(FILL_TIMING_DIR)/bound_bad.txt,NEGATIVE)

# DENSITY WINDOWS OVER THE NOTCH
# The kit's density deck flags 800 um windows that reach over the notch for the notch's empty area, and reports
# each one's coverage inside the outline. Each marker of the sign-off run must be such a window and meet its limit
# inside the outline. The rectangle has no notch, so it must have no marker.
check-density-windows:
	python3 scripts/density_windows.py $(SIGNOFF_RUN)/drc/density.lyrdb --settings $(SETTINGS)

# On the L, a window under its minimum inside the outline, and one that does not reach the notch, must fail. On
# the rectangle, a window that the L would pass must fail.
check-density-windows-bad:
	mkdir -p $(CHECKS_DIR)
ifeq ($(LEVEL),dsf_150)
	! python3 scripts/density_windows.py tests/cases/density_window_low.lyrdb --settings $(SETTINGS) \
	  > $(CHECKS_DIR)/density_windows_bad.txt
	$(call expect_failure,$(CHECKS_DIR)/density_windows_bad.txt,DENSITY WINDOWS FAIL: 2 of 2 markers)
else
	! python3 scripts/density_windows.py tests/cases/density_window_rect.lyrdb --settings $(SETTINGS) \
	  > $(CHECKS_DIR)/density_windows_bad.txt
	$(call expect_failure,$(CHECKS_DIR)/density_windows_bad.txt,DENSITY WINDOWS FAIL: 1 of 1 markers)
endif

# POWER BY UNIT AND CLASS
# The power check's per-instance report of the sign-off run in POWER_RUN, summed by unit and cell class. The sums
# must meet the run's own power figures, and the traced clock network its clock groups. POWER_NETLIST is the
# netlist of that run's layout with its fill cells, which the report lists too.
POWER_RUN ?= $(SIGNOFF_RUN)
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_DIR = $(CHECKS_DIR)/power
POWER_LIBS = $(shell printf 'source $(SETTINGS)\nputs $$typ_libs\n' | tclsh)
POWER_INPUTS = --netlist $(POWER_NETLIST) --liberty $(POWER_LIBS) --activity $(POWER_RUN)/activity/activity.tcl
check-power-summary:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_summary.py --power $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --clocks $(POWER_RUN)/power/clocks.log $(POWER_INPUTS) > $(POWER_DIR)/summary.txt; \
	  status=$$?; cat $(POWER_DIR)/summary.txt; exit $$status

# The same report with its thousandth line cut short must fail.
check-power-summary-bad:
	mkdir -p $(POWER_DIR)
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { NF = 5 } { print }' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_DIR)/instances_cut.tsv
	! python3 scripts/power_summary.py --power $(POWER_DIR)/instances_cut.tsv --report $(POWER_RUN)/report.json \
	  $(POWER_INPUTS) > $(POWER_DIR)/summary_bad.txt
	cat $(POWER_DIR)/summary_bad.txt
	$(call expect_failure,$(POWER_DIR)/summary_bad.txt,unparsed line 1000)

# Registers that hold through a multiplexer of their own output, by enable, and the budget of gating each group
power-hold-search:
	mkdir -p $(POWER_DIR)
	python3 scripts/hold_mux_search.py --power $(POWER_RUN)/power/instances.tsv $(POWER_INPUTS) \
	  > $(POWER_DIR)/hold_search.txt; status=$$?; cat $(POWER_DIR)/hold_search.txt; exit $$status

# A window of 10 ps, which no tree of this size meets, must fail.
check-clocks-bad:
	mkdir -p $(CHECKS_DIR)/clocks_bad
	! CLOCK_WINDOW_PS=10 $(call measure_clocks,$(CHECK_STAGE),$(CHECKS_DIR)/clocks_bad)
	grep 'CLOCK FAULT' $(CHECKS_DIR)/clocks_bad/clock_skew_$(CHECK_STAGE).txt
	$(call expect_failure,$(CHECKS_DIR)/clocks_bad/clock_skew_$(CHECK_STAGE).txt,over the window of 0.010 ns)

# CLOCK-TREE SLEW
# The constraints set no transition limit on clock paths, so there is no limit of our own to measure. If one
# is set, this fails until a check measures it.
check-clock-slew:
	@if grep -n 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "CHECK CANNOT RUN: the constraints limit clock-path slew, and no check measures it"; exit 1; \
	fi
	@echo "clock-tree slew: the constraints set no set_max_transition -clock_path, nothing to measure"

# CLOCK GATES IN THE POWER WORKLOAD
# Each clock gate's open fraction over the sign-off's power window and the registers behind it. Every gate must
# open. A file of known gaps (GATE_GAPS, a gate pattern and reason a line) lets a listed gate stay closed, and a
# listed gate that opens fails. Another run is checked by giving its SIGNOFF_RUN and FLOW_DIR on the make line.
GATE_ACTIVITY = $(SIGNOFF_RUN)/activity/activity.tcl
GATE_GAPS ?=
gate_open = python3 scripts/gate_open.py --netlist $(FLOW_DIR)/final.v --liberty $(SLOW_LIBS) \
  $(if $(GATE_GAPS),--gaps $(GATE_GAPS)) --activity $(1)

check-gate-open:
	mkdir -p $(CHECKS_DIR)
	$(call gate_open,$(GATE_ACTIVITY)) > $(CHECKS_DIR)/gate_open.txt; status=$$?; \
	  if grep -q '^gaps of' $(CHECKS_DIR)/gate_open.txt; then sed -n '/^gaps of/,$$p' $(CHECKS_DIR)/gate_open.txt; \
	  else cat $(CHECKS_DIR)/gate_open.txt; fi; exit $$status

# The same activity with one opening gate of the transmit FIFO, or of the builder where the FIFO has none, held
# closed must fail on that gate, with exactly one gap more than the check gives on the activity as it is. The
# entry keeps its Tcl escapes, so awk reads it from a file.
GATE_BAD = $(CHECKS_DIR)/gate_open_bad
check-gate-open-bad:
	mkdir -p $(GATE_BAD)
	awk '$$1 == "set" && $$2 ~ /\.u_cell\.GCLK\)"$$/ && substr($$3, 2) + 0 > 0 { \
	  if (!fifo && $$2 ~ /^"::so::activity\(u_tx_fifo\./) fifo = $$2; \
	  if (!builder && $$2 ~ /^"::so::activity\(u_builder\./) builder = $$2 } \
	  END { key = fifo ? fifo : builder; if (key) print key }' $(GATE_ACTIVITY) > $(GATE_BAD)/entry.txt
	test -s $(GATE_BAD)/entry.txt \
	  || { echo "no opening gate of the transmit FIFO or the builder in $(GATE_ACTIVITY)"; exit 1; }
	sed 's/^"::so::activity(//; s/\.u_cell\.GCLK)"$$//; s/\\//g' $(GATE_BAD)/entry.txt > $(GATE_BAD)/gate.txt
	awk 'NR == FNR { key = $$0; next } $$1 == "set" && $$2 == key { $$0 = "set " key " {0 0}" } { print }' \
	  $(GATE_BAD)/entry.txt $(GATE_ACTIVITY) > $(GATE_BAD)/activity.tcl
	! $(call gate_open,$(GATE_BAD)/activity.tcl) > $(GATE_BAD)/result.txt
	grep '^FAIL\|^FAULT\|^GATE-OPEN' $(GATE_BAD)/result.txt
	grep -qF "FAIL unlisted gap: $$(cat $(GATE_BAD)/gate.txt) never opens" $(GATE_BAD)/result.txt \
	  || { echo "the check did not name $$(cat $(GATE_BAD)/gate.txt)"; exit 1; }
	$(call gate_open,$(GATE_ACTIVITY)) > $(GATE_BAD)/as_is.txt; \
	gaps=$$(sed -n 's/^GATE-OPEN .*unlisted gaps \([0-9]*\), .*/\1/p' $(GATE_BAD)/as_is.txt); \
	test -n "$$gaps" || { echo "no gap count in the check on the activity as it is"; exit 1; }; \
	echo "gaps: $$gaps in the activity as it is, $$((gaps + 1)) expected with the gate held"; \
	grep -q "unlisted gaps $$((gaps + 1)), stale entries 0, unmatched patterns 0, faults 0$$" $(GATE_BAD)/result.txt \
	  || { echo "the check did not fail as expected on its bad input"; tail -20 $(GATE_BAD)/result.txt; exit 1; }

# WIRE LENGTH BY CLASS
# Routed length of clock and signal nets by layer, read from the final DEF. A DEF cut inside its nets must fail.
wire-length:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/wire_length.py --def $(CHECK_DEF) > $(CHECKS_DIR)/wire_length.txt; status=$$?; \
	  cat $(CHECKS_DIR)/wire_length.txt; exit $$status

wire-length-bad:
	mkdir -p $(CHECKS_DIR)/wire_length_bad
	awk '/^NETS / { nets = 1 } nets && ++count == 5000 { exit } { print }' $(CHECK_DEF) > $(CHECKS_DIR)/wire_length_bad/cut.def
	! python3 scripts/wire_length.py --def $(CHECKS_DIR)/wire_length_bad/cut.def > $(CHECKS_DIR)/wire_length_bad/result.txt
	$(call expect_failure,$(CHECKS_DIR)/wire_length_bad/result.txt,WIRE LENGTH ERROR)
	cat $(CHECKS_DIR)/wire_length_bad/result.txt

# SPARE REACH
# Every logic cell of the stage's DEF within 300 um of a spare group, and the spares at 0.3% to 0.6% of the
# placed cell area. The table of groups stays in the file.
SPARE_REACH = python3 scripts/spare_reach.py --settings $(SETTINGS) --lef $(PICTURE_LEFS)
check-spare-reach:
	mkdir -p $(CHECKS_DIR)
	$(SPARE_REACH) --def $(CHECK_DEF) > $(CHECKS_DIR)/spare_reach.txt; status=$$?; \
	  sed -n '/^spare groups/,$$p; /CANNOT RUN/p' $(CHECKS_DIR)/spare_reach.txt; exit $$status

# The same DEF with every spare cell moved onto the place of the first must fail on reach, and the DEF cut
# inside its components must fail as unreadable.
SPARE_BAD = $(CHECKS_DIR)/spare_reach_bad
check-spare-reach-bad:
	mkdir -p $(SPARE_BAD)
	awk '/^ *- spare_/ && match($$0, /\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+/) { \
	  if (!place) place = substr($$0, RSTART, RLENGTH); sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [NSEWF]+/, place) } \
	  { print }' $(CHECK_DEF) > $(SPARE_BAD)/moved.def
	! $(SPARE_REACH) --def $(SPARE_BAD)/moved.def > $(SPARE_BAD)/moved.txt
	sed -n '/^spare groups/,$$p' $(SPARE_BAD)/moved.txt
	$(call expect_failure,$(SPARE_BAD)/moved.txt,^SPARE REACH FAIL: [0-9]* logic cells lie more than 300 um from a spare group)
	awk '/^COMPONENTS / { inside = 1 } inside && ++count == 1000 { exit } { print }' $(CHECK_DEF) > $(SPARE_BAD)/cut.def
	! $(SPARE_REACH) --def $(SPARE_BAD)/cut.def > $(SPARE_BAD)/cut.txt
	cat $(SPARE_BAD)/cut.txt
	$(call expect_failure,$(SPARE_BAD)/cut.txt,^SPARE REACH CANNOT RUN: .*no complete COMPONENTS section)

endif
