Top: clock trees, routing and the first sign-off runs
====================================================

We took the placed top through the clock trees, global and detailed routing, the ECO and fill
stages, the GDS merge and the hand-off views, on the routed slice's published views, and ran
sign-off on each layout that decided something. The slices are timed by their Liberty views at
the top, so the slack figures below leave out paths inside the slices.

Run a: first routed top
-----------------------

Run a (commit ba32a5d) routed clean and met timing in the flow, but sign-off found six failing
checks:

::

  FAIL  slack        78 of 90 items passed
        fail hold/shift/SS: -0.28911 ns (at least 0), u_ctrl.u_reg_xing.req$_DFFE_PP_/QN to
             u_ctrl.u_reg_xing.u_req_sync.g_bit[0].u_meta/D; 30 of 14848 endpoints miss
        fail removal/shift/SS: -0.019813 ns (at least 0), rst_n to u_ctrl.u_reset_ctrl.u_core_rst.u_meta/RESETN
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.4641 % (at most 1.8), 17.2 mV at u_timer.u_mem_timer.u_ram_timer (11.245, 292.896)
  FAIL  lvs          6 of 7 items passed
        fail wells: 1650 n-wells reach no tap (fill every row): 178.821,218.43 um, ...
  FAIL  electrical   24 of 25 items passed
        fail port_buffers: 55 ports meet logic with no buffer or pad between: arr_conn[2], ...
  FAIL  structure    4 of 6 items passed

The causes and fixes:

- In shift and capture the tester drives clk and hclk from one clock, so paths between them get
  hold checks there. The flow only sees the functional constraints, where the two clocks are
  asynchronous. The hclk tree reached its registers at 227 ps (SS), the clk tree at 563 ps. The
  tree stage now puts buffers at the hclk root until its mean arrival is within half a buffer of
  that of clk (9 to 13 BUFx4), and a second session repairs hold under the capture constraints
  with scan_en free. The same pass covers the removal checks of rst_n, which is a timed input of
  clk only in the test modes. Routing moved the two trees by up to 35 ps against each other, so
  the ECO repairs hold once more under the capture constraints on extracted wires.
- The rows under the slices' pin edges are kept empty by placement blockages. Filler placement
  kept out of them too, and the n-wells of the strip rows broke apart there. The top's own ECO
  script removes the blockages before fill.
- ``buffer_ports`` now runs before the tree.
- The lockup latch and the reserved AHB inputs (``htrans[0]``, ``hwdata[15:12]`` and
  ``hwdata[31:28]``) are listed under ``[[allow]]`` with their reasons.
- The drop at the timer memory came from the 1.6 um M8 and M9 straps, which carried the
  memory's current 27 um west from the nearest VDD bump line. Wider M9 straps (8 um) brought it
  to 1.92% (run c). A dense M8 mesh (2 um every 10 um) then brought the memory to 0.54% (run d).
  The deck allows at most 2 um on M9 as well, so run e has the same mesh on M9.

A whole run on run a's GDS also showed 8,312 markers of ``V6.S.1-2-3``: the
stacked vias from the rails to the M7 straps put their V6 cuts 34 nm apart. They now have a cut
pitch of 0.078 um, in the memory grid too, and the rule is clean from run c on.

Run c: scan order and the slice's new views
-------------------------------------------

Scan chains were stitched on the first, wire-length only placement, and placement then moved the
flops. The tree stage now orders each chain again over the placed flops (nearest neighbour, then
2-opt in a window of 60), keeping each chain's flops, domains, lockup latch and output gate. The
centre-to-centre length of the top's chain links fell from 14,004 um to 8,773 um. The routed scan
wiring of the top alone only fell from 4.65% to 4.51% of its signal wire, since most of the
4,405 nets that carry only a chain link are the hold buffers of the shift paths. With the slices'
own chains counted, as the project's check does, the share is 2.08%.

The slice's views were published again while run c was being built, so its GDS held the earlier
slice (``lvs``: ``ack_slice is not drawn as in its library``), and its tree was balanced to the
earlier views. The new views also brought a 221 ps slew limit on the slices' ``test_mode`` pins,
which the constant ``test_mode`` net missed (278 ps), because repair skips nets under case
analysis. Global route now releases that case analysis while it repairs the design rules.

