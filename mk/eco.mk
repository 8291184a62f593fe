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

# REFERENCE NETLISTS
# 1.0's synthesized netlist with the same kind of patch is the patched RTL's netlist that sign-off's
# equiv holds the ECO layout to: outside the change it has 1.0's structure, as the layout has.
# A fresh synthesis of the patched RTL builds the SEC-DED trees another way, and the equivalence
# prover leaves 13 of their points undecided against the 1.0 layout (runs/eco_release_1_1.rst).
# The patch script checks the written netlist against the fresh synthesis in simulation, and
# make equivalence-synth-slice-eco proves it equal to the patched RTL.
$(ECO_SLICE)/1_synth_eco.v: $(ECO_SLICE)/1_synth.v $(SLICE)/1_synth.v eco/netlist_patch.py
	mkdir -p $(ECO_SLICE)/logs
	$(ECO_PATCH) $(SLICE_MACRO_LIBS) --old $(SLICE)/1_synth.v --new $(ECO_SLICE)/1_synth.v \
	  -o $(ECO_SLICE)/synth_patch.json --write-netlist $@ > $(ECO_SLICE)/logs/9_synth_patch.log 2>&1 \
	  || { cat $(ECO_SLICE)/logs/9_synth_patch.log; exit 1; }

.PHONY: equivalence-synth-slice-eco
equivalence-synth-slice-eco: $(ECO_SLICE)/1_synth_eco.v
	$(SLICE_ENV) RTL_FILES="$(ECO_SLICE_RTL)" CLOCKS=clk SCAN_OUTPUTS=scan_out HOLD_LOW=scan_en \
	  STAGES=$(ECO_SLICE)/synth/stages $(EQUIVALENCE) $< $(ECO_SLICE)/equivalence_synth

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

# TOP
# The top's ECO reads the ECO slice's views wherever 1.0 read the slice's, and starts from the
# routed 1.0 top. The 1.0 top's arrivals are taken with the 1.0 slice views it was built with.
# The swap is made in the recipes' variables only, so that the 1.0 top's own stages, which these
# targets depend on, keep their inputs.
ECO_VIEWS = $(subst $(SLICE)/views/,$(ECO_SLICE)/views/,$(1))

.PHONY: eco-patch-top eco-layout-top eco-final-top eco-handoff-top

eco-patch-top: $(ECO_TOP)/patch.tcl
eco-layout-top: $(ECO_TOP)/9_eco.odb
eco-final-top: $(ECO_TOP)/8_final.def
eco-handoff-top: $(ECO_TOP)/views/beccles_ack.lef $(ECO_TOP)/beccles_ack.gds

$(ECO_TOP)/arrivals.txt: $(TOP)/8_final.def eco/arrivals.tcl
	mkdir -p $(ECO_TOP)/logs
	$(TOP_BACKEND_ENV) LEVEL_DIR=$(ECO_TOP) CORNERS=SS START_DB=$(TOP)/8_eco.odb START_SPEF=$(TOP)/8_final.spef \
	  ARRIVALS=$@ $(LAYOUT) eco/arrivals.tcl > $(ECO_TOP)/logs/9_arrivals.log 2>&1

# PROBES
# The timer's changed signals are kept by name in a synthesis of each RTL, so that the patch can
# give their nets in the routed top the new function and keep the logic behind them: the event
# FIFOs' pops, the due FIFO's push and data, the port word and the notice and claim terms.
ECO_TOP_KEEP = --keep ack_timer.sv:event_pop,immediate_ready,pending_ready,immediate_any,immediate_slice,event_word,immediate_push,pending_push,idle_done \
  --keep ack_fifo.sv:push,push_data,pop
ECO_TOP_NAMED = 'u_timer\..*'

$(ECO_TOP)/probe_old.v: $(TOP_RTL) eco/probe_rtl.py $(TOP_EARLY_SLICE)/ack_slice.lef
	rm -rf $(ECO_TOP)/probe_old
	mkdir -p $(ECO_TOP)/logs
	python3 eco/probe_rtl.py --out $(ECO_TOP)/probe_old/rtl $(ECO_TOP_KEEP) $(TOP_RTL)
	$(TOP_ENV) RTL_FILES="$(addprefix $(ECO_TOP)/probe_old/rtl/,$(notdir $(TOP_RTL)))" SYNTH_OUT=$(ECO_TOP)/probe_old \
	  $(SYNTHESIZE) > $(ECO_TOP)/logs/1_probe_old.log 2>&1
	cp $(ECO_TOP)/probe_old/synth.v $@

