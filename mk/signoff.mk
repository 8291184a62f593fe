# SIGN-OFF
# Both levels are built to GDS through their ECO stages, the slice first, and its new views are
# published before the top is built, since the top takes its abstract from the published set when
# make reads the Makefile. Each step is therefore a make of its own, which also keeps
# `make -n signoff` to a listing. The top's own views follow its GDS. The last step signs off each
# level whole, slice first, and runs the own checks and the final-netlist simulations, all of them
# even after a failure. The stuck-at patterns follow (mk/atpg.mk), and the target fails if anything
# failed.
# A whole sign-off run takes most of the machine's memory, so only one runs at a time, across
# checkouts too: the lock file lies in the temporary folder, which every host has.
SIGNOFF_LOCK ?= $(or $(TMPDIR),/tmp)/beccles-ack-signoff.lock
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run

.PHONY: signoff signoff-slice signoff-top

signoff:
	$(MAKE) handoff-slice
	$(MAKE) publish-slice
	$(MAKE) gds-top
	$(MAKE) handoff-top
	status=0; \
	$(MAKE) -k signoff-slice signoff-top final-checks sim-final equivalence-release || status=1; \
	$(MAKE) atpg || status=1; \
	exit $$status

signoff-slice:
	$(SIGNOFF_RUN) signoff/ack_slice.toml

signoff-top:
	$(SIGNOFF_RUN) signoff/beccles_ack.toml
