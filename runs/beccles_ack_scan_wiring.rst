Top: scan wiring and shift hold
===============================

We rebuilt the top to GDS twice on the slice's published views of 04a75ca: once at a9d3d13 as
the reference, and once with the slice chains of slices 1 to 3 in series (6aea3e4) and the top's
chains ordered by clock leaf after the tree (b80fad6). Both were measured by the scan wiring
check of fbcdd64, which counts every kind of wire that exists only for the chains. The slice's
layout did not change.

Cause
-----

The earlier check judged the nets that serve only the chains, and gave the branches of flop
outputs shared with logic as an estimate beside them. It took any ``AND2x2_ASAP7_75t_R`` for a
``scan_out`` gate, and the branches into a hold buffer counted as logic. Counted in full, the
reference top reads 6.16% of its own wire and the block with its slices 3.77%::

  beccles_ack: chain-only nets 720 um, 0.16% in 81 nets
  beccles_ack: buffers on shift paths 18769 um, 4.13% in 4616 nets
  beccles_ack: branches to chain loads on 6913 nets shared with logic 8482 um, 1.87%
  beccles_ack with its 4 blocks: scan wiring 50376 um of 1337189 um, 3.77%

Two things made up most of it:

- The 24 slice chains ran from the south pins to their slice and back. The routes of slices 1 to
  3 alone took about 13,100 um (230 to 500 um each), slice 0's 2,200 um.
- 4,311 chain-only nets were hold buffers on shift paths. Before repair at the tree stage, a shift
  path between two flops on one leaf net had 23.4 ps of hold slack at FF on average, and one
  between two leaves 10.0 ps, since the derates act on the whole uncommon clock path. The repair
  aims at 15 ps, and 3,721 of the 6,909 links of the top's chains changed leaf, so almost each of
  them got a buffer. The tree stage inserted 3,033 hold buffers and the routing stages 4,000 more,
  7,202 in all (8.4% of the cell area).

Fix
---

- The RTL joins chain k of slices 1, 2 and 3 in series at the top, so the top has 16 scan ports.
  The end latch of each slice chain serves the join, and the top adds none. The series chains
  have 1,161 to 1,164 flops, under the top's own 1,728 and 1,729.
- The tree stage orders the top's chains once the leaf nets stand, with 4 um added to each link
  between two leaf nets. 1,066 links change leaf. The lockup latch is placed midway between the
  chain ends it joins.
- The check counts the chain-only nets, the nets of buffers that serve only shift paths and the
  branches of shared nets that lead only to a scan input or its hold buffer, and judges the block
  with its slices against 3%.

Ordering the chains by leaf lengthens them. Their centre-to-centre length went from about 9,300
um to 12,600 um, and the branches of shared nets from 8,482 um to 10,310 um. Trials of the tree
stage alone with a smaller added cost traded hold buffers against wire:

=================  ===================  ==================================
cost of a link     chain length (um)    hold buffers of the tree stage
between leaves
=================  ===================  ==================================
1 um               9,922                2,083
2 um               11,013               1,468
4 um               12,591               954
8 um               13,845               745
=================  ===================  ==================================

The trials were not routed. In the routed runs a chain link's branch was about 0.8 um for each
um of its length, and each hold buffer added a net of about 0.4 um and a branch to its input.
A cost of 1 um would then save an estimated 600 um of the block's 1.33 m of wire while bringing
back over a thousand hold buffers, so the 4 um was kept.

Results
-------

=========================================  ====================  ====================
figure                                     a9d3d13               b80fad6
=========================================  ====================  ====================
scan ports                                 28                    16
top chains (flops)                         1,728 to 1,729        1,728 to 1,729
chains through slices (flops)              387 to 388            387 to 1,164
links between leaf nets, top chains        3,721                 1,066
top routed wire (um)                       454,283               449,452
top chain-only nets (um)                   720                   730
top buffers on shift paths (um)            18,769                9,492
top branches of shared nets (um)           8,482                 10,310
top scan wiring, own wire                  6.16%                 4.57%
slice scan wiring, own wire                2.54%                 2.54%
block with four slices (limit 3%)          3.77%                 3.22%
placed cells                               37,811                32,558
hold buffers, share of cell area           7,202, 8.4%           2,554, 3.2%
setup slack, SS, after the ECO (ps)        +32.0                 +38.8
hold slack, FF, after the ECO (ps)         +16.0                 +15.8
clk skew, top registers, SS (ps)           29.0                  32.2
clk skew with the slices, SS (ps)          43.5                  51.8
=========================================  ====================  ====================

