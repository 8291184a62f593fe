PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD = build
SLICE = $(BUILD)/ack_slice
SLICE_VIEWS = $(SLICE)/views
NEW_VIEWS = $(SLICE)/views.new
TOP = $(BUILD)/beccles_ack
SLICE_DESIGN ?= designs/ack_slice.json
TOP_DESIGN ?= designs/beccles_ack.json

include tools/tools.mk
include mk/checks.mk
include mk/signoff.mk
include mk/final_sim.mk

# Registers map to DFFHQN only, since each has a scan twin (SDFH) with the same QN output and
# DFFHQx4 has none. Latches, scan flops and clock gates are placed by the flow or instantiated.
# The smallest drive strengths are left out for routability, as the platform does.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MODES = func shift capture mbist
REPAIR_CORNERS = SS FF
# Hold buffers under 10% of cell area and SLVT at most 25% of cells, at every stage from the tree on.
CELL_LIMITS = --max-hold-area 0.10 --max-slvt 0.25

.PHONY: all slice top synth-slice floorplan-slice gplace-slice place-slice cts-slice groute-slice route-slice eco-slice final-slice handoff-slice publish-slice views-slice \
  synth-top floorplan-top gplace-top place-top flow-ci checks-slice checks-top equivalence-slice \
  floorplan-check-slice floorplan-check-top floorplan-check-case early-slice early-top pictures \
  ci model test-model function-slice function-top coverage coverage-slice coverage-top FORCE
all: slice top

# CONTINUOUS INTEGRATION
# The reference model's tests, both benches and their mutants on the RTL, the test points of
# both levels, the top bench under the synchronizer model, and the slice flow through global
# placement. Coverage runs with each bench from the RTL freeze on.
CHECK_JOBS ?= $(shell nproc)

ci: test-model function-slice function-top test-points sync-model flow-ci

test-model:
	python3 -m pytest -q model

