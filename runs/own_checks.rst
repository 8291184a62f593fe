Own checks of the final layouts
===============================

These are the checks that the sign-off command does not make. Each reads the routed levels as the
slice and the top hand them off, and each has a fault case in ``tests/cases`` that must fail
(``make checks-cases``, which CI runs). ``make final-checks`` runs them all, and ``make signoff``
runs them after a whole sign-off run of each level.

Inputs
------

Each run reads a copy of both levels taken with ``make final-inputs``, so that a rebuild during
the checks cannot mix two layouts. The top of these runs was built in a working folder, so the
table gives the head commit at the time:

====  =====  ==========================================  ===========================================
run   taken  slice                                        top
====  =====  ==========================================  ===========================================
s1    16:58  published views of 16:50, flow of db2c396   final files of 16:54, head then 87ddfe2
s2    17:24  the same views                               final files of 17:19, head then d659d54
s3    18:07  the same views                               final files of 17:59, head then f0b8f4b
s4    20:00  the same views                               final files of 19:57, head then eed5105
====  =====  ==========================================  ===========================================

Run s1 used the scripts of commit cb240ba, with the slice's floorplan check repeated at e7586ef,
which leaves out the pin-band blockages of a routed level. Run s2 used commit 854145f, with the
scan wiring repeated at 1f439c0, which counts clock nets and traces shared branches. Run s3 used
commit f0b8f4b, and its figures equal those of s2 within 2 ps and 0.1%. Run s4 used commit
eed5105 and is the one given below.

Results of run s4
-----------------

=========================================  ===========================  ===========================
check                                      ack_slice                    beccles_ack
=========================================  ===========================  ===========================
chains traced from the DEF                 6, 387 to 388 flops          4 own, 1,728 to 1,729 flops,
                                                                        and 24 through the slices
chain length spread (at most 5%)           0.26%                        0.06%
scan shift through every chain             pass, 2,323 flops            pass, 28 chains, 16,205 flops
reset check, no unknown control output     pass, 9 outputs              pass, 8 outputs
SLVT share of cells (at most 25%)          6.1% of 15,752               3.2% of 37,133
hold buffers, share of cell area (< 10%)   3.8%                         7.5%
scan chain links, share of routed wire     0.84%                        4.29% alone, 2.02% with the
                                                                        four slices (limit 3%)
the same with shared branches traced       2.06%                        5.20% alone, 3.13% with the
                                                                        four slices
utilization (specification 54%)            55.4%                        not specified
channels between slices (at most 12 um)                                 10.03 and 10.03 um
notch of the bounding box                                               35.1% of 362.2 x 377.5 um
flat timing, every mode at SS and FF                                    pass, see below
logic power, workload against MBIST                                     26.6 mW against 10.1 mW
=========================================  ===========================  ===========================

Flat timing links the slice's netlist into each of the four instances, reads the slice's
parasitics under each instance path and the top's own, and times each mode in a session of one
corner. No path has negative slack, and TNS is 0 in every session:

========  ======  ==========================  ==========================
mode      corner  setup WNS ps, s1 / s2 / s4  hold WNS ps, s1 / s2 / s4
========  ======  ==========================  ==========================
func      SS      33.8 / 39.5 / 18.4          33.0 / 33.0 / 33.0
func      FF      277.1 / 276.0 / 267.2       10.2 / 10.2 / 10.2
shift     SS      223.7 / 220.5 / 242.2       13.3 / 27.7 / 30.2
shift     FF      579.6 / 555.6 / 582.5       3.7 / 10.2 / 10.2
capture   SS      1501.8 / 1542.7 / 1511.8    13.3 / 27.7 / 30.2
capture   FF      1717.4 / 1742.6 / 1727.8    3.7 / 10.2 / 10.2
mbist     SS      33.8 / 39.5 / 18.4          33.0 / 33.0 / 33.0
mbist     FF      277.1 / 276.0 / 267.2       10.2 / 10.2 / 10.2
========  ======  ==========================  ==========================

In s4 the worst setup path (18.4 ps) runs from the port ``frm_ready`` into the encoder, whose
budget flat timing measures against a mean arrival that includes the slices' flops (see below).
The worst reg-to-reg setup in s2 (39.5 ps) and the worst hold in s2 and s4 (10.2 ps) lie inside
the slices, from ``s4_data[121]`` to ``u_ctrl.snap_q[164]`` and from ``s2_code[69]`` to
``hold_near[78]``. The slice's own whole sign-off run on the same views (17:15, passed) read
62.3 ps of setup and 8.9 ps of hold, so inside the slices flat setup reads 23 ps less than the
slice alone. The 3.7 ps of s1 were hclk paths of the top's register crossing into ``hrdata``.
Every loaded net carried parasitics. The 1,035 drivers without them drive nothing (unused
full-adder outputs and spare clock leaves).

