==============================================
Release 1.2 stuck-at patterns and coverage
==============================================

Release 1.2 adds deterministic stuck-at patterns with a measured coverage for the routed 1.1
netlists. Nothing of the design, the layouts or the sign-off configurations changes, so the 1.0
and 1.1 databases and their ``SIGNOFF PASS`` stand as released. The runs below were made by
``make signoff THREADS=6`` in a fresh clone of commit c143c3a, with the locked limits beside it and
an empty build folder, which ended with exit status 0 after 147 minutes. It rebuilt 1.0 and 1.1 and
signed them off as before (``SIGNOFF PASS`` for ``ack_slice`` with 29 checks, ``beccles_ack`` 31,
``ack_slice_eco`` 30 and ``beccles_ack_eco`` 32, every own check and both final-netlist
simulations of each release passing), and then ran ``make atpg`` on the new 1.1 databases, whose
netlists have the same sha256 as those of the clean build of 5d300de (``runs/eco_release_1_1.rst``).
The steps of ``make atpg`` took 59 minutes of the run, from 23:08 to 00:07 UTC.

An earlier run of the same ATPG program, by the targets of ``make atpg`` one by one in the
working tree of commits a990ff0 to 4aaa369 on the 1.1 databases of the clean build of 5d300de,
wrote STIL files with the same sha256 (below). That run shared the machine with other jobs; its
replays ran in six parts, and its fault sample took 70 minutes. c143c3a changed only the order of
the sample's runs, its bench's compare of matching flops, and the replays' parts.

Netlists
========

The ATPG, the replay and the fault sample read the same files.

=======================================  ================================  ==================
file                                     content                           sha256, first 16
=======================================  ================================  ==================
``eco/beccles_ack/8_final.v``            routed 1.1 top                    090a1303d4f6911f
``eco/ack_slice/views/ack_slice.v``      routed 1.1 slice, published view  ca47b696b2346658
``eco/checks/views/beccles_ack.chains``  chain definition of chains-top     31ff4ff665b50e18
``eco/checks/views/beccles_ack.tap``     TAP map of tap-map                c09d1e17fa891cea
=======================================  ================================  ==================

The top is read with its four slices flat, each slice instance counted on its own: 91,777 cells,
16,304 flops (16,205 in the chains, 85 on ``tck`` in the TAP, 14 others), 66 macros and
346,278 cell pins.

Protocol
========

The test is the one of the integration notes (Test). From power-up the file's set-up resets the
TAP with ``trst_n``, loads SCAN_MODE (0xC) through Shift-IR at a 100 ns ``tck`` and stops ``tck``
in Run-Test/Idle with ``tms``, ``tdi`` and ``trst_n`` held. ``clk`` and ``hclk`` then come from
one 100 MHz tester clock. Each pattern shifts 1,729 cycles with ``scan_en`` high, applies the data
inputs and strobes the outputs in one capture cycle with ``scan_en`` low, and gives one capture
pulse. Inputs change at 0 ns, outputs are strobed at 2 ns and the clocks rise at 6 ns, so every
test port stays inside the 4.0 ns (40%) budgets that sign-off closed.

In the model of the capture frame the chain flops are the pattern's, the TAP flops hold what the
set-up leaves (the program simulates the set-up from an all-unknown state, after which 24 of the 85 TAP
flops, the instruction register and ``test_mode`` among them, are known), and every other flop and every macro read output is unknown. Macro
inputs are not observed. The lockup latches are transparent, a clock gate passes the clock when
``ENA | SE`` was high before the edge, and ``scan_in`` is unknown during capture.

Two runs differ only at the block's data pins:

- wrapped: the tester drives every non-scan input, ``rst_n`` and ``hresetn`` among them, and
  measures every output in the capture cycle (the headline figure),
- nowrap: every non-scan input is unknown (driven N), ``rst_n`` and ``hresetn`` are held inactive,
  and every output but ``scan_out`` is masked, as on a chip with no wrapper around the block.

Faults
======

Stuck-at-0 and stuck-at-1 on every pin of every standard cell give 692,556 faults. Fill and tap
cells have no logic and are left out: 1,357,249 fill cells and 12,129 tap cells in the two DEFs, with each slice counted four
times. The netlists hold no decap cells. Equivalent faults are collapsed by the cells'
Liberty functions (an input value that fixes the output) and across nets with one load, which
leaves 493,319 faults. Coverage is reported on the collapsed list.

