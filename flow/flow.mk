# LAYOUT FLOW
# Stages run in order, each from the checkpoint of the one before. FLOW_DIR holds checkpoints, logs and
# reports; DESIGN_JSON names the RTL.
FLOW_DIR ?= $(LEVEL_DIR)/flow
DESIGN_JSON ?= design.json
LLID_COUNT ?= 16
SIGNOFF ?= signoff
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dsf_synth.v
FLOW_COMMON = $(SETTINGS_FILES) flow/stage.tcl constraints/dsf_func.sdc constraints/dsf_common.sdc
FLOW_CORNERS = $(FLOW_COMMON) flow/corners.tcl

.PHONY: flow-ci-dsf_150 flow-ci-dsf_rect synth floorplan scan_swap pdn place_global spares scan_stitch place_detail cts route_global route_detail route_repair route_hold route_last finish \
        fill gds fingerprint ir-maps layout-image flow-ci early equivalence check-floorplan check-floorplan-bad llid-sweep signoff-level

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): tools/synth.tcl $(FLOW_COMMON) $(RTL_FILES) $(DESIGN_JSON)
	$(call synthesize,$(SYNTH_DIR),$(LLID_COUNT))

# STAGES
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl $(SYNTH_NETLIST) $(FLOW_COMMON)
	$(call route_stage,floorplan)

scan_swap: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/floorplan.odb
	$(call route_stage,scan_swap)

pdn: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/pdn.odb: flow/pdn.tcl $(FLOW_DIR)/scan_swap.odb
	$(call route_stage,pdn)

place_global: $(FLOW_DIR)/place_global.odb
$(FLOW_DIR)/place_global.odb: flow/place_global.tcl $(FLOW_DIR)/pdn.odb
	$(call route_stage,place_global)

# Spare groups for changes after the masks, placed among the logic of every unit before the chains are stitched.
spares: $(FLOW_DIR)/spares.odb
$(FLOW_DIR)/spares.odb: flow/spares.tcl $(FLOW_DIR)/place_global.odb
	$(call route_stage,spares)

scan_stitch: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/spares.odb
	$(call route_stage,scan_stitch)

place_detail: $(FLOW_DIR)/place_detail.odb
$(FLOW_DIR)/place_detail.odb: flow/place_detail.tcl $(FLOW_DIR)/scan_stitch.odb
	$(call route_stage,place_detail)

cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: flow/cts.tcl $(FLOW_DIR)/place_detail.odb $(FLOW_CORNERS)
	$(call route_stage,cts)

route_global: $(FLOW_DIR)/route_global.odb
$(FLOW_DIR)/route_global.odb: flow/route_global.tcl $(FLOW_DIR)/cts.odb $(FLOW_CORNERS)
	$(call route_stage,route_global)

route_detail: $(FLOW_DIR)/route_detail.odb
$(FLOW_DIR)/route_detail.odb: flow/route_detail.tcl $(FLOW_DIR)/route_global.odb $(FLOW_CORNERS)
	$(call route_stage,route_detail)

# The last setup and hold misses on the routed wires, repaired with the cells that they touch and routed again
route_repair: $(FLOW_DIR)/route_repair.odb
$(FLOW_DIR)/route_repair.odb: flow/route_repair.tcl scripts/view_spef.py $(FLOW_DIR)/route_detail.odb $(FLOW_CORNERS)
	$(call route_stage,route_repair)

route_hold: $(FLOW_DIR)/route_hold.odb
$(FLOW_DIR)/route_hold.odb: flow/route_hold.tcl flow/route_repair.tcl scripts/view_spef.py $(FLOW_DIR)/route_repair.odb \
                            $(FLOW_CORNERS)
	$(call route_stage,route_hold)

route_last: $(FLOW_DIR)/route_last.odb
$(FLOW_DIR)/route_last.odb: flow/route_last.tcl flow/route_repair.tcl scripts/view_spef.py $(FLOW_DIR)/route_hold.odb \
                            $(FLOW_CORNERS)
	$(call route_stage,route_last)

finish: $(FLOW_DIR)/routed.def
ifeq ($(FLOW_ROUTED),eco)
# An ECO's routed views come from the ECO stage, which make eco runs, and fill and GDS follow from them.
$(FLOW_DIR)/routed.def:
	@test -e $@ || { echo "$@ is missing: the ECO stage writes it (make eco)"; exit 1; }
else
$(FLOW_DIR)/routed.def: flow/finish.tcl $(FLOW_DIR)/route_last.odb $(FLOW_CORNERS)
	$(call route_stage,finish)
