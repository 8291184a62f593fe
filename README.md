# Beccles-ACK

Beccles-ACK is the QUIC acknowledgment-range engine of a 400G SmartNIC's transport offload. It
records the 1-RTT packet numbers that each of 2,048 offloaded connections has received, keeps up to
five ranges per connection in SEC-DED protected rows, schedules ACKs by each connection's
max_ack_delay, and builds ACK frames (type 0x02) as 256-bit words. It is built in ASAP7 at 850 MHz
as two levels: the partition `ack_slice`, hardened once and placed four times, and the top
`beccles_ack`, an L around a corner of the packet-crypto engine. It has full scan, March C- MBIST on
all 66 SRAM macros, an IEEE 1149.1 TAP and AHB-Lite registers.

<img src="runs/beccles_ack_place.png" width="320" alt="placed top level with its four slices">

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are built at full size and placed, from RTL that passes both testbenches. Routing,
clock trees, GDS and the full sign-off run are the next work, so nothing is signed off yet.

- Closed: the specification, review record and protocol models; the Python reference model; the
  RTL of both levels with `RANGES` = 5; the slice and top testbenches (all runs pass, mutants of
  the slice caught); constraints for all four modes at both levels; synthesis, floorplan, power
  grid, scan insertion and placement of both levels, with setup met at the slow corner with ideal
  clocks; the early sign-off of both levels; equivalence of the placed slice with its RTL.
- Open: clock trees, routing, GDS and the full sign-off run of both levels; hold; IR drop; scan
  wiring share; the top's mutants; the final-netlist MBIST and scan simulations; RTL freeze.

The cell counts at the first synthesis are 10,935 for the slice (commit 9a18285) and 22,520 of
the top's own (commit d5bd33a), against the estimates of 24,000 and 16,000. `RANGES` stays at 5,
its largest accepted value, which is already the nearest to 24,000. The four placed slices and the
top hold about 79,000 cells (13,296 in each slice and 26,018 in the top, runs/runs.csv).

## Targets and results

Figures come from the runs named in the last column: the benches as run by `make ci` at commit
2862626, and the layout runs of runs/runs.csv (placement, slow corner, ideal clocks).

| target | required | slice | top | from |
|---|---|---|---|---|
| setup, all four modes, SS | closed | WNS 0 ps, TNS 0 at placement | WNS 0 ps, TNS 0 at placement | ack_slice_placement_c, beccles_ack_placement_d |
| hold, SS and FF | closed | open (no clock tree yet) | open | |
| SLVT share | at most 25% of cells | 8.3% | 6.7% | same runs |
| hold buffers | under 10% of cell area | open | open | |
| slice utilization | 54% | 53.8% | | ack_slice_placement_c |
| channels between slices | at most 12 um | | 10.0 um | beccles_ack_placement_d |
| notch | about a third of the box | | 35.1% of 361.6 x 377.5 um | beccles_ack_placement_d |
| static IR drop | at most 3% | open | open | |
| scan chains | six per slice, four at the top, within 5% | 6 of 387 or 388 | 4 of 1,712 or 1,713 | check_floorplan in `make ci`, top placement |
| scan wiring | under 3% of routed wirelength | open | open | |
| port budgets | 470, 590, 900 ps, 40% on test ports | in the constraints, early sign-off passes | early sign-off passes | `make ci` |
| arrivals per cycle | 1.0 per slice | 1.000 | 1.0000 | slice bench loop, top bench workload |
| frame interval | at most 3 cycles | | 2.000 | top bench frames |
| ACK request to first word | at most 12 cycles | | 10 | top bench latency |
| March C- on every macro | within 25,000 cycles | | 20,518 | top bench mbist_tap |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, both benches with sign-off's lock, design, bench and mutant checks, the slice flow through global placement held to its constraints, supplies, floorplan and RTL, and the early sign-off of both levels |
| `make slice`, `make top` | each level through placement, and the slice's abstract and timing view |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make coverage` | line and branch coverage of both benches (outside CI until RTL freeze, about three minutes on four cores) |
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
