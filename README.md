# Beccles-ACK

Beccles-ACK is the QUIC acknowledgment-range engine of a 400G SmartNIC's transport offload. It
records the 1-RTT packet numbers that each of 2,048 offloaded connections has received, keeps up to
five ranges per connection in SEC-DED protected rows, schedules ACKs by each connection's
max_ack_delay, and builds ACK frames (type 0x02) as 256-bit words. It is built in ASAP7 at 850 MHz
as two levels: the partition `ack_slice`, hardened once and placed four times, and the top
`beccles_ack`, an L around a corner of the packet-crypto engine. It has full scan, March C- MBIST on
all 66 SRAM macros, an IEEE 1149.1 TAP and AHB-Lite registers.

<img src="runs/beccles_ack_route.png" width="320" alt="placement of the top level with the layers above M7 hidden">

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst). The supply grid from M7 to M9 with the bumps is in
[runs/beccles_ack_grid.png](runs/beccles_ack_grid.png), and the supply drop of each net in
[runs/beccles_ack_ir_VDD.png](runs/beccles_ack_ir_VDD.png) and
[runs/beccles_ack_ir_VSS.png](runs/beccles_ack_ir_VSS.png).

## Status

Release 1.2 adds production test patterns with a measured stuck-at coverage to the 1.1
netlists, and changes no RTL, layout or sign-off configuration, so the 1.0 and 1.1 databases and
their `SIGNOFF PASS` stand. `make atpg` generates deterministic patterns for the routed top with
its four slices flat and writes two STIL files: one for a chip that gives the tester every pin of
the block (wrapped), one for a chip without a wrapper (nowrap). Each file is replayed from
power-up on the routed netlists, a sample of the fault classes is simulated fault by fault, and
the equivalence checker confirms a sample of the faults called undetectable
([runs/atpg_release_1_2.rst](runs/atpg_release_1_2.rst)). The test generator is a program of the
project's own ([tools/README.rst](tools/README.rst)).

The 1.2 figures come from `make signoff THREADS=6` in a fresh clone of commit c143c3a with the
locked limits beside it, which ended with exit status 0 after 147 minutes; the commits after
c143c3a change only documents and run records. It rebuilt and signed off 1.0 and 1.1 as before
(`SIGNOFF PASS` with 29, 31, 30 and 32 checks, every own check and both final-netlist
simulations passing), then ran `make atpg` on the 1.1 databases, which took 59 minutes. Both STIL
files replay from power-up on the routed netlists with no mismatch (86,070,520 and 82,250,920
bits), every sampled DT and DS fault fails in simulation (263 and 121 of 546), and the checker
proves 54 of 60 sampled UD faults in each run, the other 6 having no path to any observed point.
The ATPG runs took 14.5 and 14.9 minutes side by side, and the fault sample 43.5 minutes against
its budget of 60. Both STIL files have the same sha256 as those of an earlier run on another
clean build of the 1.1 databases. The stuck-at test coverage is 76.40% with every pin of the
block reached and 75.60% without a wrapper, against a target of 98%, so the target is missed
(below).

Release 1.1 adds the immediate ACK that RFC 9000, section 13.2.1 asks for. An ack-eliciting
arrival that moves an idle row out of idle and lies below the largest packet L, or above L + 1
on a row that holds packets, now raises a due notice at once as well as arming the timer
(event ARM_NOW). Release 1.0 gave only ARM there, so the ACK came after max_ack_delay. Nothing
else changes, and the slice keeps its pins: the two CHECK results share one event code and
ARM_NOW takes the fourth ([doc/interface.rst](doc/interface.rst)).

1.1 is a functional ECO on the routed 1.0 databases of both levels. The RTL, model and bench
changes are the patches in [eco/](eco), which make applies to a copy. The 1.0 RTL, scripts and
sign-off configurations are unchanged, so `make signoff` first rebuilds and signs off 1.0 as
before, then checks each rebuilt 1.0 database against the checksums recorded in
[eco/release-1.0.sha256](eco/release-1.0.sha256), applies the gate-level patch with no new
synthesis or placement of the rest, and signs off `ack_slice_eco` and `beccles_ack_eco` with the
same locked limits. The method and the figures are in
[runs/eco_release_1_1.rst](runs/eco_release_1_1.rst).

Release 1.1 figures come from `make signoff THREADS=6` in a fresh clone of commit 5d300de
with the locked limits beside it, which ended with exit status 0 after 94 minutes
([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)). It rebuilt 1.0 and signed it off as
before (`SIGNOFF PASS`, 29 and 31 checks), found both rebuilt databases equal to the recorded
checksums, and gave `SIGNOFF PASS` for `ack_slice_eco` (30 checks) and `beccles_ack_eco` (32
checks, with its four ECO slices placed), `frozen` passing at both levels. Every own check and
both final-netlist simulations passed on the ECO netlists, and `signoff run --release` passed on
all four configurations. The commits after 5d300de change only documents, run records and the
script that writes the record's slack tables.

