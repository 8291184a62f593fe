# RELEASE EQUIVALENCE
# Release 2.0 changes test logic and mends the register path, so with test_mode and scan_en low its
# RTL must equal the RTL of release 1.1 (aa6816f with its RTL patch) outside the mended files. The
# slice is proved whole. At the top test_mode is a TAP register and cannot be held as an input, so
# the changed modules under the top are proved one by one, and beccles_ack.sv may differ only in how
# the test pins are connected. Modules whose ports differ between the releases are proved through
# the wrappers in equiv/, which give both releases the same port list. RELEASE_NEW_ROOT points the
# check at another copy of the 2.0 tree.
RELEASE_BASE = aa6816f
RELEASE_WORK ?= $(BUILD)/release_equivalence
RELEASE_OLD = $(RELEASE_WORK)/release_1_1
RELEASE_NEW_ROOT ?= $(CURDIR)
RELEASE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
RELEASE_UNITS = ack_slice ack_distributor ack_timer ack_staging
# The register path's mends change the control block's function on purpose: the crossing keeps a
# cut request raised until it is acknowledged, STATUS takes the MBIST bits as one word, and the
# TAP's MBIST selection handshake follows the core reset rather than the TAP reset. The benches
# test these files, and they are not proved.
RELEASE_FIXED = top/ack_ctrl.sv top/ack_core_regs.sv top/ack_reg_xing.sv top/ack_tap.sv
release_files = $$(cd $(1) && python3 $(CURDIR)/scripts/design_files.py designs/$(2).json)

.PHONY: equivalence-release release-rtl release-changes $(addprefix equivalence-release-,$(RELEASE_UNITS))

equivalence-release: release-changes

release-rtl:
	rm -rf $(RELEASE_OLD)
	mkdir -p $(RELEASE_OLD)
	git archive $(RELEASE_BASE) rtl designs eco/01-rtl.patch | tar -x -C $(RELEASE_OLD)
	cd $(RELEASE_OLD) && patch -p1 --no-backup-if-mismatch < eco/01-rtl.patch

# unit, 1.1 files, 2.0 files, registers that 2.0 alone has, test inputs
define prove_release
	DESIGN_TOP=$(1) OLD_ROOT=$(RELEASE_OLD) OLD_RTL="$(2)" NEW_ROOT=$(RELEASE_NEW_ROOT) NEW_RTL="$(3)" \
	  MACRO_LIBS="$(RELEASE_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCKS=clk HOLD_LOW="$(or $(5),test_mode scan_en)" \
	  SPARE="$(4)" THREADS=$(THREADS) $(EQUIVALENCE_RELEASE) $(RELEASE_WORK)/$(1)
endef

equivalence-release-ack_slice: release-rtl
	$(call prove_release,ack_slice,$(call release_files,$(RELEASE_OLD),ack_slice),\
	  $(call release_files,$(RELEASE_NEW_ROOT),ack_slice),u_mem.observe_read u_mem.observe_write)

equivalence-release-ack_distributor: release-rtl
	$(call prove_release,ack_distributor_ports,\
	  $(call release_files,$(RELEASE_OLD),beccles_ack) $(CURDIR)/equiv/release_1_1/ack_distributor_ports.sv,\
	  $(call release_files,$(RELEASE_NEW_ROOT),beccles_ack) $(CURDIR)/equiv/release_2_0/ack_distributor_ports.sv,)

equivalence-release-ack_timer: release-rtl
	$(call prove_release,ack_timer_ports,\
	  $(call release_files,$(RELEASE_OLD),beccles_ack) $(CURDIR)/equiv/release_1_1/ack_timer_ports.sv,\
	  $(call release_files,$(RELEASE_NEW_ROOT),beccles_ack) $(CURDIR)/equiv/release_2_0/ack_timer_ports.sv,\
	  u_timer.u_mem_timer.observe_port)

# ack_staging has test_mode alone in both releases, so it needs no wrapper.
equivalence-release-ack_staging: release-rtl
	$(call prove_release,ack_staging,$(call release_files,$(RELEASE_OLD),beccles_ack),\
	  $(call release_files,$(RELEASE_NEW_ROOT),beccles_ack),u_mem.observe_port,test_mode)

release-changes: $(addprefix equivalence-release-,$(RELEASE_UNITS))
	python3 scripts/release_changes.py $(RELEASE_OLD)/rtl $(RELEASE_NEW_ROOT)/rtl --top top/beccles_ack.sv \
	  --pin test_mode --pin scan_en $(addprefix --fixed ,$(RELEASE_FIXED)) $(foreach unit,ack_slice ack_distributor_ports ack_timer_ports ack_staging,\
	  --modules $(RELEASE_WORK)/$(unit)/modules.txt) > $(RELEASE_WORK)/changes.txt; \
	  status=$$?; cat $(RELEASE_WORK)/changes.txt; exit $$status
