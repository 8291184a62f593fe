=============================
Beccles-ACK integration notes
=============================

Beccles-ACK is handed to chip integration as one hard block, ``beccles_ack``, an L that wraps the
south-east corner of the packet-crypto engine. It contains four copies of the hardened partition
``ack_slice`` (``u_slice0`` to ``u_slice3``), the timer memory ``fakeram7_2048x39``, the staging
memory ``fakeram7_64x256`` and the top's logic. The chip connects to ``beccles_ack``
only. The slice's views are handed off as well, for flat timing, ECOs and the final-netlist
simulations. Ports and registers are specified in ``doc/interface.rst``, and the sizes, budgets
and floorplan are derived in ``doc/plan.rst``.

Both levels are built from the RTL frozen at commit 1e38f9c. Figures below name the run that made
them. Slice figures come from run ``ack_slice_route_c`` (flow of commit db2c396), whose views are
the published set. Top figures come from run ``beccles_ack_route_e`` (flow of commit f0b8f4b), from
its whole sign-off run (``runs/beccles_ack_signoff.rst``), and from the checks of the final layouts
on that layout, run ``s3`` in ``runs/own_checks.rst``. Release 1.0 is ``make signoff`` from a
clean checkout of a479230, which gave a top of 32,505 placed cells with setup +37.0 ps at SS and
hold +15.8 ps at FF (``beccles_ack_clean_a479230``, ``runs/signoff_clean_build.rst``). That
build is what the repository hands off as 1.0, and its figures below are marked.

Release 1.1 changes only when due notices are raised (see ACK timing for host software). It was
built as a functional ECO on the 1.0 layouts of both levels, as ``doc/plan.rst`` describes under
RTL freeze.

Release 2.0 is a new build of both levels from the RTL frozen at 452886b, with the function of
1.1 and the mends of the register path and of the TAP's MBIST selection handshake, in the same
outlines and with the same pins, pin shapes and bumps. What changes for the chip is the test: the
memories' read paths, the observe flops and the clock gates' test enable in scan mode
(``doc/interface.rst``, Scan mode), the STIL files and their coverage (Stuck-at patterns below),
and the spare cells (below), which are in no chain and carry no function. The chip must also
assert ``rst_n`` at power-up, which clears the TAP's selection handshake (Resets, below). The figures in
the sections above are those of 1.0 where they name a 1.0 run; ``runs/release_2_0.rst`` gives the
2.0 layouts' figures against 1.1's.

Hand-off set
============

Each level is built to GDS and its views by ``make``. The whole sequence, with a whole sign-off
run of each level and the checks of the final layouts, is ``make signoff``.

==============================  =================================  =================================
item                            ack_slice                          beccles_ack
==============================  =================================  =================================
make target                     ``handoff-slice``, then            ``handoff-top`` (views) and
                                ``publish-slice``                  ``gds-top``
folder                          ``build/ack_slice/views``          ``build/beccles_ack/views``
GDS                             ``ack_slice.gds``                  ``build/beccles_ack/beccles_ack.gds``
abstract                        ``ack_slice.lef``                  ``beccles_ack.lef``, cut to the L
Liberty, SS, TT, FF             ``ack_slice_ss.lib`` and so on     ``beccles_ack_ss.lib`` and so on
netlist                         ``ack_slice.v``                    ``beccles_ack.v``
parasitics, SS, TT, FF          ``ack_slice_ss.spef`` and so on    ``beccles_ack_ss.spef`` and so on
constraints, one a mode         ``ack_slice_func.sdc`` and so on   ``beccles_ack_func.sdc`` and so on
layout                          ``ack_slice.def``                  ``build/beccles_ack/8_final.def``
sources of the set              ``sources.sha256``                 ``sources.sha256``
flow commit                     ``commit``                         ``commit``
chain definition                ``make chains-slice``              ``make chains-top``
TAP instruction map                                                ``make tap-map``
comparison with sign-off        ``make handoff-compare-slice``     ``make handoff-compare-top``
==============================  =================================  =================================

The chain definitions are written to ``build/checks/views/ack_slice.chains`` and
``build/checks/views/beccles_ack.chains``, traced from the final DEF of each level (see Scan).
The TAP instruction map is written beside them as ``build/checks/views/beccles_ack.tap``, from
``rtl/top/ack_tap.sv``, and ``make tap-map`` fails where the table in ``doc/interface.rst``
disagrees with it.

``make handoff-slice`` builds a complete set in ``views.new``, and ``make publish-slice`` swaps it
in with one rename, keeping the previous set as ``views.old``. The top reads its slices from the
published set, so a half-written set cannot reach a top layout.

Each set records in ``sources.sha256`` the checksums of the database, layout, netlist, parasitics
and GDS that it was written from. ``make handoff-compare`` holds these against the checksums that
each level's last whole sign-off run gives for the layout and GDS it read (``report.json``), checks
that the handed-off layout, GDS, netlist and parasitics are still those files, and compares the
handed-off netlist cell by cell with the one that sign-off wrote from the layout. It fails on any
difference, and on a missing report, set or view.

The views are written as follows:

- One Liberty view a corner, each in a session that loads that corner alone. With several corners
  loaded, the fast view took the slow clock-to-output, which hides hold at the next level up.
