=============================================
TAP reset mend: the MBIST selection handshake
=============================================

A TAP reset that met the core's take of an MBIST_SEL update made the core load selection 0, a
value that nobody wrote. The TAP's selection request and data now hold until the core takes
them, and the top was built again from RTL and signed off at both levels.

Cause and mend
==============

``ack_tap`` cleared its selection request (``sel_req``) and data (``sel_data``) asynchronously on
``trst_n``. The core loads ``mbist_sel`` from ``sel_data`` when its synchronized request is high
and its acknowledge still low. When ``trst_n`` asserted after the core's synchronizer had taken
the request but before that load, the core loaded the cleared data. With the update's
Update-DR followed by ``trst_n`` 0 to 8 ns later, the top bench read 0 for ``trst_n`` from
0.50 to 2.75 ns after the ``tck`` edge that leaves Update-DR, the value before the update below
that and the scanned value above it.

The request and its data are now reset by the core reset, through a two-flop synchronizer on
``tck`` (``u_ctrl.u_tap.u_sel_reset``), and no longer by ``trst_n`` or Test-Logic-Reset. A raised
request therefore holds, with its data, until the core acknowledges it, and the core
acknowledges every request within three ``clk`` cycles of seeing it. A TAP reset leaves the
selection as it was or as scanned. A core reset clears the core's selection anyway and now also
drops an update that the core has not taken. The interface notes give both cases.

Every register keeps a defined value in scan capture. The TAP stays outside the chains, and the
new synchronizer has no scan bypass, so ``rst_n`` low still clears the handshake through the
preset of its second stage. The ATPG set-up therefore holds ``rst_n`` low with ``trst_n`` at
power-up, as the final-netlist scan bench already did, and the integration notes ask the chip to
assert ``rst_n`` at power-up.

The first version of the mend gave the synchronizer the usual ``test_mode`` bypass. Sign-off's
crossing check then traced ``rst_n`` through the bypass to the data flops and failed::

  fail reset/rst_n: rst_n to u_ctrl.u_tap.sel_data[0]: stage 1 of 2 (u_ctrl.u_tap.sel_data[0]) must feed one flip-flop of its own clock and nothing else, ...

Without the bypass the check passes (17 of 17 items, on a layout of the working tree at eight
threads).

The TAP's other two handshakes were read for the same cause:

- Start carries no data. A start request cut by ``trst_n`` starts a run or not, and a TAP reset
  aborts a TAP-started run in either case.
- The result word crosses from the core behind a sequence toggle. A TAP reset clears the TAP's
  copy and its seen flag, so the TAP may load the word at its first ``tck`` edge while the core is
  changing it. The core has then toggled the sequence bit and holds the new word until the TAP
  has seen the toggle, so the TAP loads the word again within three ``tck`` edges, and no
  Capture-DR can come before that: after a TAP reset the IR is IDCODE, and reaching a Capture-DR
  of MBIST_START, MBIST_SEL or MBIST_RESULT takes at least twelve ``tck`` edges.

The crossing entry of ``rst_n`` in ``signoff/beccles_ack.toml`` names the new synchronizer, and
the release proof lists ``ack_tap.sv`` as a functional fix beside the three files of the
register-path mend.

Test
====

``+test=tap_reset`` runs 33 rounds. Each writes MBIST_SEL over AHB-Lite, waits 300 ``clk``
cycles, scans a new value through Pause-DR to Update-DR, and asserts ``trst_n`` for 3 ns at 0 to
8 ns (0.25 ns steps) after the ``tck`` edge that leaves Update-DR. 300 cycles later MBIST_SEL
must read the value before the scan or the scanned value, over AHB-Lite and through the TAP
alike, and the TAP must be back at IDCODE. Traffic runs throughout and is audited at the end.
The sign-off bench allows twelve runs, so the same sweep also ends ``+test=resets``. On the RTL
before the mend both fail::

  BENCH FAIL MBIST_SEL reads 0, neither the AHB-Lite write 43 nor the scan 118, trst_n falling 0.50 ns after Update-DR (test tap_reset, cycle 7724, 9083.270 ns)

After the mend both pass, in the simulator and in Verilator, and ``+test=tap_reset`` passes under
the synchronizer model of ``make sync-model`` as well. ``+test=mbist_tap`` passes unchanged.

Layout
======

The slice's RTL did not change. The top was built from RTL. Its first run stopped at global route
with one gcell edge over capacity after repair, although the router had stored no marker in the
route after repair and warned that the report held the first route's marker. The flow now clears
the first route's markers before the route after repair (8b410fc), and the top then routed to GDS
with no edge over capacity.

The placement density of 0.44 and the half-density band west of the staging memory's pins
(runs/register_path_mend.rst, Layout) were set against edges left after repair. With the
markers cleared, the layout of c9adf07 at density 0.47 without the band still leaves one
vertical edge over its capacity after repair (capacity 9, usage 10, at x 51.3, y 240.5), so that
edge was real and both settings stay.

Sign-off
========

The release run of f8f6603 (``make signoff THREADS=6`` in a fresh clone with the locked limits
beside it) built both levels from RTL in 2 h 47 min and ended with exit 2. The slice's layout
files are the same as before, and its sign-off passed with 29 checks. The top's sign-off passed
30 checks and failed ``record``, whose figures were those of the layout before the mend::

  fail excepted_endpoints: 960, recorded as 1004 (within 0.02)
  fail setup_slack_ns: 0.042827, recorded as 0.069141 (within 0.0235)
  fail wire_length_um: 4.6709e+05, recorded as 4.5514e+05 (within 9.1e+03)

