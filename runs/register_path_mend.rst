================================================
Register-path mend: cut requests and STATUS word
================================================

Two defects sat on the ``hclk`` side of the control block. The first access after ``hresetn``
could take the answer of an INIT that the reset had abandoned, and STATUS could show
``mbist_done`` without ``mbist_fail`` for a failing march. Both are mended in the RTL, and both
levels were built again from RTL and signed off.

Cause and mend
==============

The AHB-Lite crossing (``ack_reg_xing``) lowered its request on a fabric reset while the core was
still executing it. The next access raised the request again at once, the core ignored it while
busy, and the abandoned INIT's acknowledge then completed the new access with the old answer. The
new access itself was never executed. The source now keeps a cut request raised until the core
acknowledges it and drops that answer, so the next access waits in its wait states. Only a core
reset, in which the core executes nothing and acknowledges every request, lowers it at once.

STATUS carried ``busy``, ``done`` and ``fail`` through one two-flop synchronizer as independent
bits, so with ``done`` and ``fail`` rising at one ``clk`` edge a read could take ``done`` one
``hclk`` cycle before ``fail``. The core now holds the three bits as one word, toggles a sequence
bit when the word changes, and changes it again only after the AHB side has taken it. The AHB side
loads the word when the synchronized sequence bit changes. A core reset clears both sides, and a
fabric reset keeps the last word.

The other crossings of the control block were read for the same pattern. The TAP's start and
selection handshakes have no busy state on the core side: the acknowledge follows the request
within three ``clk`` cycles, so a request cut by a TAP reset leaves no late answer, and the TAP
raises no new request until the acknowledge has fallen. The MBIST result to the TAP already
crosses as one held word behind a toggle, and the response of the AHB crossing is held until the
acknowledge is seen.

One hazard of another kind stays. ``trst_n`` clears the TAP's selection data together with its
request, so a TAP reset that asserts within about three ``clk`` cycles after the ``tck`` edge that
leaves Update-DR of MBIST_SEL can make the core load 0 in place of the new selection. Keeping the
data through the reset was tried in the first release run of the mend (b33d806). It left the data
register without a reset, and since the TAP is outside the chains, the final-netlist scan
simulation then captured unknowns into MBIST_SEL and the flops after it (1,080 mismatches against
an unknown reference, both sign-offs passing). That change was taken back, and the hazard was left
as it was in 1.1. A later change mends it (``runs/tap_reset_mend.rst``).

The crossing entries of ``signoff/beccles_ack.toml`` name the new sequence bits as synchronized
toggles and the status word as held data, in place of the three MBIST flags. The proof against
1.1 lists the three changed files as functional fixes (``runs/equivalence_release_2_0.rst``).

Tests
=====

Both tests fail on the RTL before the mend (92d976c) and pass after it.

- ``+test=resets`` (a sign-off run) holds an INIT behind a slice loaded with 120 arrivals and 60
  requests, cuts it with ``hresetn`` two to seven ``hclk`` edges after its address phase for one
  to six cycles, and issues a read, a write or an INIT at the first ``hclk`` edge after the
  release, six rounds each. Before the mend it failed with::

    check failed at cycle 69431: the read of ACK_DELAY_EXP at the first hclk edge after hresetn answered OKAY 0x00000000, expected OKAY 0x00000001

- ``+test=mbist_status`` runs five marches, four with a stuck macro cell, from AHB-Lite and from
  the TAP, and reads STATUS on every ``hclk`` cycle. The read that first shows ``done`` must show
  the run's ``fail``, and no read may show the new run's ``busy`` with the last run's ``done``.
  ``make sync-model`` (in CI) runs it with ``tb/cdc/sync2_meta.sv`` in place of ``sync2``, whose
  first stages take a changed input one edge late at random, bit by bit. Before the mend::

    check failed at cycle 114549: failing run 4: STATUS read 11544 (0x6: busy 1 done 1 fail 0) is the first to show done and should read 0xe

  Under the same model, ``+test=resets``, ``+test=mbist_ahb`` and ``+test=mbist_tap`` pass on the
  mended RTL.

The mutant check of the first sign-off run on the mended RTL drew a mutant that clears
``sel_req`` in Select-DR in place of Test-Logic-Reset, and it survived. Its only effect at the
ports is that an MBIST_SEL update five ``tck`` cycles after the last is taken instead of dropped.
``+test=mbist_tap`` now follows an update with a scan of no shift, which must leave the
selection as written, and a one-bit scan six cycles after an update, which must take effect. On a
copy of the RTL with the mutant, the run fails with MBIST_SEL 0 in place of 23. The interface
notes give the window.

Layout
======

The top's first global route on the mended netlist stopped with one gcell edge over capacity
after repair, although only 0.8% of the die lay above what detailed routing can fill. The strip's cells pack to 0.5 to
0.6 under the pin edges of slices 1 and 2, while its east end under slice 3 stays below 0.12.
Each trial below is the top from floorplan to global route at six threads.

====================================  ============================================================
change                                global route after repair
====================================  ============================================================
density 0.47 (as before)              one vertical edge over by 1 (capacity 9) at x 51.3, y 240.5,
                                      among the hold buffers of the staging memory's inputs