| release 1.1, from the clean build | slice 1.0 | slice 1.1 | top 1.0 | top 1.1 | ECO goal |
|---|---|---|---|---|---|
| sign-off | PASS, 29 checks | PASS, 30 checks | PASS, 31 checks | PASS, 32 checks | SIGNOFF PASS |
| cells added, removed, moved | | 8, 3, 0 | | 340, 202, 0 | slice 16, top 650 added; none moved |
| nets routed again | | 60 | | 889 | slice 160, top 1,700 |
| placed cells | 14,762 | 14,767 | 32,505 | 32,643 | |
| setup, SS (all modes) | +57.3 ps | +57.0 ps | +37.0 ps | +31.5 ps | slice +52.3 ps, top +5.0 ps |
| hold, FF (all modes) | +9.2 ps | +9.2 ps | +15.8 ps | +15.8 ps | slice +4.2 ps, top +10.8 ps |
| static IR drop, VDD and VSS | 0.30%, 0.42% | 0.30%, 0.42% | 1.13%, 1.14% | 1.13%, 1.14% | 0.6% and 1.8% |
| power | 96.7 mW | 96.7 mW | 104.8 mW | 104.9 mW | |
| final-netlist simulations | scan shift, 6 chains | scan shift, 6 chains | MBIST 8 of 8 runs; scan 16 chains, 200 patterns, no miss | MBIST 8 of 8 runs; scan 16 chains, 200 patterns, no miss | |

The 1.0 columns are the same clean build's 1.0 runs; their figures equal those of the 1.0
release build below. On this commit `make signoff` builds and signs off 1.0 and then 1.1, and
`make signoff-eco` redoes only the 1.1 part on 1.0 databases that are already built. Release 1.0
alone is built and signed off by `make signoff` at its own commit, 32d44a9.

What stays open:

- The memories are the kit's fake views. Their power, and DRC and LVS around them, are
  estimates, and the GDS holds them as empty cells.
- Sign-off charges the top's two memories their Liberty power (2.42 mW each) on top of the
  stated 4.5 and 3.5 mW, and each slice's own run its register files at 4.70 mW + 1.0 mW, so
  both drops are judged at more than the specification's basis.
- The top's own wire alone carries 4.47% of scan wiring. The requirement bounds the block,
  whose share is 2.67%.
- The stuck-at test coverage misses the 98% target: 76.40% with every pin of the block reached and
  75.60% without a wrapper (fault coverage 72.91% and 72.15%). Most of the loss is logic whose
  only source is memory read data, unknown in every capture, and logic that only the memories
  observe. Modelled in the ATPG, a memory bypass in SCAN_MODE reaches 87.17%, observe points on
  the macro inputs 84.95%, the clock gates' test enable on `scan_en` 76.52%, the TAP's flops in
  the chains 76.84% (an upper bound), and all four together 96.23%. No measured change reaches
  98%: that needs all four and about 8,300 of the 17,757 faults still lost with them
  ([runs/atpg_release_1_2.rst](runs/atpg_release_1_2.rst)). The changes need a new base-layer
  release.
- Six sampled AU faults (scan-enable stuck-at-0 on chain flops) fail in the chain test, so the
  ATPG's chain-test rule is conservative there; they are listed as model faults and do not raise
  the coverage. The nowrap run's sample, outside
  `make atpg`, ran once after the release run: every DT and DS fault of 546 failed, with the
  same six model faults.
- 1.1 keeps three departures from RFC 9000 that the integration notes list: L stands in for the
  largest ack-eliciting packet, since the row does not record which packets were ack-eliciting;
  arrivals carry no ECN, so there is no immediate ACK on ECN-CE; and a notice dropped at a full
  due FIFO waits for the deadline.
- The top's patch is 208 cells and its repair 132 more, because the routed 1.0 top has no single
  net for the timer's port-word decode: each of the 38 port-word bits is rebuilt at its register.

Release 1.0 (commit 32d44a9, built from a479230) stays as released: both levels `SIGNOFF PASS`
in whole runs and in `signoff run --release`, with every own check and both final-netlist
simulations passing. The RTL was frozen at commit 1e38f9c. One change followed before 1.0, with
its reason in its commit (6aea3e4): the chains of slices 1, 2 and 3 are joined in series at the
top, which has 16 scan ports instead of 28, because the routes between the south pins and those
slices made most of the scan wiring. The plan's table of changes after the freeze lists it and
the 1.1 patch.

