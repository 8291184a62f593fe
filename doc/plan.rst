=========================
Beccles-ACK specification
=========================

Beccles-ACK records the 1-RTT packet numbers received on each of 2,048 offloaded QUIC
connections and builds their ACK frames (type 0x02, without ECN counts). It runs on an
850 MHz core clock in ASAP7 and is built as two levels. The partition ``ack_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``), and the top
``beccles_ack`` holds the arrival distributor, the ACK timer, the frame path, the AHB-Lite
registers, the TAP and the MBIST controller. What is seen at every port and register is
specified in ``doc/interface.rst``. The review of this plan is kept in
``doc/design_review.rst``, and what chip integration needs (outline, pins, supplies, clocks,
scan and hand-off views) is in ``doc/integration.rst``.

Design
======

Connection ``conn[10:0]`` is held by slice ``conn[1:0]`` at row ``conn[10:2]``. A row is one
SEC-DED codeword of 256 bits with the largest packet number L, up to ``RANGES`` ranges as
16-bit offsets below L, the arrival time of L, the ACK state and the connection's
max_ack_delay. ``RANGES`` is 5, and 3 to 5 are accepted. The first synthesis confirmed the
value (see Cell counts).

Each slice runs four kinds of op through one pipeline, one op per cycle:

- ARRIVE merges a packet number into the row. The ACK state goes from idle to pending on an
  ack-eliciting arrival that changes the row, and from pending to immediate sent on the next one.
  In release 1.1 a move out of idle by a reordered packet or one past a gap also asks for an
  ACK at once (see ACK rule by release).
- READOUT takes a snapshot of the row for a frame and sets the ACK state idle.
- INIT writes the row empty with a new max_ack_delay when host software opens a connection.
- CHECK reports the ACK state to the timer and writes the row back unchanged.

A READOUT for the row of the ARRIVE that the distributor issues in the same cycle is folded
into it. The snapshot is then taken after the merge and the READOUT costs no slot, so
back-to-back arrivals to one connection with its own requests still run at one per cycle.

The row's ACK state is the authority on whether an ACK is owed. The timer entry of a
connection only schedules a look at the row. It is written by the slice's events, and it may
stay armed after the row has gone idle, because a later CHECK finds the row idle and disarms it.

ACK rule by release
-------------------

Release 1.0 arms the timer when an ack-eliciting arrival moves the row out of idle, and asks
for an ACK at once only on the second ack-eliciting arrival (IMMEDIATE). An idle row whose frame
has been sent therefore waits up to max_ack_delay for a reordered packet or for one that opens a
gap, where RFC 9000 (section 13.2.1) asks for an ACK without delay. A row idle at [100, 110]
gives only ARM for packet 95 and for packet 113.

Release 1.1 keeps the three states and adds one event. An ack-eliciting arrival that moves the
row out of idle and lies below L, or above L + 1 on a row that holds packets, gives ARM_NOW. It
arms the entry as ARM does and asks for a due notice at once. The in-order cases (the first
arrival of an empty row, and d = 1) still give ARM, and every other case is as in 1.0. The
table is in ``doc/interface.rst`` (Arrivals). We shaped the change as follows:

- ``ev_kind`` has two bits, and 1.0 uses all four codes. IMMEDIATE and the CHECK results carry
  neither time nor max_ack_delay, so CHECK_PENDING and CHECK_IDLE share code 2 with the state in
  ``ev_mad[0]``, and ARM_NOW takes code 3. The slice keeps its pins.
- In S4 the new condition is the existing arm without the two in-order merge selects (empty row,
  new largest at d = 1), which S4 already decodes from the forwarded difference. No register is
  added at either level.
- From pending nothing changes. IMMEDIATE stays as in 1.0, with no timer write, so the entry
  keeps the deadline of the arrival that armed it. A re-arm from pending would move the deadline
  later, so that a notice dropped at a full due FIFO came only at the second deadline, and it
  would add a timer write to every pending period (review E1).
- The timer queues the ARM_NOW notice in the cycle in which it writes the entry, by the path and
  the room rule of IMMEDIATE. An IMMEDIATE waits while an ARM_NOW is ready, as it does for a
  CHECK_PENDING, so at most one of the two enters the due FIFO in a cycle. The sweep's margin of
  one entry therefore still keeps every CHECK_PENDING notice.
- The entry is written unnotified, so a dropped ARM_NOW notice is raised by the deadline.
- ARM_NOW replaces an ARM, one write per move out of idle, so the use of the timer port is
  unchanged.

The row does not record which packets were ack-eliciting, so L stands in for the highest
ack-eliciting packet received. The departures from section 13.2.1 that remain are listed in
``doc/integration.rst``.

Slice pipeline
--------------

======  ====================  ==========================================================
stage   register loaded at    work
======  ====================  ==========================================================
S0      edge n                op register at the slice port
S1      edge n+1              read address to the bank (sampled by the macros at edge n+1),
                              row compare with the ops ahead
S2      edge n+2              bank select, syndrome, raw row register
S3      edge n+3              correction, newest copy of the row, 63-bit differences
S4      edge n+4              merge (the one-cycle loop), snapshot and event out
S5      edge n+5              SEC-DED encode, write to the bank
======  ====================  ==========================================================

An op reads its row at edge n+1 and writes it back at edge n+5, so the four ops behind it
can read a stale row. Every row written at or after an op's read edge is forwarded:

- The op two ahead is in S5 during the op's S3 cycle, and its row is the S5 row.
- The ops three and four ahead wrote at edges n+2 and n+1. Two hold registers keep those rows.
  The write at edge n+1 is the same-edge read and write, for which the register file returns
  the old word.
- The op directly ahead is still merging. S4 takes its result from its own output register
  when the row numbers match (compare decoded in S3). Its "L became p" bit then picks between
  the differences p - L(copy) and p - p(ahead), both computed in S3.