endif

# FILL
# Each layer's fill is drawn from the routed GDS by a run of its own, and the runs go side by side. Metal fill then
# enters the database, so that the final DEF, the GDS streamed from it and every extraction hold it. Activ fill
# has no layer in the database and is added to the final GDS alone.
FILL_DIR = $(FLOW_DIR)/fill
FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5
FILL_LAYERS = Activ $(FILL_METALS)
merge_gds = klayout -b -r scripts/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(2:.gds=_gds.log) 2>&1 \
  || { tail -20 $(2:.gds=_gds.log); exit 1; }

$(FLOW_DIR)/routed.gds: scripts/merge_gds.py $(FLOW_DIR)/routed.def $(SETTINGS_FILES)
	$(call merge_gds,$(FLOW_DIR)/routed.def,$@)

$(FILL_DIR)/%.gds: scripts/fill_layer.py $(FLOW_DIR)/routed.gds
	@mkdir -p $(FILL_DIR)
	klayout -b -r scripts/fill_layer.py -rd gds_in=$(FLOW_DIR)/routed.gds -rd layer=$* -rd gds_out=$@ \
	  -rd boxes=$(FILL_DIR)/$*.txt > $(FILL_DIR)/$*.log 2>&1 || { tail -20 $(FILL_DIR)/$*.log; exit 1; }

fill: $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.def: flow/fill.tcl $(FLOW_DIR)/routed.def $(FILL_METALS:%=$(FILL_DIR)/%.gds) $(FLOW_CORNERS)
	$(call route_stage,fill)

# GDS
# The final DEF with the cells' and SRAMs' own layouts, merged by KLayout, then the Activ fill and the outline on
# prBoundary's drawing datatype.
$(FLOW_DIR)/merged.gds: scripts/merge_gds.py $(FLOW_DIR)/final.def $(SETTINGS_FILES)
	$(call merge_gds,$(FLOW_DIR)/final.def,$@)

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: scripts/fill_merge.py $(FLOW_DIR)/merged.gds $(FILL_DIR)/Activ.gds
	klayout -b -r scripts/fill_merge.py -rd gds_in=$(FLOW_DIR)/merged.gds -rd fill_files="$(FILL_DIR)/Activ.gds" \
	  -rd gds_out=$@ > $(FILL_DIR)/merge.log 2>&1 || { tail -20 $(FILL_DIR)/merge.log; exit 1; }
	cat $(FILL_DIR)/merge.log

# FINGERPRINT
# Instances with master, place and orientation, and a hash of each layer that a metal-only change keeps.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
fingerprint: $(FLOW_DIR)/fingerprint.txt
$(FLOW_DIR)/fingerprint.txt: scripts/base_fingerprint.py $(FLOW_DIR)/final.gds
	python3 scripts/base_fingerprint.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds --lyp $(KIT_LAYERS) \
	  --instances $(FLOW_DIR)/instances.txt --write $@

# IR MAPS
# Static drop of each rail from a sign-off run's IR analysis, drawn over the die and the SRAMs. Red stands at
# IR_FULL_SCALE_MV, so that maps of the grid before and after a change compare.
IR_RUN ?= $(SIGNOFF_RUN)
IR_MAPS ?= $(LEVEL_DIR)/maps
IR_FULL_SCALE_MV ?= 6.5
MACRO_LEFS = $(shell printf 'source $(SETTINGS)\nputs $$macro_lefs\n' | tclsh)
ir-maps:
	mkdir -p $(IR_MAPS)
	python3 scripts/plot_map.py drop $(IR_RUN)/ir/VDD.voltage.csv --def $(FLOW_DIR)/final.def --supply 1.2 \
	  --full-scale-mv $(IR_FULL_SCALE_MV) --lef $(MACRO_LEFS) --out $(IR_MAPS)/ir_vdd.png
	python3 scripts/plot_map.py drop $(IR_RUN)/ir/VSS.voltage.csv --def $(FLOW_DIR)/final.def --ground \
	  --full-scale-mv $(IR_FULL_SCALE_MV) --lef $(MACRO_LEFS) --out $(IR_MAPS)/ir_vss.png

