# RELEASE 1.1 ECO
# The 1.0 layouts are rebuilt by the targets above from the frozen RTL and scripts. The 1.1 change
# is a patch series in eco/, applied here to a copy of rtl/, tb/ and model/, and a gate-level ECO
# on each level's routed 1.0 database. Nothing of 1.0 is read from the copy.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_SLICE = $(ECO)/ack_slice
ECO_TOP = $(ECO)/beccles_ack
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell git ls-files rtl tb model)
ECO_SLICE_DESIGN = designs/ack_slice_eco.json
ECO_TOP_DESIGN = designs/beccles_ack_eco.json

.PHONY: eco-src eco-synth-slice eco-synth-top

eco-src: $(ECO_SRC)/applied

$(ECO)/src.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z rtl tb model | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

# PATCHED RTL, SYNTHESIZED
# The same synthesis as 1.0's, on the patched copy. It is the reference that the ECO netlist is
# proved against, and the source of the logic that the ECO adds.
ECO_SLICE_RTL = $(shell python3 scripts/design_files.py $(ECO_SLICE_DESIGN))
ECO_TOP_RTL = $(shell python3 scripts/design_files.py $(ECO_TOP_DESIGN))

eco-synth-slice: $(ECO_SLICE)/1_synth.v
eco-synth-top: $(ECO_TOP)/1_synth.v

$(ECO_SLICE)/synth.stamp: $(ECO_SRC)/applied FORCE
	@python3 scripts/stamp.py $@ $(ECO_SLICE_RTL) $(SLICE_CONSTRAINTS) $(TOOL_SCRIPTS) "=$(DONT_USE)"

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/synth.stamp
	mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	$(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) RTL_FILES="$(ECO_SLICE_RTL)" SYNTH_OUT=$(ECO_SLICE)/synth \
	  $(SYNTHESIZE) > $(ECO_SLICE)/logs/1_synth.log 2>&1
	cp $(ECO_SLICE)/synth/synth.v $@

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/applied $(TOP_EARLY_SLICE)/ack_slice.lef FORCE
	@python3 scripts/stamp.py $@ $(ECO_TOP_RTL) $(TOP_CONSTRAINTS) $(TOOL_SCRIPTS) $(TOP_EARLY_SLICE)/ack_slice_ss.lib "=$(DONT_USE)"

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.stamp
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(TOP_ENV) LEVEL_DIR=$(ECO_TOP) RTL_FILES="$(ECO_TOP_RTL)" SYNTH_OUT=$(ECO_TOP)/synth \
	  $(SYNTHESIZE) > $(ECO_TOP)/logs/1_synth.log 2>&1
	cp $(ECO_TOP)/synth/synth.v $@

# GATE-LEVEL PATCH
# The routed 1.0 netlist against the patched RTL's: the logic of each changed endpoint, cut at the
# nets that the routed netlist already has. Scan outputs are left out, since synthesis has no scan.
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_PATCH = python3 eco/netlist_patch.py --hold scan_en=0 test_mode=0 --ignore 'scan_out.*' --liberty $(ECO_LIBS)
ECO_START = eco/release-1.0.sha256
ECO_START_SUM = $(shell awk '$$3 == "$(1)" {print $$2}' $(ECO_START))

.PHONY: eco-patch-slice eco-layout-slice eco-final-slice eco-handoff-slice

eco-patch-slice: $(ECO_SLICE)/patch.tcl
eco-layout-slice: $(ECO_SLICE)/9_eco.odb
eco-final-slice: $(ECO_SLICE)/8_final.def
eco-handoff-slice: $(ECO_SLICE)/views/ack_slice.lef

$(ECO_SLICE)/arrivals.txt: $(SLICE)/8_final.def eco/arrivals.tcl
	mkdir -p $(ECO_SLICE)/logs
	$(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) CORNERS=SS START_DB=$(SLICE)/8_eco.odb START_SPEF=$(SLICE)/8_final.spef \
	  ARRIVALS=$@ $(LAYOUT) eco/arrivals.tcl > $(ECO_SLICE)/logs/9_arrivals.log 2>&1

$(ECO_SLICE)/patch.stamp: $(ECO_SLICE)/1_synth.v $(ECO_SLICE)/arrivals.txt FORCE
	@python3 scripts/stamp.py $@ $(ECO_SLICE)/1_synth.v $(SLICE)/8_final.v $(ECO_SLICE)/arrivals.txt eco/netlist_patch.py

$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/patch.stamp
	$(ECO_PATCH) $(SLICE_MACRO_LIBS) --old $(SLICE)/8_final.v --new $(ECO_SLICE)/1_synth.v --arrivals $(ECO_SLICE)/arrivals.txt \
	  -o $(ECO_SLICE)/patch.json --tcl $@ > $(ECO_SLICE)/logs/9_patch.log 2>&1 || { cat $(ECO_SLICE)/logs/9_patch.log; exit 1; }
	cat $(ECO_SLICE)/logs/9_patch.log

