# TOP BACKEND
# Up to placement the top reads the slice's views with ideal clocks, as its own are. From the tree
# on it reads the hand-off views of the routed slice, whose arcs and insertion delay follow the
# slice's tree.
SLICE_VIEWS_USED = $(TOP_SLICE_VIEWS)/ack_slice_ss.lib $(TOP_SLICE_VIEWS)/ack_slice_ff.lib
TOP_MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
TOP_BACKEND_ENV = $(TOP_ENV) CORNERS="$(REPAIR_CORNERS)" \
  MACRO_LIBS="$(TOP_MEMORY_LIBS) $(TOP_SLICE_VIEWS)/ack_slice_ss.lib" \
  MACRO_LIBS_FF="$(TOP_MEMORY_LIBS) $(TOP_SLICE_VIEWS)/ack_slice_ff.lib"
TOP_BACKEND_FLOW = $(TOP_FLOW) $(SLICE_VIEWS_USED)
TOP_LEFS = $(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS),--lef $(lef))
TOP_GDS = $(CELL_GDS) $(TOP_SLICE_VIEWS)/ack_slice.gds
TOP_VIEWS = $(TOP)/views
SLICE_ARRIVALS = $(SLICE)/reports/8_final_clock_arrivals.tsv
TOP_STATIC_PORTS = clk hclk tck rst_n hresetn trst_n scan_en

.PHONY: slice-place-views cts-top groute-top route-top eco-top final-top gds-top handoff-top
slice-place-views: $(TOP)/slice_place/ack_slice.lef
cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/6_groute.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/8_eco.odb
final-top: $(TOP)/8_final.def
gds-top: $(TOP)/beccles_ack.gds
handoff-top: $(TOP_VIEWS)/beccles_ack.lef $(TOP)/beccles_ack.gds

# PLACED SLICE VIEWS
# For a top that starts while the slice is being routed, run with TOP_EARLY_SLICE=$(TOP)/slice_place.
# The views are written beside the top from the slice's placement as it stands, without remaking it.
$(TOP)/slice_place/ack_slice.lef:
	test -f $(SLICE)/4_place.odb
	mkdir -p $(TOP)/logs
	$(SLICE_ENV) CORNERS=SS VIEW_DB=4_place.odb VIEW_DIR=$(TOP)/slice_place $(LAYOUT) flow/abstract.tcl \
	  > $(TOP)/logs/0_slice_views.log 2>&1

# CLOCK REPORTS
# Each clock is reported on its own, and clk once more across the hierarchy, with every slice
# register at its own arrival in the slice plus that of the slice's clock pin.
define top_clock_reports
	for clock in clk hclk tck; do \
	  python3 flow/top_arrivals.py $(TOP)/reports/$(1)_clock_arrivals.tsv --clock-pins $(TOP)/reports/5_cts_clock_pins.txt \
	    --clock $$clock -o $(TOP)/reports/$(1)_arrivals_$$clock.tsv || exit 1; \
	  python3 scripts/clock_report.py $(TOP)/reports/$(1)_arrivals_$$clock.tsv --def $(2) $(TOP_LEFS) \
	    --static $(TOP_STATIC_PORTS) > $(TOP)/reports/$(1)_clock_$$clock.txt || exit 1; \
	done
	python3 flow/top_arrivals.py $(TOP)/reports/$(1)_clock_arrivals.tsv --clock-pins $(TOP)/reports/5_cts_clock_pins.txt \
	  --clock clk --block $(SLICE_ARRIVALS) --master ack_slice -o $(TOP)/reports/$(1)_arrivals_clk_hierarchy.tsv
	python3 scripts/clock_report.py $(TOP)/reports/$(1)_arrivals_clk_hierarchy.tsv > $(TOP)/reports/$(1)_clock_clk_hierarchy.txt
endef