# LAYOUT PICTURES
# The README's picture shows the placed cells by unit, the SRAMs and the pin edges; the routed picture shows the
# signal metals. Text needs Qt's offscreen platform.
PICTURE_LEFS = $(shell printf 'source $(SETTINGS)\nputs "$$cell_lef $$macro_lefs"\n' | tclsh)
layout-image: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	mkdir -p $(IR_MAPS)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_map.py -rd def_file=$(FLOW_DIR)/final.def \
	  -rd lef_files="$(PICTURE_LEFS)" -rd image=$(IR_MAPS)/layout.png -rd size=640
	klayout -zz -r scripts/layout_image.py -rd gds_file=$(FLOW_DIR)/final.gds -rd image=$(IR_MAPS)/layout_routed.png

# SIGN-OFF
# The whole level from a clean build: synthesis to GDS, then every check of the sign-off configuration.
signoff-level:
	$(MAKE) -B -j $(words $(FILL_LAYERS)) $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS)

# CHECKS
# The equivalence recipe lives with the tool commands. The early sign-off judges the stitched placement in
# every mode, and our own check holds it to the floorplan and scan targets.
equivalence: $(EQUIV_DIR)/pass
$(EQUIV_DIR)/pass: $(FLOW_DIR)/scan_stitch.odb $(SYNTH_NETLIST) tools/tools.mk tools/strip_scan_outputs.tcl
	$(check_equivalence)

early: $(FLOW_DIR)/scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_stitch.def

check-floorplan: $(FLOW_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/scan_stitch.def --floorplan-def $(FLOW_DIR)/scan_swap.def \
	  --settings $(SETTINGS) --chains

# The check must fail on the level's bad floorplan kept in tests/cases, and say why. The rectangle's bad case
# has an L-shaped die, so that the L's outline and notch pins are seen to fail there.
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
ifeq ($(LEVEL),dsf_150)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings $(SETTINGS) \
	  > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1
	grep -q 'orientation R90' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'not on the notch edge' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'inside its 20 um halo' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'TM2.bR' $(FLOW_DIR)/check_floorplan_bad.txt
else
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_rect_bad.def --settings $(SETTINGS) \
	  > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1
	grep -q 'not a rectangle of four corners' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'orientation R90' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'xgmii_txd\[0\]: on the another edge, not on the east edge' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'clk_line: on the north edge, which holds no pins' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'inside its 20 um halo' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'its pins face the core edge' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'its pins face macro' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'VSS: a pin at 1990, 300 um is not on the west or south edge' $(FLOW_DIR)/check_floorplan_bad.txt
	grep -q 'TM2.bR' $(FLOW_DIR)/check_floorplan_bad.txt
endif
	cat $(FLOW_DIR)/check_floorplan_bad.txt

flow-ci: scan_stitch equivalence early check-floorplan check-floorplan-bad

# The same for one level, by name: make flow-ci-dsf_rect
$(addprefix flow-ci-,$(LEVELS)):
	$(MAKE) --no-print-directory LEVEL=$(@:flow-ci-%=%) flow-ci

# LLID SWEEP
# Cells per LLID from synthesis at three sizes.
llid-sweep: $(foreach count,16 32 48,$(FLOW_DIR)/llid_$(count)/dsf_synth.v)
	python3 scripts/llid_sweep.py $(foreach count,16 32 48,$(count)=$(FLOW_DIR)/llid_$(count)/cells.txt)
$(FLOW_DIR)/llid_%/dsf_synth.v: tools/synth.tcl $(FLOW_COMMON) $(RTL_FILES) $(DESIGN_JSON)
	$(call synthesize,$(FLOW_DIR)/llid_$*,$*)

# ENDPOINTS BY CLASS
# The core clock's endpoints under ENDPOINT_SLACK in a stage's database, grouped by unit and path class:
# make endpoints-place_global, endpoints-cts or endpoints-route_last ENDPOINT_SLACK=0.3.
ENDPOINT_SLACK ?= 0.0
endpoints-%: $(FLOW_DIR)/%.odb flow/report_endpoints.tcl scripts/endpoint_classes.py
	DSF_STAGE=$* DSF_SLACK_MAX=$(ENDPOINT_SLACK) $(call route_stage,report_endpoints)
	python3 scripts/endpoint_classes.py $(FLOW_DIR)/reports/$*_endpoints.txt | tee $(FLOW_DIR)/reports/$*_classes.txt

# REGISTER PLACES
# Where the registers of the timing classes stand in the final layout, and how far apart the classes that share
# a path are.
register-places: $(FLOW_DIR)/final.def
	python3 scripts/register_places.py --def $(FLOW_DIR)/final.def | tee $(FLOW_DIR)/reports/register_places.txt
