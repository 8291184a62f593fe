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

Release 2.0 is a new build of both levels from RTL, in the 1.1 outlines, pins and bumps, for
production scan test. Its function is that of 1.1, whose patch is now part of the RTL, with the
register path mended ([runs/register_path_mend.rst](runs/register_path_mend.rst)): an AHB-Lite
access cut by `hresetn` stays raised until the core acknowledges it, so the first access after the
reset waits for it and never takes its answer, and STATUS takes the MBIST busy, done and fail bits
as one word. The TAP's MBIST selection request and its data are reset by the core reset rather
than the TAP reset, so a TAP reset leaves the selection as it was or as scanned
([runs/tap_reset_mend.rst](runs/tap_reset_mend.rst)). With `test_mode` and `scan_en` low, the
2.0 RTL outside the four control-block files of these mends is proved equal to the 1.1 RTL
([runs/equivalence_release_2_0.rst](runs/equivalence_release_2_0.rst)). It adds:

- test points in the memory collars: in scan every memory's read path takes its write data (the
  slice at its bank multiplexer, the timer and staging memories at the macro), no macro is enabled
  by the functional or the MBIST path, and observe flops take the parity of each memory's address
  and enables,
- the clock gates' test enable on `scan_en`, so that their own enables act in capture,
- groups of spare cells for metal-only changes, 8 in the slice and 27 at the top, every standard
  cell within 25 um of one ([doc/integration.rst](doc/integration.rst), Spare cells).

The test points, their area and coverage budgets and the spare cells are planned in
[doc/plan.rst](doc/plan.rst) (Test points and spare cells), what the logic does in scan is in
[doc/interface.rst](doc/interface.rst) (Scan mode), and the runs are recorded in
[runs/release_2_0.rst](runs/release_2_0.rst). The final layouts are pictured with their spare groups
and test points in [runs/ack_slice_test.png](runs/ack_slice_test.png) and
[runs/beccles_ack_test.png](runs/beccles_ack_test.png).

The figures of 2.0 below come from its release run: `make signoff THREADS=6` in a fresh clone of
commit f8f6603 with the locked limits beside it, which built both levels from RTL to GDS and
hand-off views, signed them off, ran the own checks, both final-netlist simulations and the proof
against 1.1, and then `make atpg`, in 2 h 47 min, exit 2
([runs/tap_reset_mend.rst](runs/tap_reset_mend.rst), Sign-off). In that run the top's sign-off
failed only its record check, against figures of the layout before the mend, and the fault
sample failed (below). The record was renewed from the run's own layout (42f1320), and
`make signoff-top` in the same clone then gave `SIGNOFF PASS` on the same layout files. The
commits after 42f1320 change only documents, run records and pictures.

Both levels give `SIGNOFF PASS` with the locked limits (29 checks for the slice and 31 for the
top, the record compared with `runs/signoff.csv`). The top gives setup +42.8 ps at SS and hold
+14.3 ps at FF over every mode, and a static drop of 1.14% and 1.16% with each slice charged
21.67 mW. Both final-netlist simulations and every own check of the final layouts
(`make final-checks`) pass. The hand-off LEF of each level has the outline, pin names, layers and
pin shapes of 1.1's (`scripts/lef_compare.py`; the LEFs of this run are the same files as those
of e53e8be, which were the same as those of 92d976c). The stuck-at test coverage of the final
netlists is 89.22% with every pin of the block reached and 88.39% without a wrapper, up from
76.40% and 75.60% in 1.2, and misses the 98% target (below). Both STIL files replay from power-up
with no mismatch.

What stays open:

- The stuck-at test coverage misses 98% after three rounds
  ([runs/release_2_0.rst](runs/release_2_0.rst), Stuck-at coverage by round, and Loss on the final
  netlists). Round 1 (release 1.2) measured 76.40% and modelled the changes; round 2, the 2.0 test
  points before spare cells, 85.98%; round 3, the final logic, 89.17% wrapped and 88.36% nowrap on
  the netlists of 64bd4ae, of which 3.02 points come from the ATPG program's changes rather than
  the design, 89.20% and 88.42% on the netlists of the register-path mend, and 89.22% and 88.39%
  on those of the TAP reset mend. The wrapped run loses 52,043 faults where 98% allows 9,655. What limits it is the slices' read side, whose only
  source in scan is register-file data: on the 64bd4ae netlists, whose slices are the same files,
  the data side of their bank multiplexers and syndrome lost 18,184 faults and their MBIST
  comparators 15,374. With only those left, coverage would be 93.0%. A gate on every register-file bit would reach both, at 112
  to 168 um2 more per slice than the 56% utilization band leaves, and its gain on the 2.0 netlists
  was not measured. Next come 7,612 faults of cells that feed only register-file pins, past the
  collar's observe and bypass taps.
- The fault sample of the release run fails. All 314 sampled DT faults and all 114 DS faults
  fail, but two AU faults fail in the chain test as model faults: scan enable stuck at 0 at the
  output of a scan-enable buffer (`rebuffer3313`, 33 flops) and on a slice-2 flop
  (`u_slice2/s4_data[43]`). Such faults make their flops capture their data in shift and run as a
  ring through the flops after them; the sample powers the chain flops up at random values, while
  the ATPG program counts a fault only where every power-up value shows it, and its chain-test
  rule could not decide them. The netlists of 64bd4ae and of the register-path mend gave four
  model faults each, the latter also one DS fault with only unknown mismatches.