# CLOCK TREE
$(TOP)/cts.stamp: $(TOP)/4_place.odb $(TOP_SLICE_VIEWS)/ack_slice.lef FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/top_cts.tcl flow/scan_order.tcl flow/scan_domains.tcl \
	  flow/top_exceptions.tcl flow/top_test_hold.tcl flow/clock_arrivals.tcl flow/top_arrivals.py $(SLICE_ARRIVALS)

$(TOP)/5_cts.odb: $(TOP)/cts.stamp
	$(TOP_BACKEND_ENV) $(LAYOUT) flow/top_cts.tcl > $(TOP)/logs/5_cts.log 2>&1
	$(TOP_BACKEND_ENV) $(LAYOUT) flow/top_test_hold.tcl > $(TOP)/logs/5_cts_test_hold.log 2>&1
	$(call top_clock_reports,5_cts,$(TOP)/5_cts.def)
	python3 scripts/cell_mix.py $(TOP)/5_cts.def $(TOP_LEFS) $(CELL_LIMITS) > $(TOP)/reports/5_cts_cells.txt

# ROUTING
$(TOP)/groute.stamp: $(TOP)/5_cts.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/top_route.tcl flow/top_exceptions.tcl

$(TOP)/6_groute.odb: $(TOP)/groute.stamp
	$(TOP_BACKEND_ENV) $(LAYOUT) flow/top_route.tcl > $(TOP)/logs/6_groute.log 2>&1
	python3 scripts/cell_mix.py $(TOP)/6_groute.def $(TOP_LEFS) $(CELL_LIMITS) > $(TOP)/reports/6_groute_cells.txt

$(TOP)/route.stamp: $(TOP)/6_groute.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/detailed_route.tcl

$(TOP)/7_route.odb: $(TOP)/route.stamp
	$(TOP_BACKEND_ENV) $(LAYOUT) flow/detailed_route.tcl > $(TOP)/logs/7_route.log 2>&1

$(TOP)/eco.stamp: $(TOP)/7_route.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/top_eco.tcl flow/top_exceptions.tcl

$(TOP)/8_eco.odb: $(TOP)/eco.stamp
	$(TOP_BACKEND_ENV) ECO_STEP=func $(LAYOUT) flow/top_eco.tcl > $(TOP)/logs/8_eco.log 2>&1
	$(TOP_BACKEND_ENV) ECO_STEP=test $(LAYOUT) flow/top_eco.tcl > $(TOP)/logs/8_eco_test.log 2>&1

# FINAL
$(TOP)/final.stamp: $(TOP)/8_eco.odb FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/final.tcl flow/clock_arrivals.tcl \
	  flow/top_arrivals.py $(SLICE_ARRIVALS)

$(TOP)/8_final.def: $(TOP)/final.stamp
	$(TOP_BACKEND_ENV) ROUTED_DB=8_eco.odb $(LAYOUT) flow/final.tcl > $(TOP)/logs/8_final.log 2>&1
	$(call top_clock_reports,8_final,$@)
	python3 scripts/cell_mix.py $@ $(TOP_LEFS) $(CELL_LIMITS) > $(TOP)/reports/8_final_cells.txt

$(TOP)/gds.stamp: $(TOP)/8_final.def FORCE
	@python3 scripts/stamp.py $@ $< flow/merge_gds.py $(TOP_GDS)

# The memories have no layout in the kit and stay empty cells, as sign-off takes them.
$(TOP)/beccles_ack.gds: $(TOP)/gds.stamp
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(TOP)/8_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd cell_gds="$(TOP_GDS)" \
	  -r flow/merge_gds.py > $(TOP)/logs/9_gds.log 2>&1

# HAND-OFF
# Abstract, a timing view per corner in a session of its own, netlist, parasitics for each corner
# (one extraction, as for the slice), constraints for each mode, and the checksums of the sources.
$(TOP)/handoff.stamp: $(TOP)/8_final.def FORCE
	@python3 scripts/stamp.py $@ $< $(TOP_BACKEND_FLOW) flow/abstract.tcl flow/mode_sdc.tcl