- The views are written from the functional constraints without ``set_driving_cell``, which would
  otherwise be counted into each arc (about 25 ps).
- The asynchronous inputs (``rst_n`` at the slice, ``rst_n``, ``hresetn`` and ``trst_n`` at the
  top) are left without arcs. The level above must bound its wires to them (see Resets).
- Each view states the clock insertion delay of its clock pins as ``max_clock_tree_path`` and
  ``min_clock_tree_path`` arcs.
- The SPEF is extracted with the kit's one set of RC rules, which serves all three corners, so
  the three parasitics files of a level hold the same extraction.
- Each mode's SDC (``func``, ``shift``, ``capture``, ``mbist``) is written in a session of its
  own from the routed database with its parasitics, with the port budgets resolved against the
  built tree and the port drivers and test controls as sign-off reads them. The sources are in
  ``sdc/ack_slice/`` and ``sdc/beccles_ack/``.

The corners are those that the views state:

=======  =========  ============
corner   supply     temperature
=======  =========  ============
SS       0.63 V     100 C
TT       0.70 V     25 C
FF       0.77 V     0 C
=======  =========  ============

Outline and pins
================

The top
-------

The die is the L given by the DEF's ``DIEAREA``, in a bounding box of 362.232 x 377.46 um with
the origin at its south-west corner. The notch is the south-east rectangle from x = 89.046 to
362.232 um and y = 0 to 175.77 um, 35.1% of the box (run s3). It holds no cells, no wires and no
pins, and faces the crypto engine.

==============================  =========================================  ==========  ======================
edge                            ports                                      layers      span (um)
==============================  =========================================  ==========  ======================
west edge of the west leg       ``clk``, ``rst_n``, ``arr_*``, ``now_us``  M4, M6      y = 191.7 to 208.4
north edge of the west leg      ``frm_*``, ``req_*``, ``due_*``            M5, M7      x = 44.4 to 84.9
south edge of the west leg      AHB-Lite with ``hclk`` and ``hresetn``,    M5, M7      x = 2.0 to 84.9
                                TAP, ``scan_en``, ``scan_in``,
                                ``scan_out``
notch edges, east end           none
==============================  =========================================  ==========  ======================

The top has 554 signal pins (126 west, 302 north, 126 south). The west pins lie just below
the timer memory, which stands against the west and north edges of the tile.

The slices stand at these origins (um), 10.03 um apart on the site grid:

==========  =================  ===========
instance    origin             orientation
==========  =================  ===========
u_slice0    (3.264, 21.33)     MX
u_slice1    (91.248, 221.94)   R0
u_slice2    (183.84, 221.94)   R0
u_slice3    (276.432, 221.94)  R0
==========  =================  ===========

The slice
---------

The slice is 82.566 x 152.28 um. Its 464 signal pins lie on the south edge on M5, from x = 2.0 to
80.2 um, so that they face the strip (slices 1 to 3) or the top tile (slice 0, mirrored). Its
supply pins are the M6 straps, 28 of VDD and 28 of VSS across the full width.

Routing layers
--------------

======  ==========================  ==================================  ============================
level   signals                     supplies                            abstract
======  ==========================  ==================================  ============================
slice   M2 to M6                    M1, M2 rails, M5 and M6 straps      M1 to M6 blocked over the
                                                                        whole slice
top     M2 to M7                    M1, M2 rails, M7, M8, M9 straps     blocked on every layer
                                                                        (see Known limits)
======  ==========================  ==================================  ============================

The top crosses a slice only on M7, which is vertical. M8 and M9 carry power alone.

Power grid
==========

The supply enters from one bump array at a 50 um pitch with VDD and VSS alternating, so that the
four neighbours of a bump are of the other net. M9 (north to south) and M8 (east to west) form a
mesh of 2 um lines every 10 um, alternating between VDD and VSS, the widest lines that the DRC
deck allows on those layers. M7 straps of 0.544 um every 10.8 um carry the supply down to the cell
rails of the top and to the slices. The top's supply pins are its M9 lines (35 of VDD and 35 of
VSS).

Bump map
--------

