include tools/sim.mk

# This file is read before the Makefile's own rules, which keep the default goal.
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := all
endif

# The checks share helpers by import, which would leave a bytecode cache in scripts/.
export PYTHONDONTWRITEBYTECODE = 1

# SCAN SHIFT AND RESET CHECKS
# Both run on the placed netlists by default. Set SCAN_SLICE_NETLIST and SCAN_TOP_NETLIST to a later
# DEF or Verilog netlist, with the chain files that match, to check the final netlists.
CHECKS ?= $(BUILD)/checks
SCAN_SLICE_NETLIST ?= $(SLICE)/4_place.def
SCAN_SLICE_CHAINS ?= $(SLICE)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP)/4_place.def
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SLICE_CHECK_OPTIONS = --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" --layout "$(LAYOUT)" \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef))
TOP_CHECK_OPTIONS = --platform $(PLATFORM_DIR) --simulator "$(SIMULATE)" --layout "$(LAYOUT)" \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS),--lef $(lef))
SCAN_CASES = scan_swap scan_drop

.PHONY: scan-slice scan-top scan-case xcheck-slice xcheck-top xcheck-case checks-sim power-split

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
