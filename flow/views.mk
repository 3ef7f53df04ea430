# HAND-OFF VIEWS
# Every view is written from the final layout in FLOW_DIR, each in a session of its own, and MANIFEST.txt names
# the build and the sign-off run in VIEWS_RUN that judged the layout.
VIEWS_DIR ?= $(LEVEL_DIR)/views
VIEWS_RUN ?= $(SIGNOFF_RUN)
VIEWS_CONFIG ?= $(SIGNOFF_CONFIG)
VIEWS_BENCH ?= .
VIEWS_MAKE_FLAGS ?=
READBACK_DIR = $(VIEWS_DIR)/readback
READBACK_BAD_DIR = $(VIEWS_DIR)/readback_bad
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
TYP_LIBS = $(shell printf 'source $(SETTINGS)\nputs $$typ_libs\n' | tclsh)

# The layout's files are named by their absolute paths, which no rule of the flow makes, so that writing the
# views never rebuilds the layout. views-layout stops the views instead when the layout is older than its sources.
LAYOUT = $(abspath $(FLOW_DIR))
VIEW_FILES = dsf_top.gds dsf_top.lef dsf_top.v dsf_top_pg.v $(foreach corner,$(VIEW_CORNERS),dsf_top_$(corner).spef \
  dsf_top_$(corner).lib) $(foreach mode,$(VIEW_MODES),dsf_top_$(mode).sdc) dsf_top_virus.txt dsf_top_virus.saif.gz \
  dsf_top_taps.txt ir_before_vdd.png ir_before_vss.png ir_after_vdd.png ir_after_vss.png

.PHONY: views views-layout views-readback views-readback-bad

views: $(VIEWS_DIR)/MANIFEST.txt

views-layout:
	@$(MAKE) --no-print-directory -q $(VIEWS_MAKE_FLAGS) $(FLOW_DIR)/final.gds || { echo "views: $(FLOW_DIR) is older than its sources," \
	  "so its views would not be the current design's; rebuild the layout first (make gds)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)

$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/view_manifest.py $(VIEWS_RUN)/report.json
	python3 scripts/view_manifest.py --views $(VIEWS_DIR) --run $(VIEWS_RUN) --flow $(FLOW_DIR)

# LAYOUT AND NETLISTS
$(VIEWS_DIR)/dsf_top.gds: $(LAYOUT)/final.gds | views-layout
	cp $< $@

$(VIEWS_DIR)/dsf_top.v: $(LAYOUT)/final.odb flow/views.tcl $(SETTINGS_FILES) | views-layout
	$(call write_view,netlist)

$(VIEWS_DIR)/dsf_top_pg.v: $(LAYOUT)/final.odb flow/views.tcl $(SETTINGS_FILES) | views-layout
	$(call write_view,netlist_pg)

# ABSTRACT
# The router writes each whole-layer obstruction as the bounding box, and the outline script gives it the L.
$(VIEWS_DIR)/dsf_top.lef: $(LAYOUT)/final.odb flow/views.tcl $(SETTINGS_FILES) scripts/abstract_outline.py | views-layout
	$(call write_view,lef)
	python3 scripts/abstract_outline.py --lef $@ --def $(FLOW_DIR)/final.def

# PARASITICS
# The kit's rules hold one corner, so the slow and fast views scale its capacitance.
$(VIEWS_DIR)/dsf_top_typ.spef: $(LAYOUT)/final.spef | views-layout
	cp $< $@

$(VIEWS_DIR)/dsf_top_%.spef: $(LAYOUT)/final.spef scripts/view_spef.py | views-layout
	python3 scripts/view_spef.py --spef $< --corner $* --out $@

# TIMING MODELS AND CONSTRAINTS
$(VIEWS_DIR)/dsf_top_%.lib: $(VIEWS_DIR)/dsf_top_%.spef $(LAYOUT)/final.odb flow/views.tcl $(FLOW_COMMON)
	$(call write_view,lib_$*)

$(VIEWS_DIR)/dsf_top_%.sdc: $(VIEWS_DIR)/dsf_top_slow.spef $(LAYOUT)/final.odb flow/views.tcl $(FLOW_COMMON) \
                            constraints/dsf_%.sdc
	$(call write_view,sdc_$*)

# POWER VIRUS
$(VIEWS_DIR)/dsf_top_virus.saif.gz: $(VIEWS_RUN)/activity/activity.tcl scripts/view_activity.py | views-layout
	python3 scripts/view_activity.py --run $(VIEWS_RUN) --out $@

$(VIEWS_DIR)/dsf_top_virus.txt: $(VIEWS_RUN)/report.json scripts/view_virus.py | views-layout
	python3 scripts/view_virus.py --run $(VIEWS_RUN) --activity dsf_top_virus.saif.gz --config $(VIEWS_CONFIG) \
	  --bench-dir $(VIEWS_BENCH) --out $@

$(VIEWS_DIR)/dsf_top_taps.txt: $(VIEWS_DIR)/dsf_top.lef $(VIEWS_RUN)/ir/VDD.current.csv $(VIEWS_RUN)/ir/VSS.current.csv \
                              scripts/view_taps.py
	python3 scripts/view_taps.py --lef $< --run $(VIEWS_RUN) --out $@

# The maps before the fixes come from a run of each level's first grid, which only runs/ still holds.
ifeq ($(LEVEL),dsf_150)
IR_BEFORE = runs/ir_before
else
IR_BEFORE = runs/ir_before_$(LEVEL:dsf_%=%)
endif
$(VIEWS_DIR)/ir_before_%.png: $(IR_BEFORE)_%.png | views-layout
	cp $< $@

$(VIEWS_DIR)/ir_after_vdd.png $(VIEWS_DIR)/ir_after_vss.png &: $(VIEWS_RUN)/ir/VDD.voltage.csv $(VIEWS_RUN)/ir/VSS.voltage.csv \
                                                            scripts/plot_map.py | views-layout
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(VIEWS_RUN) IR_MAPS=$(VIEWS_DIR)/ir_after
	mv $(VIEWS_DIR)/ir_after/ir_vdd.png $(VIEWS_DIR)/ir_after_vdd.png
	mv $(VIEWS_DIR)/ir_after/ir_vss.png $(VIEWS_DIR)/ir_after_vss.png
	rmdir $(VIEWS_DIR)/ir_after

# READ-BACK
# Each view is read once by the tool that takes it at the chip top, in a session of its own: the abstract and
# each timing model by the router in a top that holds only the block, the routed block's own port timing beside
# them, each mode's constraints by the timer on the final netlist, the GDS by KLayout against the abstract, the
# activity by OpenSTA, and the virus note's repeat command against the power run's command line. The summary
# judges every log and writes the port timing table.
READBACK_SCRIPTS = flow/readback_common.tcl flow/readback_abstract.tcl flow/readback_ports.tcl flow/readback_sdc.tcl \
  flow/readback_activity.tcl scripts/readback_top.py scripts/readback_gds.py scripts/readback_virus.py \
  scripts/readback_summary.py

views-readback: $(VIEWS_DIR)/MANIFEST.txt $(READBACK_SCRIPTS)
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	python3 scripts/readback_top.py --netlist $(VIEWS_DIR)/dsf_top.v --sdc $(VIEWS_DIR)/dsf_top_func.sdc \
	  --def $(FLOW_DIR)/final.def --out $(READBACK_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,abstract,$(corner),$(READBACK_DIR),$(VIEWS_DIR))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,ports,$(corner),$(READBACK_DIR),$(VIEWS_DIR))$(newline))
	$(foreach mode,$(VIEW_MODES),$(call read_back,sdc,$(mode),$(READBACK_DIR),$(VIEWS_DIR))$(newline))
	$(call read_back_gds,$(VIEWS_DIR),$(READBACK_DIR))
	$(call read_back_activity,$(VIEWS_DIR),$(READBACK_DIR))
	$(call read_back_virus,$(VIEWS_DIR),$(READBACK_DIR))
	python3 scripts/readback_summary.py --dir $(READBACK_DIR) --table $(READBACK_DIR)/port_timing.rst