The chip's bumps must stand where sign-off fed the grid, since the drop below was analysed with
those feed points alone. In the top's coordinates the array's bumps stand at x = 26.08 + 50i and
y = 18.0 + 50j um, VDD where i + j is even and VSS where it is odd. A bump belongs to the top where
its whole 16 um pad lies inside the L, which gives 18 bumps of each net. Each pad must join the M9
lines of its net that cross it (two of each net, 2.5 um and 7.5 um from the pad's centre), and
sign-off feeds each such line at the pad's centre and its two edges. ``make bumps-top`` writes the
feed points into ``signoff/beccles_ack.toml`` and the map into ``doc/beccles_ack_bumps.csv``, and
``make bumps-check`` fails where either differs from the final layout.

=========  ======  ======  ======  ======  ======  ======  ======
y / x      26.08   76.08   126.08  176.08  226.08  276.08  326.08
=========  ======  ======  ======  ======  ======  ======  ======
368.0      VSS     VDD     VSS     VDD     VSS     VDD     VSS
318.0      VDD     VSS     VDD     VSS     VDD     VSS     VDD
268.0      VSS     VDD     VSS     VDD     VSS     VDD     VSS
218.0      VDD     VSS     VDD     VSS     VDD     VSS     VDD
168.0      VSS     VDD
118.0      VDD     VSS
68.0       VSS     VDD
18.0       VDD     VSS
=========  ======  ======  ======  ======  ======  ======  ======

Coordinates are in um. The notch, east of x = 89.046 um and south of y = 175.77 um, has no
bumps of the top.

Each slice has M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um, and the register
files have further M5 straps every 2.7 um. The top's M7 straps cross the slice's M6 straps and
join them through V6 vias at a cut pitch of 0.078 um. The top's memories join the M7 straps from
their M4 supply bars through stacked vias.

IR drop
-------

The specification allows a static drop of 3% at 1.25 times the worse of sustained arrivals and
all-macro MBIST. The drop is linear in current, so at the power itself the levels together may
drop 2.4%. Because the drops of the two levels add, we share that as 0.6% in the slice (from its
M6 pins) and 1.8% at the top (from the bumps to the slice pins). Both shares are locked limits of
sign-off.

=================  =======  ===============  ==============================================
where              share    VDD / VSS        run and load
=================  =======  ===============  ==============================================
slice, own pins    0.6%     0.30% / 0.42%    clean build of a479230, sign-off, 96.7 mW
top, slice nodes   1.8%     1.13% / 1.14%    same build, sign-off, 104.8 mW
top cells          1.8%     0.63% / 0.73%    same run, ``make ir-top``
top memories       1.8%     0.62% / 0.87%    same run, ``make ir-top``
flat, top cells    1.8%     0.70% / 0.72%    same build, ``make ir-flat``, 100.0 mW
flat, slice cells  2.4%     0.97% / 0.92%    same run
flat, memories     2.4%     0.81% / 0.94%    same run (register files; the top's two
                                             memories 0.47% / 0.57% against 1.8%)
=================  =======  ===============  ==============================================

Sign-off charges each macro its Liberty power on top of its stated power, and a hardened block
the power of its own run unless ``power.macro_mw`` names it. The top charges each slice 21.40 mW
(``power.macro_mw.ack_slice``): the cells' 5.40 mW of the slice's whole sign-off run, whose loop
run draws more than a slice in the top's workload, and 16 register files at the stated 1.0 mW.
The slice's Liberty views state no power, so this is the whole of a slice's charge.
``make slice-power-write`` writes the figure from the slice's run, and ``make slice-power`` fails
where the committed figure is below the current run's. The top's two memories keep their Liberty
power (2.42 mW each) on top of the stated 4.5 and 3.5 mW, so the top carries 104.8 mW where the
specification's basis, every macro at its stated power, gives 100.0 mW. The slice's own run keeps
the heavier basis, 96.7 mW with each register file at 4.70 mW + 1.0 mW.

Sign-off draws each slice's whole current from one node at the slice's centre, and that node is
the worst of each net. ``make ir-top`` judges the top's own cells apart from those nodes, in the
same run. ``make ir-flat`` places the slices' cells and grids in the top and lets every cell draw
its own current, fed at the same bumps, and holds the slices' cells to the sum of both shares.
That matters because the slice's share is measured from its M6 pins all fed at once, while in the
top they are fed only where the M7 straps cross them. The chip's supply planning should use the
specification's basis with the real memories' power (``runs/beccles_ack_ir.rst``).

Sign-off takes the logic's activity from the larger of the workload and MBIST. The workload draws
26.45 mW of logic power against 10.03 mW for MBIST started from AHB-Lite (clean build of
a479230, ``make power-final``). The slice is judged at the loop run of its testbench, which draws
more than the busiest slice in the top's workload (6.57 mW against 4.54 mW, same build). The macros are charged their stated power (1.0 mW a register file, 4.5 mW for the timer
memory, 3.5 mW for the staging memory).

Clocks
======

============  ============  ================  =====================================================
clock         func, mbist   shift, capture    tree
============  ============  ================  =====================================================
clk           1.176 ns      10 ns             BUFx12 tree with M5 wire, slices and both memories
                                              as sinks
hclk          2.0 ns        10 ns, with clk   separate tree, its root delayed by nine BUFx4 to
                                              the insertion of clk
tck           20 ns         20 ns             separate tree, TAP only
============  ============  ================  =====================================================

In ``func`` and ``mbist`` the three clocks are asynchronous to each other. In ``shift`` and
``capture`` the tester drives ``clk`` and ``hclk`` from one source at 100 MHz, and the paths between
them are timed as one clock. The chip must then deliver both with their edges aligned at the
block's pins, because the block balanced the mean arrival of ``hclk`` to that of ``clk`` behind
the pins.

Insertion and skew
------------------

==============================  ===============  ===============  =================  ====================
clock, flops                    mean arrival SS  mean arrival FF  skew SS / FF (ps)  run
==============================  ===============  ===============  =================  ====================
slice ``clk``, 2,325            281.0 ps         147.1 ps         29.1 / 24.1        ``ack_slice_route_c``
top ``clk``, 6,826              470.8 ps         253.6 ps         31.0 / 18.7        ``beccles_ack_route_e``
top ``hclk``, 93                476.7 ps         248.3 ps         30.6 / 29.1        ``beccles_ack_route_e``
top ``tck``, 84                 282.6 ps         159.0 ps         0.9 / 0.9          ``beccles_ack_route_e``
``clk`` with slices, 16,126     484.5 ps         261.4 ps         68.4 / 52.8        ``beccles_ack_route_e``
==============================  ===============  ===============  =================  ====================