The classes are found in this order:

- DS, detected by the chain test (a 0011 flush of two loads through every chain): every pin on a
  scan path from ``scan_in`` to ``scan_out``, every clock pin and clock-tree pin whose stuck value
  stops a chain flop, and scan-enable faults that make a chain flop load its D input during the
  flush where the flush simulation shows a known difference at ``scan_out``.
- DT, detected by a capture pattern: random patterns first, then SAT-based test generation for
  each fault left, with fault dropping, cubes merged into patterns, and reverse-order fault
  simulation to drop patterns that detect nothing first.
- PT, possibly detected: a difference that reaches an observed point only as an unknown on one
  side, and a lockup latch held opaque by its clock, which keeps an unknown value. PT is counted
  on its own and credited at zero, because every unknown bit is masked.
- UD, undetectable: the test generator found no test in the frame, and a second proof over one
  frame with ``test_mode``, ``scan_en``, every input and every flop, the TAP's included, free,
  macro outputs free and macro inputs observed found the faulted logic equal to the good logic.
- AU, ATPG untestable: no test exists under the test set-up, and the free frame shows the fault
  (or its proof is undecided). Structural bounds decide most of these before any SAT call: a node
  that can never be known under the set-up, or whose difference cannot reach an observed node
  through side inputs that can be known non-controlling.
- ND, not detected: the search ended at its conflict limit (10,000) with no answer.

Fault coverage is detected (DT + DS) over all faults, test coverage is detected over all faults
less UD.

Run time
========

=======================================  =====================  ========================
step of ``make atpg``                    wall time              parallel jobs
=======================================  =====================  ========================
chain definition and TAP map             under 1 min            1
ATPG, wrapped and nowrap side by side    14.5 and 14.9 min      6 threads each
replay of both files                     13.3 and 15.7 min      4 parts each
fault sample of the wrapped run          43.5 min               6
UD confirmation of both runs             1.2 and 1.3 min        3
=======================================  =====================  ========================

The replays, the sample and the UD confirmation ran side by side after the ATPG runs (6 + 4 + 4
threads, the UD confirmation once the first replay had ended), and the steps took 59 minutes from
the chain definition to the end of the sample, within the two hours. Nothing else ran on the
15-core machine.

Results
=======

Both runs took the same collapsed list. Counts are collapsed faults, with the uncollapsed
counts after them.

==================  ====================  ====================
class               wrapped               nowrap
==================  ====================  ====================
DS                  105,972 (118,000)     105,824 (117,842)
DT                  253,697 (396,283)     250,113 (388,601)
PT                  43 (107)              57 (133)
UD                  22,527 (22,947)       22,519 (22,937)
AU                  105,386 (149,512)     109,117 (157,339)
ND                  5,694 (5,707)         5,689 (5,704)
all                 493,319 (692,556)     493,319 (692,556)
fault coverage      72.91%                72.15%
test coverage       76.40%                75.60%
target              98% test coverage     98% test coverage
==================  ====================  ====================

Neither run reaches the 98% target, so the figure is a listed miss in the README. The wrapped
run loses 3.6 points of test coverage fewer than the bare fault coverage shows, because UD
leaves the denominator only with a proof. The chip with no wrapper loses 0.8 points more than
the wrapped one: the 3,584 faults that only the data pins reach.

PT is small because an unknown at an observed point nearly always comes from a macro, whose
read data is unknown in every capture, and such faults are AU by the structural bounds.

Patterns and files
==================

==========================  ==================  ==================
figure                      wrapped             nowrap
==========================  ==================  ==================
capture patterns            5,613               5,600
chain-test loads            2                   2
shift cycles a load         1,729               1,729
tester cycles               9,721,312           9,698,809
tester time at 100 MHz      97.21 ms            96.99 ms
run time, ATPG_THREADS=6    14.5 min            14.9 min
==========================  ==================  ==================

The files' sha256, the same in the release run and in the earlier run on the other clean build
of the 1.1 databases, both at ATPG_THREADS=6:

- wrapped ``51522772afac41f7469b951d9bdd4f891f8b1367e23a9d9b682c47e6aac4c3a2``
- nowrap ``ec5981815ad8fce521637bfd6ad07f573b4d0da29916c9e3de296c6b2b3ea774``

