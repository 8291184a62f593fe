Top sign-off of run e
=====================

We ran sign-off in full on run e of the top (flow of commit f0b8f4b), with the four slices from
the published hand-off set whose own whole run passed on the same GDS. All four modes were timed
at SS, TT and FF. The run was made with ``--record``, which wrote the top's rows of
``runs/signoff.csv``. It passed every check but the supply drop:

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  crossings    16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   25 of 25 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        90 of 90 items passed
  PASS  macros       15 of 15 items passed
  PASS  corners      17 of 17 items passed
  PASS  power        5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.5146 % (at most 1.8), 38.6 mV at u_slice3 (317.715, 296.817)
        fail drop/VSS: 5.0479 % (at most 1.8), 35.3 mV at u_slice2 (225.123, 296.433)
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       44 of 44 items passed
  PASS  constrained  33 of 33 items passed
  PASS  sdc          40 of 40 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF FAIL beccles_ack (not signed off): 29 passed; failed: ir

This is the record of run e. The drop then stood in ``signoff/pending`` with its figures, and
its cause is described in ``runs/beccles_ack_route.rst`` (run e). It no longer stands there.
Release 1.0 signs off both levels in the clean build of a479230, whose record is
``runs/signoff_clean_build.rst`` (top drop 1.13% on VDD and 1.14% on VSS against 1.8%).

Figures
-------

============================================  ==============
figure                                        value
============================================  ==============
setup slack, worst mode and corner            +65.3 ps
hold slack, worst mode and corner             +15.6 ps
clock skew at the port registers              47.6 ps
clock latency, mean                           482 ps
clock slew at the register pins, worst        53.6 ps
power with the four slices                    406.3 mW
supply drop, worst node                       5.51%
placed cells of the top                       36,556
cells at all levels                           66,584
cell area of the top                          5,258.7 um2
utilisation                                   44.8%
wire length                                   448,968 um
router markers                                0
============================================  ==============

The deck ran on 282 of the die's 1,406 windows of 10 um, and its 194,922 markers lie in rules
that stock blocks break too.

What the run leaves out
-----------------------

- The slices are timed by their Liberty views, not flat. The project's flat timing of the top
  with both netlists and parasitics passed in all eight sessions on run c and run e.
- Antenna rules, since the kit has none.
- The drop inside each slice, which its own run judges (0.40%).