S3 picks the newest of the S5 row, the two hold registers and the corrected array row. The
loop therefore holds one row multiplexer and 16-bit offset arithmetic. The merge unit
classifies the offset against the ranges, extends, merges, inserts and ages out in S4.

An error in the array copy is corrected or cleared, and counted, only when that copy is the
one used. An op that gets a forwarded row ignores the syndrome of the stale array word, so an
error is counted once however many ops read the row before it is rewritten. Every op writes
its row back, so a CHECK or READOUT also scrubs a corrected error.

Top units
---------

- Distributor. An arrival input register, steering by ``conn[1:0]``, a queue for each slice
  and an op register for each slice. The queue holds ARRIVE and INIT in the order they were
  accepted. The op arbiter of each slice gives READOUT the first claim, then CHECK, then the
  queue head. A READOUT for the row of the queue-head ARRIVE issued in the same cycle is
  folded into it.
- Request front end. It takes a request and issues READOUT to the slice at the next edge.
  READOUT always wins its slice's slot, so every snapshot comes a fixed seven edges after
  its request and at most one slice presents one in a cycle.
- Readout path. Each slice drives ``rd_*`` to zero unless it presents a snapshot. The buses of
  slices 1 to 3 are OR-combined along the strip, so one 256-bit bus from the strip and the bus
  of slice 0 reach the readout register at the inner corner.
- Frame staging. One ``fakeram7_64x256`` holds whole frames before byte packing, one 244-bit
  entry a frame (connection and snapshot), so a frame costs one write and one read. A frame
  bypasses it while it is empty and the encoder takes the frame.
- Encoder. Stage E1 computes the field values and their variable-length sizes, E2 packs the
  bytes, and the frame output register presents each word.
- ACK timer. One ``fakeram7_2048x39`` (single port, no write mask) holds an entry per
  connection. Each slice's events reach it through one FIFO in that slice's pipeline order. A
  sweep reads the entries in turn and asks the distributor for a CHECK on every entry that is
  armed, not notified and past its deadline. Due notices wait in the due FIFO.
- Registers, TAP and MBIST. The AHB-Lite interface is in the ``hclk`` domain and reaches the
  core-domain registers through a handshake. The TAP starts MBIST, reads its results and
  selects scan mode. The MBIST controller runs March C- on all 66 macros at once.

Queues and FIFOs
----------------

The depth of every queue and FIFO between the units, and the credit and reservation rules that
keep them from overflowing, are given in ``doc/interface.rst`` (Queues and credits). We chose
them as follows:

- The arrival input register holds two arrivals. ``arr_ready`` is a register and falls one
  cycle after the head stalls, so the second entry takes the arrival accepted in that cycle.
- An INIT waits in a register of its own until the arrivals of its slice accepted before it
  have entered the slice queue. It then enters the queue behind them.
- The slice queue absorbs the slots that a slice loses to READOUT, CHECK and INIT while the
  other slices go on taking arrivals.
- Each slice's event FIFO has room for the event of every ARRIVE and CHECK that the credits let
  into that slice's pipeline, so no event is lost on its way to the timer.
- The sweep reads the entries of one slice at best four cycles apart, so two reads or waiting
  CHECKs for each slice cover the sweep pipeline and the CHECK FIFOs stay short.
- Every sweep read reserves a due FIFO entry until its result is known, so a CHECK_PENDING
  notice always finds room. The notice of an IMMEDIATE or an ARM_NOW is dropped when the FIFO is
  full, because its entry stays armed.
- The staging buffer keeps room for every request between acceptance and the staging write.

Rates
=====

Arrivals
--------

The arrival port takes one arrival per cycle and each slice executes one op per cycle. An
arrival waits only when its slice's queue is full. The input register then holds it and
``arr_ready`` falls for every slice until it moves on.

A slice loses arrival slots to every READOUT that is not folded, to INIT and to CHECK. A
slice fed at the full port rate while other rows of it are read, initialized or checked
therefore takes fewer than one arrival per cycle. For example, arrivals at one per cycle to
slice 2 with requests at one in two cycles to other rows of slice 2 give that slice 0.5
arrivals per cycle. With traffic spread over the four slices (the workload) each slice needs
about 0.25 arrivals and at most 0.125 READOUTs per cycle, so nothing waits. The other causes of
a stall are listed in ``doc/interface.rst``.

Events and the timer port
-------------------------

Every op gives at most one event. A row arms only on its move from idle to pending, and it
returns to idle only by a READOUT, an INIT, a double-error clear or a reset. Arms therefore
average at most one in two cycles (the request rate), apart from the first arm of each
connection after a clear. IMMEDIATE does not use the macro port.

The timer macro port is shared as follows:

- The sweep is guaranteed one read in every eight cycles and also takes every cycle in which
  no event needs the port.
- ARM, ARM_NOW, CHECK_PENDING and CHECK_IDLE writes take the other cycles, one a cycle, in the
  order of each slice's FIFO and round robin between slices.
- The timer applies one IMMEDIATE a cycle as well, from a slice other than the one whose
  write it applies.

One sweep pass takes at most 8 x 2,048 = 16,384 cycles (19.3 us) and 2,048 cycles when the
port is idle. This is small against the 1 ms grain of max_ack_delay, so a due notice for an
expired entry follows its deadline by at most one pass plus about 20 cycles, while
``due_ready`` is high. Writes get 7/8 of the port. The workload needs about 0.5 (arms after
requests), so event FIFOs stay nearly empty. A burst of first arms (every arrival arming a
connection just cleared) needs one write a cycle and is held to 7/8 of the arrival rate by
the event credits.

Frames and requests
-------------------

A five-range frame has at most 1 + 8 + 4 + 1 + 4 + 4 x (4 + 4) = 50 bytes, which is two
256-bit words. The request front end takes at most one request in two cycles, so a frame can
leave every two cycles. While the staging buffer holds a frame it takes one request in three
cycles. Each frame then costs the staging port one write and one read, and the third cycle
lets the buffer drain. It also takes a request only while the free staging entries exceed the
requests in flight (at most four between acceptance and the staging write). Back-to-back
requests for five-range rows with short ``frm_ready`` dips give a frame interval between 2 and
3 cycles, against the specification's limit of 3.

