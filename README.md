# Beccles-ACK

Beccles-ACK is the QUIC acknowledgment-range engine of a 400G SmartNIC's transport offload. It
records the 1-RTT packet numbers that each of 2,048 offloaded connections has received, keeps up to
five ranges per connection in SEC-DED protected rows, schedules ACKs by each connection's
max_ack_delay, and builds ACK frames (type 0x02) as 256-bit words. It is built in ASAP7 at 850 MHz
as two levels: the partition `ack_slice`, hardened once and placed four times, and the top
`beccles_ack`, an L around a corner of the packet-crypto engine. It has full scan, March C- MBIST on
all 66 SRAM macros, an IEEE 1149.1 TAP and AHB-Lite registers.

<img src="runs/beccles_ack_route.png" width="320" alt="routed top level with its four slices">

The specification is [doc/plan.rst](doc/plan.rst), what is seen at the ports and registers is in
[doc/interface.rst](doc/interface.rst), the review record is
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is in
[doc/integration.rst](doc/integration.rst).

## Status

Both levels are routed to GDS with their hand-off views. The slice is signed off. The top is
not signed off: every sign-off check passes except the static IR drop, which stays open.

The RTL is frozen at commit 1e38f9c (see the plan's RTL freeze section).

- Closed: the specification, review record and protocol models; the Python reference model; the
  RTL of both levels with `RANGES` = 5; both testbenches, with coverage and mutants at both
  levels; constraints for all four modes; synthesis, scan, floorplan, power grid, placement,
  clock trees, routing, ECO, fill and GDS of both levels; the hand-off views (LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC, chain definitions), the top's LEF with its obstructions
  cut to the L; `SIGNOFF PASS` for `ack_slice`; setup and hold of the top in every mode at SS
  and FF, also flat across the hierarchy; the project's own checks of the final layouts.
- Open, each with its figure in [signoff/pending](signoff/pending):
  - The top's static IR drop, 5.51% on VDD and 5.05% on VSS against its share of 1.8%.
    Sign-off charges each register file its Liberty power (4.70 mW) on top of the stated
    1.0 mW, so the top carries 406.5 mW where the specification's basis is 100.5 mW, and it
    draws each slice's current from one node at the slice's centre. At 406.5 mW the top's own
    cells read 2.90% and 2.25% in the same analysis, and 4.15% on VDD with the slices placed
    flat. Our flat analysis at the specification's basis passes (top cells 1.09% and 0.84%,
    slice cells 1.28% and 1.17% of the 2.4% that both levels share) and stands in.
  - The scan wiring share of the top reads 2.01% in nets that serve only the chains, but 3.14%
    once the branches of flop outputs shared with logic are counted.

The whole block synthesizes to 4 x 11,045 + 23,182 = 67,362 cells and is placed and routed as
4 x 15,752 + 37,811 = 100,819 cells, against the requirements' estimate of about 112,000.
`RANGES` stays at 5, its largest accepted value, and no logic is added to reach a size.

## Targets and results

Figures come from `make signoff THREADS=6` in a clean clone of commit efda49d
([runs/signoff_clean_build.rst](runs/signoff_clean_build.rst)), whose RTL is the frozen RTL,
unless the last column names another source. Clean builds of d85c8cb and 66a81be gave the same
layouts at the same thread count; the make files default to eight threads.

| target | required | slice | top | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks | OPEN: 30 checks pass, `ir` open | clean build |
| setup, all four modes, SS | closed | +62.3 ps | +32.4 ps | clean build |
| hold, SS and FF | closed | +8.9 ps | +15.7 ps | clean build |
| flat timing across the hierarchy | closed | | setup +39.5 ps, hold +10.2 ps | clean build, own check |
| SLVT share | at most 25% of cells | 6.1% | 5.5% | clean build, own check |
| hold buffers | under 10% of cell area | 3.8% | 8.4% | clean build, own check |
| slice utilization | 54% | 54% planned, 55.4% after routing | | clean build |
| channels between slices | at most 12 um | | 10.03 um | clean build, own check |
| notch | about a third of the box | | 35.1% of 362.2 x 377.5 um | clean build, own check |
| static IR drop | at most 3% (0.6% slice, 1.8% top) | 0.40% | 5.51% VDD, 5.05% VSS at 406.5 mW (open); flat at 100.5 mW: top cells 1.09%, slice cells 1.28% of 2.4% | clean build, sign-off and own check |
| scan chains | six per slice, four at the top, within 5% | 6 of 387 or 388 (0.26%) | 4 of 1,728 or 1,729 (0.06%) | clean build, own check |
| scan shift on the final netlists | every chain | 6 chains pass | 28 chains pass | clean build, own check |
| scan capture on the final netlists | every bit against synthesis | | 200 patterns, 3,241,000 bits, no miss | [runs/final_netlist_scan.rst](runs/final_netlist_scan.rst) |
| scan wiring | under 3% of routed wirelength | 0.84% | 2.01% (3.14% with shared branches) | clean build, own check |
| port budgets | 470, 590, 900 ps, 40% on test ports | met | met | clean build |
| arrivals per cycle | 1.0 per slice | 1.000 | 1.0 | slice bench loop, top bench workload |
| frame interval | at most 3 cycles | | 2.0 | top bench frames |
| ACK request to first word | at most 12 cycles | | 10 | top bench latency |
| March C- on every macro | within 25,000 cycles | | 20,518 | top bench mbist_tap |
| March C- on the final netlists | from the TAP and AHB-Lite | | 20,500, 8 runs pass | [runs/final_netlist_mbist.rst](runs/final_netlist_mbist.rst) |
| coverage | 90% of lines and branches | 100% and 100% | 99.2% and 98.6% | [runs/verification.rst](runs/verification.rst) |
| IR basis | worse of workload and MBIST | | workload, 26.7 mW logic against 10.2 mW | clean build, own check |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), the
sign-off command `signoff`, OpenROAD, KLayout, Verilator, Yosys, Python 3 with pytest, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests, both benches with sign-off's lock, design, bench, mutant and coverage checks, the slice flow through global placement held to its constraints, supplies, floorplan and RTL, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS and hand-off views, a whole sign-off run of each, and the project's own checks of the final layouts (about 40 minutes on six threads) |
| `make handoff-slice`, `make publish-slice` | the slice to GDS and its hand-off views, built aside and then published whole for the top |
| `make gds-top`, `make handoff-top` | the top to GDS, and its own views |
| `make sim-final` | MBIST from the TAP and AHB-Lite and scan shift and capture on the final netlists, `make sim-final-cases` for their fault cases |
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
