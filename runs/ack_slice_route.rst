Slice: routing, sign-off and hand-off
=====================================

We took ``ack_slice`` from the placed database through the clock tree, global and detailed routing,
the ECO stage, fill and the GDS merge, and wrote the hand-off views. Three runs decided something.
Run a is the flow of commit ea43816 as it stood, run b carries the first fixes from the working
tree, and run c is the flow of commit db2c396, whose views are the published set. A whole
sign-off run was made on runs a and c, and the second passed (``ack_slice_signoff.rst``). Between
them the failing checks were tried with ``--only`` on the candidate set.

First sign-off
--------------

Run a routed to two router markers and reached the GDS, but the whole sign-off run failed eight
checks. The summary lines:

::

  FAIL  lvs          fail wells: 412 n-wells reach no tap (fill every row)
  FAIL  ir           fail drop/VDD: 0.67814 % (at most 0.6), 4.75 mV at u_mem.u_rf_b2_c2
  FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between
  FAIL  slack        fail removal/shift/SS: -0.07144 ns, rst_n to u_reset_sync.u_meta/RESETN
  FAIL  clocks       fail port_skew/func/SS/clk: 0.21228 ns (at most 0.0588), scan_lockup_5_end/CLK
  FAIL  routing      fail rules/Lef58EolKeepOut/M5: 3, net514 and net515 at 9.456 94.144 um
  FAIL  structure    fail latch: 6 latches not listed; fail constant_output: 23 constant outputs
  ERROR record       runs/signoff.csv has no row for ack_slice

Causes and fixes
----------------

- **Wells.** Each n-well island lay in a channel row between two pin bands. The placer keeps the
  half-density bands beside the register file pins empty, and filler placement keeps out of them
  too, so the rows had 6 um gaps with no well and the islands between them had no tap. The ECO
  stage now removes the band blockages before fill. They have done their work by then, and put
  back after fill they fail ``check_placement`` on the fillers.
- **Supply drop.** The M5 straps at 5.4 um crossed columns 2 and 3 of the register files with a
  single pair, and the worst drop sat at ``u_rf_b2_c2``. The register files now have M5 straps of
  their own, three of each net across every column at 2.7 um, tied to M4 and M6.
- **Port buffers.** Repair had left eight ports without a buffer (``mbist_sel[3:0]``,
  ``op_valid`` and three more). Placement now buffers every input and output port.
- **Reset removal.** In the test modes ``rst_n`` is released by the tester at the clock edge, and
  the synchronizer's removal check failed by 71 ps at SS. The flow read only the functional
  constraints, where ``rst_n`` has no hold check. The layout stages now set a flag under which the
  functional constraints time the removal as the test modes do, so hold repair delays the reset
  into the synchronizer. Sign-off reads the constraints without the flag.
- **Chain-end latches.** They take their clock from the root buffer's net on purpose, for the
  ``scan_out`` budget, and the clock check held them to the mean arrival. They are now listed as
  registers clocked apart for pin timing. In run b their clock slew then read 63.2 ps at TT
  against 60, because the root net crosses the die to reach them. Each latch now has a BUFx4 of
  its own beside it. The slow edge of the long branch then lands on the buffer's input, and the
  ``scan_out`` paths at SS keep 78 ps of the 145 ps that they had in run b.
- **Route markers.** Two wire ends of ``wdata_in[5]`` and ``wdata_in[6]`` beside a column 0 pin
  stayed through the seven rounds of the clean-up call. The ECO stage now takes the wires of the
  nets named at any marker off and routes them afresh, up to three times. Runs b and c routed
  clean without it.
- **Structure.** The lockup latches at the chain ends and ``rd_data[255:233]``, which the RTL ties
  to zero, are listed in the sign-off configuration with their reasons.

The hold margin on extracted wires went from 5 to 10 ps, the same as at the clock tree, because
sign-off read the worst hold at FF 8.1 ps in run b, and the top's flat timing reads a block's hold
4 to 6 ps worse.

Results
-------

Figures of the flow's final reports, and of sign-off where marked.

=====================================  ================  ================
figure                                 run a             run c
=====================================  ================  ================
setup slack at SS (ps)                 +25.0             +39.6
hold slack at FF (ps)                  +6.4              +10.2
setup slack, sign-off (ps)             +40.0             +62.3
hold slack, sign-off (ps)              -71.4 (removal)   +8.9
router markers after the ECO           2                 0
supply drop VDD / VSS, sign-off (%)    0.68 / 0.71       0.40 / 0.38
clock skew at SS / FF (ps)             40.0 / 22.1       29.1 / 24.1
mean clock arrival at SS / FF (ps)     304.9 / 160.7     281.0 / 147.1
cells                                  15,319            15,752
hold buffers (share of cell area)      1,830 (5.7%)      1,239 (3.8%)
SLVT share of cells                    12.6%             6.1%
design area (um2)                      6,648             6,683
=====================================  ================  ================

Global routing of run c ends with 12 gcell edges over the adjusted capacity by 13 tracks in all,
each with free tracks left, so there is no overflow. The six chains hold 387 or 388 flops, each
ends on its lockup latch, and ``scan_en`` reaches all 2,323 scan enables through a tree of 183
buffers and inverters with a fan-out of 24 at most. The final layout's chain trace, the shift
and reset simulation of the final netlist, the cell mix and the scan wiring check pass.

.. image:: ack_slice_route.png

The picture is made by ``make runs/ack_slice_route.png`` from run c.

Hand-off
--------

Run c's set stands in ``build/ack_slice/views``: abstract, Liberty for SS, TT and FF (each
written in a session with that corner alone, from constraints without the port driver),
netlist, parasitics, constraints, DEF and GDS. ``make handoff-slice`` builds a set in
``views.new`` and ``make publish-slice`` swaps it in whole. Run a's set was in place before it.

Final checks
------------

The own checks of the final layout pass on run c: chain trace, scan shift and reset simulation of
the final netlist, cell mix, scan wiring and the floorplan check. The floorplan check first failed
with ``0 partial blockages beside the pin edges, expected one a column``, because the ECO stage
removes the band blockages for fill. It now leaves them out for a routed level (commit e7586ef).
