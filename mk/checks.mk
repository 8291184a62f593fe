include tools/sim.mk

# This file is read before the Makefile's own rules, which keep the default goal.
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

# The checks share helpers by import, which would leave a bytecode cache in scripts/.
export PYTHONDONTWRITEBYTECODE = 1

# SCAN SHIFT AND RESET CHECKS
# Both run on each level after its clock tree by default, where the chains take their final
# order. Set SCAN_SLICE_NETLIST and SCAN_TOP_NETLIST to a later DEF or Verilog netlist, with the
# chain files that match, to check the final netlists.
CHECKS ?= $(BUILD)/checks
SLICE_CONFIG ?= signoff/ack_slice.toml
TOP_CONFIG ?= signoff/beccles_ack.toml
SCAN_SLICE_NETLIST ?= $(SLICE)/5_cts.def
SCAN_SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP)/5_cts.def
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SLICE_CHECK_OPTIONS = --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" --layout "$(LAYOUT)" \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef))
TOP_CHECK_OPTIONS = --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" --layout "$(LAYOUT)" \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS),--lef $(lef))
SCAN_CASES = scan_swap scan_drop

.PHONY: scan-slice scan-top scan-case xcheck-slice xcheck-top xcheck-case checks-sim power-split

# TEST POINTS ON THE RTL
# Each bench's scan run again, under a wrapper that probes the row stores, the top memories and
# the slice's clock gates, which the sign-off benches may not reach.
.PHONY: test-points test-points-slice test-points-top
test-points: test-points-slice test-points-top

test-points-slice:
	python3 scripts/test_points.py ack_slice --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" \
	  --work $(CHECKS)/test_points/ack_slice

test-points-top:
	python3 scripts/test_points.py beccles_ack --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" \
	  --work $(CHECKS)/test_points/beccles_ack

# SYNCHRONIZER MODEL
# The top bench's STATUS polling case with each two-flop synchronizer replaced by a model whose
# first stages take a changed input one edge late at random, which zero-delay simulation never does.
.PHONY: sync-model
sync-model:
	python3 scripts/sync_model_run.py --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" \
	  --work $(CHECKS)/sync_model

checks-sim: scan-slice scan-top scan-case xcheck-slice xcheck-top xcheck-case

scan-slice:
	python3 scripts/scan_shift.py $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SLICE_CHECK_OPTIONS) \
	  --work $(CHECKS)/scan/ack_slice

scan-top:
	python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS) $(TOP_CHECK_OPTIONS) \
	  --work $(CHECKS)/scan/beccles_ack

# Each fault case must fail, and its report must name the chain and flops that the edit broke.
scan-case:
	mkdir -p $(CHECKS)/scan
	for case in $(SCAN_CASES); do \
	  if python3 scripts/scan_shift.py $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SLICE_CHECK_OPTIONS) \
	      --edit tests/cases/$$case.txt --work $(CHECKS)/scan/$$case > $(CHECKS)/scan/$$case.txt 2>&1; then \
	    echo "$$case: not caught"; exit 1; \
	  fi; \
	  while IFS= read -r line; do grep -qF "$$line" $(CHECKS)/scan/$$case.txt \
	    || { echo "$$case: no '$$line' in $(CHECKS)/scan/$$case.txt"; exit 1; }; done < tests/cases/$$case.expected; \
	  echo "$$case: caught"; \
	done

xcheck-slice:
	python3 scripts/xcheck.py ack_slice $(SLICE_CHECK_OPTIONS) --work $(CHECKS)/xcheck/ack_slice_rtl
	python3 scripts/xcheck.py ack_slice --netlist $(SCAN_SLICE_NETLIST) $(SLICE_CHECK_OPTIONS) \
	  --work $(CHECKS)/xcheck/ack_slice_netlist

xcheck-top:
	python3 scripts/xcheck.py beccles_ack $(TOP_CHECK_OPTIONS) --work $(CHECKS)/xcheck/beccles_ack_rtl
	python3 scripts/xcheck.py beccles_ack --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  $(TOP_CHECK_OPTIONS) --work $(CHECKS)/xcheck/beccles_ack_netlist

xcheck-case:
	mkdir -p $(CHECKS)/xcheck
	if python3 scripts/xcheck.py ack_slice --patch tests/cases/xcheck_no_reset.patch $(SLICE_CHECK_OPTIONS) \
	    --work $(CHECKS)/xcheck/no_reset > $(CHECKS)/xcheck/no_reset.txt 2>&1; then \
	  echo "xcheck_no_reset: not caught"; exit 1; \
	fi
	grep -q "XCHECK UNKNOWN op_ready" $(CHECKS)/xcheck/no_reset.txt \
	  || { echo "xcheck_no_reset: op_ready not reported"; exit 1; }
	@echo "xcheck_no_reset: caught"