The slice's tree reaches its registers about 280 ps after its ``clk`` pin at SS. The top's tree
builder takes each slice ``clk`` pin as a sink with the insertion that the slice's view states
(270.6 ps at SS, 195.5 ps at TT and 152.9 ps at FF, at zero input slew), so it drives the slice
pins that much ahead of the top's registers. The last row above shows the result across both
levels.

The chip must treat the block's clock pins in the same way. The insertion of each clock pin is in
the block's Liberty views, where a tree builder reads it:

=======  ========  ========  ========
pin      SS (ps)   TT (ps)   FF (ps)
=======  ========  ========  ========
clk      503.8     368.1     289.5
hclk     457.9     333.9     260.2
tck      275.2     200.7     156.5
=======  ========  ========  ========

These are the views' ``max_clock_tree_path`` at zero input slew, from the views of run
``beccles_ack_route_e``. They differ from the mean register arrivals above by up to 36 ps (for
``clk`` at FF). The port budgets count from the mean arrivals, so the chip's registers on port paths
should be balanced to those.

Each slice's chain-end lockup latches take their clock from the root buffer's net, each through a
separate ``BUFx4``, so that ``scan_out`` keeps its budget in the functional clock. Sign-off lists
them as registers clocked apart for pin timing. The two memories of the top are taken off the
macro tree and hung on the nearest leaf of the register tree, because the tree builder otherwise
clocked them well before their registers.

Port budgets
------------

A budget is the share of the period that the chip may use outside the block. It counts from the
mean clock arrival at the block's registers, so the chip's registers on these paths must be clocked
at that arrival, which the insertion above gives. The minimum delay is 0 on all ports. Drivers and
loads are taken as a ``BUFx4_ASAP7_75t_R`` and 10 fF.

==========  ===========================================  ===========  ==============  ======
group       ports                                        func, mbist  shift, capture  clock
==========  ===========================================  ===========  ==============  ======
arrivals    ``arr_valid``, ``arr_conn``, ``arr_pn``,     470 ps       4.0 ns          clk
            ``arr_time``, ``arr_eliciting``,
            ``now_us``, ``arr_ready``
scheduler   ``frm_*``, ``req_*``, ``due_*``              590 ps       4.0 ns          clk
AHB-Lite    ``hsel``, ``haddr``, ``htrans``,             900 ps       4.0 ns          hclk
            ``hwrite``, ``hsize``, ``hwdata``,
            ``hready``, ``hrdata``, ``hreadyout``,
            ``hresp``
scan        ``scan_en``, ``scan_in``, ``scan_out``       470.4 ps     4.0 ns          clk
TAP         ``tms``, ``tdi``, ``tdo``                    8.0 ns       8.0 ns          tck
resets      ``rst_n``, ``hresetn``                       see Resets   4.0 ns          clk, hclk
TAP reset   ``trst_n``                                   see Resets   see Resets
==========  ===========================================  ===========  ==============  ======

The test ports get 40% of their clock's period in all modes. ``tdo`` changes on the falling edge
of ``tck``.

The slice's budgets (inputs 400 ps, outputs 700 ps, test ports 40%) concern only the top, which
meets them in the layout. The whole sign-off run on ``beccles_ack_route_e`` passed setup and hold
in all four modes at SS, TT and FF (+65.3 ps and +15.6 ps at worst), and flat timing of the top with
its slices linked in passed with setup 39.5 ps and hold 10.2 ps at worst (run s3).

Constraining the modes at chip level
------------------------------------

Each mode is one file, and the chip reads the block's modes beside its own:

- ``func``: the three clocks at their own periods, ``scan_en`` held at 0, ``test_mode`` held low.
- ``mbist``: as ``func``. The march runs on ``clk`` at full speed.
- ``shift``: ``clk`` and ``hclk`` at 10 ns as one group, ``scan_en`` held at 1, ``test_mode``
  high.
- ``capture``: as ``shift`` with ``scan_en`` held at 0.

The top has no ``test_mode`` port. ``test_mode`` is the TAP's SCAN_MODE register, held by case
analysis on ``u_ctrl.u_tap.test_mode*/QN``, which carries its complement (1 outside test, 0 in
shift and capture).

Timing exceptions
-----------------

The exceptions in ``sdc/`` are listed below with the one unusual derate. The chip's constraints
must carry those on ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - exception
     - modes
     - reason
   * - case analysis on ``test_mode`` (slice port, top TAP register)
     - all
     - static in each mode, it bypasses the reset synchronizers and holds the memories idle in test
   * - case analysis on ``scan_en``
     - all
     - selects the scan path only while shifting
   * - ``set_max_delay`` of one core period from ``rst_n``, ``hresetn`` and ``trst_n``, with
       ``set_false_path -hold``
     - func, mbist
     - asynchronous, they reach only their reset synchronizers and the gates that drop
       ``arr_ready`` and ``req_ready``
   * - the same from ``trst_n``
     - shift, capture
     - the TAP reset stays asynchronous in test
   * - ``set_max_delay`` of one core period to ``u_slice*/rst_n``
     - all
     - the slice views have no arcs on ``rst_n``, so the bound ends at the slice pins
   * - ``set_max_delay`` of the shorter period and ``set_false_path -hold`` between each pair of
       ``clk``, ``hclk`` and ``tck``
     - func, mbist
     - two-flop synchronizers, or held data behind a synchronized qualifier
   * - the same between ``tck`` and the other two
     - shift, capture
     - ``clk`` and ``hclk`` are one group in test
   * - cell derates of 10% on the three memories
     - all
     - they have a typical view only, so they carry twice the 5% derate