Hold buffers inserted at each stage:

================================  =========  =========
stage                             a9d3d13    b80fad6
================================  =========  =========
tree, functional constraints      3,038      957
tree, capture constraints         116        49
global route                      2,742      1,156
ECO, functional                   1,050      309
ECO, capture                      258        82
================================  =========  =========

Of the top's 20,532 um, 7,387 um are the routes between the south pins and the slices (6 feeds
and 6 returns of slice 0 at about 180 um, 6 feeds of slice 1 at 230 um, 6 returns of slice 3 at
470 to 500 um, and 12 joins of 50 to 150 um), 1,993 um the feeds and returns of the top's own
four chains, and the rest the links of the top's chains. Over the block the slices' own chains
take 1.68%, the routes to the slices 0.55% and the top's chains 0.99%.

Commands: ``make gds-top THREADS=4``, then ``make scan-wire-top``, ``scan-wire-slice``,
``chains-top``, ``scan-final-top``, ``scan-top``, ``xcheck-top``, ``xcheck-final-top``,
``floorplan-check-top``, ``floorplan-final-top``, ``cells-final-top``, ``flat-timing``,
``checks-cases``, ``scan-case``, ``xcheck-case``, ``early-top`` and ``make function-top
CHECK_JOBS=4``. Flat timing has no failing path in any mode and corner (setup at SS 39.5 ps in
``func``, 247.5 ps in ``shift``, hold at FF 10.2 ps). The shift simulation of the final netlist
passes through 16 chains and 16,205 flops, and fails when slices 2 and 3 are taken in the wrong
order.

Sign-off's slack check alone, ``flock $TMPDIR/beccles-ack-signoff.lock signoff run --only slack
--out DIR signoff/beccles_ack.toml``, passed on the top of b80fad6, with the slices timed by their
views::

  PASS  slack        90 of 90 items passed, 225 s
  figures: period_ns=1.176 setup_slack_ns=0.052512 hold_slack_ns=0.015629

Open and not checked
--------------------

- Scan wiring of the block is 3.22%, over 3%. ``make scan-wire-top`` fails and the row
  ``own-scan-wiring`` of ``signoff/pending`` holds the figure. The slices' own share and the
  routes between the south pins and the slices leave 0.77% of the block's wire for the top's
  chains, which take 0.99%.
- The top alone reads 4.57% of its own wire.
- No whole sign-off run was made on this top, and neither the gate-level benches nor the top's
  hand-off views were rebuilt.

Chains ordered by the clock term of the shift hold check
--------------------------------------------------------

We then ordered the chains of both levels after their clock trees by the clock term of each
shift hold check, rebuilt the slice to its views and the top to GDS on them, and measured both
with the same check. The block reads 2.71% and ``make scan-wire-top`` passes, so the row
``own-scan-wiring`` is dropped from ``signoff/pending``.

Cause
~~~~~

On the routed top of b80fad6 we traced the clock path of every chain link between two leaf nets
and compared it with the link's hold slack at FF before repair. What decides that slack is how
far up the tree the two clock paths part, since the derates act on the part they do not share.
The nominal difference of the leaves' arrivals mattered far less, because the tree holds them
within a few ps of each other:

=================================  =====  ============================  ==============
tree stages not shared (launch)    links  median slack before repair    below 15 ps
=================================  =====  ============================  ==============
1 (leaves of one buffer)           167    21.7 ps                       7
2                                  44     19.8 ps                       7
3                                  453    13.7 ps                       289
4                                  139    11.5 ps                       99
5                                  121    6.8 ps                        101
6                                  96     10.0 ps                       79
7                                  45     -1.9 ps                       43
=================================  =====  ============================  ==============