$(TOP_VIEWS)/beccles_ack.lef: $(TOP)/handoff.stamp $(TOP)/beccles_ack.gds
	mkdir -p $(TOP_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(TOP_ENV) CORNERS=$$corner MACRO_LIBS="$(TOP_MEMORY_LIBS) $(TOP_SLICE_VIEWS)/ack_slice_$$lower.lib" \
	    VIEW_DB=8_eco.odb VIEW_SPEF=$(TOP)/8_final.spef VIEW_DIR=$(TOP_VIEWS) \
	    $(LAYOUT) flow/abstract.tcl > $(TOP)/logs/9_views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  $(TOP_BACKEND_ENV) VIEW_MODE=$$mode VIEW_DB=8_eco.odb VIEW_SPEF=$(TOP)/8_final.spef VIEW_DIR=$(TOP_VIEWS) \
	    $(LAYOUT) flow/mode_sdc.tcl > $(TOP)/logs/9_sdc_$$mode.log 2>&1 || exit 1; \
	done
	sha256sum $(TOP)/8_eco.odb $(TOP)/8_final.def $(TOP)/8_final.v $(TOP)/8_final.spef $(TOP)/beccles_ack.gds \
	  > $(TOP_VIEWS)/sources.sha256
	cp $(TOP)/8_final.v $(TOP_VIEWS)/beccles_ack.v
	cp $(TOP)/8_final.spef $(TOP_VIEWS)/beccles_ack.spef
	for corner in ss tt ff; do cp $(TOP)/8_final.spef $(TOP_VIEWS)/beccles_ack_$$corner.spef; done
	git log -1 --format=%h -- $(TOP_CONSTRAINTS) flow/load.tcl flow/beccles_ack.tcl $(TOOL_SCRIPTS) flow/top_*.tcl \
	  flow/top_*.py flow/scan_*.tcl flow/spare_cells.tcl flow/global_place.tcl flow/place.tcl flow/clock_arrivals.tcl \
	  flow/detailed_route.tcl flow/final.tcl flow/abstract.tcl flow/mode_sdc.tcl flow/merge_gds.py > $(TOP_VIEWS)/commit

# PICTURES
# The placement, with every layer above M7 left out: slices, memories, the strip under the slices,
# the control strip beside the timer memory, the top's cells and the notch, under the supply straps
# up to M7. Cells are drawn from about 1,500 pixels across. The rails are left out too, since at
# one a row they would cover the cells.
.PHONY: pictures-top
pictures-top: runs/beccles_ack_route.png runs/beccles_ack_grid.png runs/beccles_ack_test.png

runs/beccles_ack_route.png: $(TOP)/8_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1600 \
	  PICTURE_HIDDEN="M1 V1 M2 V7 M8 V8 M9 V9 Pad" PICTURE_PLACEMENT=1 PICTURE_DENSITY=0 \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" openroad -exit flow/picture.tcl > $(TOP)/logs/picture_route.log 2>&1

# The supply grid from M7 to M9, with the bumps of the sign-off configuration (VDD and VSS squares
# in the two colours of the Pad and V9 layers)
runs/beccles_ack_test.png: $(TOP)/8_final.def flow/picture_test.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=600 MARK_SIZE=4 \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" openroad -exit flow/picture_test.tcl > $(TOP)/logs/picture_test.log 2>&1

runs/beccles_ack_grid.png: $(TOP)/8_final.def signoff/beccles_ack.toml flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=1000 \
	  PICTURE_HIDDEN="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6" PICTURE_PLACEMENT=1 PICTURE_DENSITY=0 \
	  PICTURE_BUMPS=signoff/beccles_ack.toml MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  openroad -exit flow/picture.tcl > $(TOP)/logs/picture_grid.log 2>&1