The layout flow adds two setup false paths that sign-off does not read. With ``scan_en`` left free
for its buffer tree, the gated ``scan_out`` ports and the paths from ``scan_en`` into ``hclk``
registers would be timed at the functional period, though they switch only in shift. In the slice
flow the functional constraints also time the removal of ``rst_n`` as the test modes do, so that
hold repair delays the reset into the synchronizer.

Spare cells
===========

Each level holds groups of spare cells for metal-only changes. A group is one row of abutted RVT
cells: ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``TIELOx1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``AO22x1`` and ``DFFHQNx1``. The tie cell drives every input of its group, the flop's
clock included, and every output is left open. A change cuts the tie net at the pins it uses and
wires the outputs. The spare flops are in no scan chain and on no clock tree, and the cells and
tie nets are fixed and marked dont_touch.

Instances are named ``spare_<group>_<cell>`` (``spare_3_nand2``, ``spare_3_dffhqn``) and the tie
net of a group ``spare_<group>_tie``. Groups are numbered from the south, west to east in each row.

===========  ======  =====  ==========  ======================================
level        groups  cells  area        farthest cell from a group's centre
===========  ======  =====  ==========  ======================================
ack_slice    8       80     9.91 um2    23.8 um
beccles_ack  27      270    33.46 um2   24.5 um
===========  ======  =====  ==========  ======================================

Every standard cell lies within 25 um of a group's centre, measured in a straight line between
the centres. The groups are placed at the floorplan with as few as meet that distance, and at the
top they keep up to 20 um from the macros. The slice's groups sit in each of its four copies, so
the block holds 59 groups in all. ``make spares-slice`` and ``make spares-top`` check the distance,
the contents of every group and its tie-off on the final layouts.

Test
====

Scan
----

Scan is full, with 16 chains from ``scan_in`` to ``scan_out`` at the top's south edge. Ports
``[5:0]`` run through the six chains of slice 0, and port ``6 + k`` through chain k of slice 1,
then of slice 2, then of slice 3. The top's own chains use ``scan_in[15:12]`` and
``scan_out[15:12]``.

==========================  ===================  ========  ================================================
chains                      length (flops)       clocks    lockup latches
==========================  ===================  ========  ================================================
six in each slice           387, one of 388      clk       ``DLLx1_ASAP7_75t_SL`` at each chain end, clocked
                                                           early from the slice's clock root
top 0 to 5, slice 0         387, one of 388      clk       the slice's end latch
top 6 to 11, slices 1 to 3  1,161, one of 1,164  clk       the end latch of each slice, which also
                                                           serves the join to the next slice
top 12 to 14                1,730, one of 1,731  clk       none
top 15                      1,731                clk,      ``DLLx1_ASAP7_75t_R`` after flop 1,641, where
                                                 hclk      the chain passes from ``clk`` to ``hclk``
==========================  ===================  ========  ================================================

The lengths are traced from the final DEFs (``runs/beccles_ack_scan_wiring.rst``) and spread by
0.26% in the slice and 0.06% among the top's own chains. The TAP's ``tck`` flops are outside the
chains.

The definition files give each chain's ports, length, clocks and whether it inverts, then one line
per flop from ``scan_in`` with its instance, cell, clock and polarity against ``scan_in``, and the
lockup latches by position. The top's file expands each slice chain with the slice's cells under
the instance path, one segment after another for the slices in series. For example::

  chain scan_in[6] scan_out[6] length 1161 clocks clk inverting yes
    segment u_slice1 ack_slice scan_in[0] scan_out[0]
    segment u_slice2 ack_slice scan_in[0] scan_out[0]
    segment u_slice3 ack_slice scan_in[0] scan_out[0]
    flop 0 u_slice1/s0_pn[19]$_DFF_P_ SDFHx1_ASAP7_75t_R clk inverted
    ...
    lockup after 387 u_slice1/scan_lockup_0_end DLLx1_ASAP7_75t_SL clk
    flop 387 u_slice2/s0_pn[19]$_DFF_P_ SDFHx1_ASAP7_75t_R clk true

Each ``scan_out`` is driven by an ``AND2x2_ASAP7_75t_R`` with ``scan_en`` on its second input, fixed
beside its pin. The port therefore reads 0 unless ``scan_en`` is high. ``scan_en`` is buffered as a
tree at both levels (in the slice, 183 buffers and inverters with a fan-out of 24 at most, run
``ack_slice_route_c``).

To test the block from the chip:

1. Load SCAN_MODE through the TAP. ``test_mode`` rises at Update-IR. It bypasses the reset
   synchronizers of ``clk`` and ``hclk``, holds every macro idle on the functional and the MBIST path, and feeds each
   memory's read path from its write data. ``scan_en`` opens every clock gate while it is high,
   and in capture the gates' own enables act.