The record was renewed from this layout with ``signoff run --record`` over design, bench, size,
placement, routing, power, slack, exceptions and constrained (42f1320), beside the run's ATPG
step. ``make signoff-top`` in the same clone at 42f1320, on the same layout files, then took 42
minutes beside the ATPG runs::

  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt

Its mutant check caught 29 of 30 mutants, the survivor being ``rtl/slice/slice_ctrl.sv`` line 81
as before (``runs/release_2_0.rst``, The surviving mutant). Figures of the top, from sign-off over
every mode (setup at SS, hold at FF) and from the own checks:

=====================================  ===================  ===================
figure                                 before (e53e8be)     after (f8f6603)
=====================================  ===================  ===================
setup, sign-off                        +69.1 ps             +42.8 ps
hold, sign-off                         +15.4 ps             +14.3 ps
flat timing, setup and hold            +47.3 ps, +10.5 ps   +47.3 ps, +10.6 ps
power with the slices charged          106.0 mW             106.12 mW
static drop, VDD and VSS               1.14%, 1.16%         1.14%, 1.16%
flat drop, top cells                   0.72%                0.73%
placed cells                           34,142               34,128
cell area                              5,150.6 um2          5,154.4 um2
hold buffers, share of cell area       4.5%                 4.4%
SLVT share of cells                    3.2%                 3.4%
routed wire                            455,139 um           467,091 um
top chains                             1,730 and 1,731      1,730 and 1,731
scan wiring, block and top's own       2.72%, 4.72%         2.68%, 4.58%
test-point cells                       307, 35.9 um2        307, 35.9 um2
=====================================  ===================  ===================

Setup is 26 ps lower with the same constraints and settings. The worst path is now the one from
the port ``req_valid``, inside its budget, to ``u_request_fe.rdo_conn[5]``, where before it ran
from ``u_readout.snap_data[65]`` to ``u_encoder.e1_field_tail[27]``; the placement of the strip
moved with the new netlist. A layout of the same RTL at eight threads in the working tree gave
+53.2 ps in the flow's own final report. No change was made for it, since the limit is met.

The rest of the release run:

- Every own check of the final layouts passed: floorplan (notch 35.1%, channels 10.03 um), cell
  mix, spare cells (27 groups, farthest cell 24.71 um), bumps, scan chains, scan shift, the reset
  check, scan wiring, flat timing, the supply's share, the flat drop (top cells 0.73%, slice
  cells 1.05%, register files 0.94%), the TAP map, the hand-off comparison and the slices'
  charged power.
- Both final-netlist simulations passed: MBIST in 8 of 8 runs (20,500 cycles), and scan with 16
  chains and 200 capture patterns, 0 mismatches.
- ``make equivalence-release`` passed with the four files listed as fixes
  (``runs/equivalence_release_2_0.rst``).
- ``make atpg`` ran both modes side by side at six threads in 47.6 and 48.1 minutes, beside the
  record run and the top's second sign-off run: 89.22% test coverage wrapped (82.79% fault
  coverage, 6,545 patterns, 113.48 ms at 100 MHz) and 88.39% nowrap (82.02%, 6,507 patterns,
  112.82 ms). Both STIL files replayed from power-up with 0 mismatches (108,164,530 and
  104,217,226 bits). The UD confirmation passed in both modes (60 of 60 proved, 6,698 of 6,698
  tied or unused).
- The fault sample failed: 552 faults in 70 minutes at six runs, beside the replays and the UD
  confirmation. All 314 DT and all 114 DS faults failed. Two AU scan-enable faults failed in the
  chain test (model faults): stuck at 0 at the output of ``rebuffer3313``, which drives the scan
  enable of 33 flops, and on ``u_slice2/s4_data[43]``::

    FAIL fault sample: 552 faults, 0 detected faults not failed, 0 runs crashed or timed out, 2 model faults

After the release run, ``make -j2 atpg-wrapped atpg-nowrap`` in the same clone, with nothing else
running, took 35.0 and 34.7 minutes (2,099 and 2,082 s) and wrote STIL files with the same sha256
as the release run's. That misses the 30-minute bound for the ATPG run at the top. The ATPG of
a86afce on the netlists of e53e8be, run the same way in that release run's clone right after, took
31.9 and 32.1 minutes (1,916 and 1,926 s), against 26.7 and 26.8 minutes (1,604 and 1,606 s) in
its own release run, whose first eleven minutes shared the machine with a sign-off run, and gave
the same STIL files (sha256). This machine therefore runs the program at least a fifth slower than
the one of that run, and the new netlists take about 9% more than the old ones on it.

The hand-off LEFs of both levels are the same files (sha256) as those of the release run of
e53e8be, which ``scripts/lef_compare.py`` had found the same as those of 92d976c.

The pictures of the top (``runs/beccles_ack_route.png``, ``runs/beccles_ack_test.png``,
``runs/beccles_ack_ir_VDD.png``, ``runs/beccles_ack_ir_VSS.png``) were drawn from this layout and
this sign-off run. The grid picture is unchanged.

What was not done
=================

- The sweep covers the rated clocks only. The interface allows slower ``hclk`` and ``tck``, which
  stretch the handshake but not the core's take, and they were not simulated.
- No test drives ``trst_n`` across the result or start handshakes. Their analysis above is by
  reading the RTL.
