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

# CLOCK GATES ON SCAN_EN, UD REASONS AND SPARE CELLS
# A hand-written netlist whose scan flops all sit behind clock gates with SE on scan_en, beside a
# tied pin, an unused gate, a redundant gate and spare cells. The faults named below must take
# their classes, the patterns must replay with no mismatch and pass the fault simulation of every
# fault, and a second run and a run on one thread must write the same files. A flipped expected
# bit, the tied pin moved to an input, the spare cells renamed, a spare output that another pin
# uses and a spare flop in a chain must each fail.
ATPG_GATED = tests/cases/atpg_gated
ATPG_GATED_RUNS = $(ATPG_CASES)/gated
ATPG_GATED_RUN = $(ATPG_RUN) --top atpg_gated --tap $(ATPG_CASE_SOURCES)/atpg_small.tap
ATPG_GATED_EXPECT = --expect "u_cg1 ENA 0 DT" --expect "u_cg1 ENA 1 DT" --expect "u_cg0 SE 1 DT" \
  --expect "u_out0 B 0 UD:tied" --expect "u_unused A 1 UD:unobserved" --expect "u_abc C 1 UD:redundant_sat" \
  --expect "spare_0_nand2 A 1 UD:spare" --expect "spare_5_dff CLK 0 UD:spare" --expect "u_part/spare_3_dff D 1 UD:spare" \
  --expect "u_ckbuf_root Y 0 DS:clock_stops_chain" --expect "u_ckbuf_root Y 1 DS:clock_stops_chain" \
  --expect "u_ckbuf_dead Y 0 UD:unobserved" --expect "u_h1 SE 0 DS:scan_enable_flush"
ATPG_GATED_SPARE = --expect "extra_0_nand2 A 1 UD:spare" --expect "extra_5_dff CLK 0 UD:spare"
ATPG_GATED_REPLAY = $(STIL_REPLAY) --netlist $(ATPG_GATED)/gated.v --top atpg_gated --chains $(ATPG_GATED)/gated.chains
ATPG_GATED_FILES = patterns.stil patterns.txt faults.txt faults_all.txt

ci: atpg-gated-case

atpg-gated-case: $(ATPG_ENGINE)
	mkdir -p $(CHECKS)/cases $(ATPG_GATED_RUNS)
	$(ATPG_GATED_RUN) --netlist $(ATPG_GATED)/gated.v --chains $(ATPG_GATED)/gated.chains --out $(ATPG_GATED_RUNS)/run
	python3 atpg/check_case.py $(ATPG_GATED_RUNS)/run/faults_all.txt $(ATPG_GATED_EXPECT) --all-decided
	$(ATPG_GATED_RUN) --netlist $(ATPG_GATED)/gated.v --chains $(ATPG_GATED)/gated.chains --out $(ATPG_GATED_RUNS)/again
	$(ATPG_GATED_RUN) --netlist $(ATPG_GATED)/gated.v --chains $(ATPG_GATED)/gated.chains --threads 1 \
	  --out $(ATPG_GATED_RUNS)/one_thread
	for file in $(ATPG_GATED_FILES); do cmp $(ATPG_GATED_RUNS)/run/$$file $(ATPG_GATED_RUNS)/again/$$file \
	  && cmp $(ATPG_GATED_RUNS)/run/$$file $(ATPG_GATED_RUNS)/one_thread/$$file || exit 1; done
	$(ATPG_GATED_REPLAY) $(ATPG_GATED_RUNS)/run/patterns.stil --work $(ATPG_GATED_RUNS)/replay \
	  --result $(ATPG_GATED_RUNS)/replay.txt > $(CHECKS)/cases/atpg_gated_replay.txt 2>&1 \
	  || { cat $(CHECKS)/cases/atpg_gated_replay.txt; exit 1; }
	grep -E "^PASS STIL replay of atpg_gated: .* 0 mismatches" $(CHECKS)/cases/atpg_gated_replay.txt
	status=0; $(FAULT_SAMPLE) --top atpg_gated --netlist $(ATPG_GATED)/gated.v --chains $(ATPG_GATED)/gated.chains \
	  --patterns $(ATPG_GATED_RUNS)/run/patterns.txt --faults $(ATPG_GATED_RUNS)/run/faults.txt \
	  --stil $(ATPG_GATED_RUNS)/run/patterns.stil --all --threads 4 --work $(ATPG_GATED_RUNS)/sample \
	  --result $(ATPG_GATED_RUNS)/sample.txt > $(CHECKS)/cases/atpg_gated_sample.txt 2>&1 || status=$$?; \
	grep -E "^(class|DT|DS|PT|UD|AU|ND|spare:|model faults:|PASS|FAIL) " $(CHECKS)/cases/atpg_gated_sample.txt; \
	if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then cat $(CHECKS)/cases/atpg_gated_sample.txt; exit 1; fi
	python3 scripts/stil_edit.py $(ATPG_GATED_RUNS)/run/patterns.stil --out $(ATPG_GATED_RUNS)/flipped.stil --flip-expected 60
	$(call must_fail,atpg_gated_flipped,$(ATPG_GATED_REPLAY) $(ATPG_GATED_RUNS)/flipped.stil \
	  --work $(ATPG_GATED_RUNS)/flipped --result $(ATPG_GATED_RUNS)/flipped.txt)
	python3 atpg/rewire.py $(ATPG_GATED)/gated.v $(ATPG_GATED_RUNS)/untied.v u_out0 B 'd[1]'
	$(ATPG_GATED_RUN) --netlist $(ATPG_GATED_RUNS)/untied.v --chains $(ATPG_GATED)/gated.chains --no-stil \
	  --out $(ATPG_GATED_RUNS)/untied
	$(call must_fail,atpg_gated_untied,python3 atpg/check_case.py $(ATPG_GATED_RUNS)/untied/faults_all.txt \
	  $(ATPG_GATED_EXPECT))
	sed 's/spare_/extra_/g' $(ATPG_GATED)/gated.v > $(ATPG_GATED_RUNS)/renamed.v
	$(ATPG_GATED_RUN) --netlist $(ATPG_GATED_RUNS)/renamed.v --chains $(ATPG_GATED)/gated.chains --no-stil \
	  --out $(ATPG_GATED_RUNS)/renamed
	$(call must_fail,atpg_gated_renamed,python3 atpg/check_case.py $(ATPG_GATED_RUNS)/renamed/faults_all.txt \
	  $(ATPG_GATED_SPARE))
	python3 atpg/rewire.py $(ATPG_GATED)/gated.v $(ATPG_GATED_RUNS)/spare_used.v u_out0 B spare_qn
	$(call must_fail,atpg_gated_spare_used,$(ATPG_GATED_RUN) --netlist $(ATPG_GATED_RUNS)/spare_used.v \
	  --chains $(ATPG_GATED)/gated.chains --no-stil --out $(ATPG_GATED_RUNS)/spare_used)
	sed 's/flop 3 u_g2_1 SDFHx1_ASAP7_75t_R/flop 3 spare_5_dff DFFHQNx1_ASAP7_75t_R/' $(ATPG_GATED)/gated.chains \
	  > $(ATPG_GATED_RUNS)/spare_chain.chains
	$(call must_fail,atpg_gated_spare_chain,$(ATPG_GATED_RUN) --netlist $(ATPG_GATED)/gated.v \
	  --chains $(ATPG_GATED_RUNS)/spare_chain.chains --no-stil --out $(ATPG_GATED_RUNS)/spare_chain)