2. Drive ``clk`` and ``hclk`` from one tester clock at up to 100 MHz, with ``scan_en`` high to
   shift and low to capture. ``rst_n`` and ``hresetn`` are then data inputs of ``clk`` and
   ``hclk`` with 4.0 ns outside.
3. Leave with another instruction or a TAP reset, then assert ``rst_n`` and ``hresetn`` before
   traffic resumes, since the flops hold what the patterns left.

The TAP instructions are listed in ``doc/interface.rst`` (TAP), and the effect of scan mode in the
same document (Scan mode).

Stuck-at patterns
-----------------

``make atpg`` writes two STIL files (IEEE 1450) for the routed netlists of the release
(``runs/tap_reset_mend.rst`` for 2.0, ``runs/atpg_release_1_2.rst`` for the 1.1 netlists):

=======  ================================================  ======================================
file     for a chip that gives the tester                  test coverage, fault coverage (2.0)
=======  ================================================  ======================================
wrapped  every pin of the block                            89.22%, 82.79%; 6,545 patterns,
                                                           113.48 ms at 100 MHz
nowrap   only the TAP, the clocks and the scan ports       88.39%, 82.02%; 6,507 patterns,
                                                           112.82 ms at 100 MHz
=======  ================================================  ======================================

The files are ``build/atpg/wrapped/patterns.stil`` and ``build/atpg/nowrap/patterns.stil``.

Each file holds the signals, the timing of shift and capture, the scan structures of the chain
definition, a test set-up, the ``load_unload`` and ``capture`` procedures, and the patterns with
their expected responses, every unknown bit masked. The set-up starts at power-up. It resets the
TAP with ``trst_n`` and the core with ``rst_n``, which also clears the TAP's MBIST selection
request, loads SCAN_MODE (0xC) through Shift-IR at a 100 ns ``tck``, and stops ``tck`` in
Run-Test/Idle, after which ``tck``, ``tms``, ``tdi`` and ``trst_n`` hold their values. Every
later cycle lasts 10 ns. Inputs change at 0 ns, outputs are strobed at 2 ns, and ``clk`` and
``hclk`` rise together at 6 ns and fall at 9 ns, which keeps the test ports inside their 4.0 ns
budgets.

To apply a file the chip must give the tester the pins it names with no logic between them and
the block, and must start the file from power-up, since the set-up is its first vector. For the
wrapped file that is every port of the block, with ``rst_n`` and ``hresetn`` as data inputs of the
capture cycle. A chip that cannot reach the data ports takes the nowrap file: there the data
inputs may be driven by anything (the patterns take them as unknown), ``rst_n`` and ``hresetn``
must be held high after the set-up, and only ``scan_out`` and ``tdo`` are compared.

Neither file reaches the 98% target. In 2.0 most of what is lost lies in the slices' MBIST
comparators and in the data side of their bank multiplexers, whose only source is register-file
read data, unknown in scan. Each file starts with a chain test (``0011`` through every chain for
two loads), which also detects the scan-enable faults that the coverage credits to it. The chip must add its own patterns or accept the lower figure;
``runs/release_2_0.rst`` gives what each remaining cause would recover. The pins and outline are
those of 1.1, so the chip sees the same block, with new pattern files and coverage.

MBIST
-----

March C- runs on all 66 macros at once at ``clk`` speed, started from the TAP (MBIST_START,
MBIST_SEL, MBIST_RESULT) or from AHB-Lite (MBIST_CTRL, MBIST_STATUS, MBIST_SEL, MBIST_RESULT). Both
are specified in ``doc/interface.rst`` (TAP, AHB-Lite registers and MBIST). A run took 20,522
cycles in the top testbench (``+test=mbist_tap``, the sign-off run of the release run of
f8f6603), against the limit of 25,000. MBIST must run in ``func`` timing with ``test_mode`` low.
It is destructive, so host software must open its connections again with INIT after a run.

Final-netlist simulations
-------------------------

===========  ================================  =============================================
simulation   command                           result
===========  ================================  =============================================
slice bench  ``signoff run                     pass, testbench runs ``loop``, ``hazards``,
             signoff/ack_slice.toml --only     ``random``, ``errors`` and ``mbist`` on the
             gatesim --out DIR``               synthesized and routed netlists, from three
                                               seeds and all ones (``ack_slice_route_c``)
top bench    ``signoff run                     pass, 20 of 20 items, testbench runs
             signoff/beccles_ack.toml --only   ``errors``, ``frames``, ``init``,
             gatesim --out DIR``               ``latency``, ``mbist_ahb``, ``mbist_tap``,
                                               ``ordering``, ``resets``, ``timer`` and
                                               ``workload`` on the synthesized and routed
                                               netlists (``beccles_ack_route_e``)
scan shift   ``make scan-final-slice           pass, 2,323 flops in the slice, 16 chains and
             scan-final-top``                  16,205 flops at the top
                                               (``runs/beccles_ack_scan_wiring.rst``)
reset check  ``make xcheck-final-slice         pass, no unknown control output after reset
             xcheck-final-top``                from X, 9 outputs in the slice and 8 at the
                                               top (run s3)
