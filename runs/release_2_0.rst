=====================================================
Release 2.0: test points and spare cells, new layout
=====================================================

Release 2.0 builds both levels again from RTL in the 1.1 outlines, pins and bumps. Its function is
1.1's, with the 1.1 patch folded into the RTL, and it adds test points in the memory collars and
clock gates (``doc/plan.rst``, Test points and spare cells) and groups of spare cells placed by the
layout flow. The runs below were made at ``THREADS=6`` in the working tree unless a line says otherwise. The
figures of the final layouts come from a clean clone of commit a2825ab with the locked limits
beside it (the top's pin map as of 61122b2), built step by step. A release run of the whole
``make signoff`` in a fresh clone has not been made yet.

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
top's pin map of 61122b2. Cells by kind come from ``scripts/cell_kinds.py`` on the final DEFs;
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
power at the workload basis        96.7 mW         96.9 mW         104.9 mW        105.4 mW
static IR drop, VDD and VSS        0.30%, 0.42%    0.30%, 0.43%    1.13%, 1.14%    1.13%, 1.14%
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
=====  ===========================================  ==========  ========  ========  ========  =============

The ATPG times of rounds 2 and 3 were taken beside sign-off and layout runs on the same machine,
with more threads in use than cores.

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
the pins of registers that are never known (``s4_data``,   3,621     not analysed further
``s3_copy``, ``hold_far``, the distributor's queues, the
timer's event FIFOs)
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

=====================================  ====================  ====================
item                                   wrapped               nowrap
=====================================  ====================  ====================
collapsed faults                       518,625               518,625
DT, DS                                 318,361, 107,116      314,831, 106,952
UD (redundant, tied or unused, spare)  14,747, 6,716, 3,304  14,789, 6,716, 3,304
AU, ND, PT                             51,648, 14,794, 1,939 55,348, 14,732, 1,953
test coverage, fault coverage          86.15%, 82.04%        85.41%, 81.33%
patterns, tester time at 100 MHz       6,555, 113.52 ms      6,493, 112.45 ms
STIL sha256                            02110a8103ac...       fa89b10b75c1...
replay from power-up                   108,208,285 bits,     103,910,377 bits,
                                       0 mismatches          0 mismatches
=====================================  ====================  ====================

The replays show that the program's model of the clock gates on ``scan_en`` (a gated flop holds in
capture when its enable is low) agrees with the simulated netlists.

The UD confirmation of the wrapped run failed. The checker proved all 60 redundant faults it drew,
but the graph search found 54 of the 6,716 tied or unused faults reaching flops: stuck outputs of
clock buffers on the slices' gated trees, which the program calls unobserved. A stuck clock there
stops the chain flops behind it, so these faults belong with DS. The program finds clock nets by
tracing back from clock pins, and these 104 faults (0.02% of coverage) fell outside that trace.
The model is not yet corrected.

The fault sample of the wrapped run (526 faults) had run about 110 faults in 55 minutes, at four
runs beside the clean clone's sign-off, when this record was written, with no detected fault yet
seen passing. It was not finished, and its result is not claimed.

Own checks of the final layouts
===============================

``make final-checks`` on the clean clone passed every check but one: floorplan, cell mix, spare
cells, bumps, scan chains, scan shift, the reset check, scan wiring (2.72% of the block), flat
timing across the hierarchy (+29.3 ps setup, +10.5 ps hold), the supply's share and the flat drop,
the TAP map and the hand-off comparison. ``slice-power`` failed: the top's configuration charged
each slice the 21.40 mW of the 1.0 slice, below the 21.67 mW of the 2.0 slice's sign-off run. The
configuration now charges 21.67 mW (``make slice-power-write``), and the top's ``SIGNOFF PASS`` of
30 checks was given with the old figure. Its ``ir`` check alone, run again with 21.67 mW
(``signoff run --only ir``), passes with a drop of 1.14% on VDD and 1.16% on VSS.

What was not done
=================

- ``make atpg`` was not run on the final netlists of the clean clone. The ATPG rounds, the
  replays and the fault sample ran on the build of 5a2917d in the working tree, whose logic is
  the final one but whose pins and top placement differ. Patterns for the final netlists, two
  clean builds with the same STIL sha256, and the fault sample within 60 minutes at
  ``THREADS=6`` remain to be shown in a release run.
- The whole ``make signoff`` was not run in a fresh clone, so its three-hour budget is not shown.
  The steps were run one by one in a clean clone instead.
- The ATPG runs exceed the 30 minutes asked at the top (75 minutes at five threads beside other
  jobs).
- Faults credited by functional pattern files (the TAP's own tests, March C- with results read
  back) are not a class of their own yet, so the sample draws none of them.
- The TAP's flops stay outside the chains (682 lost faults in its data register).
- The sign-off runs that recorded the figures report 28 and 30 checks, the record check being the
  one that writes them rather than compares.
- The top's whole sign-off run was not repeated with the slices charged 21.67 mW.
