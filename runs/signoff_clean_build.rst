Sign-off from a clean checkout
==============================

We ran ``make signoff THREADS=6`` in a fresh clone of commit d85c8cb with an empty build folder.
It synthesized, placed, routed and filled the slice, published its hand-off views, built the
top on them to GDS through both of its ECO stages, signed off each level whole (slice first) and
ran the project's own checks of the final layouts. The whole run took 42 minutes.

Results
-------

================  ===============================  ==============================================
item              ack_slice                        beccles_ack
================  ===============================  ==============================================
verdict           SIGNOFF PASS, 29 checks passed   SIGNOFF FAIL, 29 checks passed, ``ir`` open,
                                                   ``record`` failed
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

The top's sign-off lines that did not pass::

  OPEN  ir           0 of 2 items passed, 680 s
          fail drop/VDD: 5.5146 % (at most 1.8), 38.6 mV at u_slice3 (317.715, 296.817)
          fail drop/VSS: 5.0479 % (at most 1.8), 35.3 mV at u_slice2 (225.123, 296.433)
  FAIL  record       16 of 19 items passed, 0 s
          fail excepted_endpoints: 1000, recorded as 996 (within 0.02)
          fail setup_slack_ns: 0.032427, recorded as 0.065304 (within 0.0235)
          fail synth_cells: 23182, recorded as 22534 (within 451)
  SIGNOFF FAIL beccles_ack (not signed off): 29 passed; failed: record; open: ir

The ``ir`` item is listed in ``signoff/pending`` with its cause (see ``beccles_ack_route.rst``).
The ``record`` item compares the run with the figures that an earlier run recorded in
``runs/signoff.csv``. Those came from the top of run e, built in a working folder whose
synthesis had been made with the slice's views of an earlier placement. The clean build
synthesized 648 more cells, and its setup slack is 33 ps smaller. We recorded the figures again
from this clean build by a second whole run of the top with ``--record``, which ended
``SIGNOFF OPEN beccles_ack (not signed off): 29 passed; open: ir``.

Own checks
----------

Every own check of the final layouts passed in the same run:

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
channels between slices (at most 12 um)                                    10.03 um
notch                                                                      35.1% of 362.2 x 377.5 um
flat timing, every mode at SS and FF                                       pass
logic power, workload against MBIST                                        26.70 mW against 10.16 mW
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

Not run here: the check of the top's own cells' supply drop apart from the slices' nodes, which
came later (commit eed5105).