MBIST        ``make sim-final-mbist``          pass, eight runs on the top's routed netlist
                                               with the four slices' routed netlists,
                                               started from the TAP and from AHB-Lite: all
                                               66 macros pass in 20,500 cycles; a stuck
                                               cell in a register file of slice 2, in the
                                               timer memory and in the staging memory each
                                               reads fail with that macro's first failing
                                               address (``runs/final_netlist_mbist.rst``)
scan         ``make sim-final-scan``           pass, test_mode from the TAP, 16 chains and
                                               16,205 flops through 25 lockup latches
                                               shifted with a flush and random data, then
                                               200 random stuck-at capture patterns with
                                               3,241,000 response bits compared with the
                                               synthesized netlists, and traffic after
                                               leaving scan mode
                                               (``runs/final_netlist_scan.rst``)
===========  ================================  =============================================

The whole-block simulations use the kit's cell models without timing and the project's macro
models, whose fault hooks the benches drive. ``make final-checks`` runs the scan and reset checks
with the other checks of the final layouts, and ``make signoff`` runs the whole-block simulations
after them. With ``FINAL_INPUTS=DIR``, ``make final-inputs`` first copies both levels, so that a
rebuild during the checks cannot mix two layouts.

Resets
======

=========  ======  ==========================================  ==============================================
reset      domain  inside the block                            the chip must
=========  ======  ==========================================  ==============================================
rst_n      clk     two-flop reset synchronizers in the top     assert it at power-up (the chip's power-on
                   and in each slice, one on ``tck`` for the   reset serves) and asynchronously at any
                   TAP's MBIST selection, ``arr_ready`` and    other time, release it at any time, and hold
                   ``req_ready`` ANDed with the pin            it inactive through shift unless the patterns
                                                               drive it
hresetn    hclk    two-flop reset synchronizer                 assert it asynchronously, keep it low over
                                                               at least one rising edge of ``hclk`` and
                                                               high for at least four ``hclk`` cycles
                                                               after each release, as the interface's
                                                               Fabric reset gives, and hold it inactive
                                                               through shift unless the patterns drive it
trst_n     tck     asynchronous reset of the TAP state, IR     assert it at power-up (the chip's power-on
                   and ``test_mode``, no synchronizer          reset serves), so that the block cannot start
                                                               in scan mode with ``tck`` stopped
=========  ======  ==========================================  ==============================================

The views carry no arcs on the three resets. The chip must bound its wires to them with a
``set_max_delay``, and the block bounds each from its pin to its synchronizer by one core
period (1.176 ns). After ``rst_n`` is released the block clears its rows and timer entries for
2,048 cycles before ``arr_ready`` and ``req_ready`` rise. What each reset alone does to the other
domains and to the ports is given in ``doc/interface.rst`` (Resets).

ACK timing for host software
============================

Host software learns from a due notice that a connection owes an ACK, and answers it with a
request whose frame it sends. A notice is raised:

- when the deadline has passed, which is the arrival time of the first new ack-eliciting packet
  since the last request plus the connection's max_ack_delay,
- at once on the second new ack-eliciting packet since the last request (IMMEDIATE),
- in release 1.1, also at once on the first new ack-eliciting packet since the last request when
  it lies below the largest packet L or leaves a gap above it (ARM_NOW). This is the immediate ACK
  that RFC 9000 (section 13.2.1) asks for on reordering and on a new gap.

The rule and the events are given in ``doc/interface.rst`` (Arrivals, Due notices). The
in-order cases, duplicates, non-eliciting packets and packets too old for the row behave in 1.1
as in 1.0.

max_ack_delay to advertise
--------------------------

INIT programs each connection's max_ack_delay in milliseconds, and the entry expires exactly at
the arrival time plus max_ack_delay x 1000 in ``now_us``. The due notice follows later, by the
time the timer takes to see the expiry:

- The sweep reads each entry at least once a pass, and a pass takes at most 8 x 2,048 = 16,384
  cycles, since one timer port cycle in eight is kept for it (``rtl/top/ack_timer.sv``). A
  deadline that passes just after a read is seen one pass later.
- From that read, the notice needs 15 cycles while nothing else waits: six to the CHECK request
  (``rtl/top/ack_sweep.sv``), seven to issue the CHECK and take it through the slice to the
  timer's event register, and two through the event FIFO and the timer write into the due
  FIFO's head register.
- Waits behind READOUTs, other events and other notices add a few tens of cycles while
  ``due_ready`` is high.

The interface bounds the whole at 16,500 cycles, 19.4 us at 850 MHz, with ``due_ready`` high
and the timer port not oversubscribed. RFC 9000 (section 18.2) asks that the advertised
max_ack_delay include the receiver's expected delays in alarms firing. The transport parameter
counts whole milliseconds, so host software must advertise at least the programmed value plus
1 ms. That millisecond covers the engine's 19.4 us and leaves about 0.98 ms for host software to
take the notice, request the frame and send it. Where that path can take longer, host software
adds its own worst case and rounds up to the next millisecond. Notices come later still while
``due_ready`` is held low, and a notice dropped at a full due FIFO waits for the deadline (see
below).

ACK Delay
---------