# $(call read_back_gds,VIEWS,FOLDER) holds the GDS to the abstract.
read_back_gds = python3 scripts/readback_gds.py --gds $(1)/dsf_top.gds --lef $(1)/dsf_top.lef --map $(LAYER_MAP) \
  > $(2)/gds.log 2>&1 || echo "session exit $$?" >> $(2)/gds.log

# OpenSTA reads the activity, since the router's power report was seen 20% under the sign-off's on the same
# activity (95.3 against 118.7 mW, most of it in the flops' internal power).
read_back_activity = DSF_VIEWS=$(1) DSF_OUT=$(2) DSF_RUN=$(VIEWS_RUN) DSF_LIBS="$(TYP_LIBS)" sta -no_splash -exit \
  flow/readback_activity.tcl > $(2)/activity.log 2>&1 || echo "session exit $$?" >> $(2)/activity.log

# $(call read_back_virus,VIEWS,FOLDER) holds the virus note's command to the power run's.
read_back_virus = python3 scripts/readback_virus.py --note $(1)/dsf_top_virus.txt \
  --command $(VIEWS_RUN)/activity/run.log.cmd > $(2)/virus.log 2>&1 || echo "session exit $$?" >> $(2)/virus.log

define newline


endef

# READ-BACK ON BAD VIEWS
# Each case of tests/cases/readback_bad.txt spoils one view, in a copy of the views folder whose other views are
# links to the good ones, and its read-back must fail with the fault that the case names.
READBACK_TOP = $(addprefix $(READBACK_DIR)/,top.v ports.tsv ports.sdc clocks.tsv outline.txt)

views-readback-bad: views-readback tests/cases/readback_bad.txt scripts/readback_bad.py
	rm -rf $(READBACK_BAD_DIR) && mkdir -p $(READBACK_BAD_DIR)
	python3 scripts/readback_bad.py --cases tests/cases/readback_bad.txt --views $(VIEWS_DIR) --out $(READBACK_BAD_DIR)
	cp $(READBACK_TOP) $(READBACK_BAD_DIR)/lef/
	$(call read_back,abstract,slow,$(READBACK_BAD_DIR)/lef,$(READBACK_BAD_DIR)/lef)
	cp $(READBACK_TOP) $(READBACK_BAD_DIR)/lib/
	$(call read_back,abstract,slow,$(READBACK_BAD_DIR)/lib,$(READBACK_BAD_DIR)/lib)
	cp $(READBACK_TOP) $(READBACK_BAD_DIR)/sdc/
	$(call read_back,sdc,func,$(READBACK_BAD_DIR)/sdc,$(READBACK_BAD_DIR)/sdc)
	$(call read_back_gds,$(READBACK_BAD_DIR)/gds,$(READBACK_BAD_DIR)/gds)
	$(call read_back_virus,$(READBACK_BAD_DIR)/virus,$(READBACK_BAD_DIR)/virus)
	python3 scripts/readback_bad.py --cases tests/cases/readback_bad.txt --views $(VIEWS_DIR) --out $(READBACK_BAD_DIR) --judge