Request latency
---------------

Latency counts from the edge that accepts the request (edge 0) to the edge from which the
first word is presented.

======  ==============================================================
edge    register
======  ==============================================================
0       request register at the north edge
1       distributor op register of the slice, beside the strip
2 to 6  slice S0 to S4, the S4 result drives ``rd_*``
7       readout register at the inner corner
8       encoder E1 (field values and sizes)
9       encoder E2 (byte packing)
10      frame output register, ``frm_valid`` high
======  ==============================================================

An uncontended request gives its first word after 10 cycles, against the limit of 12. The two
spare cycles are kept as margin, so the strip carries no retiming register and its routes must
close in one cycle.

MBIST time
----------

March C- has ten operations per word, and the 2,048-word timer macro sets the time at
10 x 2,048 = 20,480 cycles. The controller waits 16 cycles for the slice pipelines to drain
before ``mbist_run`` rises, and the six march elements add a few cycles of turnaround each, so
a run takes about 20,530 cycles from start to done (estimate). That is 18% below the limit of
25,000 cycles. The clearing after the run (2,048 cycles for the timer entries) is not counted
in the run's cycle count, and even with it the total stays below 25,000.

Clocks and modes
================

The three clocks are asynchronous to each other in ``func`` and ``mbist``.

=======  ====================  ==========================================================
clock    period                domain
=======  ====================  ==========================================================
clk      1.176 ns (850 MHz)    core, both levels
hclk     2.0 ns (500 MHz)      AHB-Lite interface, top only
tck      20 ns (50 MHz)        TAP, top only
=======  ====================  ==========================================================

``clk`` runs at 850 MHz, and ``hclk`` and ``tck`` at any frequency up to 500 MHz and 50 MHz.
Bounds in ``hclk`` or ``tck`` cycles hold at every such ratio.

=========  =========================================================================
mode       clocks and settings
=========  =========================================================================
func       all three clocks at their own periods, ``test_mode`` low
mbist      as func, the march runs on ``clk`` at full speed
shift      ``clk`` and ``hclk`` at 10 ns from the tester as one timing group,
           ``scan_en`` high, ``test_mode`` high
capture    as shift with ``scan_en`` low, stuck-at capture at 100 MHz
=========  =========================================================================

Crossings:

- AHB to core. Each access is carried by a request and acknowledge handshake through two-flop
  synchronizers (``sync2``). Results come back as held data qualified by the synchronized
  acknowledge. A request cut by a fabric reset stays raised until the core acknowledges it, and
  its answer is dropped, so the next access waits for it and never takes its answer.
- TAP to core. MBIST start is a toggle synchronized into ``clk``. MBIST results and the
  selection are held stable while the TAP reads them.
- Core to AHB. STATUS is synchronized into ``hclk`` and can lag the core by a few cycles. Its
  MBIST bits (busy, done and fail) cross as one word, held in the core and loaded by a
  synchronized sequence toggle, so that a read never mixes two states of the controller.

Clock gates and synchronizers are ASAP7 cells behind the wrappers ``cg_wrap`` and ``sync2``.
Every clock gate has its test enable on ``scan_en``.

The top's clock tree treats each slice's ``clk`` pin as a sink with the slice's insertion
delay from its timing view. The port registers of both levels are then within the
sign-off skew window of the mean clock arrival, and the slice port budgets below hold.

Resets
======

Each reset is asserted asynchronously at its pin and released through a reset synchronizer.
Logic behind it uses synchronous reset, because ASAP7 scan flops have no reset pin. The TAP
state, the IR and ``test_mode`` are the exception. They have an asynchronous reset from
``trst_n``, because ``tck`` may be stopped at power-up and a product must not start in scan
mode. The TAP's MBIST selection request and its data are reset by ``rst_n`` through a
synchronizer on ``tck`` rather than by ``trst_n``, so a selection that the TAP has sent stays
whole until the core takes it.

=========  =================================================================================
reset      what it clears
=========  =================================================================================
rst_n      rows (row clearing, 128 cycles), timer entries (2,048 cycles), queues, FIFOs,
           staging, encoder, request pacing, core-domain registers, counters, MBIST results,
           the TAP's MBIST selection request
hresetn    the AHB-Lite interface and the ``hclk`` side of the crossing
trst_n     TAP state and IR (to IDCODE), ``test_mode``, and a MBIST run started by the TAP
=========  =================================================================================

``arr_ready`` and ``req_ready`` are registered and then ANDed with the ``rst_n`` pin, so they
fall in the same instant as reset asserts and no transfer is taken at that edge. They stay low
until the row clearing and the timer clearing have ended. The effect of each reset alone on
the other domains is given in ``doc/interface.rst``.

Floorplan
=========

Slice outline
-------------

The slice holds sixteen ``fakeregfile_128x64`` macros of 8.36 x 33.6 um. Its outline follows
from the first synthesis of ``ack_slice`` (see Cell counts), whose cells take 1,602 um2 where
the first plan estimated 3,326 um2.

=============================  ============  ===============================================
item                           area (um2)    basis
=============================  ============  ===============================================
16 register files              4,494         16 x 8.36 x 33.6
standard cells                 1,602         first synthesis, commit 9a18285
growth in placement            401           25%: scan flops, taps, tie cells, repair buffers
total                          6,497
core at 54%                    12,031        6,497 / 0.54
=============================  ============  ===============================================

