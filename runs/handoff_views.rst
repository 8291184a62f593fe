Hand-off views
==============

Both levels are handed off as the views below, written by make from the final layouts. The slice's
set is built in ``build/ack_slice/views.new`` and published whole to ``build/ack_slice/views``; the
top's is written to ``build/beccles_ack/views``. The chain definitions and the TAP map are traced
from the final DEF and the RTL into ``build/checks/views``.

=========================  ===================================  ===================================  ==========================
view                       ack_slice                            beccles_ack                          make target
=========================  ===================================  ===================================  ==========================
GDS                        ``ack_slice.gds``                    ``../beccles_ack.gds``               ``handoff-slice``,
                                                                                                     ``gds-top``
abstract                   ``ack_slice.lef``                    ``beccles_ack.lef``, cut to the L    ``handoff-slice``,
                                                                                                     ``handoff-top``
Liberty, SS, TT, FF        ``ack_slice_ss.lib`` and so on       ``beccles_ack_ss.lib`` and so on     the same
final netlist              ``ack_slice.v``                      ``beccles_ack.v``                    the same
parasitics, SS, TT, FF     ``ack_slice_ss.spef`` and so on      ``beccles_ack_ss.spef`` and so on    the same
constraints, one a mode    ``ack_slice_func.sdc``, ``_shift``,  ``beccles_ack_func.sdc`` and so on   the same
                           ``_capture``, ``_mbist``
layout                     ``ack_slice.def``                    ``../8_final.def``                   the same
sources and flow commit    ``sources.sha256``, ``commit``       ``sources.sha256``, ``commit``       the same
scan chain definitions     ``ack_slice.chains``                 ``beccles_ack.chains``               ``chains-slice``,
                                                                                                     ``chains-top``
TAP instruction map                                             ``beccles_ack.tap``                  ``tap-map``
comparison with sign-off                                                                             ``handoff-compare``
=========================  ===================================  ===================================  ==========================

How they are written
--------------------

- Each Liberty view is written by ``flow/abstract.tcl`` in a session that loads one corner. The
  script stops with an error when more than one is loaded, and the hand-off recipes (``Makefile``
  for the slice, ``mk/top_backend.mk`` for the top) run it once for each of SS, TT and FF.
- Each mode's SDC is written by ``flow/mode_sdc.tcl`` in a session of its own, from the routed
  database with its SPEF read ahead of the constraints, so the port budgets are resolved against
  the built tree. The drivers and test controls are those that sign-off reads. ``func`` and
  ``mbist`` come out equal at both levels, because the constraints treat the two modes alike.
- The kit has one set of extraction rules, so the three parasitics files of a level are copies of
  one extraction.
- ``sources.sha256`` holds the checksums of the database, DEF, netlist, SPEF and GDS that the set
  was written from, taken in the same recipe.

Liberty power of the slice
--------------------------

The slice's three views state no power. In ``ack_slice_ss.lib``, ``ack_slice_tt.lib`` and
``ack_slice_ff.lib`` of the set published at 23:10 (flow commit 04a75ca) the only line that names
power is the unit, ``leakage_power_unit : 1pW;``. None has ``cell_leakage_power``,
``leakage_power`` or ``internal_power``. Sign-off therefore takes ``power.macro_mw.ack_slice`` as
the whole of a slice's power at the top, and ``make slice-power`` fails if a view ever states
power.

Comparison with sign-off
------------------------

``make handoff-compare-slice`` was run on a set written with these recipes from the slice layout
of flow commit 04a75ca, against the slice's whole sign-off run of that layout (``SIGNOFF PASS``,
copied into the working build). It passed:

::

  build/ack_slice/views/ack_slice.def as sign-off read it                           7d648733129a  equal
  build/ack_slice/views/ack_slice.gds as sign-off read it                           a038cb18e9e3  equal
  build/ack_slice/views/ack_slice.v                                                 e4194d30b87a  equal
  build/ack_slice/views/ack_slice_ss.spef                                           501b84a52097  equal
  build/ack_slice/views/ack_slice.v against build/signoff/ack_slice/layout/final.v  15768 cells   same
  sign-off run build/signoff/ack_slice: PASS
  HANDOFF COMPARE PASS: the views are those of the layout that sign-off read

The Liberty views of that set are byte for byte those of the set that the run was made beside.
``make handoff-compare-case`` (CI) passes a small set beside its run and fails on a netlist with
one cell changed, on a run folder without its report and on a run of some checks alone.

For the top, ``make handoff-compare-top`` against the whole sign-off run of the same top layout
in the main build (00:02, verdict FAIL on ``record`` alone, see
``runs/beccles_ack_slice_power.rst``) passed:

::

  build/beccles_ack/8_final.def as sign-off read it                                      fe669cad2692  equal
  build/beccles_ack/beccles_ack.gds as sign-off read it                                  00cc2a46f6d3  equal
  build/beccles_ack/views/beccles_ack.v                                                  f06e2c769fc1  equal
  build/beccles_ack/views/beccles_ack_ss.spef                                            f0e011754577  equal
  build/beccles_ack/views/beccles_ack.v against .../signoff/beccles_ack/layout/final.v  37817 cells   same
  HANDOFF COMPARE PASS: the views are those of the layout that sign-off read

The same run read the slice's published GDS, LEF and Liberty views with the checksums of the set
compared above. Before that run, the comparison against the run of the ``ir`` check alone
(``TOP_SIGNOFF_RUN=build/signoff-ir/beccles_ack``) found the layout and the netlist equal (37,817
instances, macros included) and failed, as it must, because that run is not whole and did not read
the GDS:

::

  build/beccles_ack/views/beccles_ack.v against build/signoff-ir/beccles_ack/layout/final.v  37817 cells   same
  sign-off run build/signoff-ir/beccles_ack: PARTIAL
  MISMATCH the run in build/signoff-ir/beccles_ack is not a whole sign-off run (PARTIAL)
  MISMATCH the sign-off run in build/signoff-ir/beccles_ack did not read build/beccles_ack/beccles_ack.gds
  HANDOFF COMPARE FAIL: 2 differences

TAP map
-------

``make tap-map`` wrote this from ``rtl/top/ack_tap.sv`` and found the table of
``doc/interface.rst`` in agreement:

::

  ir_length 4
  idcode 0x1BECA001
  reset_instruction IDCODE
  opcode  instruction    register       length
  0x1     IDCODE         IDCODE         32
  0x8     MBIST_START    MBIST_START    1
  0x9     MBIST_SEL      MBIST_SEL      7
  0xA     MBIST_RESULT   MBIST_RESULT   16
  0xC     SCAN_MODE      BYPASS         1
  0xF     BYPASS         BYPASS         1
  others  BYPASS         BYPASS         1

Chain definitions
-----------------

``make chains-top`` on the same slice and the top built from it gave six chains of 387 and 388
flops in the slice, each ending on its lockup latch (``scan_lockup_N_end``, DLLx1 SLVT), and 28
chains at the top: 24 through the slices and four of the top's own, of 1,728 and 1,729 flops, the
last with a lockup latch where it passes from ``clk`` to ``hclk``. Each definition gives the
chain's ports, every flop in order and the lockup latches.

Not checked
-----------

- The top's comparison was made against a whole run whose configuration had a bump array that is
  not in this change. The bumps do not enter the comparison, which covers the layout, GDS and
  netlist only.
- The views' Liberty figures were not compared with flat timing here. ``make flat-timing`` does
  that for the final layouts.