- No pattern file of functional tests (the TAP's own tests, March C- with its results read back)
  is credited, so there is no class of faults detected by functional patterns and the fault
  sample draws none. The TAP's flops stay outside the chains (1,810 lost faults).
- The memories are the kit's fake views. Their power, and DRC and LVS around them, are estimates,
  and the GDS holds them as empty cells.
- Sign-off charges the top's two memories their Liberty power on top of the stated 4.5 and 3.5 mW,
  and each slice's own run its register files at 4.70 mW + 1.0 mW, so both drops are judged at
  more than the specification's basis.
- One mutant survives sign-off's mutant check at the top: `result_valid` stuck at 1 in slice 1's
  `event_next` (`rtl/slice/slice_ctrl.sv`, line 81). It cannot show at the top's ports, since the
  timer takes an event only in the slice's issue slot, where `result_valid` is 1 anyway; all twelve
  top bench runs with it give the good design's port traces. The slice bench fails on it
  (`+test=loop`, `+test=immediate`). Details in [runs/release_2_0.rst](runs/release_2_0.rst), The
  surviving mutant.
- 2.0 keeps 1.1's three departures from RFC 9000 that the integration notes list.

## Targets and results

| target | required | slice | top | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks, the record compared | PASS, 31 checks, the record compared | release run; the top's second run in its clone |
| setup, all four modes, SS | closed | +61.3 ps | +42.8 ps | release run, sign-off |
| hold, SS, TT and FF | closed | +9.7 ps | +14.3 ps | release run, sign-off |
| flat timing across the hierarchy | closed | | setup +47.3 ps, hold +10.6 ps | release run, own check |
| SLVT share | at most 25% of cells | 7.8% | 3.4% | release run, own check |
| hold buffers | under 10% of cell area | 2.9% | 4.4% | release run, own check |
| slice utilization | 54%, within 2 points | 55.4% after routing | | release run, own check |
| outline and pins | as 1.1 | 82.566 x 152.28 um, LEF pins as 1.1's | 362.232 x 377.46 um, LEF pins as 1.1's | release run, `scripts/lef_compare.py` |
| channels between slices | at most 12 um | | 10.03 um | release run, own check |
| notch | about a third of the box | | 35.1% | release run, own check |
| static IR drop | at most 0.6% slice, 1.8% top | 0.30% VDD, 0.43% VSS | 1.14% VDD, 1.16% VSS, each slice at 21.67 mW | release run, sign-off |
| drop, flat, specification's basis | 1.8% top, 2.4% both levels | | top cells 0.73%, slice cells 1.05%, register files 0.94% | release run, own check |
| scan chains | six per slice, four at the top, within 5% | 6 of 387 or 388 | 4 of 1,730 or 1,731, 12 through slices | release run, own check |
| scan wiring | under 3% of routed wirelength | | 2.68% of the block (4.58% of the top's own wire) | release run, own check |
| final-netlist simulations | MBIST and scan | | MBIST 8 of 8 runs, 20,500 cycles; scan 16 chains, 200 capture patterns, no miss | release run, `make sim-final` |
| spare cells | every cell within 25 um of a group | 8 groups, 9.91 um2 | 27 groups, 33.46 um2 | release run, own check |
| test points | planned in doc/plan.rst | 274 cells, 43.9 um2 | 307 cells, 35.9 um2 | release run's layouts, `scripts/cell_kinds.py` (the slice's on the clean clone of a2825ab, the same layout) |
| function against 1.1 | equal with test_mode and scan_en low | proved | proved by unit | `make equivalence-release` |
| arrivals per cycle | 1.0 per slice | 1.0 | 1.0 | sign-off bench |
| frame interval | at most 3 cycles | | 2 | sign-off bench |
| ACK request to first word | at most 12 cycles | | 10 | sign-off bench |
| March C- on every macro | within 25,000 cycles | | 20,522 | sign-off bench |
| stuck-at test coverage, every pin reached | 98% | | 89.22%, a miss (fault coverage 82.79%) | release run, `make atpg` |
| stuck-at test coverage, no wrapper | 98% | | 88.39%, a miss (fault coverage 82.02%) | release run, `make atpg` |
| patterns and tester time at 100 MHz | | | 6,545 and 6,507 patterns, 113.48 and 112.82 ms | release run, `make atpg` |
| ATPG run time at the top | 30 minutes | | 35.0 and 34.7 minutes for both modes side by side at six threads on an idle machine, a miss (47.6 and 48.1 in the release run, beside two sign-off runs); the same STIL files (sha256) both times. On the same machine the e53e8be netlists took 31.9 and 32.1 minutes, against 26.7 and 26.8 in their own release run | `make atpg-wrapped atpg-nowrap` in the release runs' clones |
| two clean builds, same STIL | same sha256 at a pinned thread count | | shown on the 64bd4ae netlists (release runs of e1b92d0 and 64bd4ae); not repeated on the netlists of the two mends, which one clean build made each | |
| STIL replay from power-up | 0 mismatches | | 108,164,530 and 104,217,226 bits, 0 mismatches | release run, `make atpg-replay` |
| fault sample | every DT and DS fault fails, and no other | | FAIL: 552 faults in 70 minutes at six runs, beside the replays and the UD confirmation; all 314 DT and 114 DS fail, 2 AU model faults | release run, `make atpg-sample` |
| UD faults confirmed | at least 50 by the equivalence checker | | 60 of 60 proved in each run, 6,698 of 6,698 tied or unused confirmed | release run, `make atpg-ud-release` |
| whole release run | within three hours | | 2 h 47 min, exit 2 (the top's record check and the fault sample); its ATPG steps ran beside the record run and the top's second sign-off run | `make signoff THREADS=6` in a fresh clone of f8f6603 |

## Releases 1.0 to 1.2

Each earlier release is built and signed off by `make signoff` at its own commit, with the same
locked limits beside the clone:

| release | commit | content | figures |
|---|---|---|---|
| 1.0 | 32d44a9 (built from a479230) | the block, RTL frozen at 1e38f9c | `SIGNOFF PASS` with 29 and 31 checks, setup +57.3 and +37.0 ps at SS, hold +9.2 and +15.8 ps at FF ([runs/signoff_clean_build.rst](runs/signoff_clean_build.rst)) |
| 1.1 | 5d300de | the immediate ACK of RFC 9000, section 13.2.1, as a functional ECO on the routed 1.0 layouts | `SIGNOFF PASS` with 30 and 32 checks, setup +57.0 and +31.5 ps ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)) |
| 1.2 | aa6816f | stuck-at patterns on the 1.1 netlists | test coverage 76.40% wrapped and 75.60% nowrap, replays with no mismatch ([runs/atpg_release_1_2.rst](runs/atpg_release_1_2.rst)) |