# LAYOUT ECO
# The start is checked against 1.0's record before anything is read from it.
$(ECO_SLICE)/layout.stamp: $(ECO_SLICE)/patch.tcl FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE)/8_final.def $(SLICE_FLOW) eco/layout_eco.tcl $(ECO_START)

$(ECO_SLICE)/9_eco.odb: $(ECO_SLICE)/layout.stamp
	python3 eco/check_start.py $(ECO_START) --level $(SLICE)
	$(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) CORNERS="$(REPAIR_CORNERS)" START_DB=$(SLICE)/8_eco.odb \
	  START_DEF_SHA256=$(call ECO_START_SUM,$(SLICE)/8_final.def) PATCH_TCL=$(ECO_SLICE)/patch.tcl \
	  $(LAYOUT) eco/layout_eco.tcl > $(ECO_SLICE)/logs/9_eco.log 2>&1

$(ECO_SLICE)/final.stamp: $(ECO_SLICE)/9_eco.odb FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/final.tcl flow/clock_arrivals.tcl

$(ECO_SLICE)/8_final.def: $(ECO_SLICE)/final.stamp
	$(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) CORNERS="$(REPAIR_CORNERS)" ROUTED_DB=9_eco.odb $(LAYOUT) flow/final.tcl \
	  > $(ECO_SLICE)/logs/8_final.log 2>&1
	python3 scripts/clock_report.py $(ECO_SLICE)/reports/8_final_clock_arrivals.tsv --def $@ \
	  $(SLICE_LEFS) --static clk rst_n test_mode scan_en --macro-window 30 > $(ECO_SLICE)/reports/8_final_clock.txt
	python3 scripts/cell_mix.py $@ $(SLICE_LEFS) $(CELL_LIMITS) > $(ECO_SLICE)/reports/8_final_cells.txt

$(ECO_SLICE)/8_final.gds: $(ECO_SLICE)/8_final.def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -r flow/merge_gds.py > $(ECO_SLICE)/logs/9_gds.log 2>&1

# HAND-OFF OF THE ECO SLICE
# The same views as 1.0's, from the ECO database, each in a session of its own.
$(ECO_SLICE)/handoff.stamp: $(ECO_SLICE)/8_final.def FORCE
	@python3 scripts/stamp.py $@ $< $(SLICE_FLOW) flow/abstract.tcl flow/mode_sdc.tcl

$(ECO_SLICE)/views/ack_slice.lef: $(ECO_SLICE)/handoff.stamp $(ECO_SLICE)/8_final.gds
	rm -rf $(ECO_SLICE)/views
	mkdir -p $(ECO_SLICE)/views
	for corner in $(VIEW_CORNERS); do \
	  $(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) CORNERS=$$corner VIEW_DB=9_eco.odb VIEW_SPEF=$(ECO_SLICE)/8_final.spef \
	    VIEW_DIR=$(ECO_SLICE)/views $(LAYOUT) flow/abstract.tcl > $(ECO_SLICE)/logs/9_views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  $(SLICE_ENV) LEVEL_DIR=$(ECO_SLICE) CORNERS="$(REPAIR_CORNERS)" VIEW_MODE=$$mode VIEW_DB=9_eco.odb \
	    VIEW_SPEF=$(ECO_SLICE)/8_final.spef VIEW_DIR=$(ECO_SLICE)/views $(LAYOUT) flow/mode_sdc.tcl \
	    > $(ECO_SLICE)/logs/9_sdc_$$mode.log 2>&1 || exit 1; \
	done
	sha256sum $(ECO_SLICE)/9_eco.odb $(ECO_SLICE)/8_final.def $(ECO_SLICE)/8_final.v $(ECO_SLICE)/8_final.spef \
	  $(ECO_SLICE)/8_final.gds > $(ECO_SLICE)/views/sources.sha256
	cp $(ECO_SLICE)/8_final.def $(ECO_SLICE)/views/ack_slice.def
	cp $(ECO_SLICE)/8_final.v $(ECO_SLICE)/views/ack_slice.v
	cp $(ECO_SLICE)/8_final.spef $(ECO_SLICE)/views/ack_slice.spef
	for corner in ss tt ff; do cp $(ECO_SLICE)/8_final.spef $(ECO_SLICE)/views/ack_slice_$$corner.spef; done
	cp $(ECO_SLICE)/8_final.gds $(ECO_SLICE)/views/ack_slice.gds
	git log -1 --format=%h -- eco > $(ECO_SLICE)/views/commit