The 25% growth was measured at the first placement, and the floorplan stage sizes the core with
it. The height comes from the macros. Each column stacks four macros on 33.75 um (125 rows), and
a 15.12 um band along the south edge holds the port registers, so the core is
15.12 + 4 x 33.75 = 150.12 um tall. The frozen RTL (commit 1e38f9c) synthesizes to 1,616 um2, so
the core is (4,494 + 1.25 x 1,616) / 0.54 = 12,063 um2 and 12,063 / 150.12 = 80.36 um wide,
which is 80.406 um on the site grid. A margin of 1.08 um on every side gives a die of
82.566 x 152.28 um (12,573 um2). Routing ends at 55.4% utilization.

Column c holds ``u_rf_b0_c<c>`` (south) to ``u_rf_b3_c<c>``, the 64 codeword bits
``[64c+63:64c]`` of every bank, so each column's bank multiplexer sits beside its own pins. The
columns are paired so that every pin edge faces a channel of logic:

- Column 0 stands at the west edge, mirrored (MY), and faces column 1 across the west channel.
- Columns 1 (R0) and 2 (MY) stand back to back in the middle.
- Column 3 stands at the east edge in R0 and faces column 2 across the east channel.

Each channel is about 23.3 um wide. Rows stop 1.08 um from the sides of every column and
0.54 um below the stack. A 6 um band beside each pin edge is held to half density for pin
access and for the hold buffers that the macro inputs will need. The slice's ports sit on its
south edge in R0.

The outline was fixed at RTL freeze, and the figures here are those of the frozen RTL.

The L
-----

The block is an L around the south-east corner of the packet-crypto engine. Every size follows
from the slice's outline of 82.566 x 152.28 um, and the floorplan stage computes them.
Coordinates are in um with the origin at the south-west corner.

=============  =================  =================  =======================================
part           x                  y                  content
=============  =================  =================  =======================================
control strip  0 to 89.05         0 to 21.33         AHB-Lite, TAP, MBIST controller, reset
                                                     control
slice 0 (MX)   3.26 to 85.83      21.33 to 173.61    ports on its north edge, facing the tile
top tile       0 to 89.05         175.77 to 377.46   timer and staging macros, inner corner,
                                                     frame pins
strip          89.05 to 362.23    175.77 to 221.94   slice ports, OR-combined readout bus
slice 1 (R0)   91.25 to 173.81    221.94 to 374.22   ports on its south edge, facing the strip
slice 2 (R0)   183.84 to 266.41   221.94 to 374.22
slice 3 (R0)   276.43 to 359.00   221.94 to 374.22
notch          89.05 to 362.23    0 to 175.77        no cells, no pins
=============  =================  =================  =======================================

The sizes are derived as follows:

- The west leg is 89.05 um wide: the slice, a 2.16 um halo on each side and the 1.08 um core
  margin on each side.
- The notch top lies at 175.77 um: the margin and the 20 um control strip (21.33 um on the row
  grid), slice 0 and its halo.
- The slice row starts at 221.94 um, above the 45 um strip and the margin, so the north leg is
  201.69 um tall.
- Slices 1 to 3 stand on a pitch of 92.59 um (10.03 um channels on the site grid), starting one
  halo east of the west leg, and the box ends one halo and one margin east of slice 3, at
  362.23 um.

The bounding box is 362.23 x 377.46 um (136,728 um2). The notch is 273.19 x 175.77 um
(48,018 um2), which is 35.1% of the box, near the third that the specification asks for. The
floorplan check measures the same 35.1%. The first plan's box of 420 x 365 um rested on the
estimated 96 x 150 um slice.

The inner corner is the tile's south-east corner at (89.05, 175.77). The readout register, the
request front end's READOUT path and the encoder stand there, between the strip bus and the bus
of slice 0. The staging macro (33.25 x 46.8 um) stands at the inner corner just above the strip,
against the tile's east side beside slice 1, with its pins facing west into the tile. Encoder
E1 reads both the readout register and the staging macro. With the macro at the north edge by
the frame pins, E1 was pulled 130 um away from the readout register and missed by 143 ps
(``runs/beccles_ack_placement.rst``).

The timer macro (20.33 x 166.6 um) stands at the tile's west side against the north edge,
mirrored so that its pins face east. Arrival signals enter on the west edge below it, on M4 and
M6. The frame output register, the request register and the due notice register sit at the
north edge by their pins.

Pin sides:

- West edge of the tile: arrivals, ``now_us``, ``clk``, ``rst_n``.
- North edge of the tile: frames, ACK requests, due notices.
- South edge of the control strip: AHB-Lite, TAP, ``scan_en``, ``scan_in``, ``scan_out``.
- The notch edges and the east end carry no pins.

Strip
-----

The strip carries the slices' ports west to the inner corner. At its west end, beside slice 1,
it holds the nets of slices 1 to 3:

============================================================================  =======
nets                                                                          count
============================================================================  =======
ops, 112 for each slice, and slice 1's scan inputs                            342
events, counters and status, 62 for each slice, and slice 3's scan outputs    192
shared inputs (configuration, MBIST, test)                                    20
OR-combined readout bus (rd_valid, rd_data)                                   257
total                                                                         811
============================================================================  =======

The top can cross a slice only on M7, which is vertical, so the strip's horizontal tracks are
on M2 (36 nm pitch), M4 (48 nm) and M6 (64 nm). A 45 um strip has 1,250 + 937 + 703 = 2,890
tracks. We leave M2 to the cells in the strip (op registers, OR gates, buffers), which leaves
1,640 tracks on M4 and M6, and 811 nets use 49% of them. The scan chains of slices 1 to 3 run
in series, so only slice 1's scan inputs and slice 3's scan outputs pass the west end. The first
plan's 25 um strip had 1,604 tracks on all three layers and the timer macro blocked half of it
(review R3).

Channels
--------

Slices are 10 um apart (10.03 um on the site grid, as the floorplan check measures). No signal
crosses a channel, since every slice port faces the strip. The channels hold no rows: the
floorplan removes their rows and tap cells and blocks placement there, and the top's M7 straps
run above. The specification allows 12 um, at which the box would be 368.1 um wide with a
notch of 35.3%.

Slice port budgets
------------------

