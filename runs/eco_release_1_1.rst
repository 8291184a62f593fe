==============================================
Release 1.1 ECO on the routed 1.0 databases
==============================================

Release 1.1 adds the immediate ACK on reordering and on a new gap (RFC 9000, section 13.2.1) as
a functional ECO. The RTL, model and bench changes are the patches in ``eco/``, which make applies
to a copy in ``build/eco/src``. The 1.0 layouts are rebuilt by the 1.0 targets and are not
changed. The runs below were made in the working tree from commit 90b0a24 on, on 1.0 databases
whose DEF, netlist and undated GDS digests match ``eco/release-1.0.sha256``. The
sign-off figures below come from ``make signoff THREADS=6`` in a fresh clone of commit 5d300de
with the locked limits beside it (exit status 0 after 94 minutes), which rebuilt both 1.0
levels, found them equal to that record, and built and signed off the ECO of both. A second
clean build of the same commit ran beside it, and both gave byte-equal ECO DEFs of each level.

Start database
==============

``eco/check_start.py`` holds each level's rebuilt DEF, netlist and GDS to the recorded sha256
before the ECO reads anything. The layout script then writes the DEF of the routed database that
it read and compares it with the recorded DEF checksum, so the database and the DEF cannot part.
A changed DEF (one comment line appended) was seen to fail the first check::

  MISMATCH build/ack_slice/8_final.def: sha256 372ef86c..., recorded 87f362ea...
  check_start.py: 1 file(s) differ from release 1.0

The GDS of two builds of one commit differ in the dates of their library and structure headers.
Two local builds of a479230 gave different whole-file sha256 and equal undated digests, so the
GDS is held by its undated digest.

How the patch is found
======================

No tool computes a functional patch here, so ``eco/netlist_patch.py`` does it from the routed 1.0
netlist and a synthesis of the patched RTL. Both are simulated on 8,192 random values of their
registers, macros and inputs, with ``scan_en`` and ``test_mode`` low.

- Endpoints whose function differs are rebuilt from the new netlist's logic, cut at every net
  whose function the routed netlist already has. A function may also come from an inverter or
  one two-input gate on routed nets. Among equal nets the earliest at SS is taken, from the 1.0
  extraction. New cells take the family's two-times drive in SLVT.
- At the top most changed endpoints sit behind a few changed control signals. Those signals are
  kept by name in a probe synthesis of each RTL (``eco/probe_rtl.py``), found in the routed top
  by their 1.0 value, and given their 1.1 function there, so that the logic behind them stays.
  The bits of one vector are tried together.
- Routed cells that lose every load are removed, and the patched netlist is simulated again and
  must equal the new netlist at every endpoint.

The same script writes the reference netlist of sign-off's ``equiv``: 1.0's synthesized netlist
with the same kind of patch. A fresh synthesis of the patched RTL was tried first. Against it
the prover left one register (``s2_syndrome[7]``) and 12 register-file data inputs undecided at
its fixed conflict limit, which ``patience`` does not raise: the synthesis builds the SEC-DED
trees differently once any logic of the slice changes. The reference is checked against the
fresh synthesis at every endpoint in simulation, and the equivalence checker proved it equal to
the patched RTL (``make equivalence-synth-slice-eco``: ``EQUIVALENT``, exit 0). Sign-off's
``rtl`` check holds each ECO layout to the patched RTL itself.

Slice
=====

Three endpoints change: the D inputs of ``u_ctrl.ev_kind[1:0]`` and ``u_ctrl.ev_mad[0]``. The
patch is eight cells:

============== ======================= ==============================================
cell           type                    inputs
============== ======================= ==============================================
eco11_cell_1   AND2x2_ASAP7_75t_SL     _06997_, _09437_
eco11_cell_2   INVx2_ASAP7_75t_SL      _08647_
eco11_cell_3   AND3x2_ASAP7_75t_SL     eco11_net_1, _06191_, eco11_net_2
eco11_cell_4   INVx2_ASAP7_75t_SL      _06999_
eco11_cell_5   OA211x2_ASAP7_75t_SL    eco11_net_3, _08257_, _07001_, eco11_net_4
eco11_cell_6   OA21x2_ASAP7_75t_SL     eco11_net_3, _06999_, _06998_
eco11_cell_7   OAI22x1_ASAP7_75t_SL    _02265_, _00430_, net3491, _00677_
eco11_cell_8   AO33x2_ASAP7_75t_SL     _07001_, eco11_net_1, eco11_net_7, _07001_, _08257_, _06999_
============== ======================= ==============================================

``eco11_cell_5``, ``eco11_cell_6`` and ``eco11_cell_8`` drive ``ev_kind[0]``, ``ev_kind[1]`` and
``ev_mad[0]``. ``_17142_``, ``remap4619`` and ``remap4620`` drove only the old D inputs and are
removed. Each new cell takes the run of fill cells nearest to the middle of the cells it connects
(0.5 to 4.6 um away), and 29 fill cells are taken out. The 1.0 layout holds no spare cells, so
the ECO changes the base layers. No 1.0 cell moved, the clock tree is unchanged, and 26 nets were
routed again with no marker.