The tester time counts the 18 set-up vectors at 100 ns, and at 10 ns every load (1,730 cycles
with its first vector), every capture cycle and the last set-up vector. Random patterns (64 at a
time, 28 blocks, kept only where they detect a fault first) came first, then SAT test generation
in batches of 192 faults. Reverse-order fault simulation then dropped the patterns that detect no
fault first: 8,901 to 5,613 in the wrapped run and 8,827 to 5,600 without a wrapper. Both runs
ran at once on the 15-core machine.

Two clean builds gave the same sha256 for both files, as above. The small design's STIL and fault
list were also byte-equal at one and four threads: the random fill comes from one seeded
generator in a fixed order, and each fault's search is independent of the others.

The files start as follows (wrapped)::

  STIL 1.0;

  Header {
    Title "beccles_ack stuck-at patterns, block test access";
    Source "ack_slice.v ca47b696b2346658 8_final.v 090a1303d4f6911f";
  }
  ...
  Procedures {
    "load_unload" {
      W "_test_";
      V { "_in" = ...; "_clk" = 00; "_tck" = 0; "_out" = XX...X; }
      Shift { V { "_si" = ################; "_so" = ################; "_clk" = PP; } }
    }
    "capture" {
      W "_test_";
      V { "_pi" = ##...#; "_po" = ##...#; "_so" = ################; "scan_en" = 0; "_clk" = PP; }
    }
  }

Proof of the figures
====================

None of these checks uses the ATPG program.

Replay
------

``make atpg-replay`` replays each STIL file on the routed 1.1 netlists with the kit's cell models
and the project's macro models, in four states from power-up with cell timing off. The bench has
no TAP driver and no reset of its own: every pin, the set-up with ``trst_n``, ``tck``, ``tms`` and
``tdi`` among them, comes from the file, and every L or H is compared at its strobe (an X or Z
there is a miss). The file runs in four parts, each from power-up through the set-up and the chain
test, then a contiguous range of patterns; the first unload of a part is not compared, so the
cycle and bit counts depend on the number of parts.

==================  ==============  ==============  ==========  ===========================
file                cycles          bits compared   mismatches  wall time, 4 parts
==================  ==============  ==============  ==========  ===========================
wrapped             9,736,939       86,070,520      0           13.3 min
nowrap              9,714,436       82,250,920      0           15.7 min
==================  ==============  ==============  ==========  ===========================

About 6 minutes of each replay go to reading the STIL file and writing the bench's vectors, before
the parts simulate (431 and 585 s). The earlier run's replays, in six parts, also found
0 mismatches (86,148,766 and 82,329,166 bits). The macro models hold no initial value, so read data stays unknown
until a macro is written. The replay showed register files written during shift: the MBIST
control flops are in the chains, so shifted data can start a march, which still drives its
macros in SCAN_MODE (interface, Scan mode). The patterns take every read output as unknown, so
this changes no expected bit.

``make atpg-replay-cases`` (in CI) replays the small design's files and must fail on one flipped
expected bit and on a set-up that loads IDCODE (0x1) in place of SCAN_MODE. On the top, the same
two edits of the first eleven patterns of an earlier wrapped file gave 1 and 208,616 mismatches.

Fault sample
------------

``make atpg-sample`` draws 546 collapsed faults of the wrapped run at random (seed 1), topped up
to 100 DT and 50 each of AU and ND, and simulates them one at a time on the routed netlists.
Each faulted pin is cut from its net in one copy of the netlists and driven by a select: an
output pin drives its whole net, an input pin only itself, so the net's other loads stay free.
With no fault selected the copy is the original, and that good run must match every bit first.
After the set-up from power-up, each run loads and compares the chain flops by name at every
capture. A DT fault runs from the pattern the fault list names, a DS fault through the shifted
chain test, and the others through the chain test and every pattern.

=====  =======  ======  ==========  ============  ===========
class  sampled  failed  not failed  unknown only  model fault
=====  =======  ======  ==========  ============  ===========
DT     263      263     0           0             0
DS     121      121     0           0             0
UD     25       0       25          0             0
AU     87       0       80          1             6
ND     50       0       50          0             0
=====  =======  ======  ==========  ============  ===========

The good run compared 85,936,946 bits with no mismatch. Every sampled DT and DS fault failed.
The earlier run, with the same seed, gave the same count in every class and outcome.
Six AU faults fail in the chain test, so they are faults of the ATPG's model and do not raise the
coverage: each is a chain flop's SE stuck at 0, whose D input reads a chain position that the
fault changes during the flush, which the flush rule does not follow. One AU fault, the clock of
the TAP's instruction shift register stuck at 0, shows only unknowns, since the TAP never enters
SCAN_MODE.

The 546 runs took 2,508 s at six at once, one simulator thread each (mean DT 1.6 s, DS 24.0 s,
UD 72.8 s, AU 72.5 s, ND 71.7 s, longest 96 s), and the whole job 43.5 min, within the 60-minute
budget, beside both replays and the UD confirmation. The runs of every pattern start first, so
that no long run is left alone at the end. The runner exits with status 2 and ends its report
with ``FAIL fault sample: 546 faults, 0 detected faults not failed, 0 runs crashed or timed out,
6 model faults`` where model faults are its only finding; make takes that status as a pass and
names the report, since the requirement lists model faults rather than failing on them. A DT or
DS fault that does not fail, a crash or a time-out gives status 1, which stops make.

The earlier run took 70 minutes for the same sample, beside the gain runs and a CI run (about 20
threads on 15 cores), and compared each flop bit by bit at every pattern. The bench now counts a
pattern's matching flops at once and compares bit by bit only where some flop differs; on every
fault of the small design both benches gave the same result line.

``make fault-sample-case`` (in CI) holds the injection to a hand-written netlist whose net feeds
two flops: a branch fault must leave the other load free, and a force on the pin, which faults the
whole net in the simulator's cell models, a DT fault named at a pattern that misses it and a
flipped expected bit are each caught. ``make atpg-sample-small`` runs every fault of the small
design: every DT and DS fault fails, and 130 AU faults, nearly all in the TAP's entry into
SCAN_MODE, are listed as model faults.

Undetectable faults
-------------------

``make atpg-ud-release`` draws 60 UD faults of each run at random (seed 1) and proves each with
the equivalence checker over one capture frame, on a good and a faulted copy of the fault's cone
cut from the flat netlist: flop, latch and macro outputs and every input free, every flop's next
state (scan mux, clock-gate hold and asynchronous set and reset included), every macro input and
every output observed. Only exit 0 with every point of the cone compared passes. A fault with no
path to any observed point (an unused full-adder carry output, say) needs no checker run; it is
confirmed by the graph search and by a simulation of 1,024 random frames on the whole design.

=========  =======  =========================  ==========================  ========
run        drawn    proved by the checker      no path to an observed      time
=========  =======  =========================  ==========================  ========
wrapped    60       54                         6                           72 s
nowrap     60       54                         6                           76 s
=========  =======  =========================  ==========================  ========

At least 50 of each draw must be proved by the checker itself. The CI cases confirm the small
designs' redundant faults and must catch testable faults given as UD, a cone with a point left
out, an unknown pin and a run out of time. On the small design with the TAP, the faults that only
``test_mode`` = 1 blocks are caught as testable, since the frame leaves ``test_mode`` free.

Loss by cause
=============

The wrapped run loses 111,123 collapsed faults (AU, ND and PT). ``atpg/losses.py`` gives them by
the reason the program recorded (``make atpg-gains`` writes the table):

========================================================================  =======
cause                                                                     faults
========================================================================  =======
a difference can reach no observed node: logic that only a macro          56,442
observes (SEC-DED encoders, write data and addresses), clock-gate
enables that test_mode overrides, logic that feeds only flops outside
the chains
the node can never be known: logic whose sources are macro read data,     39,128
or flops outside the chains that the set-up leaves unknown
no test under the set-up, found by the SAT search, though the free        9,270
frame shows the fault
search ended at 10,000 conflicts (ND)                                     5,694
clock of flops outside the chains (the TAP's tck tree)                    542
lockup latch held opaque (PT)                                             25
unknown at an observed node (PT)                                          18
redundancy proof undecided                                                4
========================================================================  =======

Each design change below was modelled at its cause in the ATPG's frame, and the same program was
run on the 110,556 lost faults that have a node (the lost clock faults have none), with the
change. These runs search a wide fan-out through its 64 nearest observed nodes rather than its
64 shallowest, since the points a change adds lie deep; that search alone, with no change,
detects 11 of the lost faults. The coverage with a change counts the wrapped run's detected
faults and the lost faults that the change's run detects.

=====================================  =========================================  ========  ========
change, as modelled                    cause it answers                           faults    test
                                                                                  detected  coverage
=====================================  =========================================  ========  ========
none (the search order alone)                                                     11        76.40%
observe points on every macro input    logic that only a macro observes           40,252    84.95%
memory bypass in SCAN_MODE, modelled   logic whose only source is macro read      50,728    87.17%
as read data the pattern sets          data
clock gates' test enable on scan_en,   clock-gate enables that test_mode          590       76.52%
so that ENA acts in capture            overrides
the TAP's flops set and observed as    the TAP and its clock outside the chains   2,109     76.84%
chain flops, an upper bound of its
own functional patterns
all four                                                                          93,366    96.23%
=====================================  =========================================  ========  ========

The memory bypass and the observe points answer most of the loss, and their gains overlap less
than they add: together with the other two they recover 93,366 faults. No change reaches 98%
alone, and all four together reach 96.23%. The 17,757 faults still lost with all four modelled
are 12,048 AU, 5,554 ND at the search limit, 123 found redundant by the free-frame proof and 32
PT; they were not analysed further. Reaching 98% needs the bypass and the observe points, the
two smaller changes, and about 8,300 of those remaining faults, for which no change was measured.
The TAP figure is an upper bound: its own functional patterns were not fault-simulated.

The design changes need a new base-layer release, of which this record is the reason. None is
made in 1.2.

Release run excerpt
===================

Lines of the log of ``make signoff THREADS=6`` in the fresh clone of c143c3a, in their order (the
1.0 sign-off, the 1.1 sign-off, then ``make atpg``)::

  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS MBIST on the final netlists: 8 of 8 runs pass, longest run 20500 cycles against 25000
  SIGNOFF PASS ack_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack_eco: 32 passed; not applicable: antenna, rebuilt
  PASS MBIST on the final netlists: 8 of 8 runs pass, longest run 20500 cycles against 25000
  PASS STIL replay of beccles_ack: 9736939 cycles, 86070520 bits compared, 0 mismatches, 4 parts, 800 s (431 s simulated)
  UD CONFIRM PASS: 60 of 60 confirmed (54 equivalent, 6 unobserved), 54 proved by the checker against 50 asked, in 72 s
  PASS STIL replay of beccles_ack: 9714436 cycles, 82250920 bits compared, 0 mismatches, 4 parts, 941 s (585 s simulated)
  UD CONFIRM PASS: 60 of 60 confirmed (54 equivalent, 6 unobserved), 54 proved by the checker against 50 asked, in 76 s
  FAIL fault sample: 546 faults, 0 detected faults not failed, 0 runs crashed or timed out, 6 model faults
  atpg-sample-wrapped: model faults listed in build/atpg/wrapped/sample.txt

The last two lines are the fault sample's report where model faults are its only finding (see
Fault sample); make went on, and the run ended with exit status 0.

What was not done
=================

- The STIL files were compared between two clean builds at THREADS=6 and ATPG_THREADS=6 only.
  The layouts differ at other THREADS values (the make files default to eight), and the files
  with them. That the program's files do not depend on ATPG_THREADS on the same netlists was shown
  on the small design only.
- The nowrap run's fault sample is outside ``make atpg`` and its time budget. It ran once by
  ``make atpg-sample-nowrap THREADS=6`` in the same clone after the release run, alone on the
  machine: 546 faults (259 DT, 121 DS, 25 UD, 91 AU, 50 ND), every DT and DS fault failing, the
  same 6 AU model faults as the wrapped run's, 2 AU faults showing only unknowns, in 48.8 minutes.
- The frame is conservative where the tester could do better. ``scan_in`` is unknown in capture,
  flops outside the chains are unknown but for the TAP's known flops, and a fault in the TAP that
  breaks the entry into SCAN_MODE is AU, though the chain test would show it. The fault sample
  finds such faults as model faults (above).
- A wide fan-out is searched through its 64 shallowest observed nodes, so no proof of
  untestability comes of it; its faults end ND. The search stops at 10,000 conflicts.
- The replay runs with cell timing off. The patterns' timing keeps to the closed test-port
  budgets by construction, not by a timed simulation.
- No design change was made. The gains above are modelled at the cause in the ATPG's frame.
