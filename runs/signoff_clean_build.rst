Sign-off from a clean checkout
==============================

We ran ``make signoff THREADS=6`` in a fresh clone of commit efda49d with an empty build folder,
then ``make handoff-top THREADS=6`` for the top's views. It synthesized, placed, routed and
filled the slice, published its hand-off views, built the top on them to GDS through both of its
ECO stages, signed off each level whole (slice first) and ran the project's own checks of the
final layouts. The whole run took 34 minutes. The same command on clean clones of d85c8cb and
66a81be, whose layout flow is the same, gave the same layouts and figures. They differed in the
record check at d85c8cb (below), in the lock check, which found no locked limits beside the
clone of 66a81be, and in the flat drop check, which came with 3702b1c.

Results
-------

================  ===============================  ==============================================
item              ack_slice                        beccles_ack
================  ===============================  ==============================================
verdict           SIGNOFF PASS, 29 checks passed   SIGNOFF OPEN, 30 checks passed, ``ir`` open
synthesized       11,045 cells                     23,182 cells of its own
placed            15,752 cells, 55.4% utilization  37,811 cells, 44.9% of the L's core
setup slack       +62.3 ps (func, SS)              +32.4 ps (func, SS)
hold slack        +8.9 ps (FF)                     +15.7 ps (FF)
clock             latency 277 ps, port skew 14 ps  latency 550 ps, port skew 27 ps
router markers    0                                0
DRC               0                                0
static IR drop    0.40% (limit 0.6%)               5.51% VDD, 5.05% VSS (limit 1.8%)
power             96.8 mW                          406.5 mW with the four slices
wire length       220,727 um                       454,283 um
================  ===============================  ==============================================

The top's sign-off line that did not pass, without the pending row's text::

  OPEN  ir           0 of 2 items passed, 578 s
          fail drop/VDD: 5.5146 % (at most 1.8), 38.6 mV at u_slice3 (317.715, 296.817)
          fail drop/VSS: 5.0479 % (at most 1.8), 35.3 mV at u_slice2 (225.123, 296.433)
  SIGNOFF OPEN beccles_ack (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt

The ``ir`` item is listed in ``signoff/pending`` with its cause (see ``beccles_ack_ir.rst``).
The ``record`` check compares the run with the figures in ``runs/signoff.csv`` and passed
(19 of 19). On the clean build of d85c8cb it had failed, because the figures then recorded came
from run e, whose synthesis was made in a working folder (648 cells fewer, setup 33 ps larger).
They were recorded again from that clean build with ``--record``, and this run matches them.

Own checks
----------

The own checks of the final layouts ran in the same run. All passed but ``ir-top``, which reads
sign-off's drop at 406.5 mW, so ``make signoff`` ended with an error:

==========================================  =============================  =============================
check                                       ack_slice                      beccles_ack
==========================================  =============================  =============================
chains, lengths                             6 of 387 to 388 (0.26%)        4 of 1,728 to 1,729 (0.06%),
                                                                           and 24 through the slices
scan shift through every chain              2,323 flops                    28 chains, 16,205 flops
reset check, no unknown control output      pass                           pass
SLVT share (at most 25%)                    6.1%                           5.5%
hold buffers (under 10% of cell area)       3.8%                           8.4%
scan chain links (under 3% of wire)         0.84%                          2.01% with the slices
  (with shared branches)                    2.06%                          3.14%, listed
channels between slices (at most 12 um)                                    10.03 um
notch                                                                      35.1% of 362.2 x 377.5 um
flat timing, every mode at SS and FF                                       pass
logic power, workload against MBIST                                        26.70 mW against 10.16 mW
own cells' drop at sign-off's 406.5 mW                                     2.90% VDD, 2.25% VSS, FAIL
flat drop at 100.5 mW, top's own cells                                     1.09% VDD, 0.84% VSS, pass
flat drop at 100.5 mW, slices' cells                                       1.28% VDD, 1.17% VSS, pass
==========================================  =============================  =============================

Flat timing of the top with the four slices linked in, each slice's parasitics read by instance
path:

========  ======  ============  ===========
mode      corner  setup WNS ps  hold WNS ps
========  ======  ============  ===========
func      SS      39.5          33.0
func      FF      270.0         10.2
shift     SS      213.8         33.0
shift     FF      559.4         10.2
capture   SS      1505.9        33.0
capture   FF      1721.5        10.2
mbist     SS      39.5          33.0
mbist     FF      270.0         10.2
========  ======  ============  ===========

The drop checks are described in ``beccles_ack_ir.rst``. The top's views were written after the
run, with the abstract's obstructions cut to the L (two rectangles a layer).