$(ECO_TOP)/probe_new.v: $(ECO_SRC)/applied eco/probe_rtl.py $(TOP_EARLY_SLICE)/ack_slice.lef
	rm -rf $(ECO_TOP)/probe_new
	mkdir -p $(ECO_TOP)/logs
	python3 eco/probe_rtl.py --out $(ECO_TOP)/probe_new/rtl $(ECO_TOP_KEEP) $(ECO_TOP_RTL)
	$(TOP_ENV) RTL_FILES="$(addprefix $(ECO_TOP)/probe_new/rtl/,$(notdir $(ECO_TOP_RTL)))" SYNTH_OUT=$(ECO_TOP)/probe_new \
	  $(SYNTHESIZE) > $(ECO_TOP)/logs/1_probe_new.log 2>&1
	cp $(ECO_TOP)/probe_new/synth.v $@

$(ECO_TOP)/patch.stamp: $(ECO_TOP)/probe_old.v $(ECO_TOP)/probe_new.v $(ECO_TOP)/arrivals.txt FORCE
	@python3 scripts/stamp.py $@ $(ECO_TOP)/probe_old.v $(ECO_TOP)/probe_new.v $(TOP)/8_final.v \
	  $(ECO_TOP)/arrivals.txt eco/netlist_patch.py

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.stamp
	$(ECO_PATCH) $(TOP_MEMORY_LIBS) $(SLICE_MACRO_LIBS) $(SLICE_VIEWS)/ack_slice_ss.lib \
	  --old $(TOP)/8_final.v --new $(ECO_TOP)/probe_new.v --probe-old $(ECO_TOP)/probe_old.v \
	  --named $(ECO_TOP_NAMED) --points 400 --arrivals $(ECO_TOP)/arrivals.txt \
	  -o $(ECO_TOP)/patch.json --tcl $@ > $(ECO_TOP)/logs/9_patch.log 2>&1 || { cat $(ECO_TOP)/logs/9_patch.log; exit 1; }
	cat $(ECO_TOP)/logs/9_patch.log

$(ECO_TOP)/1_synth_eco.v: $(ECO_TOP)/probe_old.v $(ECO_TOP)/probe_new.v $(TOP)/1_synth.v eco/netlist_patch.py
	mkdir -p $(ECO_TOP)/logs
	$(ECO_PATCH) $(TOP_MEMORY_LIBS) $(SLICE_MACRO_LIBS) $(SLICE_VIEWS)/ack_slice_ss.lib \
	  --old $(TOP)/1_synth.v --new $(ECO_TOP)/probe_new.v --probe-old $(ECO_TOP)/probe_old.v \
	  --named $(ECO_TOP_NAMED) --points 400 -o $(ECO_TOP)/synth_patch.json --write-netlist $@ \
	  > $(ECO_TOP)/logs/9_synth_patch.log 2>&1 || { cat $(ECO_TOP)/logs/9_synth_patch.log; exit 1; }

$(ECO_TOP)/layout.stamp: $(ECO_TOP)/patch.tcl $(ECO_SLICE)/views/ack_slice.lef FORCE
	@python3 scripts/stamp.py $@ $< $(TOP)/8_final.def $(TOP_FLOW) eco/layout_eco.tcl $(ECO_START) \
	  $(ECO_SLICE)/views/ack_slice_ss.lib $(ECO_SLICE)/views/ack_slice_ff.lib

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/layout.stamp
	python3 eco/check_start.py $(ECO_START) --level $(TOP)
	$(call ECO_VIEWS,$(TOP_BACKEND_ENV)) LEVEL_DIR=$(ECO_TOP) START_DB=$(TOP)/8_eco.odb \
	  START_DEF_SHA256=$(call ECO_START_SUM,$(TOP)/8_final.def) PATCH_TCL=$(ECO_TOP)/patch.tcl \
	  $(LAYOUT) eco/layout_eco.tcl > $(ECO_TOP)/logs/9_eco.log 2>&1

$(ECO_TOP)/final.stamp: $(ECO_TOP)/9_eco.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_FLOW) flow/final.tcl flow/clock_arrivals.tcl

