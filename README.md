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

Release 1.0. Both levels are signed off: `SIGNOFF PASS` for `ack_slice` and for `beccles_ack`
with its four slices placed, in whole runs with the locked limits compared, and every own check
of the final layouts and both final-netlist simulations pass. Nothing stands in
[signoff/pending](signoff/pending).

The RTL was frozen at commit 1e38f9c. One change followed, with its reason in its commit
(6aea3e4): the chains of slices 1, 2 and 3 are joined in series at the top, which has 16 scan
ports instead of 28, because the routes between the south pins and those slices made most of
the scan wiring.

Release 1.0 note: the block is delivered with both levels signed off in whole runs and in
`signoff run --release` (clean build of a479230), its hand-off views, chain definitions, TAP map
and integration notes. Since the previous figures, the supply is analysed on one bump array at a
50 um pitch with the slices charged at the specification's basis (the drop fell from 5.51% to
1.13%), and the scan chains of slices 1 to 3 run in series and are ordered by clock after the
tree (scan wiring 2.67% of the block, hold buffers at the top from 8.4% to 3.4% of cell area).
What stays open is listed below; none of it is a limit of the specification.

- Closed: the specification, review record and protocol models; the Python reference model; the
  RTL of both levels with `RANGES` = 5; both testbenches, with coverage and mutants at both
  levels; constraints for all four modes; synthesis, scan, floorplan, power grid, placement,
  clock trees, routing, ECO, fill and GDS of both levels; sign-off of both levels; setup and
  hold in every mode at SS, TT and FF, also flat across the hierarchy; the static drop on one
  bump array at a 50 um pitch; scan wiring of the block under 3%; MBIST and scan on the final
  netlists of the whole block; the hand-off views (GDS, LEF with the top's cut to the L,
  Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode, chain
  definitions, TAP instruction map), compared with what sign-off read.
- Stays open, and is not a limit of the specification:
  - The memories are the kit's fake views. Their power, and DRC and LVS around them, are
    estimates, and the GDS holds them as empty cells.
  - Sign-off charges the top's two memories their Liberty power (2.42 mW each) on top of the
    stated 4.5 and 3.5 mW, and each slice's own run its register files at 4.70 mW + 1.0 mW, so
    both drops are judged at more than the specification's basis.
  - The top's own wire alone carries 4.47% of scan wiring. The requirement bounds the block,
    whose share is 2.67%.
  - The scan capture patterns are random (200 patterns), and their stuck-at coverage is not
    measured.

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
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks | clean build |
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
| port budgets | 470, 590, 900 ps, 40% on test ports | met | met | clean build |
| arrivals per cycle | 1.0 per slice | 1.000 | 1.0 | slice bench loop, top bench workload |
| frame interval | at most 3 cycles | | 2.0 | top bench frames |
| ACK request to first word | at most 12 cycles | | 10 | top bench latency |
| March C- on every macro | within 25,000 cycles | | 20,518 | top bench mbist_tap |
| March C- on the final netlists | from the TAP and AHB-Lite | | 20,500, 8 runs pass | clean build, [runs/final_netlist_mbist.rst](runs/final_netlist_mbist.rst) |
| coverage | 90% of lines and branches | 100% and 100% | 99.2% and 98.6% | [runs/verification.rst](runs/verification.rst) |
| IR basis | worse of workload and MBIST | | workload, 26.45 mW logic against 10.03 mW | clean build, own check |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, both benches with sign-off's lock, design, bench, mutant and coverage checks, the slice flow through global placement held to its constraints, supplies, floorplan and RTL, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS and hand-off views, a whole sign-off run of each, the project's own checks of the final layouts and the final-netlist simulations (about 45 minutes on six threads) |
| `make handoff-slice`, `make publish-slice` | the slice to GDS and its hand-off views, built aside and then published whole for the top |
| `make gds-top`, `make handoff-top` | the top to GDS, and its own views |
| `make sim-final` | MBIST from the TAP and AHB-Lite and scan shift and capture on the final netlists of the whole block, `make sim-final-cases` for their fault cases |
| `make handoff-compare` | the hand-off views of both levels against the layouts that the whole sign-off runs read |
| `make chains-slice`, `make chains-top`, `make tap-map` | the chain definitions of each level and the TAP instruction map, written beside them in `build/checks/views` |
| `make slice-power`, `make slice-power-write` | check, or write, the slices' power at the specification's basis in the top's sign-off configuration |
| `make bumps-top`, `make bumps-check` | write, or check, the bump feed points and `doc/beccles_ack_bumps.csv` from the final layout |
| `make pictures-top`, `make ir-map` | the top's placement and grid pictures, and a net's drop picture from the last sign-off run |
| `make final-checks` | the project's own checks of the final layouts, the flat supply drop (`make ir-flat`) among them |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make coverage` | line and branch coverage of both benches alone |
| `signoff run signoff/ack_slice.toml` | sign-off of a level; `--only GROUP` for part of it |

CI runs `.ci/run`, which installs pytest and calls `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, SEC-DED and MBIST; `slice/` the partition; `top/` the top |
| `macros/` | simulation models of the three SRAM macros, with fault injection for the benches |
| `tb/` | the slice and top testbenches and their scoreboard package |
| `model/` | the Python reference model and its tests, and the Murphi protocol models |
| `sdc/` | constraints by level and mode |
| `flow/` | the layout stages and settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs, run records and layout pictures |