Run d: the whole sign-off run
-----------------------------

Run d (flow of commit f0b8f4b, but with M9 straps of 8 um on the bump lines alone) passed 28 checks of the whole run, and failed three:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.6443 % (at most 1.8), 32.5 mV at u_slice3 (317.715, 296.817)
        fail drop/VSS: 4.1387 % (at most 1.8), 29 mV at u_slice2 (225.123, 296.433)
  FAIL  drc          3 of 4 items passed
        fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm' at (63.58, 188.73) in beccles_ack, ...
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for beccles_ack: run once with --record, and commit it
  SIGNOFF FAIL beccles_ack (not signed off): 28 passed; failed: ir, drc, record

Once the slice's own run passed, sign-off charged each slice with the 96.76 mW of that run, and
the drop analysis puts each slice's whole current into one node at its centre
(``ir/VDD.voltage.csv`` has one row for each slice, at 132.531, 296.817 um for ``u_slice1``).
The top's own cells see at most 7.6 mV on VDD (1.09%) and 10.7 mV on VSS (1.53%), and the
memories 3.8 mV (0.54%). We report the single node as a fault of the sign-off command in
``signoff/pending``.

Run e: M9 within the deck's width
---------------------------------

The deck allows at most 2 um on M9, as on M8, so run e (commit f0b8f4b) makes both layers a
mesh of 2 um lines every 10 um, with each net's bump lines among them. The deck is clean on the
282 windows it ran. The drop rose again, because each bump now feeds a single 2 um line of the
thin M9:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.5146 % (at most 1.8), 38.6 mV at u_slice3 (317.715, 296.817)
        fail drop/VSS: 5.0479 % (at most 1.8), 35.3 mV at u_slice2 (225.123, 296.433)
  PASS  drc          3 of 3 items passed

The top's own cells read 18.9 mV on VDD (2.70%) and 15.5 mV on VSS (2.22%), worst in the control
strip under slice 0 and in the strip under slices 1 to 3, next to the slices' single nodes. The
memories read 5.9 and 7.6 mV. The load is 406 mW, of which the four slices take 387 mW. The plan
sized the 1.8% on 92 mW, with each register file at its stated 1.0 mW; the slice's own run counts
each register file's Liberty power as well, 91.3 mW of macro power in one slice. The grid is not
closed at this load. Grouping several 2 um M9 lines under each bump line would give back the
metal of run d, but in a trial with three M9 stripe definitions 3.5 and 4 um apart the grid
generator kept only the outer two, so that needs shapes of our own.

Results
-------

=====================================  ===========  ===========  ===========  ===========
figure                                 run a        run c        run d        run e
=====================================  ===========  ===========  ===========  ===========
flow commit                            ba32a5d      7b93b02      see above    f0b8f4b
setup slack, SS (ps, flow)             +10.7        .            +55.9        +56.8
hold slack, FF (ps, flow)              +16.0        .            +16.0        +16.0
setup slack (ps, sign-off)             +25.9        +1.3         +64.2        +65.3
hold slack (ps, sign-off)              -289.1       -6.5         +15.6        +15.6
placed cells                           36,528       35,949       36,563       36,556
hold buffers, share of cell area       8.1%         7.4%         8.3%         8.3%
clk skew, top registers, SS (ps)       24.3         .            30.7         31.0
clk skew with the slices, SS (ps)      56.6         .            68.8         68.4
supply drop, worst (sign-off)          2.46%        1.92%        4.64%        5.51%
router markers after the ECO           0            0            0            0
=====================================  ===========  ===========  ===========  ===========

Run c's sign-off slack was timed with the slices' republished views against a layout built with
the earlier ones. Dots mark figures that were not measured on that run.

Not checked
-----------

Antenna rules are not checked, because the kit's LEF has none. The drop inside each slice is the
slice's own run (0.40%) and is not added to the top's figure by sign-off. The scan shift and
reset simulations, the floorplan and scan wiring checks and the flat timing of the project's
own checks ran on runs c and e, and passed. Run e's whole sign-off run is summarized in
``runs/beccles_ack_signoff.rst``.