# LOGIC POWER OF THE WORKLOAD AND MBIST
# The larger of the two is the activity for the supply drop analysis of both levels.
POWER_TOP_DEF ?= $(TOP)/4_place.def
POWER_SLICE_DEF ?= $(SLICE)/4_place.def

power-split:
	python3 scripts/power_split.py $(POWER_TOP_DEF) $(POWER_SLICE_DEF) $(TOP_CHECK_OPTIONS) \
	  --lib $(SLICE)/ack_slice_ss.lib --work $(CHECKS)/power

# CHECKS OF THE FINAL LAYOUTS
# Each reads the routed level as the slice and the top hand it off, the slice from its published
# views, which the top was built with. Reports and the chain definitions go under $(CHECKS), never
# into the levels' own folders.
#
# With FINAL_INPUTS set, every input is read from a copy taken by final-inputs, so that a rebuild
# during the checks cannot mix two layouts.
ifdef FINAL_INPUTS
FINAL_SLICE_DIR = $(FINAL_INPUTS)
FINAL_TOP_DIR = $(FINAL_INPUTS)
FINAL_SLICE_STITCHED = $(FINAL_INPUTS)/ack_slice_scan_chains.txt
else
FINAL_SLICE_DIR = $(SLICE_VIEWS)
FINAL_TOP_DIR = $(TOP)
FINAL_SLICE_STITCHED = $(SLICE)/scan_chains.txt
endif
FINAL_SLICE_DEF = $(FINAL_SLICE_DIR)/ack_slice.def
FINAL_SLICE_NETLIST = $(FINAL_SLICE_DIR)/ack_slice.v
FINAL_SLICE_SPEF = $(FINAL_SLICE_DIR)/ack_slice.spef
FINAL_SLICE_LEF = $(FINAL_SLICE_DIR)/ack_slice.lef
FINAL_SLICE_LIB = $(FINAL_SLICE_DIR)/ack_slice_ss.lib
FINAL_TOP_DEF = $(FINAL_TOP_DIR)/8_final.def
FINAL_TOP_NETLIST = $(FINAL_TOP_DIR)/8_final.v
FINAL_TOP_SPEF = $(FINAL_TOP_DIR)/8_final.spef
FINAL_TOP_STITCHED = $(FINAL_TOP_DIR)/scan_chains.txt
CHECK_VIEWS = $(CHECKS)/views
SLICE_CHAIN_LIST = $(CHECKS)/scan/ack_slice_final_chains.txt
TOP_CHAIN_LIST = $(CHECKS)/scan/beccles_ack_final_chains.txt
SLICE_FINAL_LEFS = $(foreach lef,$(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef))
TOP_FINAL_LEFS = $(foreach lef,$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FINAL_SLICE_LEF),--lef $(lef))
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

final-inputs:
	test -n "$(FINAL_INPUTS)"
	mkdir -p $(FINAL_INPUTS)
	cp -p $(foreach name,v def spef lef,$(SLICE_VIEWS)/ack_slice.$(name)) $(SLICE_VIEWS)/ack_slice_ss.lib $(FINAL_INPUTS)
	cp -p $(SLICE)/scan_chains.txt $(FINAL_INPUTS)/ack_slice_scan_chains.txt
	if [ -f $(SLICE_VIEWS)/commit ]; then cp -p $(SLICE_VIEWS)/commit $(FINAL_INPUTS)/ack_slice_commit; fi
	git rev-parse --short HEAD > $(FINAL_INPUTS)/commit
	cp -p $(foreach name,v def spef,$(TOP)/8_final.$(name)) $(TOP)/scan_chains.txt $(FINAL_INPUTS)

.PHONY: final-inputs final-checks final-checks-slice final-checks-top chains-slice chains-top scan-final-slice scan-final-top \
  xcheck-final-slice xcheck-final-top cells-final-slice cells-final-top scan-wire-slice scan-wire-top \
  floorplan-final-slice floorplan-final-top flat-timing power-final power-slice-case checks-cases flat-timing-case chains-case \
  scan-wire-case cell-mix-case power-split-case ir-top ir-case ir-flat ir-flat-case bumps-top bumps-check bumps-case ir-map \
  spares-slice spares-top spares-case

