include tools/ud.mk

# CONFIRMATION OF UNDETECTABLE FAULTS
# A sample of the faults that the ATPG classes UD, each proved undetectable over one capture frame
# by the equivalence checker on its cone of the flat netlist. UD_FAULTS names the fault list.
UD_FAULTS ?=
UD_TOP_NETLIST ?= $(TOP)/8_final.v
UD_SLICE_NETLIST ?= $(SLICE_VIEWS)/ack_slice.v
UD_WORK ?= $(BUILD)/atpg_ud
UD_COUNT ?= 60
UD_PROVED ?= 50
UD_SEED ?= 1
UD_JOBS ?= 3
UD_BUDGET ?= 600
UD_WALL ?= 3600
UD_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
UD_MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
UD_CONFIRM = python3 scripts/ud_confirm.py $(foreach lib,$(UD_CELL_LIBS),--lib $(lib)) --prover "$(PROVE_PAIR)"
UD_TOP_OPTIONS = --netlist $(UD_TOP_NETLIST) --netlist $(UD_SLICE_NETLIST) --top beccles_ack \
  $(foreach lib,$(UD_MACRO_LIBS),--macro-lib $(lib)) --clock clk --clock hclk --clock tck

.PHONY: atpg-ud atpg-ud-release atpg-ud-case atpg-ud-small-case

atpg-ud:
	test -n "$(UD_FAULTS)" || { echo "atpg-ud: set UD_FAULTS to the ATPG's faults.txt"; exit 1; }
	$(UD_CONFIRM) $(UD_FAULTS) $(UD_TOP_OPTIONS) --work $(UD_WORK) --count $(UD_COUNT) --seed $(UD_SEED) \
	  --jobs $(UD_JOBS) --budget $(UD_BUDGET) --wall $(UD_WALL) --proved $(UD_PROVED)

# Both access levels of the release run, each with a sample of its own
atpg-ud-release:
	$(MAKE) atpg-ud UD_FAULTS=$(ATPG)/wrapped/faults.txt UD_WORK=$(ATPG)/ud_wrapped
	$(MAKE) atpg-ud UD_FAULTS=$(ATPG)/nowrap/faults.txt UD_WORK=$(ATPG)/ud_nowrap

# The redundant faults of the small netlist must be confirmed. Testable faults given as UD must be
# caught with the points where they show, and so must a cone that lacks a point, a fault on an
# instance or pin that the netlist lacks, and a run out of time.
UD_CASE = tests/cases/ud_confirm
UD_CASE_OPTIONS = --netlist $(UD_CASE)/small.v --top ud_small --clock clk --jobs 2 --budget 120 \
  --liberty-cache $(CHECKS)/cases/ud_liberty.json

ci: atpg-ud-case

atpg-ud-case:
	mkdir -p $(CHECKS)/cases
	$(UD_CONFIRM) $(UD_CASE)/redundant.faults $(UD_CASE_OPTIONS) --work $(CHECKS)/cases/ud_redundant \
	  > $(CHECKS)/cases/ud_redundant.txt 2>&1 || { cat $(CHECKS)/cases/ud_redundant.txt; exit 1; }
	$(call must_fail,ud_testable,$(UD_CONFIRM) $(UD_CASE)/testable.faults $(UD_CASE_OPTIONS) \
	  --work $(CHECKS)/cases/ud_testable)
	$(call must_fail,ud_dropped,$(UD_CONFIRM) $(UD_CASE)/testable.faults $(UD_CASE_OPTIONS) --fault 11 \
	  --drop-point "output y" --work $(CHECKS)/cases/ud_dropped)
	$(call must_fail,ud_unknown,$(UD_CONFIRM) $(UD_CASE)/unknown.faults $(UD_CASE_OPTIONS) \
	  --work $(CHECKS)/cases/ud_unknown)
	$(call must_fail,ud_no_time,$(UD_CONFIRM) $(UD_CASE)/testable.faults $(UD_CASE_OPTIONS) --wall 1 \
	  --work $(CHECKS)/cases/ud_no_time)

# The ATPG's small design, synthesized by its own rule: its redundant fault must be confirmed, and
# the faults that only test_mode = 1 blocks must be caught, since the frame leaves test_mode free.
UD_SMALL_OPTIONS = --netlist $(ATPG_SMALL_NETLIST) --top atpg_small --clock clk --clock tck --jobs 2 --budget 120 \
  --liberty-cache $(CHECKS)/cases/ud_liberty.json

ci: atpg-ud-small-case

atpg-ud-small-case: $(ATPG_SMALL_NETLIST)
	mkdir -p $(CHECKS)/cases
	$(UD_CONFIRM) $(UD_CASE)/atpg_small_redundant.faults $(UD_SMALL_OPTIONS) --work $(CHECKS)/cases/ud_small_redundant \
	  > $(CHECKS)/cases/ud_small_redundant.txt 2>&1 || { cat $(CHECKS)/cases/ud_small_redundant.txt; exit 1; }
	$(call must_fail,ud_small_blocked,$(UD_CONFIRM) $(UD_CASE)/atpg_small_blocked.faults $(UD_SMALL_OPTIONS) \
	  --work $(CHECKS)/cases/ud_small_blocked)

# The faults of atpg-gated-case as its run classes them: the checker's draw takes only the
# redundant ones, the tied or unused ones are each confirmed by the graph search and the spare
# ones are counted. The same list with the tied or unused faults given as redundant_sat, as the
# checker's draw saw them before, must fail, and so must a detected fault given as tied.
UD_GATED_OPTIONS = --netlist $(ATPG_GATED)/gated.v --top atpg_gated --clock clk --clock tck --jobs 2 --budget 120 \
  --liberty-cache $(CHECKS)/cases/ud_liberty.json --count 4 --proved 2
UD_GATED_FAULTS = $(ATPG_GATED_RUNS)/run/faults.txt

ci: atpg-ud-gated-case

atpg-ud-gated-case: atpg-gated-case
	mkdir -p $(CHECKS)/cases
	$(UD_CONFIRM) $(UD_GATED_FAULTS) $(UD_GATED_OPTIONS) --work $(CHECKS)/cases/ud_gated \
	  > $(CHECKS)/cases/ud_gated.txt 2>&1 || { cat $(CHECKS)/cases/ud_gated.txt; exit 1; }
	grep -E "^read .* 2 of 2 redundant UD faults" $(CHECKS)/cases/ud_gated.txt
	grep -E "^tied or unused: 9 of 9 confirmed by the graph search .* spare cells: 6 cells, 24 UD faults" \
	  $(CHECKS)/cases/ud_gated.txt
	sed -E 's/ UD (.*) (tied|unobserved)$$/ UD \1 redundant_sat/' $(UD_GATED_FAULTS) > $(CHECKS)/cases/ud_gated_old.faults
	$(call must_fail,ud_gated_old,$(UD_CONFIRM) $(CHECKS)/cases/ud_gated_old.faults $(UD_GATED_OPTIONS) \
	  --work $(CHECKS)/cases/ud_gated_old)
	sed -E 's/^fault ([0-9]+) DT u_x01 A 0 [0-9]+ ([0-9]+) -$$/fault \1 UD u_x01 A 0 - \2 tied/' $(UD_GATED_FAULTS) \
	  > $(CHECKS)/cases/ud_gated_tied.faults
	$(call must_fail,ud_gated_tied,$(UD_CONFIRM) $(CHECKS)/cases/ud_gated_tied.faults $(UD_GATED_OPTIONS) \
	  --work $(CHECKS)/cases/ud_gated_tied)