Notes on the figures
--------------------

- **Scan wiring.** The routed wire counts every signal and clock net, as sign-off does (220,727 um
  in the slice, the figure that sign-off gives). A chain link is counted where the whole net
  serves the chain: the scan ports, the ``SI`` inputs, the lockup latches, the top's ``scan_out``
  gates and buffers that drive only such nets. The limit is judged on these, for the routed block
  as a whole, the top with its four slices, and that passes at 2.02%.
- **Shared flop outputs.** Most chain links start at a flop output that also feeds logic (1,625
  nets in the slice, about 4,000 at the top). ``scan_wire.py`` traces each such net on its routed tree
  from the driver and counts the wire that only the chain's load uses (1.6 um a net in the slice
  on average). With these branches the block reaches 3.13%, over the 3% of the requirement, so
  the item stays open in ``signoff/pending``. The top alone is at 5.20%, because most of its chain
  wire (15,120 um of 19,282 um in s1) is the feeds and returns of the 24 slice chains, which run
  150 to 400 um between the slices and the south pins. The top's own four chains take about 1% of
  its wire.
- **Chain definitions.** ``scan_chains.py`` writes one file a level to ``build/checks/views``,
  traced from the final DEF. The top's file expands each slice chain with the slice's cells under
  the instance path. A chain begins like this::

    chain scan_in[0] scan_out[0] length 387 clocks clk inverting yes
      segment u_slice0 ack_slice scan_in[0] scan_out[0]
      flop 0 u_slice0/s0_pn[19]$_DFF_P_ SDFHx1_ASAP7_75t_R clk inverted
      flop 1 u_slice0/s0_pn[30]$_DFF_P_ SDFHx1_ASAP7_75t_R clk true

  and ends with the lockup latches, for instance ``lockup after 387 scan_lockup_0_end``. The scan
  shift simulation takes its chain lists from the same trace.
- **Flat timing.** The top's constraints compute the port budgets against the mean clock arrival
  of every register, which in a flat session includes the slices' own flops. Port budgets are
  judged by sign-off at each level, so only paths across and inside the slices are new here.
- **Boundary nets.** Where one top net feeds two slice inputs (``op_mad[0]`` and ``op_pn[0]`` of
  each slice, 27 nets in all), the reader sums the two port nets of the slice into the top's net,
  which is the intended result. The top's bound to the slices' ``rst_n`` pins has no endpoint in a
  flat session, because the path runs on to the slice's reset synchronizer, where the bound from
  the ``rst_n`` port still holds.
- **Power and drop.** Sign-off takes the logic's activity from the top bench's run named
  ``workload``, since ``signoff/beccles_ack.toml`` names no other. The 1.25 times of the
  specification enter as the limits, 0.6% in the slice and 1.8% at the top, which add to
  3% / 1.25. This holds for a static drop, which is linear in current. The workload draws 2.6
  times the logic power of MBIST in every run, so sign-off judges the worse case. The slice's own
  sign-off run takes the first run of its own bench (``+test=loop``), since none is named
  workload. Over the whole run it draws 6.52 mW of logic power, against 4.48 mW for the busiest
  slice in the top's workload, so the slice's drop is judged at the higher activity too.
- **Macro power in sign-off.** Sign-off adds the stated macro power to what the macro's Liberty
  already gives, rather than using it alone. In the slice's whole run of 17:15 each register file
  was charged 4.70 mW from Liberty and 1.0 mW stated, 91.3 mW a slice against the specified
  16 mW, and the top's whole runs of 17:58 and 18:58 charged each slice that run's 96.8 mW,
  406 mW in all. The specification's load is 72 mW of macros and 26 mW of logic, 123 mW at 1.25
  times, so the top's drop (4.64% and 5.51% in those runs, against 1.8%) is judged at 3.3 times
  that load. The item is open in
  ``signoff/pending``.

Open items
----------

Two rows of ``signoff/pending`` come from these checks: the scan wiring with shared branches
(3.13% against 3%) and the macro power that sign-off charges on top of Liberty's.

Not checked
-----------

- At the time of runs s1 to s4, ``make signoff`` had not run end to end. It has since, from clean
  clones of d85c8cb, 66a81be and efda49d, and ran every check above on its own layouts, with
  ``ir-top`` and, from efda49d, ``ir-flat`` (``runs/signoff_clean_build.rst``).
- ``ir-top``, which reads sign-off's drop files, stopped in s4 because those files came from the
  17:59 top while s4 copied the 19:57 one. It was not rerun on s4.
- The chain order is compared with the stitching's list, and a difference would only be noted,
  because the definition follows the layout. None was seen in s1 to s3.
- The scan shift fault cases (two swapped flops, a dropped flop) run by default on the placed
  slice. They were also run by hand on the final slice netlist with the traced chains, and both
  were caught.