FINAL_CHECKS_SLICE = chains-slice scan-final-slice xcheck-final-slice cells-final-slice scan-wire-slice \
  floorplan-final-slice spares-slice
FINAL_CHECKS_TOP = chains-top scan-final-top xcheck-final-top cells-final-top scan-wire-top floorplan-final-top \
  flat-timing power-final bumps-check ir-top ir-flat spares-top
FINAL_CHECKS = $(FINAL_CHECKS_SLICE) $(FINAL_CHECKS_TOP)

final-checks: final-checks-slice final-checks-top
final-checks-slice: $(FINAL_CHECKS_SLICE)
final-checks-top: $(FINAL_CHECKS_TOP)

# Scan chains as routed, with their hand-off definitions
chains-slice:
	mkdir -p $(CHECK_VIEWS) $(CHECKS)/scan
	python3 scripts/scan_chains.py $(FINAL_SLICE_DEF) --level ack_slice --settings flow/ack_slice.tcl \
	  --stitched $(FINAL_SLICE_STITCHED) --definition $(CHECK_VIEWS)/ack_slice.chains --list $(SLICE_CHAIN_LIST)

chains-top: chains-slice
	python3 scripts/scan_chains.py $(FINAL_TOP_DEF) --level beccles_ack --settings flow/beccles_ack.tcl \
	  --stitched $(FINAL_TOP_STITCHED) --slice-definition $(CHECK_VIEWS)/ack_slice.chains \
	  --definition $(CHECK_VIEWS)/beccles_ack.chains --list $(TOP_CHAIN_LIST)

# TAP instruction map, written from the RTL beside the chain definitions and held to the interface
# document's table
.PHONY: tap-map tap-map-case
final-checks-top: tap-map

tap-map:
	python3 scripts/tap_map.py rtl/top/ack_tap.sv --out $(CHECK_VIEWS)/beccles_ack.tap --doc doc/interface.rst

# HAND-OFF VIEWS AGAINST SIGN-OFF
# Each level's views must come from the layout, GDS and netlist that its last whole sign-off run
# read: the checksums that the hand-off recorded of its sources against the run's own, and the
# hand-off netlist against the one that sign-off wrote from the layout.
SLICE_SIGNOFF_RUN ?= $(BUILD)/signoff/ack_slice
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/beccles_ack
HANDOFF_COMPARE = python3 scripts/handoff_compare.py
.PHONY: handoff-compare handoff-compare-slice handoff-compare-top handoff-compare-case
final-checks-slice: handoff-compare-slice
final-checks-top: handoff-compare-top

handoff-compare: handoff-compare-slice handoff-compare-top

handoff-compare-slice:
	$(HANDOFF_COMPARE) --config $(SLICE_CONFIG) --run $(SLICE_SIGNOFF_RUN) --sources $(SLICE_VIEWS)/sources.sha256 \
	  $(foreach name,ack_slice.def ack_slice.gds ack_slice.v,--view $(SLICE_VIEWS)/$(name)) \
	  $(foreach corner,ss tt ff,--view $(SLICE_VIEWS)/ack_slice_$(corner).spef --require $(SLICE_VIEWS)/ack_slice_$(corner).lib) \
	  $(foreach mode,$(MODES),--require $(SLICE_VIEWS)/ack_slice_$(mode).sdc) --require $(SLICE_VIEWS)/ack_slice.lef

handoff-compare-top:
	$(HANDOFF_COMPARE) --config $(TOP_CONFIG) --run $(TOP_SIGNOFF_RUN) --sources $(FINAL_TOP_DIR)/views/sources.sha256 \
	  --view $(FINAL_TOP_DIR)/8_final.def --view $(FINAL_TOP_DIR)/beccles_ack.gds --view $(FINAL_TOP_DIR)/views/beccles_ack.v \
	  $(foreach corner,ss tt ff,--view $(FINAL_TOP_DIR)/views/beccles_ack_$(corner).spef --require $(FINAL_TOP_DIR)/views/beccles_ack_$(corner).lib) \
	  $(foreach mode,$(MODES),--require $(FINAL_TOP_DIR)/views/beccles_ack_$(mode).sdc) --require $(FINAL_TOP_DIR)/views/beccles_ack.lef

# Shift through every chain as traced, on the final netlists
scan-final-slice: chains-slice
	python3 scripts/scan_shift.py $(FINAL_SLICE_NETLIST) $(SLICE_CHAIN_LIST) $(SLICE_CHECK_OPTIONS) \
	  --work $(CHECKS)/scan/ack_slice_final