Budgets count from the mean clock arrival at the port registers. The period is 1.176 ns and
setup uncertainty is 35 ps, so a path across the boundary has 1.141 ns.

Inputs (``op_*``, ``cfg_default_mad``, ``mbist_run``, ``mbist_sel``) come from top registers
beside the strip or at the inner corner, and every input is registered at the slice port.

=======================================================  =============
outside the slice, input delay                           ns
=======================================================  =============
clock to Q of the top register at SS (estimate)          0.07
route of up to 250 um to the slice pin (estimate)        0.20
skew allowance at both port registers                    0.06
margin                                                   0.07
budget                                                   0.40
=======================================================  =============

The slice keeps 0.74 ns from its pin to its port register, far more than it needs.

Outputs (``rd_*``, ``ev_*``, ``cnt_*``, ``op_ready``, ``mbist_done``, ``mbist_fail``,
``mbist_sel_*``) go across the strip to the inner corner. Slice 3 is the farthest. In the
first plan its last pin stood at x = 418 and the readout register near x = 95, so the route was
about 330 um along the strip plus the climb through the strip and into the tile, about 400 um
in all. The built L puts that pin at x = 358 and the inner corner at x = 89, so the 400 um below
is kept as a bound with about 60 um in hand. The route delay is still an estimate until the top
is routed.

===========================================================  ======
outside the slice, output delay                              ns
===========================================================  ======
400 um buffered on M4 and M6 at SS (0.75 ps/um, estimate)    0.30
three OR stages of the readout bus                           0.08
setup of the readout register                                0.04
skew allowance at both port registers                        0.06
margin                                                       0.22
budget                                                       0.70
===========================================================  ======

The slice keeps 0.44 ns. Every output must therefore come straight from a register through at
most a buffer (``rd_*`` is ANDed with ``rd_valid`` before the register, not after). The test
ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) get 40% of the period as at the
top, and ``rst_n`` is asynchronous and reaches only the slice's reset synchronizer. Port
drivers and loads are ``BUFx4_ASAP7_75t_R`` and 10 fF at both levels.

Routing layers
--------------

Slices route signals and supplies on M1 to M6 with their supply pins on M6. The top routes
signals on M1 to M7 and supplies on M7 to M9.

Power grid and IR drop
======================

M8 and M9 carry power from one bump array at a 50 um pitch, with VDD and VSS alternating, so
that a bump's four neighbours are of the other net (18 bumps of each net over the L, each
feeding the two M9 lines of its net under its 16 um pad). The top's M7
straps run over the slices and connect to the slices' M6 supply pins. Inside a slice the cell
rails on M1 and M2 are fed by M5 and M6 straps.

The specification allows a static drop of 3% on VDD and on VSS at 1.25 times the worse of
sustained arrivals and all-macro MBIST. The drop scales with power, so at the power itself the
levels together may drop 3% / 1.25 = 2.4%. The drops of the two levels add, because the slice
is analyzed from its own supply pins and the top up to those pins. We share the 2.4% as 0.6%
inside the slice and 1.8% at the top. The slice's path is short (its M6 pins lie over its
whole area, fed by M7 straps above), while the top carries the whole block's current from the
bumps through M9, M8 and M7.

=================================  ==========  =======================================
load                               mW          basis
=================================  ==========  =======================================
64 register files                  64.0        1.0 mW each
timer macro                        4.5         as stated
staging macro                      3.5         as stated
slice logic, four slices           16          about 4 mW each (estimate)
top logic                          4           (estimate)
total                              92
=================================  ==========  =======================================

Every macro is charged its stated power, which is the all-macro MBIST case for the macros. The
logic is charged whichever of the sustained workload and MBIST draws more, from the
simulator's activity of the workload run. The logic figures above are estimates until that run
exists.

Test
====

Scan
----

Scan is full. Flops are swapped for ``SDFHx*`` cells after the floorplan and stitched by
location after the first global placement, in serpentine bands 10 um tall and in clock domain
order (``clk``, then ``hclk``). The chains as built:

===========================  ======  ================  ==========================================
level and RTL                chains  flops per chain   lockup latches
===========================  ======  ================  ==========================================
slice, commit 9a18285        6       385 or 386        one at the end of every chain
slice, commit 6050751        6       387 or 388        one at the end of every chain
top, commit d5bd33a          4       1,712 or 1,713    one, at the change from ``clk`` to ``hclk``
slice, commit 1e38f9c        6       387 or 388        one at the end of every chain
top, commit 1e38f9c          4       1,728 or 1,729    one, at the change from ``clk`` to ``hclk``
top, commit 6aea3e4          4       1,728 or 1,729    one, at the change from ``clk`` to ``hclk``
slice, commit 5a2917d        6       387 or 388        one at the end of every chain
top, commit 5a2917d          4       1,728 or 1,729    one, at the change from ``clk`` to ``hclk``
===========================  ======  ================  ==========================================

The top has 16 scan ports on its south edge:

===========  =========================================  ===============
ports        chains                                     flops per chain
===========  =========================================  ===============
``[5:0]``    the six of slice 0                         387 or 388
``[11:6]``   chain k of slice 1, then slice 2, slice 3  1,161 or 1,164
``[15:12]``  the top's own four                         1,728 or 1,729
===========  =========================================  ===============

- Slice 1's ``scan_out[k]`` drives slice 2's ``scan_in[k]``, and slice 2's drives slice 3's,
  in the RTL. Each slice chain ends on its own lockup latch, so a join holds the bit for half a
  cycle as a latch at the top would. A second latch in series, open on the same phase, would
  add nothing, so the top has none at the joins. Shift data leave a slice on the falling edge
  and reach the next slice's first flop at the following rising edge. The join therefore holds
  half a cycle against the skew between slices, and its setup in ``func`` timing is about half
  of 1,176 ps.
- The series chains (1,164 flops) stay shorter than the top's own (1,729), which set the shift
  time. The longest and the shortest own chain of a level may differ by at most 5%. As built
  they differ by one flop.