and a band at half density, 4.32 um   one horizontal edge over by 1 (capacity 19) at x 229.1,
west of the staging memory's pins     y 215.5, under slice 2's pin edge
the same, routability-driven          the same edge
placement
density 0.44 and the band             no edge over capacity before or after repair, setup met,
                                      hold +15.0 ps (kept)
====================================  ============================================================

The slice's layout inputs did not change, and its layout files are the same as before.

Sign-off
========

The release run of e53e8be (``make signoff THREADS=6`` in a fresh clone with the locked limits
beside it) built both levels from RTL. The slice's layout files are the same as before, and its
sign-off passed with 29 checks. The top's sign-off passed 30 checks and failed ``record``, whose
figures had been renewed from the first layout of the mend (b33d806, with the TAP change that was
taken back)::

  fail excepted_endpoints: 1004, recorded as 956 (within 0.02)
  fail setup_slack_ns: 0.069141, recorded as 0.033249 (within 0.0235)

The record was renewed from the e53e8be layout (a86afce), and the top's sign-off was run again on
the same layout files, see below. Figures of the top, from sign-off over every mode (setup at SS,
hold at FF) and from the own checks:

=====================================  ===================  ===================
figure                                 before (64bd4ae)     after (e53e8be)
=====================================  ===================  ===================
setup, sign-off                        +35.3 ps             +69.1 ps
hold, sign-off                         +15.3 ps             +15.4 ps
flat timing, setup and hold            +29.3 ps, +10.5 ps   +47.3 ps, +10.5 ps
power with the slices charged          106.43 mW            106.0 mW
static drop, VDD and VSS               1.14%, 1.16%         1.14%, 1.16%
placed cells                           34,820               34,142
cell area                              5,225.9 um2          5,150.6 um2
hold buffers, share of cell area       5.4%                 4.5%
SLVT share of cells                    2.9%                 3.2%
routed wire                            449,675 um           455,139 um
top chains                             1,728 and 1,729      1,730 and 1,731
scan wiring, block and top's own       2.72%, 4.75%         2.72%, 4.72%
test-point cells                       307, 35.8 um2        307, 35.9 um2
=====================================  ===================  ===================

``make signoff-top`` in the same clone at a86afce, on the same layout files (the hand-off
comparison holds them against the first run's), took 37 minutes beside the fault sample::

  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt

Its mutant check caught 29 of 30 mutants, the survivor being ``rtl/slice/slice_ctrl.sv`` line 81
as before (``runs/release_2_0.rst``, The surviving mutant).

The rest of the release run:

- Every own check of the final layouts passed: floorplan (notch 35.1%, channels 10.03 um), cell
  mix, spare cells (27 groups, farthest cell 24.66 um), bumps, scan chains (1,730 and 1,731 at the
  top), scan shift, the reset check, scan wiring, flat timing (+47.3 ps setup, +10.5 ps hold), the
  supply's share, the flat drop (top cells 0.72%, slice cells 1.05%), the TAP map, the hand-off
  comparison and the slices' charged power.
- Both final-netlist simulations passed: MBIST in 8 of 8 runs (20,500 cycles), and scan with 16
  chains and 200 capture patterns, 0 mismatches.
- ``make equivalence-release`` passed with the three files listed as fixes.
- ``make atpg`` ran both modes side by side at six threads in 26.8 minutes, the first eleven beside
  the record run: 89.20% test coverage wrapped (82.81% fault coverage, 6,523 patterns) and 88.42%
  nowrap (82.08%, 6,524 patterns). Both STIL files replayed from power-up with 0 mismatches
  (107,797,388 and 104,448,803 bits). The UD confirmation passed in both modes (60 of 60 proved,
  6,692 of 6,692 tied or unused).
- The fault sample failed: 547 faults in 56 minutes at six runs. All 311 DT faults and 103 of 104
  DS faults failed. The DS fault ``u_slice0/u_mem.g_cmp[14].u_mbist_cmp.fail_addr[1]`` SE stuck
  at 0 showed only unknown mismatches (2,306), and four AU scan-enable faults failed in the chain
  test (model faults)::

    FAIL fault sample: 547 faults, 1 detected faults not failed, 0 runs crashed or timed out, 4 model faults

- The whole run took 2 h 10 min and ended with exit 2, from the top's record check and the fault
  sample. Its peak memory was 11.9 GB.

The hand-off LEFs of both levels are the same as those of 92d976c, built again in a clone beside
the run (``scripts/lef_compare.py``: ``LEF SAME`` for both).

What was not done
=================

- The slower and faster ``hclk`` and ``tck`` that the interface allows were not simulated. The
  benches run the rated periods, and the synchronizer model lengthens ``hclk`` by 22 ps a run.
- The synchronizer model delays a changed bit by at most one edge, as a resolving first stage
  does. It does not model a first stage that resolves to a wrong value.
- The ATPG's two-clean-build check was not repeated on the mended netlists, which one clean build
  made.
- The loss by cause was not grouped again on the mended netlists. The slices' netlists are the same
  files as those of 64bd4ae, whose grouping ``runs/release_2_0.rst`` gives.
- ``core_ready`` still crosses on its own beside the MBIST word, so for a cycle it can disagree
  with ``busy``. No test checks that, and the interface makes no promise about it.