scan-final-top: chains-top
	python3 scripts/scan_shift.py $(FINAL_TOP_NETLIST) $(TOP_CHAIN_LIST) \
	  --slice-netlist $(FINAL_SLICE_NETLIST) --slice-chains $(SLICE_CHAIN_LIST) $(TOP_CHECK_OPTIONS) \
	  --work $(CHECKS)/scan/beccles_ack_final

xcheck-final-slice:
	python3 scripts/xcheck.py ack_slice --netlist $(FINAL_SLICE_NETLIST) $(SLICE_CHECK_OPTIONS) \
	  --work $(CHECKS)/xcheck/ack_slice_final

xcheck-final-top:
	python3 scripts/xcheck.py beccles_ack --netlist $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
	  $(TOP_CHECK_OPTIONS) --work $(CHECKS)/xcheck/beccles_ack_final

cells-final-slice:
	python3 scripts/cell_mix.py $(FINAL_SLICE_DEF) $(SLICE_FINAL_LEFS) $(CELL_LIMITS)

cells-final-top:
	python3 scripts/cell_mix.py $(FINAL_TOP_DEF) $(TOP_FINAL_LEFS) $(CELL_LIMITS)

scan-wire-slice:
	python3 scripts/scan_wire.py $(FINAL_SLICE_DEF) --level ack_slice $(SLICE_FINAL_LEFS)

scan-wire-top:
	python3 scripts/scan_wire.py $(FINAL_TOP_DEF) --level beccles_ack --scan-out-gate AND2x2_ASAP7_75t_R \
	  --block-master ack_slice --block-def $(FINAL_SLICE_DEF) $(TOP_FINAL_LEFS) \
	  $(foreach lef,$(SLICE_MACRO_LEFS),--lef $(lef))

floorplan-final-slice:
	python3 scripts/check_floorplan.py $(FINAL_SLICE_DEF) --routed --settings flow/ack_slice.tcl \
	  --limits signoff/ack_slice.limits.toml $(SLICE_FINAL_LEFS)

floorplan-final-top:
	python3 scripts/check_floorplan.py $(FINAL_TOP_DEF) --routed --settings flow/beccles_ack.tcl \
	  --limits signoff/beccles_ack.limits.toml $(TOP_FINAL_LEFS)

# Spare cell groups: complete, tied off, out of the chains and within reach of every cell. The slice
# is read from its own final layout, of which the published views hold a copy.
SPARES_SLICE_DEF = $(if $(FINAL_INPUTS),$(FINAL_SLICE_DEF),$(SLICE)/8_final.def)

spares-slice:
	python3 scripts/check_spares.py $(SPARES_SLICE_DEF) --settings flow/ack_slice.tcl $(SLICE_FINAL_LEFS)

spares-top:
	python3 scripts/check_spares.py $(FINAL_TOP_DEF) --settings flow/beccles_ack.tcl $(TOP_FINAL_LEFS)

# Both levels' netlists and parasitics in one timing session for each mode and corner
flat-timing:
	python3 scripts/flat_timing.py --top beccles_ack --netlist $(FINAL_SLICE_NETLIST) --netlist $(FINAL_TOP_NETLIST) \
	  --top-spef $(FINAL_TOP_SPEF) --block-spef $(FINAL_SLICE_SPEF) $(foreach index,0 1 2 3,--block u_slice$(index)) \
	  $(foreach lib,$(FLAT_MACRO_LIBS),--lib $(lib)) $(foreach mode,$(MODES),--mode $(mode)=sdc/beccles_ack/$(mode).sdc) \
	  --platform $(PLATFORM_DIR) --layout "$(LAYOUT)" --work $(CHECKS)/flat

# The larger logic power of the workload and MBIST must be the run that sign-off takes for the drop
POWER_FINAL = python3 scripts/power_split.py $(FINAL_TOP_DEF) $(FINAL_SLICE_DEF) --top-spef $(FINAL_TOP_SPEF) \
  --slice-spef $(FINAL_SLICE_SPEF) --config $(TOP_CONFIG) --platform $(PLATFORM_DIR) \
  --simulator "$(SIMULATE)" --layout "$(LAYOUT)" --lef $(TECH_LEF) $(TOP_FINAL_LEFS) \
  $(foreach lef,$(SLICE_MACRO_LEFS),--lef $(lef)) --lib $(FINAL_SLICE_LIB)

power-final:
	$(POWER_FINAL) --slice-config $(SLICE_CONFIG) --work $(CHECKS)/power_final

