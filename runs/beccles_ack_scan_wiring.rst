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
