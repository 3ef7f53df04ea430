# TOOLS
# Synthesis is gatesyn, the router is laypnr and the equivalence checker is eqcheck. The simulator's
# commands are in sim.mk.
THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# VIEWS
# The slow-corner Liberty files, in the order that the layout flow's settings give them.
SLOW_LIBS := $(shell printf 'source $(SETTINGS)\nputs $$slow_libs\n' | tclsh)

# SYNTHESIS
# $(call synthesize,FOLDER,LLID_COUNT) builds FOLDER/dsf_synth.v with its stages and reports.
synthesize = mkdir -p $(1) && $(GATESYN) tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# $(call synthesize_cone,FOLDER) maps an ECO's patch cone, FOLDER/cone.v, onto the spare cell types alone and
# writes FOLDER/cone_mapped.v.
synthesize_cone = $(GATESYN) tools/eco_cone.tcl $(1) > $(1)/cone_synth.log 2>&1 || { tail -20 $(1)/cone_synth.log; exit 1; }

# LAYOUT
# $(call route_stage,STAGE) runs flow/STAGE.tcl on the checkpoints in FLOW_DIR.
route_stage = DSF_BUILD=$(FLOW_DIR) DSF_NETLIST=$(SYNTH_NETLIST) $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { grep -E '^(FLOW FAULT|Error|\[ERROR)' $(FLOW_DIR)/$(1).log; tail -5 $(FLOW_DIR)/$(1).log; exit 1; }

# VIEWS
# $(call write_view,VIEW) writes one hand-off view of the final layout, each in a session of its own.
write_view = DSF_BUILD=$(FLOW_DIR) DSF_VIEWS=$(VIEWS_DIR) DSF_VIEW=$(1) $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }

# $(call read_back,SCRIPT,CASE,FOLDER,VIEWS) reads the views in VIEWS back with flow/readback_SCRIPT.tcl for CASE (a
# corner or a mode), in a session of its own, and writes FOLDER/SCRIPT_CASE.log. A failed session is left to the
# read-back summary, which judges every log.
read_back = DSF_BUILD=$(FLOW_DIR) DSF_VIEWS=$(4) DSF_OUT=$(3) DSF_CASE=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/readback_$(1).tcl > $(3)/$(1)_$(2).log 2>&1 || echo "session exit $$?" >> $(3)/$(1)_$(2).log

# EQUIVALENCE
# The stitched netlist against the RTL, with scan held off and the scan outputs taken off both sides. The
# checker refuses a path through a link and inputs in its own folder, so it runs in the real folder, and
# its inputs lie one folder below.
EQUIV_DIR = $(FLOW_DIR)/equivalence
EQUIV_CLOCKS = clk_core, clk_line, clk_fabric
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))
EQUIV_WALL_S ?= 1200

# $(check_equivalence) is the recipe of $(EQUIV_DIR)/pass, which the flow makes from the stitched layout.
define check_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top dsf_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LLID_COUNT=$(LLID_COUNT) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	DSF_BUILD=$(FLOW_DIR) DSF_OUT=$(EQUIV_DIR)/in/net.v $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  tools/strip_scan_outputs.tcl > $(EQUIV_DIR)/strip.log 2>&1 || { tail -20 $(EQUIV_DIR)/strip.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'dsf_top'" \
	  "verilog_design2_top: 'dsf_top'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $(EQUIV_DIR)/pass
endef