# A slice signed off at its MBIST run draws less than a slice in the top's workload and must fail.
# It needs both final levels, so CI leaves it out.
power-slice-case:
	$(call must_fail,power_slice_mbist,$(POWER_FINAL) --slice-config tests/cases/power_slice_mbist.toml \
	  --work $(CHECKS)/power_slice_mbist)

# THE SLICES' POWER AT THE TOP
# Sign-off charges a hardened block its own run's power, in which each register file counts its
# Liberty power as well as the stated figure. The top is given the slice's power at the stated
# figure alone: its cells from the slice's whole sign-off run, whose run power-split shows to be the
# worse case, and its register files at their stated power. slice-power reads power-final's
# decision, so it runs after it, and fails where the committed figure is below the current run's.
.PHONY: slice-power slice-power-write slice-power-case
final-checks-top: slice-power
SLICE_POWER = python3 scripts/slice_power.py --run $(SLICE_SIGNOFF_RUN) --slice-config $(SLICE_CONFIG) \
  --decision $(CHECKS)/power_final/decision.json $(foreach corner,ss tt ff,--lib $(SLICE_VIEWS)/ack_slice_$(corner).lib) \
  --views $(SLICE_VIEWS) --config $(TOP_CONFIG)

slice-power:
	$(SLICE_POWER)

slice-power-write:
	$(SLICE_POWER) --write

# SUPPLY DROP OF THE TOP'S OWN CELLS
# Sign-off draws each slice's whole current from one node at its centre, so its worst node is a
# slice. This reads the same run's node voltages and judges the top's own cells and memories alone.
IR_RUN ?= $(TOP_SIGNOFF_RUN)
IR_SHARE = python3 scripts/ir_share.py --limits signoff/beccles_ack.limits.toml --supply 0.7 \
  --block-master ack_slice --memory-master 'fakeram7_*'

ir-top:
	$(IR_SHARE) $(IR_RUN)/ir --def $(FINAL_TOP_DEF)

# Picture of one net's drop in the same run, with the bumps of that net in white
IR_MAP_NET ?= VDD
ir-map:
	python3 scripts/ir_map.py $(IR_RUN)/ir/$(IR_MAP_NET).voltage.csv --def $(FINAL_TOP_DEF) --net $(IR_MAP_NET) \
	  $(if $(filter VSS,$(IR_MAP_NET)),--ground) --bumps $(BUMP_MAP) \
	  $(foreach lef,$(TOP_MACRO_LEFS) $(FINAL_SLICE_LEF),--lef $(lef)) --out runs/beccles_ack_ir_$(IR_MAP_NET).png

# FLAT SUPPLY DROP
# The slices' cells and supply grids are placed flat in the top, each cell drawing its own power
# from the two sign-off runs, with the same feed points. The top's own cells are held to its share,
# and the slices' cells to both shares together. Each macro draws its stated power, as the
# specification asks; IR_FLAT_BASIS=liberty-and-stated adds its Liberty power, as sign-off does.
IR_FLAT_RUN ?= $(SLICE_SIGNOFF_RUN)
IR_FLAT_BASIS ?= stated
IR_FLAT = python3 scripts/ir_flat.py --limits signoff/beccles_ack.limits.toml \
  --block-limits signoff/ack_slice.limits.toml $(foreach index,0 1 2 3,--copy u_slice$(index)) \
  --memory-master 'fakeram7_*' --memory-master 'fakeregfile_*' --supply 0.7 --macro-basis $(IR_FLAT_BASIS)

ir-flat:
	$(IR_FLAT) --work $(CHECKS)/ir_flat_$(IR_FLAT_BASIS) --top-def $(FINAL_TOP_DEF) --block-def $(FINAL_SLICE_DEF) \
	  --block-master ack_slice --top-power $(IR_RUN)/power/instances.tsv \
	  --block-power $(IR_FLAT_RUN)/power/instances.tsv --config $(TOP_CONFIG) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) \
	  --platform $(PLATFORM_DIR) --layout "$(LAYOUT)"

# BUMPS
# One array at a 50 um pitch over the L, VDD and VSS alternating, fed on each net's M9 lines under
# a 16 um pad. bumps-top writes the feed points into the sign-off configuration and the bump map
# into the integration notes' table; bumps-check fails when either differs from the final layout's.
BUMP_OPTIONS = --pitch 50 --origin 26.08 18 --first VDD --pad 16
BUMP_MAP = doc/beccles_ack_bumps.csv

bumps-top:
	python3 flow/top_bumps.py $(FINAL_TOP_DEF) $(BUMP_OPTIONS) --config $(TOP_CONFIG) --map $(BUMP_MAP)

