# SIGN-OFF
# Both levels are built to GDS through their ECO stages, the slice first because the top takes its
# hand-off views. Each level is then signed off whole, and the project's own checks run on the
# final layouts. `make -k signoff` runs every step that its inputs allow and still fails if any did.
SIGNOFF_LOCK ?= /var/cache/beccles-ack/signoff.lock
# A whole sign-off run takes most of the machine's memory, so only one runs at a time.
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run

.PHONY: signoff signoff-slice signoff-top

signoff: signoff-slice signoff-top final-checks

signoff-slice: handoff-slice
	$(SIGNOFF_RUN) signoff/ack_slice.toml

signoff-top: gds-top | signoff-slice
	$(SIGNOFF_RUN) signoff/beccles_ack.toml

# The own checks read the final layouts, so within this target they wait for both levels.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(FINAL_CHECKS): | handoff-slice gds-top
endif
