# SIMULATION OF THE FINAL NETLISTS
# The top's routed netlist runs with the slices' routed netlists. Scan reads its chains from the
# definition that chains-top writes, so it follows any change of the scan ports, and takes its
# expected capture from the synthesized netlists, which keep the routed flops' names.
FINAL_SIM = $(CHECKS)/final_sim
FINAL_TOP_SYNTH ?= $(TOP)/1_synth.v
FINAL_SLICE_SYNTH ?= $(SLICE)/1_synth.v
SCAN_PATTERNS ?= 200
SCAN_SEED ?= 1
FINAL_SIM_OPTIONS = --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" $(if $(FINAL_BENCH_ROOT),--bench-root $(FINAL_BENCH_ROOT))
FINAL_MBIST = python3 scripts/final_mbist.py $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
  $(FINAL_SIM_OPTIONS)
FINAL_SCAN = python3 scripts/final_scan.py $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
  --chains $(CHECK_VIEWS)/beccles_ack.chains --reference $(FINAL_TOP_SYNTH) --slice-reference $(FINAL_SLICE_SYNTH) \
  $(FINAL_SIM_OPTIONS)

.PHONY: sim-final sim-final-mbist sim-final-scan sim-final-cases sim-final-mbist-case sim-final-scan-case \
  sim-final-chains-case

sim-final: sim-final-mbist sim-final-scan

sim-final-mbist: $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(FINAL_MBIST) --work $(FINAL_SIM)/mbist --result $(FINAL_SIM)/mbist.txt

sim-final-scan: chains-top $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(FINAL_SCAN) --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --work $(FINAL_SIM)/scan --result $(FINAL_SIM)/scan.txt

# FAULT CASES
# Each needs the final netlists, so CI leaves them out. A bench that expects a clean MBIST result
# from a stuck cell must fail on the macro's result, a flipped expected bit must fail the capture,
# and a flop left out of the chain definition must fail the shift, the load and the unload.
sim-final-cases: sim-final-mbist-case sim-final-scan-case

sim-final-mbist-case: $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(call must_fail,final_mbist_unexpected,$(FINAL_MBIST) --case tap_slice --case ahb_timer --expect-clean \
	  --work $(FINAL_SIM)/mbist_unexpected --result $(FINAL_SIM)/mbist_unexpected.txt)

sim-final-scan-case: chains-top $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(call must_fail,final_scan_flipped,$(FINAL_SCAN) --patterns 2 --flip-expected 5000 \
	  --work $(FINAL_SIM)/scan_flipped --result $(FINAL_SIM)/scan_flipped.txt)
	$(call must_fail,final_scan_dropped,$(FINAL_SCAN) --patterns 2 --drop 3 100 \
	  --work $(FINAL_SIM)/scan_dropped --result $(FINAL_SIM)/scan_dropped.txt)

# A definition that lists fewer flops than a chain's length stops the scan run before anything
# is simulated. It needs no build, so CI runs it.
ci: sim-final-chains-case

sim-final-chains-case:
	$(call must_fail,final_scan_short,python3 scripts/final_scan.py $(FINAL_TOP_NETLIST) \
	  --slice-netlist $(FINAL_SLICE_NETLIST) --chains tests/cases/final_scan_short.chains \
	  --reference $(FINAL_TOP_SYNTH) --slice-reference $(FINAL_SLICE_SYNTH) $(FINAL_SIM_OPTIONS) \
	  --work $(FINAL_SIM)/scan_short --result $(FINAL_SIM)/scan_short.txt)