The first placement put each cell at the middle of its routed neighbours alone, with one-times
drive, and missed setup at SS by 113.7 ps: ``_09437_`` arrives at 1,163 ps, and three new cells
with 66 um of wire followed. Placing the new cells together, taking the earliest of equal nets
and the two-times drive put the path back within 0.5 ps of 1.0.

Top
===

501 endpoints change. Three named points take 458 of them: the four ``immediate_ready`` terms
(256 endpoints, the event FIFOs' pops and the immediate pick behind them), ``pending_push``, which
1.1 makes every push from the write path (201, the due FIFO's push and data), and bit 0 of the
port word. The rest (38 port-word bits, five claim bits) are rebuilt at their registers: the
routed top has no single net for the port word's ARM decode, and no single point was found to
fit by flipping. The patch is 208 cells, and 202 routed cells lost every load.

The 1.1 RTL was written so that the push and its data select keep their 1.0 form: the ARM_NOW
notice joins the write path's push, as a CHECK_PENDING does, and claims its slot as an IMMEDIATE
does. Its first form selected the data by ``immediate_any`` and left 176 due-FIFO endpoints to be
rebuilt.

Attempts, all routed with no marker and no antenna violation:

====  ==================================================  =========  ==========  ======
run   patch                                               cells      setup, SS   hold, FF
====  ==================================================  =========  ==========  ======
a     pops as points, rebuilt from the probe              227        -92.3 ps    +13.1
b     ``immediate_ready`` as one group of points          208        -103.9 ps   +13.1
c     b, then repair of new cells and nets alone          208 + 111  +0.1 ps     +13.7
d     c, repair aiming at 15 ps                           208 + 132  +8.5 ps     +16.1
====  ==================================================  =========  ==========  ======

These slacks come from the layout session (1.0 read +33.7 ps setup and +16.1 ps hold there). In
a and b the new ``any pending`` logic sits ten and five levels behind the FIFO heads' kind bits,
with long wires between cells spread over the four FIFOs::

  Startpoint: u_timer.g_event[3].u_events.head_data[46]$_DFF_P_
  Endpoint: u_timer.g_event[1].u_events.head_data[14]$_DFF_P_
    39.32  898.91 ^ eco11_cell_1/Y (OR2x2_ASAP7_75t_SL)
    43.05  941.96 v eco11_cell_2/Y (AOI211x1_ASAP7_75t_SL)
    92.25 1034.21 v eco11_cell_9/Y (OR4x2_ASAP7_75t_SL)
    61.16 1095.37 v eco11_cell_17/Y (OR5x2_ASAP7_75t_SL)
  ...
        -103.91   slack (VIOLATED)

The repair holds every 1.0 cell with ``dont_touch``, takes the fill cells out, lets
``repair_timing`` size and buffer the new cells and nets, legalizes the new ones with all other
cells locked, routes the changed nets again and puts the fill back. Run d is the ECO.

Sign-off
========

In the clean build, ``make signoff`` signed off 1.0 as before and then both ECO configurations,
each with the locked limits of its level, ``frozen`` started from the 1.0 database, and the
top's ECO reading the four ECO slices' views::

  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS ack_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack_eco: 32 passed; not applicable: antenna, rebuilt

``signoff run --release`` then passed on all four configurations in the same clone, each with its
own ``--out`` folder, with the verdicts above (3, 20, 3 and 19 minutes)::

  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS ack_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack_eco: 32 passed; not applicable: antenna, rebuilt

Frozen figures and goals, as sign-off's ``frozen`` and ``goals`` checks give them. Every
``frozen`` item (ports, pins, pin order, outline, placement, clock tree, and no ``except`` name
left unmatched) found 0 changes; ``except`` lists the 3 and 202 removed cells.

==================  =========  ========  ==============  ========
figure              slice      goal      top             goal
==================  =========  ========  ==============  ========
cells added         8          16        340             650
cells removed       3                    202
cells moved         0          0         0               0
cells resized       0                    0
nets routed again   60         160       889             1,700
worst setup         +57.0 ps   +52.3 ps  +31.5 ps        +5.0 ps
worst hold          +9.2 ps    +4.2 ps   +15.8 ps        +10.8 ps
==================  =========  ========  ==============  ========

The layout scripts routed 26 changed nets again at the slice, and 419 and then 242 at the top;
sign-off's count is larger, since the router also moved the wires of neighbouring nets. The top
added 208 patch cells and 132 repair cells and took out 829 fill cells.

Worst setup and hold slack of each mode and corner against 1.0, from the ``slack`` check of the
same clean build's runs (ps), as ``scripts/slack_table.py`` writes them from the two
``report.json`` files. Slice::

  =======  ======  =========  =========  ======  ========  ========  ======
  mode     corner  setup 1.0  setup 1.1  change  hold 1.0  hold 1.1  change
  =======  ======  =========  =========  ======  ========  ========  ======
  func     SS      +57.3      +57.0      -0.3    +36.3     +35.9     -0.4
  func     TT      +95.7      +97.1      +1.4    +20.9     +20.7     -0.2
  func     FF      +90.6      +90.7      +0.1    +9.2      +9.2      +0.0
  shift    SS      +987.9     +988.0     +0.1    +36.3     +35.9     -0.4
  shift    TT      +978.1     +979.5     +1.4    +20.9     +20.7     -0.2
  shift    FF      +973.0     +973.1     +0.1    +9.2      +9.2      +0.0
  capture  SS      +987.9     +988.0     +0.1    +36.3     +35.9     -0.4
  capture  TT      +978.1     +979.5     +1.4    +20.9     +20.7     -0.2
  capture  FF      +973.0     +973.1     +0.1    +9.2      +9.2      +0.0
  mbist    SS      +57.3      +57.0      -0.3    +36.3     +35.9     -0.4
  mbist    TT      +95.7      +97.1      +1.4    +20.9     +20.7     -0.2
  mbist    FF      +90.6      +90.7      +0.1    +9.2      +9.2      +0.0
  =======  ======  =========  =========  ======  ========  ========  ======

Top::

  =======  ======  =========  =========  ======  ========  ========  ======
  mode     corner  setup 1.0  setup 1.1  change  hold 1.0  hold 1.1  change
  =======  ======  =========  =========  ======  ========  ========  ======
  func     SS      +37.0      +31.5      -5.5    +46.5     +46.5     +0.0
  func     TT      +190.1     +189.1     -1.0    +29.4     +29.4     +0.0
  func     FF      +268.0     +266.5     -1.5    +15.8     +15.8     +0.0
  shift    SS      +312.1     +311.6     -0.5    +46.5     +46.5     +0.0
  shift    TT      +487.3     +488.0     +0.7    +29.4     +29.4     +0.0
  shift    FF      +591.2     +592.3     +1.1    +15.8     +15.8     +0.0
  capture  SS      +1,504.2   +1,504.2   +0.0    +46.5     +46.5     +0.0
  capture  TT      +1,660.5   +1,660.5   +0.0    +29.4     +29.4     +0.0
  capture  FF      +1,746.4   +1,746.4   +0.0    +15.8     +15.8     +0.0
  mbist    SS      +37.0      +31.5      -5.5    +46.5     +46.5     +0.0
  mbist    TT      +190.1     +189.1     -1.0    +29.4     +29.4     +0.0
  mbist    FF      +268.0     +266.5     -1.5    +15.8     +15.8     +0.0
  =======  ======  =========  =========  ======  ========  ========  ======

At the slice the change stays within 1.4 ps of 1.0 in every mode. At the top the worst setup
path of func and mbist at SS loses 5.5 ps, and hold slack is unchanged to 0.1 ps in every mode
and corner.

On the ECO netlists every own check passed (scan chains of both levels, scan shift, the reset
check, scan wiring at 1.70% and 2.67%, flat timing in 8 sessions, the flat supply drop, the
hand-off comparison, the slices' power at the top, the TAP map, and the equivalence of the
slice's ECO netlist with the patched RTL), and so did both final-netlist simulations::

  PASS MBIST on the final netlists: 8 of 8 runs pass, longest run 20500 cycles against 25000
  SCAN 16 chains, 16205 flops, 25 lockup latches, 89961 shift bits, 200 patterns, 3241000 response bits, 0 errors

The pictures of the changed areas, which ``make pictures-eco`` writes from the ECO DEFs, are
``runs/ack_slice_eco.png`` (the 8 cells, in 16.0 x 48.1 um) and ``runs/beccles_ack_eco.png``
(the 208 patch cells, in 88.9 x 19.0 um; the repair cells are not marked). Each shows the box
of the patch cells with a margin of 3 um, marks each patch cell by a box on the Pad layer,
which the layout leaves empty, and hides the fill cells and the wires.

What was not done
=================

- The top's port-word bits are rebuilt one by one (161 of the 208 cells), since neither a single
  net nor a single point carries the ARM decode in the routed top. A group of four per-slice
  points was not searched for.
- The random values of the patch search are no proof. The proofs are sign-off's ``equiv`` at
  both levels and ``rtl`` at the top, and the equivalence checker's on the slice. Sign-off's
  ``rtl`` at the slice leaves 45 of 9,630 compare points (register-file data inputs) on 20,000
  random cycles, as it did for 1.0; the equivalence checker proved the whole slice netlist
  equal to the patched RTL. Both compare with ``scan_en`` low; scan is checked by the
  final-netlist scan simulation.
