Top: scan outputs gated by scan_en
==================================

The first placement of the top left all 24 slice-chain outputs short of 40% of the functional
period, the worst by 314 ps (``runs/beccles_ack_placement.rst``). The limits hold the scan ports
to 40% of the period in every mode, and so does the plan, so we met the budget in the hardware
rather than write an exception for it.

Cause
-----

Each slice chain ends on a lockup latch that opens at the falling edge, and its ``scan_out`` pin
drives the top's port directly. In ``func`` and ``mbist`` that latch follows the last flop of
the chain with every functional cycle, so the port carried a real path with about 80 ps for
150 to 400 um of route.

Fix
---

The stitching script now ends every one of the 28 chains, slice and top alike, on an
``AND2x2_ASAP7_75t_R`` with ``scan_en`` on its second input. Each gate is fixed on the free site
nearest its south pin, in the lowest four rows of the control strip.

- In ``func``, ``mbist`` and ``capture`` the sign-off constraints hold ``scan_en`` at 0, the gate
  output is constant and no path reaches the port.
- In ``shift`` the path runs from the end latch's falling edge to the port with 40% of 10 ns
  outside, which leaves 1 ns for the route.
- The layout flow leaves ``scan_en`` free for its buffer tree. There the gated outputs are left
  out of setup in ``func`` and ``mbist``, since they cannot switch outside shift.

With nothing unreachable left, the repair hook that let setup repair go on past the missed ports
made no difference (the same 1,131 buffers, 609 resized cells and slack), and it was removed.

Results
-------

==============================  ==============  ==============
figure                          before          gated
==============================  ==============  ==============
WNS, func (ps)                  -313.6          0
TNS, func (ps)                  -5250           0
failing ends                    24 (scan_out)   0
worst func register path (ps)   +97.2           +116.8
worst scan_out in shift (ps)    ..              +246.1 (``scan_out[22]``, slice 3)
placed cells                    26,640          26,018
SLVT share                      6.7%            4.5%
==============================  ==============  ==============

The shift path of slice 3 at placement::

  5000.00 5000.00   clock clk (fall edge)
    61.31 5061.31 v u_slice3/scan_out[4] (ack_slice)
    ...   (seven buffers along the strip and down the tile)
    68.71 5718.15 v scan_out_gate_22/Y (AND2x2_ASAP7_75t_R)
          5965.00   data required time
           246.14   slack (MET)

The constraint check is clean in all four modes, and with the sign-off constraints of ``func``
no timed path reaches any ``scan_out``.

Not checked
-----------

Clocks are still ideal. The slice 3 margin of 246 ps in shift must cover the clock tree's skew
between slice 3 and the tester's capture, and is checked again once the top has its tree. The
top has no equivalence check yet.
