Slice sign-off
==============

The whole sign-off run on the published hand-off set of run c (flow of commit db2c396) passed,
all four modes at SS, TT and FF. It was run with ``--record``, which wrote the slice's rows of
``runs/signoff.csv``. The summary lines:

::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   25 of 25 items passed
  PASS  corners      17 of 17 items passed
  PASS  slack        90 of 90 items passed
  PASS  macros       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  33 of 33 items passed
  PASS  clocks       20 of 20 items passed
  PASS  sdc          38 of 38 items passed
  PASS  gatesim      10 of 10 items passed
  PASS  bench        8 of 8 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS ack_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================  ==============
figure                      value
==========================  ==============
setup slack                 +62.3 ps
hold slack                  +8.9 ps
supply drop VDD / VSS       0.40% / 0.38%
power                       96.8 mW
cell area                   2,124.9 um2
core area                   12,070.5 um2
wire length                 220,727 um
==========================  ==============

The worst setup path at SS runs from ``u_clear.active`` to ``wdata_in[0]`` of ``u_rf_b3_c0``. The
worst hold path is a scan path at FF, ``s2_code[69]`` to the scan input of ``hold_near[78]``. The
reset's removal into the synchronizer keeps 29 ps at FF and 74 ps at SS in the test modes.

What the run leaves out
-----------------------

- The DRC deck ran on 36 of the die's 144 windows. Three more draws of 36 (``--only drc`` with
  ``--seed`` 1, 2 and 3) passed too. How far they overlap was not counted.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and the register
  files were taken as their LEF pins.
- Paths through the register files are estimates from their typical view, with twice the derate.
- Power takes its activity from a run without cell delays, so glitch power is left out.
- The ``rtl`` check proves all but 45 of 9,630 compare points, and those rest on random cycles.