The ACK Delay field is ((``now_us`` - arrival time of L) mod 2^24) >> ACK_DELAY_EXP, taken from
the 24-bit ``now_us``. A frame sent more than 2^24 us (16.78 s) after L arrived therefore
under-reports its delay by a multiple of 16.78 s. An ACK that the engine asks for is due within
max_ack_delay of the packet that made it owed, and max_ack_delay is at most 4,095 ms, so the
first ACK of an ack-eliciting L is not affected while host software answers its notices. A later
frame with the same L can be, for example one that host software requests for a connection that
has received nothing for 16.78 s, or one owed to a reordered packet that arrives that long after
L. Its peer takes no RTT sample from it, because L is not newly acknowledged (RFC 9002, section
5.1). Host software that needs the field right in such a frame must keep the arrival time of L
itself and correct it.

Departures from RFC 9000
------------------------

The frame format follows section 19.3. These departures from section 13.2 remain in 1.1:

- L stands in for the highest ack-eliciting packet received, because the row does not record
  which packets were ack-eliciting. Behind a non-eliciting L, an ack-eliciting packet below L
  gives ARM_NOW, which only sends an ACK early, as the RFC allows. An ack-eliciting packet at
  L + 1 gives ARM even when packets are missing between it and the highest ack-eliciting
  packet, so that immediate ACK is missed and the ACK follows at the deadline.
- There is no immediate ACK on ECN-CE, because arrivals carry no ECN codepoint. Host software
  that sees the IP header can request an ACK itself for an ack-eliciting packet marked CE.
- An IMMEDIATE or ARM_NOW notice that finds the 16-entry due FIFO full is dropped. The entry
  stays armed, so its deadline raises the notice, and the ACK follows at max_ack_delay plus the
  timer's lateness. Taking notices as they come keeps this rare.

Release 1.0 also lacks the immediate ACK on reordering and on a new gap. An idle row gives only
ARM for such a packet, so its ACK waits for the deadline or for a second ack-eliciting packet.

Known limits
============

Estimates
---------

The three memories are the kit's ``fakeregfile_128x64``, ``fakeram7_2048x39`` and
``fakeram7_64x256``. Each has an abstract and one typical Liberty view, used at all corners with
twice the derate, no layout and a simulation model written here (``macros/``). The following
figures rest on them and are estimates:

- slack on the paths into and out of the memories, at both levels (the slice's worst setup path at
  sign-off ends at ``wdata_in[0]`` of ``u_rf_b3_c0``),
- the memories' clock offset against their registers,
- power and IR drop (see below),
- DRC and LVS around the memories, which sign-off takes as their LEF pins. The GDS of both levels
  holds the memories as empty cells, and the chip must merge their real layout.

Sign-off adds a macro's stated power to what its Liberty view gives. The kit's register file view
gives about 4.7 mW a file at the activity of the slice's loop run, so a slice reads 96.7 mW at TT,
of which 91.3 mW is its register files. The specification asks for 1.0 mW a file, and the top
charges each slice at that basis, 21.40 mW, so the top reads 104.8 mW (see IR drop). Power also
takes its activity from simulation without cell delays, so glitch power is left out.

What sign-off covered
---------------------

- ``make signoff THREADS=6`` ran end to end from a clean checkout of a479230
  (``runs/signoff_clean_build.rst``). Both levels gave SIGNOFF PASS in whole runs with the locked
  limits compared, every own check of the final layouts passed, and so did the final-netlist
  MBIST and scan simulations.
- The DRC deck runs on a sample of each die's windows. ASAP7 has no LVS deck, so the GDS's metal
  and vias were traced to the cells' pins without device extraction.
- Sign-off times the top with the slice's Liberty views as given. Flat timing across the
  hierarchy is one of our checks (``make flat-timing``), and it passed in all eight mode and
  corner sessions of the same build.

Views
-----

- The top's abstract has the bounding box as its ``SIZE``, since LEF gives a macro no other
  outline, but its obstructions follow the L: on each layer, the west leg (0, 0 to 89.046,
  175.77 um) and the north band (0, 175.77 to 362.232, 377.46 um). The notch is free on every
  layer for the crypto engine. A placer that keeps macros' bounding boxes apart must be told so.
- The Liberty views are functional. At the top, ``scan_out`` and ``scan_en`` have no arcs, because
  ``scan_en`` is held at 0 when the views are written. Shift timing at chip level must use the
  netlist, the SPEF and ``sdc/beccles_ack/shift.sdc``, or the block's 40% budgets, which
  sign-off met.

Open items
----------

Both levels pass sign-off and every own check, and ``signoff/pending`` is empty. What the figures
rest on:

- The memories are the kit's fake views, so their power, timing at SS and FF, and DRC and LVS
  around them are estimates. The GDS holds them as empty cells, which the chip's GDS must fill.
- Both drops are judged at more than the specification's basis (above), and the memories' real
  power must be checked against the stated 1.0, 4.5 and 3.5 mW.
- Scan wiring in 2.0 is 2.68% of the block's routed wire, and 4.58% of the top's own wire alone
  (1.x: 2.67% and 4.47%, ``runs/beccles_ack_scan_wiring.rst``). The requirement bounds the block.
- The stuck-at test coverage of the block's patterns is 89.22% with access to every pin and
  88.39% without, against a 98% target (Stuck-at patterns, above).