The whole block synthesizes to 4 x 11,045 + 22,557 = 66,737 cells and is placed and routed as
4 x 14,762 + 32,505 = 91,553 cells, against the requirements' estimate of about 112,000.
`RANGES` stays at 5, its largest accepted value, and no logic is added to reach a size.

## Targets and results

Figures come from `make signoff THREADS=6` in a clean clone of commit a479230
([runs/signoff_clean_build.rst](runs/signoff_clean_build.rst)) unless the last column names
another source. The make files default to eight threads, which gives other layouts. The commits
after a479230 up to the release change only documents and run records.

| target | required | slice | top | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 31 checks | clean build |
| release bars | `signoff run --release` | PASS | PASS | clean build |
| setup, all four modes, SS | closed | +57.3 ps | +37.0 ps | clean build |
| hold, SS, TT and FF | closed | +9.2 ps | +15.8 ps | clean build |
| flat timing across the hierarchy | closed | | setup +33.7 ps, hold +10.3 ps | clean build, own check |
| SLVT share | at most 25% of cells | 8.4% | 2.6% | clean build, own check |
| hold buffers | under 10% of cell area | 2.4% | 3.4% | clean build, own check |
| slice utilization | 54% | 54% planned, 54.8% after routing | | clean build |
| outline | slice 12,300 to 12,600 um2, top box at most 137,000 um2 | 12,573 um2 | 136,728 um2 | clean build |
| channels between slices | at most 12 um | | 10.03 um | clean build, own check |
| notch | about a third of the box | | 35.1% of 362.2 x 377.5 um | clean build, own check |
| static IR drop | at most 3% (0.6% slice, 1.8% top) | 0.30% VDD, 0.42% VSS | 1.13% VDD, 1.14% VSS | clean build, sign-off |
| drop, top's own cells | 1.8% | | 0.63% VDD, 0.73% VSS | clean build, own check |
| drop, flat, specification's basis | 1.8% top, 2.4% both levels | | top cells 0.70%, slice cells 0.97%, register files 0.94% | clean build, own check |
| bumps | 50 um pitch, VDD and VSS alternating | | 18 VDD, 18 VSS | clean build, own check |
| scan chains | six per slice, four at the top, within 5% | 6 of 387 or 388 (0.26%) | 4 of 1,728 or 1,729 (0.06%), 12 through slices | clean build, own check |
| scan shift on the final netlists | every chain | 6 chains pass | 16 chains pass | clean build, own check |
| scan capture on the final netlists | every bit against synthesis | | 200 patterns, 3,241,000 bits, no miss | clean build, [runs/final_netlist_scan.rst](runs/final_netlist_scan.rst) |
| scan wiring | under 3% of routed wirelength | 1.70% | 2.67% of the block (4.47% of the top's own wire) | clean build, own check |
| spare cells | every cell within 25 um of a group | 8 groups, 9.91 um2, farthest cell 23.8 um | 27 groups, 33.46 um2, farthest cell 24.5 um | build of c8d13e8 at THREADS=4, own check |
| port budgets | 470, 590, 900 ps, 40% on test ports | met | met | clean build |
| arrivals per cycle | 1.0 per slice | 1.000 | 1.0 | slice bench loop, top bench workload |
| frame interval | at most 3 cycles | | 2.0 | top bench frames |
| ACK request to first word | at most 12 cycles | | 10 | top bench latency |
| March C- on every macro | within 25,000 cycles | | 20,518 | top bench mbist_tap |
| March C- on the final netlists | from the TAP and AHB-Lite | | 20,500, 8 runs pass | clean build, [runs/final_netlist_mbist.rst](runs/final_netlist_mbist.rst) |
| coverage | 90% of lines and branches | 100% and 100% | 99.2% and 98.6% | [runs/verification.rst](runs/verification.rst) |
| IR basis | worse of workload and MBIST | | workload, 26.45 mW logic against 10.03 mW | clean build, own check |
| stuck-at test coverage, every pin reached (1.2) | 98% | | 76.40%, a miss (fault coverage 72.91%) | release run of c143c3a, `make atpg`, [runs/atpg_release_1_2.rst](runs/atpg_release_1_2.rst) |
| stuck-at test coverage, no wrapper (1.2) | 98% | | 75.60%, a miss (fault coverage 72.15%) | release run of c143c3a, `make atpg` |
| possibly detected faults (PT) | counted apart, credited at zero | | 43 and 57 of 493,319 | release run of c143c3a, `make atpg` |
| patterns and tester time at 100 MHz (1.2) | | | 5,613 and 5,600 patterns, 97.21 and 96.99 ms, 1,729 shift cycles | release run of c143c3a, `make atpg` |
| STIL replay from power-up on the final netlists (1.2) | 0 mismatches | | 86,070,520 and 82,250,920 bits, 0 mismatches | release run of c143c3a, `make atpg-replay` |
| STIL files of two clean builds (1.2) | same sha256 at a pinned thread count | | same, at THREADS=6 | release run of c143c3a against the earlier run, [runs/atpg_release_1_2.rst](runs/atpg_release_1_2.rst) |
| fault sample on the final netlists (1.2) | every DT fault fails, in 60 min at 6 threads | | 263 DT and 121 DS of 546 fail, 6 AU model faults; 43.5 min | release run of c143c3a, `make atpg-sample` |
| steps of `make atpg` in `make signoff` (1.2) | at most two hours at THREADS=6 | | 59 min | release run of c143c3a |
| UD faults confirmed by the equivalence checker (1.2) | at least 50 a run | | 54 of 60 in each run, 6 with no path | release run of c143c3a, `make atpg-ud-release` |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, both benches, on the 1.0 sources and on the patched copy, with sign-off's lock, design, bench, mutant and coverage checks, the test points of both levels' RTL in their scan cases (`make test-points`), the slice flow through global placement held to its constraints, supplies, floorplan and RTL, the early sign-off of both levels, and the ATPG, replay, fault-sample and UD cases on small designs |
| `make signoff` | both levels of 1.0 from RTL to GDS and hand-off views, a whole sign-off run of each, the project's own checks of the final layouts and the final-netlist simulations, then the same for the 1.1 ECO of both levels (`make signoff-eco`), then release 1.2 (`make atpg`) |
| `make eco-src`, `make eco-slice`, `make eco-top` | the patched copy in `build/eco/src`, and the ECO of each level on its routed 1.0 database, to GDS and hand-off views |
| `make signoff-eco`, `make final-checks-eco` | the ECO layouts, their whole sign-off runs, and the own checks and final-netlist simulations on them |
| `make equivalence-slice-eco` | the slice's ECO netlist proved equal to the patched RTL |
| `make handoff-slice`, `make publish-slice` | the slice to GDS and its hand-off views, built aside and then published whole for the top |
| `make gds-top`, `make handoff-top` | the top to GDS, and its own views |
| `make sim-final` | MBIST from the TAP and AHB-Lite and scan shift and capture on the final netlists of the whole block, `make sim-final-cases` for their fault cases |
| `make handoff-compare` | the hand-off views of both levels against the layouts that the whole sign-off runs read |
| `make chains-slice`, `make chains-top`, `make tap-map` | the chain definitions of each level and the TAP instruction map, written beside them in `build/checks/views` |
| `make slice-power`, `make slice-power-write` | check, or write, the slices' power at the specification's basis in the top's sign-off configuration |
| `make bumps-top`, `make bumps-check` | write, or check, the bump feed points and `doc/beccles_ack_bumps.csv` from the final layout |
| `make pictures-top`, `make ir-map` | the top's placement and grid pictures, and a net's drop picture from the last sign-off run |
| `make final-checks` | the project's own checks of the final layouts, the flat supply drop (`make ir-flat`) among them |
| `make atpg` | release 1.2 on 1.1 databases that are already built: the chain definition and TAP map, both ATPG runs and STIL files, their replay from power-up, the fault sample and the confirmation of UD faults |
| `make atpg-wrapped`, `make atpg-nowrap`, `make atpg-replay`, `make atpg-sample`, `make atpg-ud-release` | the steps of `make atpg` one at a time |
| `make atpg-gains` | the ATPG runs with each modelled design change, and the loss table |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make coverage` | line and branch coverage of both benches alone |
| `signoff run signoff/ack_slice.toml` | sign-off of a level; `--only GROUP` for part of it |

CI runs `.ci/run`, which installs pytest and the SAT solver library (Debian's `libcadical-dev`)
and calls `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, SEC-DED and MBIST; `slice/` the partition; `top/` the top |
| `macros/` | simulation models of the three SRAM macros, with fault injection for the benches |
| `tb/` | the slice and top testbenches and their scoreboard package |
| `model/` | the Python reference model and its tests, and the Murphi protocol models |
| `sdc/` | constraints by level and mode |
| `flow/` | the layout stages and settings |
| `atpg/` | release 1.2: the stuck-at test generator and its cases, with its model of clock gates, UD reasons and spare cells in [doc/atpg_model.rst](doc/atpg_model.rst) |
| `eco/` | release 1.1: the RTL, model and bench patches, the gate-level patch and layout ECO scripts, and 1.0's checksums |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, run records and layout pictures |