$(ECO_TOP)/8_final.def: $(ECO_TOP)/final.stamp
	$(call ECO_VIEWS,$(TOP_BACKEND_ENV)) LEVEL_DIR=$(ECO_TOP) ROUTED_DB=9_eco.odb $(LAYOUT) flow/final.tcl > $(ECO_TOP)/logs/8_final.log 2>&1
	python3 scripts/cell_mix.py $@ $(call ECO_VIEWS,$(TOP_LEFS)) $(CELL_LIMITS) > $(ECO_TOP)/reports/8_final_cells.txt

$(ECO_TOP)/beccles_ack.gds: $(ECO_TOP)/8_final.def flow/merge_gds.py $(ECO_SLICE)/views/ack_slice.lef
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(ECO_TOP)/8_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call ECO_VIEWS,$(TOP_MACRO_LEFS))" -rd cell_gds="$(call ECO_VIEWS,$(TOP_GDS))" \
	  -r flow/merge_gds.py > $(ECO_TOP)/logs/9_gds.log 2>&1

$(ECO_TOP)/handoff.stamp: $(ECO_TOP)/8_final.def FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_FLOW) flow/abstract.tcl flow/mode_sdc.tcl

$(ECO_TOP)/views/beccles_ack.lef: $(ECO_TOP)/handoff.stamp $(ECO_TOP)/beccles_ack.gds
	mkdir -p $(ECO_TOP)/views
	for corner in $(VIEW_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(call ECO_VIEWS,$(TOP_ENV)) LEVEL_DIR=$(ECO_TOP) CORNERS=$$corner MACRO_LIBS="$(TOP_MEMORY_LIBS) $(ECO_SLICE)/views/ack_slice_$$lower.lib" \
	    VIEW_DB=9_eco.odb VIEW_SPEF=$(ECO_TOP)/8_final.spef VIEW_DIR=$(ECO_TOP)/views \
	    $(LAYOUT) flow/abstract.tcl > $(ECO_TOP)/logs/9_views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  $(call ECO_VIEWS,$(TOP_BACKEND_ENV)) LEVEL_DIR=$(ECO_TOP) VIEW_MODE=$$mode VIEW_DB=9_eco.odb VIEW_SPEF=$(ECO_TOP)/8_final.spef \
	    VIEW_DIR=$(ECO_TOP)/views $(LAYOUT) flow/mode_sdc.tcl > $(ECO_TOP)/logs/9_sdc_$$mode.log 2>&1 || exit 1; \
	done
	sha256sum $(ECO_TOP)/9_eco.odb $(ECO_TOP)/8_final.def $(ECO_TOP)/8_final.v $(ECO_TOP)/8_final.spef \
	  $(ECO_TOP)/beccles_ack.gds > $(ECO_TOP)/views/sources.sha256
	cp $(ECO_TOP)/8_final.v $(ECO_TOP)/views/beccles_ack.v
	cp $(ECO_TOP)/8_final.spef $(ECO_TOP)/views/beccles_ack.spef
	for corner in ss tt ff; do cp $(ECO_TOP)/8_final.spef $(ECO_TOP)/views/beccles_ack_$$corner.spef; done
	git log -1 --format=%h -- eco > $(ECO_TOP)/views/commit

# CONTINUOUS INTEGRATION OF THE PATCHED COPY
.PHONY: function-slice-eco function-top-eco
function-slice-eco: $(ECO_SRC)/applied
	signoff run signoff/ack_slice_eco.toml -j $(CHECK_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/function/ack_slice_eco

function-top-eco: $(ECO_SRC)/applied
	signoff run signoff/beccles_ack_eco.toml -j $(CHECK_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/function/beccles_ack_eco

.PHONY: test-model-eco
test-model-eco: $(ECO_SRC)/applied
	python3 -m pytest -q $(ECO_SRC)/model

# SIGN-OFF OF RELEASE 1.1
# The 1.0 layouts must be built first (make signoff). The ECO slice is signed off before the top,
# whose levels check reads the slice's run.
.PHONY: eco-slice eco-top signoff-eco signoff-slice-eco signoff-top-eco

eco-slice: eco-handoff-slice $(ECO_SLICE)/1_synth_eco.v
eco-top: eco-handoff-top $(ECO_TOP)/1_synth_eco.v

signoff-eco:
	$(MAKE) eco-slice
	$(MAKE) eco-top
	$(MAKE) -k signoff-slice-eco signoff-top-eco final-checks-eco

# OWN CHECKS AND FINAL-NETLIST SIMULATIONS OF 1.1
# The same targets as 1.0's, on the ECO layouts, their sign-off runs and configurations, and the
# patched RTL's reference netlists, which keep 1.0's register names, for the scan capture. The ECO
# keeps 1.0's scan stitching.
ECO_CHECK_VARS = CHECKS=$(ECO)/checks SLICE_VIEWS=$(ECO_SLICE)/views FINAL_TOP_DIR=$(ECO_TOP) \
  SLICE_CONFIG=signoff/ack_slice_eco.toml TOP_CONFIG=signoff/beccles_ack_eco.toml \
  SLICE_SIGNOFF_RUN=$(BUILD)/signoff/ack_slice_eco TOP_SIGNOFF_RUN=$(BUILD)/signoff/beccles_ack_eco \
  FINAL_TOP_SYNTH=$(ECO_TOP)/1_synth_eco.v FINAL_SLICE_SYNTH=$(ECO_SLICE)/1_synth_eco.v FINAL_BENCH_ROOT=$(ECO_SRC)

.PHONY: final-checks-eco
final-checks-eco: $(ECO_TOP)/scan_chains.txt
	$(MAKE) -k final-checks sim-final $(ECO_CHECK_VARS)

$(ECO_TOP)/scan_chains.txt: $(TOP)/scan_chains.txt
	cp $< $@

signoff-slice-eco:
	$(SIGNOFF_RUN) signoff/ack_slice_eco.toml

signoff-top-eco:
	$(SIGNOFF_RUN) signoff/beccles_ack_eco.toml

# An own stand-in for the slice's equiv check: the ECO netlist against the patched RTL
.PHONY: equivalence-slice-eco
equivalence-slice-eco: $(ECO_SLICE)/8_final.def
	$(SLICE_ENV) RTL_FILES="$(ECO_SLICE_RTL)" CLOCKS=clk SCAN_OUTPUTS=scan_out HOLD_LOW=scan_en \
	  STAGES=$(ECO_SLICE)/synth/stages $(EQUIVALENCE) $(ECO_SLICE)/8_final.v $(ECO_SLICE)/equivalence

# ECO CHECKS
# The [frozen] except lists of both ECO configurations name exactly the cells their patches
# removed. CI runs the fault case, which needs no build.
.PHONY: eco-except-check eco-except-case
final-checks-eco: eco-except-check equivalence-slice-eco
eco-except-check: $(ECO_SLICE)/patch.tcl $(ECO_TOP)/patch.tcl
	python3 eco/frozen_except.py $(ECO_SLICE)/patch.json signoff/ack_slice_eco.toml --check
	python3 eco/frozen_except.py $(ECO_TOP)/patch.json signoff/beccles_ack_eco.toml --check

ci: eco-except-case
eco-except-case:
	python3 eco/frozen_except.py tests/cases/eco_except/patch.json tests/cases/eco_except/good.toml --check
	$(call must_fail,eco_except_missing,python3 eco/frozen_except.py tests/cases/eco_except/patch.json \
	  tests/cases/eco_except/missing.toml --check)

# PICTURES OF THE CHANGED AREAS
# The placed cells around each patch, with its new cells marked
.PHONY: pictures-eco
pictures-eco: runs/ack_slice_eco.png runs/beccles_ack_eco.png

runs/ack_slice_eco.png: $(ECO_SLICE)/8_final.def eco/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=400 \
	  PICTURE_CELLS='eco11_*' PICTURE_MARGIN=3 MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	  openroad -exit eco/picture_eco.tcl > $(ECO_SLICE)/logs/picture_eco.log 2>&1

runs/beccles_ack_eco.png: $(ECO_TOP)/8_final.def eco/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=800 \
	  PICTURE_CELLS='eco11_*' PICTURE_MARGIN=3 MACRO_LEFS="$(call ECO_VIEWS,$(TOP_MACRO_LEFS))" \
	  openroad -exit eco/picture_eco.tcl > $(ECO_TOP)/logs/picture_eco.log 2>&1

# The start check passes on a file its record names and fails on one whose checksum differs.
ci: eco-start-case
.PHONY: eco-start-case
eco-start-case:
	python3 eco/check_start.py tests/cases/eco_start/good.sha256
	$(call must_fail,eco_start_changed,python3 eco/check_start.py tests/cases/eco_start/changed.sha256)
