Sign-off from a clean checkout
==============================

We ran ``make signoff THREADS=6`` in a fresh clone of commit a479230 with an empty build folder and
the locked limits beside it. It synthesized, placed, routed and filled the slice, published its
hand-off views, built the top on them to GDS through both of its ECO stages, wrote the top's
views, signed off each level whole (slice first, with the lock and the record compared), ran the
project's own checks of the final layouts and the final-netlist simulations. It ended without an
error after 37.6 minutes. Both levels' final DEFs are byte for byte those of the build in the
working tree from which the record was written.

Results
-------

================  ===============================  ==============================================
item              ack_slice                        beccles_ack
================  ===============================  ==============================================
verdict           SIGNOFF PASS, 29 checks passed   SIGNOFF PASS, 31 checks passed
synthesized       11,045 cells                     22,557 cells of its own
placed            14,762 cells, 54.8% utilization  32,505 cells
outline           82.566 x 152.28 um, 12,573 um2   L in 362.232 x 377.46 um, 136,728 um2
setup slack       +57.3 ps (func, SS)              +37.0 ps (func, SS)
hold slack        +9.2 ps (func, FF)               +15.8 ps (func, FF)
static IR drop    0.30% VDD, 0.42% VSS (0.6%)      1.13% VDD, 1.14% VSS (1.8%)
power             96.7 mW                          104.8 mW with the four slices at 21.40 mW
wire length       206,029 um                       446,783 um
================  ===============================  ==============================================

::

  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt

In the same clone, ``signoff run --release`` then ran on each level with its own ``--out``
folder. A release run takes every check and allows nothing open. Both passed with the same
figures::

  SIGNOFF PASS ack_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS beccles_ack: 31 passed; not applicable: frozen, antenna, rebuilt

Worst setup and hold slack of each mode from sign-off's ``slack`` check (ps), as the figures of
each level's ``report.json`` give them. Shift and capture run at the 100 MHz test period:

========  ======  ==============  =============  ==============  =============
mode      corner  slice setup     slice hold     top setup       top hold
========  ======  ==============  =============  ==============  =============
func      SS      +57.3           +36.3          +37.0           +46.5
func      TT      +95.7           +20.9          +190.1          +29.4
func      FF      +90.6           +9.2           +268.0          +15.8
shift     SS      +987.9          +36.3          +312.1          +46.5
shift     FF      +973.0          +9.2           +591.2          +15.8
capture   SS      +987.9          +36.3          +1,504.2        +46.5
capture   FF      +973.0          +9.2           +1,746.4        +15.8
mbist     SS      +57.3           +36.3          +37.0           +46.5
mbist     FF      +90.6           +9.2           +268.0          +15.8
========  ======  ==============  =============  ==============  =============

A mode's setup figure is the worse of its register items and its output items. The output items
set it in these cases:

- the slice's chain-end latches to ``scan_out`` in every mode except func and mbist at SS
  (``scan_lockup_2_end/Q`` to ``scan_out[2]`` at SS and TT, ``scan_lockup_4_end/Q`` to
  ``scan_out[4]`` at FF),
- the top in shift, from a slice's chain end to the top's port (``u_slice3/scan_out[4]`` to
  ``scan_out[10]`` at SS, behind the slice's chain-end lockup latch),
- the top in capture, ``rst_n`` to ``req_ready``.

::

  output_setup/shift/SS    0.3121 ns (at least 0), u_slice3/scan_out[4] to scan_out[10]
  setup/shift/SS           4.6289 ns (at least 0), u_slice1/scan_out[5] to u_slice2/scan_in[5]
  output_setup/capture/SS  1.5042 ns (at least 0), rst_n to req_ready
  output_setup/func/TT     0.095732 ns (at least 0), scan_lockup_2_end/Q to scan_out[2]

An earlier version of this table gave the register items for shift and capture (top +4,628.9 ps
at SS, slice +4,540.7 ps) and for the slice's func and mbist at TT and FF (+265.3 and +342.2 ps),
where the output items are worse. The table above is corrected from the reports. Every item
passed, so the verdicts stand.

Own checks and simulations
--------------------------

==========================================  =============================  =============================
check                                       ack_slice                      beccles_ack
==========================================  =============================  =============================
chains, lengths                             6 of 387 to 388 (0.26%)        4 of 1,728 to 1,729 (0.06%),
                                                                           12 through the slices
scan shift through every chain              6 chains, 2,323 flops          16 chains, 16,205 flops
reset check, no unknown control output      pass                           pass
SLVT share (at most 25%)                    8.4%                           2.6%
hold buffers (under 10% of cell area)       740, 2.4%                      2,656, 3.4%
scan wiring (under 3%)                      1.70%                          2.67% of the block,
                                                                           4.47% of the top's own wire
channels between slices (at most 12 um)                                    10.03 um
notch                                                                      35.1% of 362.2 x 377.5 um
bumps                                                                      18 VDD, 18 VSS, match
flat timing, every mode at SS and FF                                       pass
logic power, workload against MBIST                                        26.45 mW against 10.03 mW
top's own cells at sign-off's nodes                                        0.63% VDD, 0.73% VSS
flat drop at 100.0 mW, top's own cells                                     0.70% VDD, 0.72% VSS
flat drop at 100.0 mW, slices' cells                                       0.97% VDD, 0.92% VSS
flat drop, register files                                                  0.81% VDD, 0.94% VSS
slices' power, specification's basis                                       21.40 mW charged, 21.399 mW
views against sign-off's runs               pass                           pass
TAP map against the RTL                                                    pass
MBIST on the final netlists                                                8 of 8 runs, 20,500 cycles
scan on the final netlists                                                 16 chains, 200 patterns,
                                                                           0 mismatches
==========================================  =============================  =============================

Flat timing of the top with the four slices linked in, each slice's parasitics read by instance
path:

========  ======  ============  ===========
mode      corner  setup WNS ps  hold WNS ps
========  ======  ============  ===========
func      SS      33.7          36.2
func      FF      274.6         10.3
shift     SS      267.0         36.2
shift     FF      580.2         10.3
capture   SS      1421.1        36.2
capture   FF      1707.3        10.3
mbist     SS      33.7          36.2
mbist     FF      274.6         10.3
========  ======  ============  ===========

The drop checks are described in ``beccles_ack_ir.rst``, the scan wiring in
``beccles_ack_scan_wiring.rst`` and the simulations in ``final_netlist_mbist.rst`` and
``final_netlist_scan.rst``. The DRC deck ran on a sample of each die's windows, as sign-off does
by default.
