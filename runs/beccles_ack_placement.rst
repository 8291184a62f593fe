Top: first synthesis and placement
==================================

We took ``beccles_ack`` from the RTL of commit d5bd33a through synthesis, floorplan, scan swap,
stitching and placement with timing repair, at the slow corner with 5% derates and the locked
uncertainties. The slices are placed as their abstract and timing view, written from the slice's
placement with ideal clocks, so every figure that crosses a slice boundary is an estimate until
the slice has its clock tree.

Cell count
----------

The first synthesis of the top gives 22,520 cells of its own, of which 6,936 are registers,
against the 16,000 that the plan estimated. An earlier working-tree version gave 30,152. The
registers sit mostly in the timer (2,331) and the distributor (2,227), whose queues and event
FIFOs are flops, then the encoder (1,020) and staging (538).

Outline
-------

The L follows from the slice's outline, 82.40 x 152.28 um, rather than the plan's 96 x 150 um:

=============================  =====================================
item                           value
=============================  =====================================
bounding box                   361.6 x 377.5 um
west leg                       88.9 um (slice 0 with 2.16 um halos)
control strip                  20 um under slice 0
strip                          45 um, 46.2 um from notch to slices
channels                       10.0 um
notch                          35.1% of the bounding box
=============================  =====================================

The timer memory stands on the tile's west side against the north edge, mirrored so that its
pins face east, and the arrivals enter on the west edge below it. Pins follow the port table:
arrivals, ``clk`` and ``rst_n`` west, frames and scheduler ports north, AHB-Lite, TAP and scan
south. The channels hold no rows and carry the M7 straps.

Staging memory and the encoder
------------------------------

With the staging memory at the tile's north edge by the frame pins, 15 encoder endpoints missed,
the worst by 143 ps:

::

  u_readout.snap_data[193]$_DFF_P_/QN      82.7
  rebuffer578/Y, rebuffer580/Y, rebuffer581/Y   297.4   (three buffers of wire)
  ... 25 levels of field and length logic ...
  u_encoder.e1_field_tail[46]$_DFFE_PP_/D 1241.6
                                          -143.0   slack (VIOLATED)

The encoder's first stage reads both the readout register and the staging memory, and the memory
pulled it 130 um north of the readout register. We moved the staging memory to the inner corner,
just above the strip and west of slice 1, which the plan also asks for. The worst encoder path
then missed by 56 ps.

The repair still stopped early, because the functional-mode ``scan_out`` ends (below) miss by
over 300 ps and it took those as the target. Letting it close every end within reach brought the
encoder paths to +97 ps.

Scan_out in the functional mode
-------------------------------

All 24 slice-chain outputs miss 40% of the functional period. Each chain ends on a latch that
opens at the falling edge, and its route from the slice pin to the south edge runs 150 to 400 um:

============  ==========  ================================
slice         slack ps    route to the south pins
============  ==========  ================================
slice 0       -145        over slice 0 from its north edge
slice 1       -187
slice 2       -247
slice 3       -314        along the strip and down the tile
============  ==========  ================================

No placement closes this, since the latch leaves about 80 ps of the 470 ps budget. In shift the
same paths have 4 ns. The functional-mode budget of ``scan_*`` in the limits needs a decision:
either it binds in shift and capture only, or the functional modes get a commented exception.

Results
-------

==============================  ==============  ===============  ============
figure                          staging north   staging at the   close
                                                inner corner     reachable
==============================  ==============  ===============  ============
WNS (ps)                        -288.4          -333.0           -313.6
worst functional end (ps)       -143.0          -55.7            +97.2
failing ends                    39              33               24 (scan_out)
TNS (ps)                        -6071           -5718            -5250
placed cells                    34,317          34,934           26,640
SLVT share                      6.9%            6.6%             6.7%
==============================  ==============  ===============  ============

The first two columns ran on an older working tree of the top RTL (30,152 cells). The four top
chains hold 1,713 flops each, with one lockup latch at the change from ``clk`` to ``hclk``. The
TAP's ``tck`` flops stay out of the chains. The constraint check finds no unconstrained endpoint
and no query that matches nothing in any of the four modes.

Not checked
-----------

Hold, clock skew and the slices' clock latency wait for the clock tree. The top has no
equivalence check and no early sign-off run yet, as its sign-off configuration is not written.