bumps-check:
	python3 flow/top_bumps.py $(FINAL_TOP_DEF) $(BUMP_OPTIONS) --config $(TOP_CONFIG) --map $(BUMP_MAP) --check

# FAULT CASES OF THE FINAL CHECKS
# Each must fail and print every line of its .expected file. They need no build, so CI runs them.
define must_fail
	mkdir -p $(CHECKS)/cases
	if $(2) > $(CHECKS)/cases/$(1).txt 2>&1; then echo "$(1): not caught"; exit 1; fi
	while IFS= read -r line; do grep -qF -- "$$line" $(CHECKS)/cases/$(1).txt \
	  || { echo "$(1): no '$$line' in $(CHECKS)/cases/$(1).txt"; exit 1; }; done < tests/cases/$(1).expected
	@echo "$(1): caught"
endef

FLAT_CASE = tests/cases/flat_timing
FLAT_CASE_OPTIONS = --top flat_top --netlist $(FLAT_CASE)/block.v --netlist $(FLAT_CASE)/top.v \
  --top-spef $(FLAT_CASE)/top.spef --block u_block0 --block u_block1 --mode case=$(FLAT_CASE)/flat.sdc \
  --platform $(PLATFORM_DIR) --layout "$(LAYOUT)"

ci: checks-cases
checks-cases: flat-timing-case chains-case scan-wire-case cell-mix-case power-split-case ir-case ir-flat-case \
  bumps-case spares-case

# The same two blocks pass with their own parasitics and fail with a slow net inside them.
flat-timing-case:
	mkdir -p $(CHECKS)/cases
	python3 scripts/flat_timing.py $(FLAT_CASE_OPTIONS) --block-spef $(FLAT_CASE)/block.spef \
	  --work $(CHECKS)/cases/flat_good > $(CHECKS)/cases/flat_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/flat_good.txt; exit 1; }
	$(call must_fail,flat_slow_block,python3 scripts/flat_timing.py $(FLAT_CASE_OPTIONS) \
	  --block-spef $(FLAT_CASE)/block_slow.spef --work $(CHECKS)/cases/flat_slow_block)
	$(call must_fail,flat_unannotated,python3 scripts/flat_timing.py $(FLAT_CASE_OPTIONS) \
	  --block-spef $(FLAT_CASE)/block_partial.spef --work $(CHECKS)/cases/flat_unannotated)
	$(call must_fail,flat_missing_spef,python3 scripts/flat_timing.py $(FLAT_CASE_OPTIONS) \
	  --block-spef $(FLAT_CASE)/missing.spef --work $(CHECKS)/cases/flat_missing_spef)

# Two blocks in series pass, and the same blocks fail where their chains end without a lockup latch.
SERIES_CASE = python3 scripts/scan_chains.py tests/cases/scan_series.def --level scan_series \
  --settings tests/cases/scan_series_settings.tcl

chains-case:
	mkdir -p $(CHECKS)/cases
	$(SERIES_CASE) --slice-definition tests/cases/scan_series_block.chains \
	  --definition $(CHECKS)/cases/scan_series.chains --list $(CHECKS)/cases/scan_series_list.txt \
	  > $(CHECKS)/cases/scan_series.txt 2>&1 || { cat $(CHECKS)/cases/scan_series.txt; exit 1; }
	$(call must_fail,scan_series_no_latch,$(SERIES_CASE) --slice-definition tests/cases/scan_series_no_latch.chains \
	  --definition $(CHECKS)/cases/scan_series_no_latch.chains --list $(CHECKS)/cases/scan_series_no_latch_list.txt)
	$(call must_fail,scan_unbalanced,python3 scripts/scan_chains.py tests/cases/scan_unbalanced.def \
	  --level scan_case --settings tests/cases/scan_case_settings.tcl \
	  --definition $(CHECKS)/cases/scan_unbalanced.chains --list $(CHECKS)/cases/scan_unbalanced_list.txt)
	$(call must_fail,routed_truncated,python3 scripts/scan_chains.py tests/cases/routed_truncated.def \
	  --level scan_case --settings tests/cases/scan_case_settings.tcl \
	  --definition $(CHECKS)/cases/routed_truncated.chains --list $(CHECKS)/cases/routed_truncated_list.txt)