- The slice's end latch is the SLVT ``DLLx1_ASAP7_75t_SL``. It opens at the falling edge and
  drives ``scan_out``, which keeps 40% of the period outside in every mode, so only about 80 ps
  remain for the latch and its buffer. The RVT latch missed by 13.9 ps.
- In shift and capture ``clk`` and ``hclk`` are one timing group, and the latches absorb the
  skew between the trees.
- The TAP's flops stay out of the chains, because they hold ``test_mode`` through shift.
- ``scan_out`` is tied low in the RTL until stitching.

The chains of both levels are ordered again once the clock tree stands, before any hold repair
(``flow/scan_order.tcl``). Each domain's run of flops takes a nearest-neighbour path from its
scan input, improved by reversing stretches (2-opt), and the last run may reverse its tail so
that it ends near its output gate or end latch. The membership of every chain stays as
stitched, so the lengths keep within 5%. The lockup latch is placed midway between the two
chain ends that it joins.

A link costs its length plus a fixed charge where its shift hold check is expected to need a
buffer. The charge is decided by the clock term of the check at the fast corner:

.. code-block:: text

   term = early arrival at the launch flop - late arrival at the capture flop
          + (late - early arrival) at the last tree pin that both clock paths share

Neighbours on one leaf net have a term near zero, and their shift path keeps about 23 ps of
hold slack at the top and 25 ps in the slice. The derates act on the part of the two paths that
is not shared, so a link between two leaves of one buffer costs little, one between branches
that part near the root loses up to 25 ps, and a capture flop clocked earlier than the launch
flop gains. A link whose term is below ``-scan_skew_allowance`` is charged
``scan_short_link_cost``:

=======  =================  ====================  ===========
level    hold margin (ps)   allowance (ps)        charge (um)
=======  =================  ====================  ===========
slice    10                 10                    3
top      15                 5                     4
=======  =================  ====================  ===========

The allowances leave about 3 ps at the top and 5 ps in the slice between the expected slack and
the hold margin, for the change to routed wires.

Every one of the 16 top ``scan_out`` ports is driven by an ``AND2x2_ASAP7_75t_R`` with
``scan_en`` on its second input, fixed at the free site nearest its south pin. Outside shift
``scan_en`` is low, so the port is held low and its 40% budget holds in every mode. Without the
gate the routes from the slices' chain ends to the south pins (150 to 400 um) missed 40% of the
functional period by up to 314 ps. In shift the chain end has 40% of 10 ns outside
(``runs/beccles_ack_scan_out.rst``).

Scan wiring must stay under 3% of the routed wirelength of the block, which is the top with its
four slices. We count the wire that exists only for the chains, in three kinds:

- nets that serve only the chains (scan ports, ``SI``, lockup latches, the ``scan_out`` gates and
  the slices' scan pins),
- the nets of buffers that serve only shift paths, the hold buffers and the repeaters of the
  long routes to the south pins among them,
- on a flop output shared with logic, the branch of the routed tree that leads only to the next
  scan input or to its hold buffer.

``make scan-wire-slice`` and ``make scan-wire-top`` count these the same way at both levels,
and the top with each slice copy counted once. The figures are in
``runs/beccles_ack_scan_wiring.rst``.

MBIST
-----

A sequencer in each slice runs its sixteen macros, and the top has one sequencer each for the
timer and the staging macro. Every macro has a comparator, a fail flag and a first-failing-
address register. The controller reads the results by index (0 to 63 for the slice macros,
64 for the timer, 65 for staging). There is no repair.

MBIST is destructive. At start it holds ``arr_ready`` and ``req_ready`` low, drops every queued
op, staged frame and notice, and waits for the slice pipelines to drain. When the march ends or
is aborted the rows and timer entries are cleared as after a core reset before the ready
outputs rise. Host software opens its connections again after a run.

Test points and spare cells
---------------------------

Release 1.2 measured the stuck-at test coverage of the 1.1 netlists at 76.40% with every pin of
the block reached, against the 98% that production test needs (``runs/atpg_release_1_2.rst``).
Of the 111,123 faults it lost, 98,700 lie in the slices. ``atpg/loss_regions.py`` groups the
lost faults by the registers and macros that their cells reach first. For the four slices
together:

==========================================================  ========  ==================================
group                                                       faults    cause
==========================================================  ========  ==================================
SEC-DED encoder, write-data and address multiplexers        about     only the register files observe
(cells that reach only register-file pins)                  32,000    them
bank multiplexer and syndrome tree into ``s2_code`` and     33,864    their only source is read data,
``s2_syndrome``                                                       unknown in every capture
MBIST comparators of the sixteen register files             15,888    the same
correction cone into ``s4_data`` and the copy compares      4,152     search limit (ND)
==========================================================  ========  ==================================

The top loses about 12,400, of which the staging memory's write path, read path and comparator
take about 4,000 and the timer memory's about 500.

Area budget
~~~~~~~~~~~

The slice keeps its outline, so its utilization can only grow. The floorplan check allows 2
points around the 54% target, and the routed 1.1 slice measures 54.8% (cells, taps and macros
over the 12,070 um2 core), so 1.2 points or about 145 um2 of placed cells remain below 56%.
Placement adds about a quarter to the synthesized area (repair, hold buffers and taps), so about
115 um2 of synthesized logic fits. The structures we weighed, at the smallest cells that the flow
uses (two-input gates 0.087 um2, AO22 and XOR2 0.131 um2, a flop 0.29 um2):

===================================================  =========  ========  =====================
structure in each slice                              cells      um2       fits
===================================================  =========  ========  =====================
a bypass gate at each of the 1,024 read bits         1,024      90 to 134 no, with growth 112
                                                                          to 168
XOR compaction of the 278 macro-input nets           about 280  36        yes, alone
the read code bypassed at the bank multiplexer       256        26.3      yes
(256 bits), fed from the collar's write data                    measured
parity flops of the addresses and enables            2 flops,   about 3   yes
                                                     20 XOR
clock gates' test enable on ``scan_en``              0          0         yes
spare-cell groups                                    see below            yes
===================================================  =========  ========  =====================

We chose the bypass at the bank multiplexer. In scan its 256 bits are the write data that the
collar drives to the macros, so one structure answers the first two groups: capture sees the
encoder and the write multiplexers through the read path, and the read path takes values that
the pattern sets. The gate on each register-file bit would also have reached the comparators and
the bank select, but it does not fit. The synthesized slice grew from 6,018.9 to 6,045.2 um2
with the bypass and the observe flops, and the routed slice measures 55.2% before spare cells.

What gives way in the slice:

- The MBIST comparators still see their register files, about 3,970 faults a slice. They can be
  credited only by a production pattern file of their own (March C- with its results read back
  through the TAP), fault-simulated on the final netlists.
- The bank select's data side. Its inputs from the register files are unknown in scan, as they
  were in 1.2, and the select itself is not tested.
- Every bypassed codeword is a valid one (the encoder's output, or the march background), so the
  syndrome's final bits are never 1 in scan. Their stuck-at-0 faults cannot be tested.

At the top, where area is free, each memory's read data is bypassed at the macro, before its
comparator: 39 gates at the timer and 256 at staging.

Coverage budget
~~~~~~~~~~~~~~~

A selecting gate adds faults that no pattern reaches while the macro is quiet: its input from the
macro stuck at 0 or 1, and its select stuck at the scan value. At the bank multiplexer these
inputs were already lost in 1.2, so the bypass adds about one fault a bit (the select), 256 a
slice and 295 at the top, 1,319 in all, against a fault list of about 493,000. 98% of the
changed list leaves about 9,900 faults to lose. The comparators alone (15,888) exceed that,
so the capture patterns cannot reach 98% without a gate on every register-file bit or a credit
from the March C- patterns.

Spare cells
~~~~~~~~~~~

The 1.1 change had to add cells in new base layers, because neither level held a spare cell. Each
level now carries groups of the cell types that change used (an inverter, a buffer, NAND2, NOR2,
AOI22, OAI22, XOR2, AO22 and a flop, with a tie cell), so that a later fix can be made in metal
alone. They serve no function of the block and are counted apart from its cells. Groups are placed
at the floorplan so that every standard cell lies within 25 um of one, close enough for a change
to reach them on the lower layers: 8 groups (9.91 um2) in the slice and 27 (33.46 um2) at the top.
Their inputs are tied and their outputs open, so their faults are UD with a reason of their own.

Other points
~~~~~~~~~~~~

- No macro is enabled in scan by either path. ``test_mode`` now gates the MBIST enables too, since
  the 1.2 replay saw marches started by shifted data.
- The integrated clock gates take ``scan_en`` as their test enable, so that their functional
  enables act in capture. ``scan_en`` is low in every functional mode, where the gates behave as
  in 1.1.
- The observe flops and the bypass take ``test_mode``, which case analysis holds at 0 in the
  functional and MBIST modes, so no functional path ends at them and no exception is needed.
- The test points are written in the RTL behind the memory collars, so that the equivalence
  checker can hold the 2.0 RTL to the 1.1 RTL with ``test_mode`` and ``scan_en`` low. The observe
  flops carry a ``keep`` attribute, because only the chains read them and synthesis would remove
  them. No output shows a mutant of their logic at RTL, so the benches probe them by name.

Protocol models
===============

Two Murphi models under ``model/`` check the ordering rules above before the RTL, at two
connections in one bank with two ranges. The message model follows arrivals, requests, INIT,
double-error clears, events, timer entries and due notices. The pipeline model follows S0 to
S5 edge by edge with the forwarding. Both pass with the design of release 1.1, and each hazard
of the first plan (arms ahead of check results, INIT ahead of queued arrivals, forwarding
without one or both hold registers, differences from the array copy) gives a counterexample.
So does each slip that the ARM_NOW change could make (a notice that takes room reserved for a
check, an entry written notified, the in-order test taken on the stale copy).
``model/README.rst`` turns every counterexample into a bench case.

Writing the models needed these rules, which are part of this specification:

- The timer writes an entry notified and queues its due notice in the same cycle, and the room
  for that notice is reserved when the sweep reads the entry, before its CHECK is issued. A
  notified entry therefore always means a notice was given.
- The sweep never has two CHECKs of one entry in flight. A pass takes at least 2,048 cycles and
  a CHECK's result is applied within a few tens, so this holds as long as the CHECKs waiting for
  a slice and the event FIFO together stay far below a pass.
- An op whose base row is empty (after INIT, a double-error clear or the row clearing) ignores
  both differences, because the merge of an empty row only takes p.
- A double error is cleared and counted by the op that uses the array word. An op that gets
  the row from the op directly ahead, the S5 row or a hold register ignores the stale word's
  syndrome.
- READOUT and CHECK may overtake arrivals waiting in the slice's queue. A frame then shows a
  prefix of the connection's arrivals, and the CHECK's result still reaches the timer in the
  slice's pipeline order.
- An ARM_NOW entry is written unnotified even when its notice is queued. The notice may be
  dropped, and only an unnotified entry lets the deadline raise it.
- The in-order test of ARM_NOW uses the same base row and difference as the merge, never the
  S3 copy alone.

Cell counts
===========

The first synthesis of each level gives these counts. The top's count holds its own cells, the
slices being placed as hardened blocks.

=====  ===========  ========  ==========  ========  ==============
level  RTL commit   cells     registers   estimate  locked ceiling
=====  ===========  ========  ==========  ========  ==============
slice  9a18285      10,935    2,313       24,000    48,000
slice  6050751      11,015    2,325       24,000    48,000
top    d5bd33a      22,520    6,936       16,000    32,000
slice  1e38f9c      11,045    2,325       24,000    48,000
top    1e38f9c      23,182    7,004       16,000    32,000
=====  ===========  ========  ==========  ========  ==============

The slice is less than half its estimate, because the merge unit and the SEC-DED trees came out
far smaller than the 8,000 and 4,700 cells we allowed. The top is 41% above its estimate. Its
registers sit mostly in the timer (2,331) and the distributor (2,227), whose queues and event
FIFOs are flops, and then in the encoder (1,020) and staging (538). Both levels stay well below
their ceilings (review R9). Placement brings them to 13,296 cells (slice, 6050751) and 26,018
(top, fe30db6).

``RANGES`` stays 5. It is the largest accepted value, and fewer ranges only shrink the merge
unit, so 5 is already the value nearest to 24,000 slice cells. No logic is added to reach a
size. Release 1.0 (a479230) synthesizes to 4 x 11,045 + 22,557 = 66,737 cells, which routing
brings to 4 x 14,762 + 32,505 = 91,553, against the 112,000 that the estimates add up to.

The first plan's estimate by unit is kept for comparison:

=======  ==============================================================  ========
level    units                                                           cells
=======  ==============================================================  ========
slice    merge unit 8,000, pipeline rows and forwarding 3,500,           23,400
         SEC-DED 4,700, MBIST and macro wrappers 5,500,
         control and ports 1,700
top      distributor 3,500, encoder 5,000, staging 1,500, readout and    16,500
         requests 1,200, timer and checks 1,800, AHB 1,500,
         TAP and MBIST 2,000
=======  ==============================================================  ========

RTL freeze
==========

The RTL is frozen at commit 1e38f9c, and the first full pass of both levels to GDS and
sign-off was built from it. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is listed in the table below with that reason. Release 1.0 was
built from a479230, which holds every change in the table up to 6aea3e4.

===========  ==================================  ============================================
commit       change                              reason
===========  ==================================  ============================================
1e38f9c      ``ack_mbist_ctrl``: a TAP reset in  top bench ``mbist_tap``: after a TAP reset in
             the MBIST drain holds the abort to  the drain, rows of the earlier traffic were
             the drain's end and pulses          still in place, where the interface asks for
             ``mbist_run``                       the clearing that follows every abort
6aea3e4      ``beccles_ack``: the scan chains    scan wiring: 3.14% of the block's routed wire
             of slices 1 to 3 joined in series   against the limit of 3%, most of it the 18
             at the top, 16 scan ports           feeds and 18 returns between the south pins
                                                 and slices 1 to 3
1.1 patch    ``eco/``, applied by ``make`` to a  RFC 9000, section 13.2.1: an ack-eliciting
             copy: ``slice_merge`` gives         packet below L or past a gap should be
             ARM_NOW and one code for both       acknowledged without delay, where a row idle
             CHECK results, ``ack_timer``        at [100, 110] gave only ARM for packets 95
             writes ARM_NOW and queues its       and 113
             notice
243f0e4      the 1.1 patch folded into the RTL   release 2.0 is a new build of both levels
452886b      test points in the memory collars   the 1.2 loss table: 76.40% stuck-at test
             and clock gates (Test points and    coverage against 98%
             spare cells)
===========  ==================================  ============================================

Release 2.0 is frozen at commit 452886b. With ``test_mode`` and ``scan_en`` low its RTL is
proved equal to the 1.1 RTL by ``make equivalence-release`` (``runs/equivalence_release_2_0.rst``).
The spare cells are placed by the layout flow and are not in the RTL.

Release 1.1 was built as a functional ECO, not as a new build, at commit aa6816f, which still
rebuilds it. The 1.0 RTL, scripts and sign-off configurations stayed as they were, and ``make``
applied the 1.1 patch in ``eco/`` to a copy. The ECO stage of each level first checks
the rebuilt 1.0 database against the sha256 of 1.0's final DEF, GDS and netlist, and stops on a
mismatch (review E3). It then makes the gate-level change that the patched RTL needs on the
routed 1.0 database of both levels, with no new synthesis or placement of the rest:

- The patch is found from the routed 1.0 netlist and a synthesis of the patched RTL, which are
  simulated on the same random register values. Changed endpoints are rebuilt from the new
  logic, cut at nets that the routed netlist already has. At the top, the timer's changed
  control signals are found in the routed netlist by name in a probe synthesis and given their
  new function there, so that the pick, pop and push logic behind them stays.
- New cells are placed in free sites next to the cells they connect, the changed nets are
  routed incrementally, and where the new logic misses setup or hold, the new cells and nets
  alone are repaired while every 1.0 cell is held.
- The 1.0 layouts hold no spare cells, so the ECO changes base layers as well as metal. Fill
  cells are taken out where the new cells go.
- No 1.0 cell is moved. The 1.0 cells that fed only the replaced logic lose every load and are
  removed; each configuration's ``[frozen]`` table lists them. The change adds no register, so
  the clock trees and the scan chains stay as built.
- Sign-off's ``equiv`` holds each ECO layout to 1.0's synthesized netlist with the same kind of
  gate-level patch, a netlist of the patched RTL that keeps 1.0's structure. A fresh synthesis of
  the patched RTL builds the SEC-DED trees differently, and the prover could not decide 13 of
  their points against the 1.0 layout. ``rtl`` holds the layout to the patched RTL itself.

Each changed level has its own ECO sign-off configuration with the same locked limits. It takes
the patched copy as its design and the 1.0 database as its frozen start, and its own targets
are the cells added, the nets rerouted and the slack against 1.0.

The outlines at the freeze, from the routed layouts that the sign-off runs read:

=======================  ==========================================================
item                     value
=======================  ==========================================================
slice die                82.566 x 152.28 um (12,573 um2), core 80.406 x 150.12 um
slice utilization        54% planned, 55.4% of the core after routing and repair
top die (bounding box)   362.232 x 377.46 um, an L whose notch is 35.1% of the box
channels between slices  10.03 um
=======================  ==========================================================
