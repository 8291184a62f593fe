# SMALL DESIGN OF THE ATPG CASES
# The design keeps its instantiated cells and register names, so that its hand-written chain
# definition holds for the synthesized netlist.
ATPG_CASES = $(BUILD)/atpg_cases
ATPG_CASE_SOURCES = tests/cases/atpg
ATPG_SMALL = $(ATPG_CASES)/small
ATPG_SMALL_NETLIST = $(ATPG_SMALL)/atpg_small.v
ATPG_SMALL_RTL = $(ATPG_CASE_SOURCES)/small.sv rtl/top/ack_tap.sv rtl/common/sync2.sv rtl/common/reset_sync.sv
ATPG_SMALL_SDC = $(ATPG_CASE_SOURCES)/small.sdc
ATPG_SMALL_ENV = DESIGN_TOP=atpg_small SDC_FILE=$(ATPG_SMALL_SDC) RTL_FILES="$(ATPG_SMALL_RTL)" BLACK_BOXES="" \
  MACRO_LIBS="" SYNTH_OUT=$(ATPG_SMALL)/synth SYNTH_EFFORT=high DONT_USE="$(DONT_USE)" THREADS=1 \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: atpg-small

atpg-small: $(ATPG_SMALL_NETLIST)

$(ATPG_SMALL)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ $(ATPG_SMALL_RTL) $(ATPG_SMALL_SDC) $(TOOL_SCRIPTS) "=$(DONT_USE)"

$(ATPG_SMALL_NETLIST): $(ATPG_SMALL)/synth.stamp
	mkdir -p $(ATPG_SMALL)/logs
	$(ATPG_SMALL_ENV) $(SYNTHESIZE) > $(ATPG_SMALL)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ATPG_SMALL)/logs/1_synth.log; exit 1; }
	cp $(ATPG_SMALL)/synth/synth.v $@

# STIL REPLAY
# A pattern file runs on the netlists from power-up, every pin driven from the file, the TAP setup
# and chain test included. The top's file is split into REPLAY_JOBS parts, each from power-up.
# make atpg runs both replays beside the fault sample's six runs, four parts each, so that the
# three take 14 threads together and the sample keeps its cores.
REPLAY_JOBS ?= 4
STIL_REPLAY = python3 scripts/stil_replay.py --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" \
  --threads 1
REPLAY_TOP = $(STIL_REPLAY) --netlist $(SLICE_VIEWS)/ack_slice.v --netlist $(TOP)/8_final.v \
  --top beccles_ack --chains $(CHECKS)/views/beccles_ack.chains --jobs $(REPLAY_JOBS)

.PHONY: atpg-replay atpg-replay-wrapped atpg-replay-nowrap atpg-replay-small atpg-replay-cases

atpg-replay: atpg-replay-wrapped atpg-replay-nowrap

atpg-replay-wrapped atpg-replay-nowrap: atpg-replay-%:
	$(REPLAY_TOP) $(ATPG)/$*/patterns.stil --work $(ATPG)/$*/replay --result $(ATPG)/$*/replay.txt

# The small design's patterns from the ATPG run of atpg-cases, in two parts
ci: atpg-replay-small

atpg-replay-small: atpg-cases $(ATPG_SMALL_NETLIST)
	$(SMALL_REPLAY) $(ATPG_CASES)/atpg/patterns.stil --jobs 2 --work $(ATPG_CASES)/atpg/replay \
	  --result $(ATPG_CASES)/atpg/replay.txt

# CASES OF THE REPLAY
# The model file of small_patterns.py passes whole and in three parts. One flipped expected bit, a
# setup that loads IDCODE instead of SCAN_MODE, a scan parameter one character short, a statement
# outside the subset and an undefined waveform character must each fail. REPLAY_GOOD can name the
# ATPG's file of the small design instead.
REPLAY_CASES = $(ATPG_CASES)/replay
REPLAY_GOOD ?= $(REPLAY_CASES)/model.stil
SMALL_REPLAY = $(STIL_REPLAY) --netlist $(ATPG_SMALL_NETLIST) --top atpg_small \
  --chains $(ATPG_CASE_SOURCES)/atpg_small.chains

ci: atpg-replay-cases

$(REPLAY_CASES)/model.stil: $(ATPG_CASE_SOURCES)/small_patterns.py $(ATPG_CASE_SOURCES)/atpg_small.chains
	python3 $< --chains $(ATPG_CASE_SOURCES)/atpg_small.chains --patterns 3 --seed 1 --out $@

atpg-replay-cases: $(ATPG_SMALL_NETLIST) $(REPLAY_CASES)/model.stil
	mkdir -p $(CHECKS)/cases
	$(SMALL_REPLAY) $(REPLAY_GOOD) --work $(REPLAY_CASES)/good --result $(REPLAY_CASES)/good.txt \
	  > $(CHECKS)/cases/atpg_replay_good.txt 2>&1 || { cat $(CHECKS)/cases/atpg_replay_good.txt; exit 1; }
	$(SMALL_REPLAY) $(REPLAY_GOOD) --jobs 3 --work $(REPLAY_CASES)/good_parts --result $(REPLAY_CASES)/good_parts.txt \
	  > $(CHECKS)/cases/atpg_replay_parts.txt 2>&1 || { cat $(CHECKS)/cases/atpg_replay_parts.txt; exit 1; }
	python3 scripts/stil_edit.py $(REPLAY_GOOD) --out $(REPLAY_CASES)/flipped.stil --flip-expected 40
	$(call must_fail,atpg_replay_flipped,$(SMALL_REPLAY) $(REPLAY_CASES)/flipped.stil \
	  --work $(REPLAY_CASES)/flipped --result $(REPLAY_CASES)/flipped.txt)
	python3 scripts/stil_edit.py $(REPLAY_GOOD) --out $(REPLAY_CASES)/instruction.stil --instruction 0x1 \
	  --tap $(ATPG_CASE_SOURCES)/atpg_small.tap
	$(call must_fail,atpg_replay_instruction,$(SMALL_REPLAY) $(REPLAY_CASES)/instruction.stil \
	  --work $(REPLAY_CASES)/instruction --result $(REPLAY_CASES)/instruction.txt)
	sed '0,/"scan_in\[1\]" = [01]/s//"scan_in[1]" = /' $(REPLAY_GOOD) > $(REPLAY_CASES)/short.stil
	$(call must_fail,atpg_stil_short,python3 scripts/stil_read.py $(REPLAY_CASES)/short.stil)
	sed 's/Shift {/Loop 2 {/' $(REPLAY_GOOD) > $(REPLAY_CASES)/loop.stil
	$(call must_fail,atpg_stil_loop,python3 scripts/stil_read.py $(REPLAY_CASES)/loop.stil)
	sed '0,/"scan_out\[0\]" = X/s//"scan_out[0]" = Q/' $(REPLAY_GOOD) > $(REPLAY_CASES)/character.stil
	$(call must_fail,atpg_stil_character,python3 scripts/stil_read.py $(REPLAY_CASES)/character.stil)