# The good chain passes. The same chain with a long hold buffer net fails, though its chain-only nets
# alone stay under the limit, and so does a chain whose net to an unplaced port cannot be traced.
scan-wire-case:
	mkdir -p $(CHECKS)/cases
	python3 scripts/scan_wire.py tests/cases/scan_wire_good.def --level scan_wire_good \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(CHECKS)/cases/scan_wire_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/scan_wire_good.txt; exit 1; }
	$(call must_fail,scan_wire_hold,python3 scripts/scan_wire.py tests/cases/scan_wire_hold.def --level scan_wire_hold \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)))
	$(call must_fail,scan_wire_long,python3 scripts/scan_wire.py tests/cases/scan_unbalanced.def --level scan_case \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)))

cell-mix-case:
	$(call must_fail,cell_mix_bad,python3 scripts/cell_mix.py tests/cases/cell_mix_bad.def \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(CELL_LIMITS))

# The good group passes. A cell out of reach fails, and so do a group short of a cell with an
# output in use and two inputs off its tie, a missing layout and one without nets.
SPARES_CASE = python3 scripts/check_spares.py --settings flow/ack_slice.tcl $(foreach lef,$(CELL_LEFS),--lef $(lef))
spares-case:
	mkdir -p $(CHECKS)/cases
	$(SPARES_CASE) tests/cases/spares_good.def > $(CHECKS)/cases/spares_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/spares_good.txt; exit 1; }
	$(call must_fail,spares_far,$(SPARES_CASE) tests/cases/spares_far.def)
	$(call must_fail,spares_broken,$(SPARES_CASE) tests/cases/spares_broken.def)
	$(call must_fail,spares_missing,$(SPARES_CASE) tests/cases/spares_missing.def)
	$(call must_fail,spares_unparsed,$(SPARES_CASE) tests/cases/cell_mix_bad.def)

power-split-case:
	$(call must_fail,power_mbist,python3 scripts/power_split.py --totals tests/cases/power_totals.json \
	  --config tests/cases/power_mbist.toml)

# The good nodes pass with a slice node far over the limit, and one cell over it fails.
IR_CASE = tests/cases/ir_share
ir-case:
	mkdir -p $(CHECKS)/cases
	$(IR_SHARE) $(IR_CASE)/good --def $(IR_CASE)/case.def > $(CHECKS)/cases/ir_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/ir_good.txt; exit 1; }
	$(call must_fail,ir_over,$(IR_SHARE) $(IR_CASE)/over --def $(IR_CASE)/case.def)
	$(call must_fail,ir_unread,$(IR_SHARE) $(IR_CASE)/unread --def $(IR_CASE)/case.def)

# The good drops pass, a top cell over the top's share and a slice cell over both shares fail, an
# unread voltage stops the check, and so does a layout whose slice copies are not those named.
IR_FLAT_CASE = tests/cases/ir_flat
# A configuration written for the other net at the origin, and a pad too small to reach a line.
BUMP_CASE = tests/cases/bumps
BUMP_CASE_OPTIONS = --pitch 50 --origin 12 15 --pad 16
bumps-case:
	mkdir -p $(CHECKS)/cases
	python3 flow/top_bumps.py $(BUMP_CASE)/case.def $(BUMP_CASE_OPTIONS) --config $(BUMP_CASE)/good.toml --check
	$(call must_fail,bumps_stale,python3 flow/top_bumps.py $(BUMP_CASE)/case.def $(BUMP_CASE_OPTIONS) \
	  --config $(BUMP_CASE)/stale.toml --check)
	$(call must_fail,bumps_no_line,python3 flow/top_bumps.py $(BUMP_CASE)/case.def --pitch 50 --origin 12 15 --pad 2)

ir-flat-case:
	mkdir -p $(CHECKS)/cases
	$(IR_FLAT) --judge-only --work $(IR_FLAT_CASE)/good > $(CHECKS)/cases/ir_flat_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/ir_flat_good.txt; exit 1; }
	$(call must_fail,ir_flat_over,$(IR_FLAT) --judge-only --work $(IR_FLAT_CASE)/over)
	$(call must_fail,ir_flat_unread,$(IR_FLAT) --judge-only --work $(IR_FLAT_CASE)/unread)
	$(call must_fail,ir_flat_copies,$(IR_FLAT) --work $(CHECKS)/cases/ir_flat_copies \
	  --top-def tests/cases/ir_share/case.def --block-def $(IR_FLAT_CASE)/block.def --block-master ack_slice \
	  --top-power $(IR_FLAT_CASE)/power.tsv --block-power $(IR_FLAT_CASE)/power.tsv --config $(TOP_CONFIG) \
	  --platform $(PLATFORM_DIR) --layout true)

# FAULT CASES OF THE HAND-OFF AND POWER CHECKS
checks-cases: tap-map-case handoff-compare-case slice-power-case