Release 1.1 and 1.2 are both rebuilt by `make signoff` at aa6816f, which first rebuilds 1.0. The
1.1 ECO's scripts, patches, configurations and cases stay in the tree (`eco/`, `mk/eco.mk`,
`designs/*_eco.json`, `signoff/*_eco.toml` and `tests/cases/eco_*`). The 2.0 layout does not need
them, the build and CI do not use them, and they run at aa6816f.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, both benches with sign-off's lock, design, bench, mutant and coverage checks, the test points of both levels' RTL in their scan cases (`make test-points`), the top bench's MBIST status case under a synchronizer model that resolves late at random (`make sync-model`), the slice flow through global placement held to its constraints, supplies, floorplan and RTL, the early sign-off of both levels, and the ATPG, replay, fault-sample, UD and spare-cell cases on small designs |
| `make signoff` | both levels from RTL to GDS and hand-off views, a whole sign-off run of each, the project's own checks of the final layouts, the final-netlist simulations and the proof of the RTL against 1.1, then the stuck-at patterns (`make atpg`) |
| `make handoff-slice`, `make publish-slice` | the slice to GDS and its hand-off views, built aside and then published whole for the top |
| `make gds-top`, `make handoff-top` | the top to GDS, and its own views |
| `make sim-final` | MBIST from the TAP and AHB-Lite and scan shift and capture on the final netlists of the whole block, `make sim-final-cases` for their fault cases |
| `make handoff-compare` | the hand-off views of both levels against the layouts that the whole sign-off runs read |
| `make chains-slice`, `make chains-top`, `make tap-map` | the chain definitions of each level and the TAP instruction map, written beside them in `build/checks/views` |
| `make slice-power`, `make slice-power-write` | check, or write, the slices' power at the specification's basis in the top's sign-off configuration |
| `make bumps-top`, `make bumps-check` | write, or check, the bump feed points and `doc/beccles_ack_bumps.csv` from the final layout |
| `make equivalence-release` | the 2.0 RTL proved equal to the 1.1 RTL with `test_mode` and `scan_en` low |
| `make spares-slice`, `make spares-top` | the spare groups of each final layout held to their rules |
| `make pictures-top`, `make ir-map`, `make runs/ack_slice_test.png runs/beccles_ack_test.png` | the top's placement and grid pictures, a net's drop picture from the last sign-off run, and both levels with their spare groups and test points marked |
| `make final-checks` | the project's own checks of the final layouts, the flat supply drop (`make ir-flat`) among them |
| `make atpg` | on databases that are already built: the chain definition and TAP map, both ATPG runs and STIL files, their replay from power-up, the fault sample and the confirmation of UD faults |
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
| `tb/` | the slice and top testbenches and their scoreboard package, the final-netlist and scan benches, and a model of the two-flop synchronizer that resolves late (`tb/cdc`) |
| `model/` | the Python reference model and its tests, and the Murphi protocol models |
| `sdc/` | constraints by level and mode |
| `flow/` | the layout stages and settings |
| `atpg/` | the stuck-at test generator and its cases, with its model of clock gates, UD reasons and spare cells in [doc/atpg_model.rst](doc/atpg_model.rst), and `loss_regions.py`, which groups a run's lost faults by the registers they feed |
| `equiv/` | the wrappers that give the distributor and timer of 1.1 and 2.0 the same ports for the proof between releases |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, run records and layout pictures |