The flat 4 um for every change of leaf therefore charged the cheap links as much as the costly
ones. In the slice the chains kept the serpentine of the first, wire-length only placement.
Placement and the tree then moved the flops, so that 1,579 of its 2,317 links changed leaf and the
chains took 7,603 um, against about 1.6 um a link that a nearest-neighbour order reaches.

Fix
~~~

- ``flow/scan_order.tcl`` replaces ``flow/top_scan_order.tcl`` and runs at both levels, at the
  top from ``flow/top_cts.tcl`` and in the slice from ``flow/clock_tree.tcl``. It reads the early
  and late arrival at FF of every chain flop and of every tree pin above it. The clock term of a
  link is the launch's early arrival less the capture's late one, plus the credit at the last
  pin the two paths share. A link whose term is more than ``scan_skew_allowance`` below zero is
  charged ``scan_short_link_cost``. Links on one leaf, between sibling leaves or to an earlier
  leaf are free. The 2-opt keeps the sums of the charges inside each reversed stretch, and the
  last run may reverse its tail towards the output gate or the end latch.
- Settings: slice 10 ps and 3 um, against its hold margin of 10 ps, top 5 ps and 4 um, against
  15 ps. A shift link on one leaf keeps about 25 ps in the slice and 23 ps at the top.
- The head of each chain is now found from its scan input in the netlist, and ties go by name.
  The step rewrites ``scan_chains.txt``, and a rerun used to take the first flop of the rewritten
  file as the chain's head, which broke the chain. The first top trials ran into this (see below),
  and the final runs give the same chains from either file.
- ``make scan-slice`` and ``scan-top`` read the slice after its tree (``5_cts.def``), where its
  chains now take their order.
- The test pass of the top's ECO keeps the functional bound of 1,176 ps from ``rst_n`` to the
  slices' ``rst_n`` pins (``slice_reset_bound``). Without it, the hold repair of the top's reset
  synchronizers under the capture constraints put three hold buffers (190 ps) on the trunk that
  feeds the slices, and ``path delay`` at SS fell to -118.5 ps in the top's report and in
  ``make flat-timing``. With it the group reads +294.9 ps.

The predicted term agreed with the slack that the tree stage reported before repair. On a top
trial, 4 of the 6,649 links with a term of -8 ps or more were below 15 ps, 21 of the 70 at -10 ps,
and most of those at -12 ps or less. Before repair, 627 shift paths of the top were below 15 ps
at b80fad6 and 393 of the slice below 10 ps. After the change 472 and 108 are, but the top's
hold buffers did not fall (below).

Trials
~~~~~~

The stage of the tree alone takes under a minute at either level, and a whole route to the final
DEF two to four, so most trials were routed.

Top, on the slice views of 04a75ca. The trials marked (a) ran before the head was found from the
netlist. They took the wrong head for every chain, which dropped the four feeds from the scan
inputs (about 900 um of repeated nets) and made them look better than they were:

=========================================  ==========  ==============  ==============  =============
cost of a short link                       chain (um)  tree hold buf.  all hold buf.   top scan wire
=========================================  ==========  ==============  ==============  =============
4 um for every change of leaf (b80fad6)    12,591      957             2,553           20,532 um
1 um a ps beyond 5 ps (a)                  14,039      568             not routed      not routed
2 um a ps beyond 5 ps (a)                  15,157      461             not routed      not routed
4 um a ps beyond 5 ps (a)                  16,356      430             1,529           22,790 um
fixed 1 um beyond 5 ps (a)                 9,713       2,071           4,334           18,483 um
fixed 2 um beyond 5 ps (a)                 11,240      1,337           3,131           18,674 um
fixed 3 um beyond 5 ps (a)                 12,022      1,014           2,630           19,316 um
fixed 4 um beyond 5 ps (a)                 12,843      820             2,287           19,690 um
fixed 2 um beyond 5 ps                     11,270      1,315           not routed      route overflow
fixed 3 um beyond 5 ps                     12,109      1,014           2,658           20,164 um
fixed 4 um beyond 5 ps                     12,932      818             2,382           20,691 um
=========================================  ==========  ==============  ==============  =============