# The document's table passes against the RTL, and one with a wrong length and IDCODE fails.
tap-map-case:
	mkdir -p $(CHECKS)/cases
	python3 scripts/tap_map.py rtl/top/ack_tap.sv --out $(CHECKS)/cases/tap_good.tap --doc doc/interface.rst \
	  > $(CHECKS)/cases/tap_good.txt 2>&1 || { cat $(CHECKS)/cases/tap_good.txt; exit 1; }
	$(call must_fail,tap_doc_wrong,python3 scripts/tap_map.py rtl/top/ack_tap.sv --out $(CHECKS)/cases/tap_doc_wrong.tap \
	  --doc tests/cases/tap_doc_wrong.rst)

# A set written from the layout that sign-off read passes. A netlist changed after the hand-off, a
# run without its report and a run of some checks alone fail.
HANDOFF_CASE = tests/cases/handoff
HANDOFF_CASE_VIEWS = --sources $(HANDOFF_CASE)/sources.sha256 --view $(HANDOFF_CASE)/case.def \
  --view $(HANDOFF_CASE)/case.spef
handoff-compare-case:
	mkdir -p $(CHECKS)/cases
	$(HANDOFF_COMPARE) --config $(HANDOFF_CASE)/case.toml --run $(HANDOFF_CASE)/run $(HANDOFF_CASE_VIEWS) \
	  --view $(HANDOFF_CASE)/case.v > $(CHECKS)/cases/handoff_good.txt 2>&1 || { cat $(CHECKS)/cases/handoff_good.txt; exit 1; }
	$(call must_fail,handoff_changed,$(HANDOFF_COMPARE) --config $(HANDOFF_CASE)/case.toml --run $(HANDOFF_CASE)/run \
	  $(HANDOFF_CASE_VIEWS) --view $(HANDOFF_CASE)/changed.v)
	$(call must_fail,handoff_no_run,$(HANDOFF_COMPARE) --config $(HANDOFF_CASE)/case.toml --run $(HANDOFF_CASE)/missing \
	  $(HANDOFF_CASE_VIEWS) --view $(HANDOFF_CASE)/case.v)
	$(call must_fail,handoff_partial,$(HANDOFF_COMPARE) --config $(HANDOFF_CASE)/case.toml --run $(HANDOFF_CASE)/partial \
	  $(HANDOFF_CASE_VIEWS) --view $(HANDOFF_CASE)/case.v)

# The figure passes where it equals the run's, and fails below it, without a report, on an unread
# line of the instance table, and with a Liberty view that states power.
SLICE_POWER_CASE = tests/cases/slice_power
SLICE_POWER_CASE_OPTIONS = --slice-config $(SLICE_CONFIG) --decision $(SLICE_POWER_CASE)/decision.json
slice-power-case:
	mkdir -p $(CHECKS)/cases
	python3 scripts/slice_power.py --run $(SLICE_POWER_CASE)/run $(SLICE_POWER_CASE_OPTIONS) --lib $(SLICE_POWER_CASE)/view.lib \
	  --config $(SLICE_POWER_CASE)/top.toml > $(CHECKS)/cases/slice_power_good.txt 2>&1 \
	  || { cat $(CHECKS)/cases/slice_power_good.txt; exit 1; }
	$(call must_fail,slice_power_low,python3 scripts/slice_power.py --run $(SLICE_POWER_CASE)/run \
	  $(SLICE_POWER_CASE_OPTIONS) --lib $(SLICE_POWER_CASE)/view.lib --config $(SLICE_POWER_CASE)/low.toml)
	$(call must_fail,slice_power_missing,python3 scripts/slice_power.py --run $(SLICE_POWER_CASE)/missing \
	  $(SLICE_POWER_CASE_OPTIONS) --lib $(SLICE_POWER_CASE)/view.lib --config $(SLICE_POWER_CASE)/top.toml)
	$(call must_fail,slice_power_unread,python3 scripts/slice_power.py --run $(SLICE_POWER_CASE)/unread \
	  $(SLICE_POWER_CASE_OPTIONS) --lib $(SLICE_POWER_CASE)/view.lib --config $(SLICE_POWER_CASE)/top.toml)
	$(call must_fail,slice_power_liberty,python3 scripts/slice_power.py --run $(SLICE_POWER_CASE)/run \
	  $(SLICE_POWER_CASE_OPTIONS) --lib $(SLICE_POWER_CASE)/view_power.lib --config $(SLICE_POWER_CASE)/top.toml)
