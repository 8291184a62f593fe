# FAULT SAMPLE
# A sample of each ATPG run's fault list is simulated on the routed netlists, one fault at a
# time in a copy of the netlists that cuts the faulted pin from its net. Chain flops are loaded and
# compared by name at each capture, and the chain test is shifted. Every DT and DS fault must fail
# and the others must not. SAMPLE_THREADS runs go at once, each on one simulator thread, six unless
# THREADS is given on the command line.
SAMPLE_THREADS ?= $(if $(filter command line,$(origin THREADS)),$(THREADS),6)
SAMPLE_SEED ?= 1
SAMPLE_SIZE ?= 500
FAULT_SAMPLE = python3 scripts/fault_sample.py --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)"
SAMPLE_TOP = $(FAULT_SAMPLE) --top beccles_ack --netlist $(TOP)/8_final.v --netlist $(SLICE_VIEWS)/ack_slice.v \
  --chains $(CHECKS)/views/beccles_ack.chains --macro-models --threads $(SAMPLE_THREADS) \
  --seed $(SAMPLE_SEED) --size $(SAMPLE_SIZE)

.PHONY: atpg-sample atpg-sample-wrapped atpg-sample-nowrap atpg-sample-small fault-sample-case

# The headline run is sampled; the run without a wrapper has its own target, outside the release
# run's time budget.
atpg-sample: atpg-sample-wrapped

atpg-sample-wrapped atpg-sample-nowrap: atpg-sample-%:
	$(SAMPLE_TOP) --patterns $(ATPG)/$*/patterns.txt --faults $(ATPG)/$*/faults.txt --stil $(ATPG)/$*/patterns.stil \
	  --work $(ATPG)/$*/sample --result $(ATPG)/$*/sample.txt; \
	  status=$$?; [ $$status -eq 0 ] || { [ $$status -eq 2 ] && echo "atpg-sample-$*: model faults listed in $(ATPG)/$*/sample.txt"; }

# EVERY FAULT OF THE SMALL DESIGN
# The run of atpg-cases gives the small design's files, and each of its faults is simulated. The
# runner exits with 2 where model faults are its only finding: they are counted and shown here, and
# the case fails on a DT or DS fault that does not fail, a bad good run, a crash or a time-out.
SAMPLE_SMALL_LOG = $(CHECKS)/cases/fault_small.txt

ci: atpg-sample-small

atpg-sample-small: atpg-cases
	mkdir -p $(CHECKS)/cases
	status=0; $(FAULT_SAMPLE) --top atpg_small --netlist $(ATPG_SMALL_NETLIST) \
	  --chains $(ATPG_CASE_SOURCES)/atpg_small.chains --patterns $(ATPG_CASES)/atpg/patterns.txt \
	  --faults $(ATPG_CASES)/atpg/faults.txt --stil $(ATPG_CASES)/atpg/patterns.stil --all --threads 4 \
	  --work $(ATPG_CASES)/atpg/sample --result $(ATPG_CASES)/atpg/sample.txt > $(SAMPLE_SMALL_LOG) 2>&1 || status=$$?; \
	grep -E "^(class|DT|DS|PT|UD|AU|ND|model faults:|PASS|FAIL) " $(SAMPLE_SMALL_LOG); \
	if [ $$status -ne 0 ] && [ $$status -ne 2 ]; then cat $(SAMPLE_SMALL_LOG); exit 1; fi

# CASES OF THE RUNNER
# A hand-made netlist whose net split has two loads, one of them blocked by a tie cell, so that its
# faults are redundant. The good files pass with every fault as classed. Forcing an input pin by
# name ties the whole net, which makes the blocked load's fault fail at the other load. A DT fault
# named with a pattern that does not detect it, and a flipped expected bit, must fail as well.
FAULT_CASE = tests/cases/fault_branch
FAULT_CASE_RUNS = $(BUILD)/fault_cases
FAULT_CASE_RUN = $(FAULT_SAMPLE) --top fault_branch --netlist $(FAULT_CASE)/branch.v --chains $(FAULT_CASE)/branch.chains \
  --stil $(FAULT_CASE)/patterns.stil --all --threads 2

ci: fault-sample-case

fault-sample-case:
	mkdir -p $(CHECKS)/cases
	$(FAULT_CASE_RUN) --patterns $(FAULT_CASE)/patterns.txt --faults $(FAULT_CASE)/faults.txt \
	  --work $(FAULT_CASE_RUNS)/good --result $(FAULT_CASE_RUNS)/good.txt > $(CHECKS)/cases/fault_branch_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/fault_branch_good.txt; exit 1; }
	grep -q "^PASS fault sample: 6 faults" $(CHECKS)/cases/fault_branch_good.txt \
	  || { cat $(CHECKS)/cases/fault_branch_good.txt; exit 1; }
	$(call must_fail,fault_branch_forced,$(FAULT_CASE_RUN) --patterns $(FAULT_CASE)/patterns.txt \
	  --faults $(FAULT_CASE)/faults.txt --force-pins --work $(FAULT_CASE_RUNS)/forced --result $(FAULT_CASE_RUNS)/forced.txt)
	$(call must_fail,fault_branch_missed,$(FAULT_CASE_RUN) --patterns $(FAULT_CASE)/patterns.txt \
	  --faults $(FAULT_CASE)/faults_missed.txt --work $(FAULT_CASE_RUNS)/missed --result $(FAULT_CASE_RUNS)/missed.txt)
	$(call must_fail,fault_branch_flipped,$(FAULT_CASE_RUN) --patterns $(FAULT_CASE)/patterns_flipped.txt \
	  --faults $(FAULT_CASE)/faults.txt --work $(FAULT_CASE_RUNS)/flipped --result $(FAULT_CASE_RUNS)/flipped.txt)