function-slice:
	signoff run signoff/ack_slice.toml -j $(CHECK_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/function/ack_slice

function-top:
	signoff run signoff/beccles_ack.toml -j $(CHECK_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/function/beccles_ack

coverage: coverage-slice coverage-top

coverage-slice:
	signoff run signoff/ack_slice.toml -j $(CHECK_JOBS) --only lock,design,coverage --out $(BUILD)/coverage/ack_slice

coverage-top:
	signoff run signoff/beccles_ack.toml -j $(CHECK_JOBS) --only lock,design,coverage --out $(BUILD)/coverage/beccles_ack

# The protocol models run outside CI.
model:
	model/run_models.sh

# SLICE
SLICE_RTL = $(shell python3 scripts/design_files.py $(SLICE_DESIGN))
SLICE_CONSTRAINTS = $(wildcard sdc/ack_slice/*)
SLICE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLICE_ENV = DESIGN_TOP=ack_slice LEVEL_DIR=$(SLICE) SDC_FILE=sdc/ack_slice/func.sdc \
  RTL_FILES="$(SLICE_RTL)" BLACK_BOXES="" MACRO_LEFS="$(SLICE_MACRO_LEFS)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
  SYNTH_OUT=$(SLICE)/synth SYNTH_EFFORT=high DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS)
SLICE_FLOW = $(SLICE_CONSTRAINTS) flow/load.tcl flow/ack_slice.tcl $(TOOL_SCRIPTS)
SLICE_LEFS = $(foreach lef,$(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef))

slice: place-slice views-slice
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
gplace-slice: $(SLICE)/3_gplace.odb
place-slice: $(SLICE)/4_place.odb
cts-slice: $(SLICE)/5_cts.odb
groute-slice: $(SLICE)/6_groute.odb
route-slice: $(SLICE)/7_route.odb
eco-slice: $(SLICE)/8_eco.odb
final-slice: $(SLICE)/8_final.def
handoff-slice: $(NEW_VIEWS)/ack_slice.lef
views-slice: $(SLICE)/ack_slice.lef

$(SLICE)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ $(SLICE_RTL) $(SLICE_CONSTRAINTS) $(TOOL_SCRIPTS) "=$(DONT_USE)"

$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ENV) $(SYNTHESIZE) > $(SLICE)/logs/1_synth.log 2>&1
	cp $(SLICE)/synth/synth.v $@

$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/slice_floorplan.tcl flow/slice_pdn.tcl \
	  flow/slice_pins.tcl flow/ack_slice_pin_map.tcl flow/scan_swap.tcl flow/spare_cells.tcl

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(SLICE_ENV) $(LAYOUT) flow/slice_floorplan.tcl > $(SLICE)/logs/2_floorplan.log 2>&1

$(SLICE)/gplace.stamp: $(SLICE)/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/global_place.tcl flow/slice_pins.tcl flow/ack_slice_pin_map.tcl flow/scan_stitch.tcl

$(SLICE)/3_gplace.odb: $(SLICE)/gplace.stamp
	$(SLICE_ENV) $(LAYOUT) flow/global_place.tcl > $(SLICE)/logs/3_gplace.log 2>&1

$(SLICE)/place.stamp: $(SLICE)/3_gplace.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/place.tcl

$(SLICE)/4_place.odb: $(SLICE)/place.stamp
	$(SLICE_ENV) $(LAYOUT) flow/place.tcl > $(SLICE)/logs/4_place.log 2>&1

$(SLICE)/cts.stamp: $(SLICE)/4_place.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/clock_tree.tcl flow/clock_arrivals.tcl \
	  flow/scan_order.tcl flow/scan_domains.tcl

$(SLICE)/5_cts.odb: $(SLICE)/cts.stamp
	$(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/clock_tree.tcl > $(SLICE)/logs/5_cts.log 2>&1
	python3 scripts/clock_report.py $(SLICE)/reports/5_cts_clock_arrivals.tsv --def $(SLICE)/5_cts.def \
	  $(SLICE_LEFS) --static clk rst_n test_mode scan_en --macro-window 30 > $(SLICE)/reports/5_cts_clock.txt
	python3 scripts/cell_mix.py $(SLICE)/5_cts.def $(SLICE_LEFS) $(CELL_LIMITS) > $(SLICE)/reports/5_cts_cells.txt

$(SLICE)/groute.stamp: $(SLICE)/5_cts.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/global_route.tcl

$(SLICE)/6_groute.odb: $(SLICE)/groute.stamp
	$(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/global_route.tcl > $(SLICE)/logs/6_groute.log 2>&1
	python3 scripts/cell_mix.py $(SLICE)/6_groute.def $(SLICE_LEFS) $(CELL_LIMITS) > $(SLICE)/reports/6_groute_cells.txt

$(SLICE)/route.stamp: $(SLICE)/6_groute.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/detailed_route.tcl

$(SLICE)/7_route.odb: $(SLICE)/route.stamp
	$(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/detailed_route.tcl > $(SLICE)/logs/7_route.log 2>&1

$(SLICE)/eco.stamp: $(SLICE)/7_route.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/eco.tcl

$(SLICE)/8_eco.odb: $(SLICE)/eco.stamp
	$(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/eco.tcl > $(SLICE)/logs/8_eco.log 2>&1

$(SLICE)/final.stamp: $(SLICE)/8_eco.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/final.tcl flow/clock_arrivals.tcl

$(SLICE)/8_final.def: $(SLICE)/final.stamp
	$(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" ROUTED_DB=8_eco.odb $(LAYOUT) flow/final.tcl > $(SLICE)/logs/8_final.log 2>&1
	python3 scripts/clock_report.py $(SLICE)/reports/8_final_clock_arrivals.tsv --def $@ \
	  $(SLICE_LEFS) --static clk rst_n test_mode scan_en --macro-window 30 > $(SLICE)/reports/8_final_clock.txt
	python3 scripts/cell_mix.py $@ $(SLICE_LEFS) $(CELL_LIMITS) > $(SLICE)/reports/8_final_cells.txt

# HAND-OFF
# The routed slice as the top and sign-off take it: layout, GDS, netlist, parasitics, constraints,
# abstract and a timing view for each corner, each written in a session of its own. A set is built
# in views.new and swapped in whole by publish-slice, so that the top never reads half of one.
# The kit has one set of extraction rules, so the parasitics of every corner are the one extraction.
# Each mode's constraints are written as the layout resolves them, in a session of their own.
# sources.sha256 keeps the checksums of the files that the set was written from, which
# handoff-compare holds against what sign-off read.
VIEW_CORNERS = SS TT FF
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(SLICE)/8_final.gds: $(SLICE)/8_final.def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -r flow/merge_gds.py > $(SLICE)/logs/9_gds.log 2>&1

$(SLICE)/handoff.stamp: $(SLICE)/8_final.def FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/abstract.tcl flow/mode_sdc.tcl

$(NEW_VIEWS)/ack_slice.lef: $(SLICE)/handoff.stamp $(SLICE)/8_final.gds
	rm -rf $(NEW_VIEWS)
	mkdir -p $(NEW_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(SLICE_ENV) CORNERS=$$corner VIEW_DB=8_eco.odb VIEW_SPEF=$(SLICE)/8_final.spef VIEW_DIR=$(NEW_VIEWS) \
	    $(LAYOUT) flow/abstract.tcl > $(SLICE)/logs/9_views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  $(SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" VIEW_MODE=$$mode VIEW_DB=8_eco.odb VIEW_SPEF=$(SLICE)/8_final.spef \
	    VIEW_DIR=$(NEW_VIEWS) $(LAYOUT) flow/mode_sdc.tcl > $(SLICE)/logs/9_sdc_$$mode.log 2>&1 || exit 1; \
	done
	sha256sum $(SLICE)/8_eco.odb $(SLICE)/8_final.def $(SLICE)/8_final.v $(SLICE)/8_final.spef $(SLICE)/8_final.gds \
	  > $(NEW_VIEWS)/sources.sha256
	cp $(SLICE)/8_final.def $(NEW_VIEWS)/ack_slice.def
	cp $(SLICE)/8_final.v $(NEW_VIEWS)/ack_slice.v
	cp $(SLICE)/8_final.spef $(NEW_VIEWS)/ack_slice.spef
	for corner in ss tt ff; do cp $(SLICE)/8_final.spef $(NEW_VIEWS)/ack_slice_$$corner.spef; done
	cp $(SLICE)/8_final.gds $(NEW_VIEWS)/ack_slice.gds
	git log -1 --format=%h -- $(SLICE_FLOW) flow/slice_*.tcl flow/scan_*.tcl flow/spare_cells.tcl flow/global_place.tcl \
	  flow/place.tcl flow/clock_*.tcl flow/global_route.tcl flow/detailed_route.tcl flow/eco.tcl flow/final.tcl \
	  flow/abstract.tcl flow/mode_sdc.tcl flow/merge_gds.py > $(NEW_VIEWS)/commit

runs/ack_slice_route.png: $(SLICE)/8_final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=300 \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" openroad -exit flow/picture.tcl > $(SLICE)/logs/picture_route.log 2>&1

# Spare groups in purple and the cells that read test_mode in green
runs/ack_slice_test.png: $(SLICE)/8_final.def flow/picture_test.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=400 MARK_SIZE=1.5 \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" openroad -exit flow/picture_test.tcl > $(SLICE)/logs/picture_test.log 2>&1

# The exchange is one rename, and the set it replaces is kept as views.old.
publish-slice:
	test -f $(NEW_VIEWS)/ack_slice.lef
	if [ -d $(SLICE_VIEWS) ]; then mv -T --exchange $(NEW_VIEWS) $(SLICE_VIEWS) && rm -rf $(SLICE)/views.old \
	  && mv -T $(NEW_VIEWS) $(SLICE)/views.old; else mv -T $(NEW_VIEWS) $(SLICE_VIEWS); fi

$(SLICE)/views.stamp: $(SLICE)/4_place.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/abstract.tcl

$(SLICE)/ack_slice.lef: $(SLICE)/views.stamp
	$(SLICE_ENV) CORNERS=SS VIEW_DB=4_place.odb VIEW_DIR=$(SLICE) $(LAYOUT) flow/abstract.tcl > $(SLICE)/logs/5_views.log 2>&1

# TOP
# Synthesis and placement time the slices by the placed slice's view, with ideal clocks as the top's
# own are. The layout takes the abstract of the routed slice once it exists, as sign-off does.
TOP_RTL = $(shell python3 scripts/design_files.py $(TOP_DESIGN))
TOP_CONSTRAINTS = $(wildcard sdc/beccles_ack/*)
TOP_EARLY_SLICE ?= $(SLICE)
TOP_SLICE_VIEWS ?= $(SLICE)/views
TOP_SLICE_LEF = $(firstword $(wildcard $(TOP_SLICE_VIEWS)/ack_slice.lef) $(TOP_EARLY_SLICE)/ack_slice.lef)
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TOP_SLICE_LEF)
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TOP_EARLY_SLICE)/ack_slice_ss.lib
TOP_ENV = DESIGN_TOP=beccles_ack LEVEL_DIR=$(TOP) SDC_FILE=sdc/beccles_ack/func.sdc \
  RTL_FILES="$(TOP_RTL)" BLACK_BOXES="ack_slice" \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  SYNTH_OUT=$(TOP)/synth SYNTH_EFFORT=high DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS)
TOP_FLOW = $(TOP_CONSTRAINTS) flow/load.tcl flow/beccles_ack.tcl $(TOOL_SCRIPTS) \
  $(TOP_SLICE_LEF) $(TOP_EARLY_SLICE)/ack_slice_ss.lib

top: place-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
gplace-top: $(TOP)/3_gplace.odb
place-top: $(TOP)/4_place.odb

$(TOP)/synth.stamp: $(TOP_EARLY_SLICE)/ack_slice.lef FORCE
	@python3 scripts/stamp.py $@ $(TOP_RTL) $(TOP_CONSTRAINTS) $(TOOL_SCRIPTS) $(TOP_EARLY_SLICE)/ack_slice_ss.lib "=$(DONT_USE)"

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(SYNTHESIZE) > $(TOP)/logs/1_synth.log 2>&1
	cp $(TOP)/synth/synth.v $@

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_FLOW) flow/top_floorplan.tcl flow/top_pdn.tcl \
	  flow/top_pins.tcl flow/beccles_ack_pin_map.tcl flow/scan_swap.tcl flow/spare_cells.tcl

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(LAYOUT) flow/top_floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1

$(TOP)/gplace.stamp: $(TOP)/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_FLOW) flow/global_place.tcl flow/top_pins.tcl flow/beccles_ack_pin_map.tcl flow/scan_stitch.tcl

$(TOP)/3_gplace.odb: $(TOP)/gplace.stamp
	$(TOP_ENV) $(LAYOUT) flow/global_place.tcl > $(TOP)/logs/3_gplace.log 2>&1

$(TOP)/place.stamp: $(TOP)/3_gplace.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_FLOW) flow/place.tcl

$(TOP)/4_place.odb: $(TOP)/place.stamp
	$(TOP_ENV) $(LAYOUT) flow/place.tcl > $(TOP)/logs/4_place.log 2>&1

include mk/top_backend.mk
include mk/atpg_replay.mk
include mk/atpg_ud.mk
include mk/atpg.mk
include mk/atpg_sample.mk
include mk/equivalence_release.mk

# CHECKS
# The slice flow through global placement, held to its constraints, supplies, floorplan and RTL.
flow-ci: checks-slice equivalence-slice floorplan-check-slice floorplan-check-case early-slice early-top

checks-slice: $(SLICE)/3_gplace.odb
	for mode in $(MODES); do \
	  $(SLICE_ENV) CHECK_DB=$< CHECK_MODE=$$mode $(LAYOUT) flow/checks.tcl > $(SLICE)/logs/check_$$mode.log 2>&1 \
	    || { grep 'check:' $(SLICE)/logs/check_$$mode.log; exit 1; }; \
	done

checks-top: $(TOP)/3_gplace.odb
	for mode in $(MODES); do \
	  $(TOP_ENV) CHECK_DB=$< CHECK_MODE=$$mode $(LAYOUT) flow/checks.tcl > $(TOP)/logs/check_$$mode.log 2>&1 \
	    || { grep 'check:' $(TOP)/logs/check_$$mode.log; exit 1; }; \
	done

equivalence-slice: $(SLICE)/3_gplace.odb
	$(SLICE_ENV) CLOCKS=clk SCAN_OUTPUTS=scan_out HOLD_LOW=scan_en STAGES=$(SLICE)/synth/stages \
	  $(EQUIVALENCE) $(SLICE)/3_gplace.v $(SLICE)/equivalence

floorplan-check-slice: $(SLICE)/3_gplace.odb
	python3 scripts/check_floorplan.py $(SLICE)/3_gplace.def --settings flow/ack_slice.tcl \
	  --limits signoff/ack_slice.limits.toml $(foreach lef,$(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef))

floorplan-check-top: $(TOP)/3_gplace.odb
	python3 scripts/check_floorplan.py $(TOP)/3_gplace.def --settings flow/beccles_ack.tcl \
	  --limits signoff/beccles_ack.limits.toml $(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS),--lef $(lef))

# The bad slice must fail the check with every fault that it was written to show.
floorplan-check-case:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad_slice.def --settings flow/ack_slice.tcl \
	  --limits signoff/ack_slice.limits.toml $(foreach lef,$(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef)) \
	  > $(BUILD)/floorplan_bad_slice.txt 2>&1
	while read -r fault; do grep -qxF "FAULT $$fault" $(BUILD)/floorplan_bad_slice.txt \
	  || { echo "not caught: $$fault"; exit 1; }; done < tests/cases/floorplan_bad_slice.expected

early-slice: $(SLICE)/3_gplace.odb
	signoff run signoff/ack_slice.toml --early $(SLICE)/3_gplace.def --out $(BUILD)/early/ack_slice

# The top is not placed in CI, so its synthesized netlist stands in.
early-top: $(TOP)/1_synth.v
	signoff run signoff/beccles_ack.toml --early $(TOP)/1_synth.v --out $(BUILD)/early/beccles_ack

# PICTURES
pictures: runs/ack_slice_place.png runs/beccles_ack_place.png

runs/%_place.png: $(BUILD)/%/4_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/$*/4_place.def \
	  PICTURE_FILE=$@ PICTURE_WIDTH=500 MACRO_LEFS="$(if $(filter beccles_ack,$*),$(TOP_MACRO_LEFS),$(SLICE_MACRO_LEFS))" \
	  openroad -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

FORCE:
