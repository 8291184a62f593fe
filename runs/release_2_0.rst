=====================================================
Release 2.0: test points and spare cells, new layout
=====================================================

The layouts, sign-off figures and patterns in this record are those of commit 64bd4ae. The mends
of the register path and of the TAP's selection handshake then changed the top's RTL and
placement, and both levels were built and signed off again after each
(``runs/register_path_mend.rst``, ``runs/tap_reset_mend.rst``). The README gives the figures of
the last.

Release 2.0 builds both levels again from RTL in the 1.1 outlines, pins and bumps. Its function is
1.1's, with the 1.1 patch folded into the RTL, and it adds test points in the memory collars and
clock gates (``doc/plan.rst``, Test points and spare cells) and groups of spare cells placed by the
layout flow. The runs below were made at ``THREADS=6`` in the working tree unless a line says
otherwise. The figures of the final layouts and patterns come from the release run: ``make
signoff THREADS=6`` in a fresh clone of commit 64bd4ae with the locked limits beside it (Release
runs, below). The layout inputs have not changed since commit a2825ab, whose clean clone was built
step by step first; the netlists of every clean build since are the same files (sha256).

Function
========

``make equivalence-release`` proves the 2.0 RTL equal to the 1.1 RTL with ``test_mode`` and
``scan_en`` low: the slice whole, and at the top the distributor, the timer and the staging unit,
the other top files being the same text but for two test-pin connections
(``runs/equivalence_release_2_0.rst``). The benches keep every 1.1 case and gain ``+test=scan`` at
each level. ``make test-points`` (in CI) probes what the benches cannot see at the ports: the read
code, the observe flops, the top memories' read data and the clock gates' test enable.

The slice's scan case first failed on the routed netlist in sign-off's ``gatesim``: it shifted and
then expected the old rows, which the netlist, unlike the RTL, loses to the shifted state. The case
now checks the rows after capture cycles alone, and after shifting applies a reset and checks the
clearing (``SIGNOFF PASS`` with 29 checks after the change).

Layout runs
===========

=====================  ======================================================  ===================================================
run                    change                                                  result
=====================  ======================================================  ===================================================
slice synthesis a      read code as an AND-OR with the bank decode gated       6,062.3 um2, +43.4 um2 over 1.0's 6,018.9
slice synthesis b      read code as a choice, write data gated by the bank's   6,071.7 um2, +52.8; the observe flops kept
                       write enable
slice synthesis c      read code as a choice with the collar's write data      6,045.2 um2, +26.3, clock met by 4 ps (kept)
slice floorplan        outline derived from the synthesized area, as in 1.0    the wider core put two macro columns on each other
slice floorplan        the frozen 82.566 x 152.28 um outline                   planned 54.2%, routed 55.2%, setup +53.7 ps
top route a            place density 0.55                                      one gcell edge over capacity under slices 1 and 2
top route b            0.55, empty band under the pin edges 3.24 um            the edge moved to the strip's west end
top route c            place density 0.50                                      no overflow, setup +65.7 ps, hold +15.9 ps
spares, top            groups nearer the slices' pin edges                     one to three edges over capacity under slice 1
spares, top            groups up to 20 um from the macros                      no overflow
final slice            spares                                                  ``SIGNOFF PASS`` 29 checks, setup +48.1 ps, hold +9.4 ps
final top a            spares                                                  ``clocks`` failed: clock slew 60.9 ps at TT at the
                                                                               encoder's frame registers, against 60
final top b            the timer's clock pin behind a buffer of its own        AHB input path -2.3 ps at SS after the test pass's
                                                                               hold buffers
final top c            the ECO's test pass sizes cells up for functional       AHB input path +4.4 ps, hold +16.2 ps; the ATPG
                       setup after its hold repair                             rounds below ran on this build (5a2917d)
pins                   ``scripts/lef_compare.py`` against the 1.1 LEFs         460 slice pins and 541 top pins had moved, since
                                                                               place_pins orders them by wire length
pins                   both levels take 1.1's pin map (0d4d0df)                slice LEF the same as 1.1's; top route one gcell
                                                                               edge over its vertical capacity under slice 2
top route, three       place density 0.47, 0.50 with a 3.24 um band, and       0.47 and the smaller reserve route cleanly, the
trials at THREADS=4    0.50 with a smaller M3 and M5 reserve                   band does not; 0.47 taken (a2825ab)
clean clone top        a2825ab at THREADS=6                                    the same layout as the trial at four threads; the
                                                                               abstract's outline check failed on one pin drawn
                                                                               to 377.461 um
clean clone top        odd-sized pins drawn as boxes (61122b2)                 setup +29.3 ps, hold +16.2 ps in the layout
                                                                               session, LEF as 1.1's; sign-off below
=====================  ======================================================  ===================================================

The synthesis runs show that the form of the read multiplexer moves the slice's area by more than
the bypass itself costs. The chosen form is a two-way choice at the bank multiplexer's output, which
the synthesis folds into the multiplexer.

The top's clock slew failure came from the memory join of the clock tree step: each memory's clock
pin is put on the nearest leaf net of the register tree, and the timer's pin lay 54.7 um from that
leaf's buffer. The long wire slowed the edges of the leaf's 28 registers. The pin now has a buffer of
its own beside the leaf's, one buffer later than the registers, and every other register keeps its
leaf as built.

The AHB input path from ``haddr[5]`` to ``hrdata[5]`` carried four hold buffers that the ECO's test
pass had put in for capture, where ``clk`` and ``hclk`` are one clock, and that pass does not time
the functional period. The pass now sizes up cells under the functional constraints after its hold
repair, with no buffer added or removed, and reports hold again (+16.2 ps at FF).

Before and after
================

1.1 is the clean build of c143c3a (the release 1.2 run), 2.0 the clean clone of a2825ab with the
top's pin map of 61122b2, whose layout files the release run rebuilt the same; the top's power and
drop are the release run's, with each slice charged 21.67 mW. Cells by kind come from ``scripts/cell_kinds.py`` on the final DEFs;
"test points" are the cells that read ``test_mode`` (in 1.1 the macro enable gates and the reset
bypass) and the observe flops. Slack is sign-off's, over every mode, at SS for setup and FF for
hold.

=================================  ==============  ==============  ==============  ==============
figure                             slice 1.1       slice 2.0       top 1.1         top 2.0
=================================  ==============  ==============  ==============  ==============
sign-off                           PASS            PASS            PASS            PASS
function cells                     9,640           9,489           15,615          15,865
test-point cells                   12              274             94              307
spare cells                        0               80              0               270
scan cells (flops, latches)        2,335           2,335           6,930           6,930
clock buffers                      184             228             636             694
hold buffers                       740             959             2,666           4,268
repair and port buffers            1,856           2,182           6,702           6,486
placed cells                       14,767          15,547          32,643          34,820
cell area                          2,057.3 um2     2,133.2 um2     5,024.1 um2     5,225.9 um2
slice utilization                  54.8%           55.4%
worst setup (all modes, SS)        +57.0 ps        +61.3 ps        +31.5 ps        +35.3 ps
worst hold (all modes, FF)         +9.2 ps         +9.7 ps         +15.8 ps        +15.3 ps
power at the workload basis        96.7 mW         96.9 mW         104.9 mW        106.4 mW
static IR drop, VDD and VSS        0.30%, 0.42%    0.30%, 0.43%    1.13%, 1.14%    1.14%, 1.16%
chains (flops)                     6 of 387, 388   6 of 387, 388   4 of 1,728,     4 of 1,728,
                                                                   1,729           1,729
scan wiring                        1.70%           1.70%           2.67%           2.72%
MBIST cycles (final netlists)                                      20,500          20,500
=================================  ==============  ==============  ==============  ==============

In the 2.0 slice's sign-off timing (func, SS) the worst setup path runs from ``s4_data`` to the
snapshot register ``snap_q`` (+61.3 ps). The read path from the bank register through the bypassed
multiplexer and the syndrome tree ends at ``s2_syndrome`` with +86.7 ps, and the merge loop's worst
ends are ``s3_copy_far`` (+89.0 ps) and ``s4_data`` (+93.0 ps). The 1.0 plan measured the read path
at +63.2 ps at placement.

Stuck-at coverage by round
==========================

Each round ran the same ATPG program on the routed netlists of the top with its slices flat, in
the wrapped mode (every pin of the block reached). Coverage counts DT and DS against all faults
but UD (test coverage) and against all faults (fault coverage); PT is credited at zero.

=====  ===========================================  ==========  ========  ========  ========  =============
round  netlists                                     collapsed   test      fault     patterns  ATPG time
                                                    faults      coverage  coverage
=====  ===========================================  ==========  ========  ========  ========  =============
1      1.1 (release 1.2, clean build of c143c3a)    493,319     76.40%    72.91%    5,613     14.5 min at 6
2      2.0 test points, before the spare cells      516,076     85.98%    82.18%    6,455     56 min at 8
       (working tree, top at density 0.50)
3      2.0 with spare cells and the top's memory    518,625     86.15%    82.04%    6,555     75 min at 5
       clock buffer (working tree at 5a2917d)
3      the same, nowrap                             518,625     85.41%    81.33%    6,493     76 min at 5
3      final netlists, release run of 64bd4ae       519,202     89.17%    82.81%    6,443     29.7 min at 6
       (ATPG program after round 3, below)
3      the same, nowrap                             519,202     88.36%    82.05%    6,534     29.9 min at 6
=====  ===========================================  ==========  ========  ========  ========  =============

The ATPG times of rounds 2 and 3 on the working tree were taken beside sign-off and layout runs on
the same machine, with more threads in use than cores. The final netlists' figures follow the
program's changes after round 3 (below). Their 3.02 points over the build of 5a2917d come from the
program, not from the design, whose logic is the same: 87.92% on the final netlists before the
chain-test rule (release run of e1b92d0), where faults proved redundant leave the denominator, and
1.25 points more from the 6,009 scan-enable faults that the chain-test rule credits.

Round 1 measured 1.1 and modelled each change at its cause (``runs/atpg_release_1_2.rst``): the
memory bypass and the macro-input observe points answered most of the loss. Round 2 built the
structures that fit the slice's area: the read code bypassed at the bank multiplexer from the
collar's write data, which answers both, the clock gates on ``scan_en`` and the observe flops. It
detected 64,456 more faults than round 1, and left 69,164, which ``atpg/loss_regions.py`` groups by the registers
that their cells reach. Round 3 is the final logic with the spare cells, whose 3,304 faults are UD
with a reason of their own. Its 68,381 lost faults (wrapped), by the registers their cells feed,
for the four slices together:

==========================================================  ========  ======================================
group                                                       faults    cause
==========================================================  ========  ======================================
bank multiplexers and syndrome into ``s2_code`` and         24,156    15,712 have register-file data as
``s2_syndrome``                                                       their only source; 6,540 end at the
                                                                      search limit; 1,864 are unknown where
                                                                      observed
MBIST comparators of the register files                     15,328    register-file data are their only
                                                                      source
correction and merge cones into ``s4_data``, the snapshot   4,146     search limit (ND)
and the event registers
the pins of registers that are never known                  3,621     not analysed further
(``s4_data``, ``s3_copy``, ``hold_far``, the distributor's
queues, the timer's event FIFOs)
the TAP's data register                                     682       the TAP is outside the chains
==========================================================  ========  ======================================

What limits the coverage is therefore the slices' read side. Neither the comparators nor the data
side of the bank multiplexers can see a value that a pattern sets without a gate on each of the
1,024 register-file bits of a slice, which costs 112 to 168 um2 placed per slice against the
utilization band (``doc/plan.rst``, Area budget); the slice routed at 55.4% with the chosen
structures. The gain of such gates on the 2.0 netlists was not measured: its modelled run on the
round 3 losses was stopped unfinished after 22 minutes beside the other runs. The March C- patterns would detect the comparator faults that raise a false
fail, but they are not a production pattern file of the project and are not credited. The faults
at the search limit lie mostly in XOR trees, which the bypass made observable: the encoder's
checks fold into the syndrome of valid codewords, a form that the SAT search decides poorly. A
first pass at 1,000 conflicts with a second at 10,000 was tried on the round 2 model: the first
pass took 23.5 minutes and left 26,749 faults, and after another 15 minutes the second pass still
had 18,481 to try, so it was stopped and the change was dropped.

Patterns on the build of 5a2917d
================================

``make atpg`` ran on the working tree's build of 5a2917d, the two ATPG runs side by side at five
threads each. Its third step was started again by hand with two replay parts and four sample
runs (``REPLAY_JOBS=2 SAMPLE_THREADS=4``), to leave room for the clean clone's sign-off runs.

=====================================  ======================  ======================
item                                   wrapped                 nowrap
=====================================  ======================  ======================
collapsed faults                       518,625                 518,625
DT, DS                                 318,361, 107,116        314,831, 106,952
UD (redundant, tied or unused, spare)  14,747, 6,716, 3,304    14,789, 6,716, 3,304
AU, ND, PT                             51,648, 14,794, 1,939   55,348, 14,732, 1,953
test coverage, fault coverage          86.15%, 82.04%          85.41%, 81.33%
patterns, tester time at 100 MHz       6,555, 113.52 ms        6,493, 112.45 ms
STIL sha256                            02110a8103ac...         fa89b10b75c1...
replay from power-up                   108,208,285 bits,       103,910,377 bits,
                                       0 mismatches            0 mismatches
=====================================  ======================  ======================

The replays show that the program's model of the clock gates on ``scan_en`` (a gated flop holds in
capture when its enable is low) agrees with the simulated netlists.

The UD confirmation of the wrapped run failed. The checker proved all 60 redundant faults it drew,
but the graph search found 54 of the 6,716 tied or unused faults reaching flops: stuck outputs of
clock buffers on the slices' gated trees, which the program calls unobserved. A stuck clock there
stops the chain flops behind it, so these faults belong with DS. The program finds clock nets by
tracing back from clock pins, and these 104 faults (0.02% of coverage) fell outside that trace.
The model was corrected after this run (ATPG program after round 3, below).

The fault sample of the wrapped run (526 faults) had run about 110 faults in 55 minutes, at four
runs beside the clean clone's sign-off, when this record was written, with no detected fault yet
seen passing. It was not finished, and its result is not claimed.

ATPG program after round 3
==========================

Four changes to the program followed round 3, each from what a run showed. None changes the
design.

- Clock nets (b0f3d1d). The program found clock nets by tracing back from clock pins, and a net
  counted as a clock net only if every load was a clock pin or a buffer on a clock net. One leaf
  buffer of each gated tree drives nothing, as the tree builder left it, and so every net above it
  was a data net: the 104 faults that the UD confirmation of round 3 caught. A net with no load now
  counts as a clock net, and the faults of the trees' upper buffers are clock sites, DS where they
  stop chain flops. The gated case gained such a leaf, and its expectations failed on the old
  model (``doc/atpg_model.rst``, Clock gates).
- Search order (27bb15f). Each fault is searched first to 1,000 conflicts; where that ends
  undecided, the two-valued untestable proof over the free frame is tried, and the search is
  repeated to 10,000 conflicts only if the proof finds a test. On a sample of 3,900 faults of the
  2.0 top, the engine's time fell from 169 s to 64 s, 484 of the 600 faults that had ended at the
  search limit were proved untestable, and the same faults were detected. On the whole top the
  faults at the search limit fell from 14,794 (round 3) to 2,863, and the run to 31 minutes a mode
  with both modes side by side (below). Each batch now logs its search and simulation times: on
  the wrapped run of the e1b92d0 release run, 1,685 s of the 1,716 s of test generation were
  search.
- STIL writer (e1b92d0). Each chain's scan_in and scan_out strings are picked and inverted whole:
  the top's file is written in 8 s in place of 231 s, byte for byte the same.
- Chain test of scan-enable faults (64bd4ae). The fault sample of the release run of e1b92d0 (below)
  found 11 AU faults failing in the chain test: eight SE pins stuck at 0 and three buffers of
  ``scan_en``. Their flops capture their data inputs in shift, and the old rule judged a data input
  in the good machine, so it lost every flop whose data input reads itself or the flops after it in
  its chain. The engine now simulates the faulty flops through the flush from power-up, splitting
  unknown power-up values into cases (``doc/atpg_model.rst``, Chain test of scan-enable faults).
  On the wrapped model of the final netlists it detects 12,764 of 17,033 groups in 19 s at six
  threads, where the old rule detected 6,755: every one of the old rule's, and 6,009 more faults
  that were AU. Seven of the 11 sampled faults are now DS. The other four form rings through the
  flops after them, whose detection depends on the power-up values, and stay AU.

Release runs
============

Each run is ``make signoff THREADS=6`` in a fresh clone with the locked limits beside it, the log
ending in the exit code and ``/usr/bin/time``.

=======  ==================================  ==========================================================
commit   wall time                           result
=======  ==================================  ==========================================================
7d625b1  35 min to the ATPG step, then       layouts, both sign-offs (``SIGNOFF PASS``, 29 and 31 checks,
         stopped                             the record compared), every own check, both final-netlist
                                             simulations and the proof against 1.1 passed; the ATPG with
                                             the old search order was stopped, since it was to take 75
                                             minutes a mode
e1b92d0  2 h 25 min, exit 0, 11.7 GB peak    all of the above, then ``make atpg``: 31 minutes for both
                                             modes side by side, replays with no mismatch, UD
                                             confirmation passed, fault sample FAIL on 11 model faults
                                             (0 detected faults passing)
64bd4ae  2 h 14 min, exit 0, 11.7 GB peak    the same steps: 49 minutes to the ATPG step (both sign-offs
         (16:00 to 18:15)                    ``SIGNOFF PASS``, 29 and 31 checks, every own check, both
                                             simulations, the proof), 29.9 minutes of ATPG, 55 minutes of
                                             replays, fault sample and UD confirmation side by side;
                                             replays with no mismatch, UD confirmation passed, fault
                                             sample FAIL on 4 model faults (0 detected faults passing)
=======  ==================================  ==========================================================

The netlists, DEFs and GDS of the three clones are the same files as those of the clean clone of
a2825ab. Between the e1b92d0 run and the ATPG run of 27bb15f on that clean clone's netlists (the
same files), both STIL files came out the same (sha256 ece6c4e550f1... wrapped, e966152b2059...
nowrap), the writer change not counting. With the chain-test rule of 64bd4ae, the wrapped run on
the e1b92d0 clone's netlists (run apart, beside the 64bd4ae release run) and the wrapped run of the
64bd4ae release run wrote the same STIL file, pattern dump and fault list (sha256 ece6c4e550f1...,
936930a79bd3... and 122700f97747...): the new rule changes the classes of faults that no pattern
targets, not the patterns.

Patterns on the final netlists
==============================

From the release run of 64bd4ae, both modes side by side at six threads each:

=====================================  ====================  ====================
item                                   wrapped               nowrap
=====================================  ====================  ====================
collapsed faults (uncollapsed)         519,202 (732,340)     519,202 (732,340)
DT, DS                                 316,887, 113,061      313,347, 112,683
UD (redundant, tied or unused, spare)  27,053, 6,678, 3,304  27,053, 6,678, 3,304
AU, ND, PT                             47,526, 2,863, 1,830  51,440, 2,858, 1,839
test coverage, fault coverage          89.17%, 82.81%        88.36%, 82.05%
patterns, tester time at 100 MHz       6,443, 111.58 ms      6,534, 113.16 ms
STIL sha256                            ece6c4e550f1...       e966152b2059...
ATPG run (model, search, STIL)         1,781 s               1,793 s
replay from power-up                   106,443,079 bits,     104,658,788 bits,
                                       0 mismatches,         0 mismatches,
                                       1,048 s               1,161 s
UD confirmation                        60 of 60 proved,      60 of 60 proved,
                                       6,678 of 6,678 tied   6,678 of 6,678 tied
                                       or unused, 271 s      or unused, 285 s
=====================================  ====================  ====================

The two runs went side by side at six threads each, 29.9 minutes from the engine's build to the
last STIL file, the first ten minutes beside the end of the wrapped run on the e1b92d0 netlists.
Against round 3 on the build of 5a2917d, whose netlists differ in pins and buffers (518,625
collapsed faults), DT and DS together rise by 4,471 and the redundant faults by 12,306, mostly
proofs of the new search order, and the faults at the search limit fall by 11,931.

The fault sample of the wrapped run drew 549 faults with seed 1 (the 3,304 spare faults are never
drawn) and ran them at six at once, one simulator thread each, in 55 minutes (3,311 s for the
whole job):

=====  =======  ======  ==========  ============  ===========
class  sampled  failed  not failed  unknown only  model fault
=====  =======  ======  ==========  ============  ===========
DT     290      290     0           0             0
DS     104      104     0           0             0
PT     4        0       0           4             0
UD     45       0       45          0             0
AU     56       0       52          0             4
ND     50       0       50          0             0
=====  =======  ======  ==========  ============  ===========

Every sampled DT and DS fault fails, and no UD or ND fault does, but the sample's result is FAIL:
four AU faults fail in the chain test, as model faults. They are the four of the e1b92d0 run's
eleven that the chain-test rule leaves AU: ``scan_en`` stuck at 0 on the SE pins of
``u_ctrl.u_ahb_regs.hrdata[6]`` and ``u_distributor.g_slice[2].pn_q[54]`` and at the outputs of
two buffers of ``scan_en`` (``rebuffer4686`` at the top, 20 SE pins, and ``u_slice1/rebuffer4754``,
24). Each faulty flop's data input reads the flops after it in its chain, and the hold path of
``hrdata[6]`` reads the flop itself, so the faulty flops run as a ring with unknown power-up
values. The sample powers the chain flops up at random values, and with its draw each of the four
showed a difference. The rule cannot show one for every power-up value within its 64 cases, so
the program does not count these faults; whether some power-up value hides them was not
decided. The sample gives no case of a fault that the program counts and that does not fail.

Loss on the final netlists
==========================

``atpg/loss_regions.py`` on the release run's fault lists groups the lost faults (AU, ND and PT)
by the registers that their cells feed, the four slices together. The wrapped run loses 52,219
faults of the 482,167 that are not UD; 98% allows 9,643, so 42,576 more would have to be detected.

==========================================================  ========  ========  ================================
group                                                       wrapped   nowrap    cause
==========================================================  ========  ========  ================================
bank multiplexers and syndrome into ``s2_code`` and         18,184    18,192    mostly register-file data as
``s2_syndrome``                                                                 their only source (never known),
                                                                                the rest unknown where observed
MBIST comparators of the register files                     15,374    15,382    register-file data as their only
                                                                                source, or reaching only the
                                                                                comparators' own result
cells that feed only register-file pins (the ``u_rf_*``     7,612     7,612     7,236 never observed: the macro
groups of the listing)                                                          input cells past the observe
                                                                                and bypass taps; 312 clock pins
                                                                                outside the chains
correction and merge cones into ``s4_data``, the snapshot   2,508     2,511     search limit (ND)
and the event registers
the staging memory's read side and comparator               1,820     1,827     its read data are the only
                                                                                source
the TAP's registers                                         1,810     1,810     the TAP is outside the chains
310 (wrapped) and 434 (nowrap) other groups                 4,911     8,803     the nowrap run masks the outputs
                                                                                and data ports
==========================================================  ========  ========  ================================

The groups are those of the listing (one line a group of registers), summed by the first name
that a line gives, so a cell that feeds several groups counts once, in the first. What limits the
coverage is as in round 3: the slices' read side, where register-file data are the only source in
scan, holds 33,558 of the wrapped run's 52,219 lost faults. Gating every register-file bit would
reach both the multiplexers' data side and the comparators, at 112 to 168 um2 more per slice than
the utilization band leaves; without it, even every other lost fault detected would leave 93.0%.
The cells that feed only register-file pins (7,612) would need observe points past the collar's
taps. The nowrap run loses 3,918 more, at the data ports that it masks.

The surviving mutant
====================

Sign-off's mutant check at the top leaves one mutant alive: ``result_valid`` stuck at 1 in slice
1's ``event_next`` (``rtl/slice/slice_ctrl.sv``, line 81). The slice offers an event to the timer
only in its issue slot, seven cycles after ``ev_take``, and the timer accepts one only where it
expects it (``rtl/top/ack_timer.sv``, ``accept = expected && event_in_valid``;
``doc/interface.rst``, event credits), at which point ``result_valid`` is 1 anyway. All twelve top
bench runs with the mutant in slice 1 gave port traces identical to the good design's, so no test
at the top's ports can show it. The slice bench catches the same change at the slice's own ports:
``+test=loop`` and ``+test=immediate`` fail with "ev_valid 1, expected 0 with no op due". Sign-off's
``mutants`` check passes with it as the survivor (2 of 2 items).

Own checks of the final layouts
===============================

``make final-checks`` on the clean clone of a2825ab passed every check but ``slice-power``: the
top's configuration charged each slice the 21.40 mW of the 1.0 slice, below the 21.67 mW of the 2.0
slice's sign-off run. The configuration now charges 21.67 mW (``make slice-power-write``, b955c95).
In each release run since, the top's whole sign-off run with 21.67 mW gives ``SIGNOFF PASS`` (31
checks, 106.43 mW, drop 1.14% on VDD and 1.16% on VSS), and every own check passes: floorplan,
cell mix, spare cells, bumps, scan chains, scan shift, the reset check, scan wiring (2.72% of the
block), flat timing across the hierarchy (+29.3 ps setup, +10.5 ps hold), the supply's share and
the flat drop, the TAP map, the hand-off comparison and ``slice-power``.

What was not done
=================

- The wrapped stuck-at test coverage is 89.17%, not 98%, after three rounds (Loss on the final
  netlists, above). A gate on every register-file bit does not fit the slice's band, and its gain
  on the 2.0 netlists was not measured.
- The fault sample of the release run fails on four model faults: AU scan-enable faults that fail
  in the chain test from the sample's random power-up values (Patterns on the final netlists,
  above). The ATPG program counts a fault only where every power-up value shows it.
- Faults credited by functional pattern files (the TAP's own tests, March C- with results read
  back) are not a class of their own, so the sample draws none of them.
- The TAP's flops stay outside the chains (1,810 lost faults in its registers).
- ``runs/signoff.csv`` keeps the figures of the a2825ab clean clone's top run (105.35 mW, with each
  slice at 21.40 mW); the release runs' record check compared 106.43 mW against it and passed, and
  the record was not written again.