At the top a hold buffer on a shift path costs only about 0.6 um of routed wire (from 3 um to
4 um, 329 fewer such nets and 162 um less), while a um of chain costs about 0.8 um of branch.
The proportional charge of 4 um a ps cut the hold buffers by a thousand and still added 2,300 um
of scan wiring with the feeds missing. The fixed charges move along one line, and none of them
gained more than a few hundred um on the top of b80fad6. We kept 4 um, which has the fewest hold
buffers of them. The trial of 2 um stopped at global route with one gcell edge over capacity.

Slice, each trial routed to its final DEF:

=====================  ==========  ==============  ==============  =============  ======================
allowance and cost     chain (um)  tree hold buf.  all hold buf.   scan wire      result
=====================  ==========  ==============  ==============  =============  ======================
serpentine (04a75ca)   7,603       619             1,239           5,602 um       2.54%
5 ps, 3 um             3,804       298             809             3,830 um       one branch untraced
8 ps, 3 um             3,629       307             708             3,711 um       1.79%
8 ps, 3 um, by name    3,609       308             none            none           2 shorts after ECO
8 ps, 2 um             3,537       348             811             3,997 um       1.90%
8 ps, 4 um             3,822       274             none            none           2 shorts after ECO
6 ps, 3 um             3,698       292             718             3,639 um       1.74%
10 ps, 3 um            3,593       296             740             3,500 um       1.70%, kept
=====================  ==========  ==============  ==============  =============  ======================

The trial of 5 ps left a shift net whose routed tree the check could not follow. Two trials of
8 ps left two shorts on M5 after the ECO's clean-up route, so that extraction stopped. These are
faults of one route and not of the order, but we kept the setting whose route was clean.

Results
~~~~~~~

The slice was rebuilt from its floorplan and published, and the top was rebuilt from its
floorplan on the new views. ``make final-checks-slice`` passes. Before is the slice of 04a75ca and
the top of b80fad6, after is the slice of 947d2f0 and the top of 79102a9.

=========================================  ====================  ====================
figure                                     before                after
=========================================  ====================  ====================
slice routed wire (um)                     220,727               206,038
slice chain links, centre to centre (um)   7,603                 3,593
slice links short of the allowance         1,051 (at 10 ps)      175
slice shift paths below 10 ps, tree stage  393                   108
slice chain-only nets (um)                 223                   192
slice buffers on shift paths (um)          1,637 in 830 nets     494 in 252 nets
slice branches of shared nets (um)         3,741                 2,815
slice scan wiring, own wire                2.54%                 1.70%
slice cells                                15,752                14,762
slice hold buffers, share of cell area     1,239, 3.8%           740, 2.4%
slice setup, SS, after the ECO (ps)        +39.6                 +40.2
slice hold, FF, after the ECO (ps)         +10.2                 +10.3
top routed wire (um)                       449,452               451,418
top chain links, centre to centre (um)     12,591                12,791
top shift paths below 15 ps, tree stage    627                   472
top chain-only nets (um)                   730                   884
top buffers on shift paths (um)            9,492 in 1,308 nets   9,305 in 1,063 nets
top branches of shared nets (um)           10,310                10,388
top scan wiring, own wire                  4.57%                 4.56%
top cells                                  32,558                32,696
top hold buffers, share of cell area       2,554, 3.2%           2,759, 3.5%
top setup, SS, after the ECO (ps)          +38.8                 +77.0 (clk)
top hold, FF, after the ECO (ps)           +15.8                 +15.6 (clk)
block with four slices (limit 3%)          3.22%                 2.71%
=========================================  ====================  ====================

The chain lengths did not change: 387 or 388 flops in the slice, 1,728 or 1,729 in the top's own
chains and 1,161 to 1,164 in the series chains, each level within 0.3%.

Hold buffers inserted at each stage of the top:

================================  =========  ===========
stage                             b80fad6    this change
================================  =========  ===========
tree, functional constraints      957        978
tree, capture constraints         49         56
global route                      1,156      1,356
ECO, functional                   309        285
ECO, capture                      82         83
================================  =========  ===========

The top's gain went to the new slice views. With the views of 04a75ca the same setting inserted
818 hold buffers at the tree stage and 2,382 in all. The slices' clock pins and their view
insertion delay moved by up to 26 ps at SS, and the top's tree and its repair changed with them.

Flat timing of the block (``make flat-timing``) has no failing path in any mode and corner. The
worst setup at SS is 40.2 ps in ``func`` and 201.2 ps in ``shift``, and the worst hold at FF is
10.3 ps, inside a slice. The shift simulation of the final netlists passes through 16 chains and
16,205 flops at the top and 6 chains and 2,323 flops in the slice, and both fault cases of the
slice's chains are caught.

Sign-off's slack check alone, ``flock /tmp/beccles-ack-signoff.lock signoff run --only slack
--out DIR signoff/beccles_ack.toml``, passed on the top of 79102a9, with the slices timed by their
new views::

  PASS  slack        90 of 90 items passed, 226 s
  figures: period_ns=1.176 setup_slack_ns=0.085767 hold_slack_ns=0.015439

The same check on the slice of 947d2f0 (``signoff/ack_slice.toml``) passed too. The clean build of
efda49d had read +62.3 ps and +8.9 ps::

  PASS  slack        90 of 90 items passed, 53 s
  figures: period_ns=1.176 setup_slack_ns=0.057393 hold_slack_ns=0.009239

Commands: ``make handoff-slice publish-slice THREADS=4``, ``make final-checks-slice``, ``make
gds-top THREADS=4``, then ``make scan-wire-top``, ``chains-top``, ``scan-final-top``,
``cells-final-top``, ``scan-top``, ``scan-slice``, ``scan-case``, ``xcheck-final-top``,
``floorplan-final-top``, ``flat-timing``, ``checks-cases`` and ``flow-ci``.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

- The top's own share is 4.56%, as before. Ordering by the clock term gained the top nothing
  that the routes did not take back, and its hold buffers rose from 2,554 to 2,759 (3.5% of the
  cell area) with the new slice views. The block passes because the slice's share fell.
- Joining slice 0 into the series chains would remove slice 0's six returns and slice 1's six
  feeds, about 1,700 um at the top. That is a change of the RTL and was not tried.
- No whole sign-off run was made on either level, and the gate-level benches and the top's
  hand-off views were not rebuilt. The slice's equivalence and early checks ran in ``flow-ci``
  on its placement, which the order does not touch.
- The charge and the allowance were chosen by one routed trial each. Two slice trials lost their
  ECO extraction to two shorts each, so a small change of the slice can still meet a route that
  does not close.

Final layouts
-------------

The slice's ECO then gained a slew repair after its hold repair, since one hold buffer on a scan
input wire read 0.340 ns against 0.32 at SS in the slice's first whole sign-off run on the new
order (commit 16593b1). The whole sign-off runs of both levels passed after it, and the clean
build of a479230 (``runs/signoff_clean_build.rst``) gave these figures of ``make scan-wire-slice``
and ``make scan-wire-top``::

  ack_slice: routed wire 206029 um in 16312 nets
  ack_slice: scan wiring 3501 um, 1.70%
  beccles_ack: routed wire 446783 um in 34636 nets
  beccles_ack: chain-only nets 886 um, 0.20% in 57 nets
  beccles_ack: buffers on shift paths 9133 um, 2.04% in 1092 nets
  beccles_ack: branches to chain loads on 6913 nets shared with logic 9933 um, 2.22%
  beccles_ack: scan wiring 19952 um, 4.47%
  beccles_ack with its 4 blocks: scan wiring 33955 um of 1270898 um, 2.67%

Hold buffers are 740 (2.4% of cell area) in the slice and 2,656 (3.4%) at the top. The top's own
wire alone still carries 4.47% of scan wiring. The requirement bounds the block, which passes.
