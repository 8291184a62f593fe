Own checks of the final layouts
===============================

These are the checks that the sign-off command does not make. Each reads the routed levels as the
slice and the top hand them off, and each has a fault case in ``tests/cases`` that must fail
(``make checks-cases``, which CI runs). ``make final-checks`` runs them all, and ``make signoff``
runs them after a whole sign-off run of each level.

Inputs
------

The first recorded run (s1) read a copy of both levels taken at 16:58 UTC with
``make final-inputs FINAL_INPUTS=build/checks/inputs/s1``:

- the slice's published views of 16:50, from the flow of commit db2c396 (the set's commit file
  reads dd1799a, the head when it was published)
- the top's final netlist, DEF, parasitics and chain list of 16:54, from the flow that commit
  7b93b02 holds

The scripts were those of commit cb240ba, and the floorplan check of the slice was repeated with
e7586ef, which leaves the pin-band blockages out of a routed level.

Results of run s1
-----------------

=========================================  ===========================  ===========================
check                                      ack_slice                    beccles_ack
=========================================  ===========================  ===========================
chains traced from the DEF                 6, 387 to 388 flops          4 own, 1,728 to 1,729 flops,
                                                                        and 24 through the slices
chain length spread (at most 5%)           0.26%                        0.06%
scan shift through every chain             pass, 2,323 flops            pass, 28 chains, 16,205 flops
reset check, no unknown control output     pass, 9 outputs              pass, 8 outputs
SLVT share of cells (at most 25%)          6.1% of 15,752               6.8% of 35,949
hold buffers, share of cell area (< 10%)   3.8%                         7.4%
scan chain links, share of signal wire     0.87%                        4.51% alone, 2.08% with the
                                                                        four slices (limit 3%)
utilization (specification 54%)            55.4%                        not specified
channels between slices (at most 12 um)                                 10.03 and 10.03 um
notch of the bounding box                                               35.1% of 362.2 x 377.5 um
flat timing, every mode at SS and FF                                    pass, see below
logic power, workload against MBIST                                     26.2 mW against 10.0 mW
=========================================  ===========================  ===========================

Flat timing links the slice's netlist into each of the four instances, reads the slice's
parasitics under each instance path and the top's own, and times each mode in a session of one
corner:

========  ======  =============  =============  ============  ============
mode      corner  setup WNS ps   setup TNS ps   hold WNS ps   hold TNS ps
========  ======  =============  =============  ============  ============
func      SS      33.8           0              33.0          0
func      FF      277.1          0              10.2          0
shift     SS      223.7          0              13.3          0
shift     FF      579.6          0              3.7           0
capture   SS      1501.8         0              13.3          0
capture   FF      1717.4         0              3.7           0
mbist     SS      33.8           0              33.0          0
mbist     FF      277.1          0              10.2          0
========  ======  =============  =============  ============  ============

Every loaded net carried parasitics. The 1,024 drivers without them drive nothing (unused
full-adder outputs and spare clock leaves in the slice).

Notes on the figures
--------------------

- **Scan wiring.** A chain link is counted only where the whole net serves the chain: the scan
  ports, the ``SI`` inputs, the lockup latches, the top's ``scan_out`` gates and buffers that drive
  only such nets. A flop output that also feeds logic counts as logic. Counting all of such nets
  as scan would give 9.2% in the slice and 9.7% at the top, so the figures above are the lower bound that the
  definition gives. We judge the limit on the routed block as a whole, the top with its four
  slices. The top alone is over 3% because 15,120 um of its 19,282 um of chain links are the
  feeds and returns of the 24 slice chains, which run 150 to 400 um between the slices and the
  south pins. The top's own four chains take 1.0% of its wire.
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
  judged by sign-off at each level, so only paths across and inside the slices are new here. Hold
  at FF in shift and capture has 3.7 ps left, inside the 4 to 6 ps by which flat hold can read
  worse than a block alone.
- **Boundary nets.** Where one top net feeds two slice inputs (``op_mad[0]`` and ``op_pn[0]`` of
  each slice, 27 nets in all), the reader sums the two port nets of the slice into the top's net,
  which is the intended result. The top's bound to the slices' ``rst_n`` pins has no endpoint in a
  flat session, because the path runs on to the slice's reset synchronizer, where the bound from
  the ``rst_n`` port still holds.
- **Power and drop.** Sign-off charges the macros their stated power and takes the logic's
  activity from the top bench's run named ``workload``, since ``signoff/beccles_ack.toml`` names
  no other. The 1.25 times of the specification enter as the limits, 0.6% in the slice and 1.8%
  at the top, which add to 3% / 1.25. This holds for a static drop, which is linear in current.
  The workload draws 2.6 times the logic power of MBIST, so sign-off judges the worse case. The
  slice's own sign-off run takes the first run of its own bench (``+test=loop``), since none is
  named workload. Over the whole run it draws 6.52 mW of logic power, against 4.48 mW for the
  busiest slice in the top's workload (commit d659d54 on the same inputs), so the slice's drop is
  judged at the higher activity too.

Not checked
-----------

- ``make signoff`` has not run end to end, since the levels are rebuilt by their own engineers.
  ``make -n signoff`` lists the slice's stages to its views, its sign-off run, the top's stages
  to GDS, its sign-off run and the checks above, in that order.
- The chain order is compared with the stitching's list and a difference is only noted, because
  the definition follows the layout.
