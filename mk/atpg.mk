# STUCK-AT PATTERNS
# Test generation runs on the routed netlists, the top with its four slices flat, with the chain
# definition and TAP map that chains-top and tap-map write. One run drives the block's
# data pins from the tester (wrapped), the other leaves them unknown and masks the outputs, as a
# chip without a wrapper must (nowrap).
ATPG = $(BUILD)/atpg
ATPG_THREADS ?= 6
ATPG_ENGINE = $(ATPG)/engine
ATPG_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ATPG_MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeram7_2048x39 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ATPG_RUN = python3 atpg/run.py --engine $(ATPG_ENGINE) --threads $(ATPG_THREADS) \
  $(foreach lib,$(ATPG_CELL_LIBS) $(ATPG_MACRO_LIBS),--liberty $(lib))
ATPG_TOP_OPTIONS = --netlist $(SLICE_VIEWS)/ack_slice.v --netlist $(TOP)/8_final.v --top beccles_ack \
  --chains $(CHECKS)/views/beccles_ack.chains --tap $(CHECKS)/views/beccles_ack.tap \
  --def $(SLICE_VIEWS)/ack_slice.def:4 --def $(TOP)/8_final.def:1

.PHONY: atpg atpg-engine atpg-views atpg-wrapped atpg-nowrap atpg-gains atpg-cases

atpg-engine: $(ATPG_ENGINE)

$(ATPG_ENGINE): atpg/engine.cpp
	mkdir -p $(ATPG)
	g++ -O2 -std=c++17 -o $@ $< -lcadical -lpthread

atpg-views:
	$(MAKE) chains-top tap-map

atpg-wrapped: $(ATPG_ENGINE)
	$(ATPG_RUN) $(ATPG_TOP_OPTIONS) --mode wrapped --out $(ATPG)/wrapped

atpg-nowrap: $(ATPG_ENGINE)
	$(ATPG_RUN) $(ATPG_TOP_OPTIONS) --mode nowrap --out $(ATPG)/nowrap

# The whole job on databases that are already built. The two runs go side by side, each at
# ATPG_THREADS, and so do the replays (REPLAY_JOBS parts each), the fault sample (SAMPLE_THREADS
# runs) and the confirmation of UD faults, which starts when the first replay ends.
atpg:
	$(MAKE) atpg-views
	$(MAKE) -j2 atpg-wrapped atpg-nowrap
	$(MAKE) -k -j3 atpg-replay atpg-sample atpg-ud-release

# MODELLED DESIGN CHANGES
# Each run models one change at its cause and takes the faults that the wrapped run lost, so that
# the faults it detects are the change's gain; none of the changes is in the design. The points
# that a change adds lie deep, so a wide fan-out is searched through its nearest observed nodes
# rather than its shallowest.
ATPG_GAINS = observe-macro-inputs macro-bypass clock-gate-scan-enable tap-in-chain

atpg-gains: $(foreach option,search $(ATPG_GAINS) all,atpg-gain-$(option))
	python3 atpg/losses.py $(ATPG)/wrapped $(foreach option,search $(ATPG_GAINS) all,--change $(option)=$(ATPG)/gain_$(option)) \
	  --out $(ATPG)/losses.txt

# the search order alone, to part its effect from each change's
atpg-gain-search: $(ATPG_ENGINE)
	$(ATPG_RUN) $(ATPG_TOP_OPTIONS) --mode wrapped --no-stil --model-option nearest-observed \
	  --only-lost $(ATPG)/wrapped/faults.txt --out $(ATPG)/gain_search

atpg-gain-all: $(ATPG_ENGINE)
	$(ATPG_RUN) $(ATPG_TOP_OPTIONS) --mode wrapped --no-stil $(foreach option,$(ATPG_GAINS) nearest-observed,--model-option $(option)) \
	  --only-lost $(ATPG)/wrapped/faults.txt --out $(ATPG)/gain_all

$(foreach option,$(ATPG_GAINS),atpg-gain-$(option)): atpg-gain-%: $(ATPG_ENGINE)
	$(ATPG_RUN) $(ATPG_TOP_OPTIONS) --mode wrapped --no-stil --model-option $* --model-option nearest-observed \
	  --only-lost $(ATPG)/wrapped/faults.txt --out $(ATPG)/gain_$*

# CASES ON THE SMALL DESIGN
# A redundant fault is UD with its proof, a fault blocked only by test_mode = 1 stays AU, and every
# fault of the small design is detected or proved untestable, but for the lockup latch held opaque by
# its clock, whose unknown value a simulation from X cannot show. Each check is seen failing on a copy
# of the netlist with one pin moved so that the fault becomes testable.
ATPG_SMALL_RUN = $(ATPG_RUN) --netlist $(ATPG_SMALL_NETLIST) --top atpg_small \
  --chains $(ATPG_CASE_SOURCES)/atpg_small.chains --tap $(ATPG_CASE_SOURCES)/atpg_small.tap
ATPG_REDUNDANT = --expect "u_redundant_abc C 0 UD:redundant_sat" --expect "u_redundant_abc C 1 UD:redundant_sat"
ATPG_BLOCKED = --expect "u_functional_and A 1 AU" --expect "u_functional_xor A 0 AU"

ci: atpg-cases

atpg-cases: $(ATPG_ENGINE) $(ATPG_SMALL_NETLIST)
	$(ATPG_SMALL_RUN) --out $(ATPG_CASES)/atpg
	python3 atpg/check_case.py $(ATPG_CASES)/atpg/faults_all.txt $(ATPG_REDUNDANT) $(ATPG_BLOCKED) --all-decided \
	  --allow "u_lockup_a CLK 1"
	python3 atpg/rewire.py $(ATPG_SMALL_NETLIST) $(ATPG_CASES)/redundant_broken.v u_redundant_abc A 'data_in[1]'
	$(ATPG_RUN) --netlist $(ATPG_CASES)/redundant_broken.v --top atpg_small --no-stil \
	  --chains $(ATPG_CASE_SOURCES)/atpg_small.chains --tap $(ATPG_CASE_SOURCES)/atpg_small.tap \
	  --out $(ATPG_CASES)/atpg_redundant_broken
	$(call must_fail,atpg_redundant_broken,python3 atpg/check_case.py \
	  $(ATPG_CASES)/atpg_redundant_broken/faults_all.txt $(ATPG_REDUNDANT))
	python3 atpg/rewire.py $(ATPG_SMALL_NETLIST) $(ATPG_CASES)/blocked_broken.v u_functional_and B 'data_in[2]'
	$(ATPG_RUN) --netlist $(ATPG_CASES)/blocked_broken.v --top atpg_small --no-stil \
	  --chains $(ATPG_CASE_SOURCES)/atpg_small.chains --tap $(ATPG_CASE_SOURCES)/atpg_small.tap \
	  --out $(ATPG_CASES)/atpg_blocked_broken
	$(call must_fail,atpg_blocked_broken,python3 atpg/check_case.py \
	  $(ATPG_CASES)/atpg_blocked_broken/faults_all.txt $(ATPG_BLOCKED))
