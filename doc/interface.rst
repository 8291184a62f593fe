=====================
Beccles-ACK interface
=====================

The engine takes packet arrivals on the west edge and answers ACK requests with ACK frames on
the north edge, where it also raises due notices when a connection owes an ACK. Host software
configures it over AHB-Lite, and the tester reaches MBIST and scan mode through the TAP. This
note gives what is seen at every port and register of ``beccles_ack`` and ``ack_slice``. The
sizes, rates and floorplan behind it are derived in ``doc/plan.rst``.

Release 1.1 differs from 1.0 only in when an idle row asks for a due notice and in the codes of
the slice's events. Every such place is marked with its release below, and everything else holds
for both.

Top ports
=========

==================  ====  =====  ======================================================
port                dir   width  meaning
==================  ====  =====  ======================================================
clk                 in    1      core clock, 850 MHz
rst_n               in    1      core reset, asynchronous, active low
arr_valid           in    1      an arrival is offered
arr_ready           out   1      the engine takes an arrival at this edge
arr_conn            in    11     connection
arr_pn              in    62     packet number, 0 to 2^62 - 1
arr_time            in    24     arrival time in microseconds, same base as ``now_us``
arr_eliciting       in    1      the packet is ack-eliciting
now_us              in    24     free-running microseconds, wrapping at 2^24
req_valid           in    1      an ACK request is offered
req_ready           out   1      the engine takes a request at this edge
req_conn            in    11     connection of the request
frm_valid           out   1      a frame word is presented
frm_ready           in    1      the receiver takes the word at this edge
frm_data            out   256    frame bytes, byte 0 of the word in ``frm_data[255:248]``
frm_conn            out   11     connection of the frame, on every word
frm_last            out   1      last word of the frame
frm_bytes           out   6      valid bytes in this word, 1 to 32, 0 only for an empty row
due_valid           out   1      a due notice is presented
due_ready           in    1      the receiver takes the notice at this edge
due_conn            out   11     connection that owes an ACK
hclk                in    1      AHB-Lite clock, up to 500 MHz
hresetn             in    1      AHB-Lite reset, asynchronous, active low
hsel ... hready     in           AHB-Lite subordinate inputs (``haddr[11:0]``, ``htrans[1:0]``,
                                 ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``)
hrdata              out   32     read data
hreadyout           out   1      transfer done
hresp               out   1      0 OKAY, 1 ERROR
tck, tms, tdi       in    1      TAP, IEEE 1149.1, ``tck`` up to 50 MHz
trst_n              in    1      TAP reset, asynchronous, active low
tdo                 out   1      TAP data out, changes on the falling edge of ``tck``
scan_en             in    1      scan shift enable
scan_in             in    16     ``[5:0]`` slice 0, ``[11:6]`` slices 1, 2 and 3 in series,
                                 ``[15:12]`` top chains
scan_out            out   16     as ``scan_in``, tied low until the chains are stitched
==================  ====  =====  ======================================================

Bounds given in ``hclk`` or ``tck`` cycles hold at every ratio of these clocks to ``clk``.

A transfer on the arrival, request, frame and due interfaces is taken at a ``clk`` edge where
valid and ready are both high. A source may change or withdraw an offer that has not been taken.
A presented word or notice stays unchanged until it is taken, except where a reset or MBIST start
drops it (see below). ``arr_ready`` and ``req_ready`` are registers ANDed with the ``rst_n`` pin,
so they are low from the instant ``rst_n`` falls.

Arrivals
========

An arrival for connection c goes to slice ``c[1:0]``, row ``c[10:2]``. Arrivals of one slice
are executed in the order they were accepted, one per cycle, and the result is exactly that of
applying the rules below one arrival at a time. Arrivals of different slices are independent.

Let L be the row's largest packet number, n its range count, p the arrival's packet number
and d = p - L as a 63-bit signed difference. Range 0 is [L - lo0, L] and range i (1 to n - 1)
is [L - lo_i, L - hi_i].

==================================  =========================================================
case                                row after the arrival
==================================  =========================================================
n = 0 (empty row)                   L = p, n = 1, lo0 = 0, time = arrival time
d = 1                               L = p, time = arrival time, range 0 grows (lo0 + 1),
                                    every other offset grows by 1
d > 1                               L = p, time = arrival time, new range 0 = [p, p],
                                    old range i becomes range i + 1 with hi + d and lo + d,
                                    the oldest falls off when n was RANGES
d = 0 or p inside a range           duplicate, nothing changes (ACK state included)
d < 0 and o = -d > 65535            ignored, ``cnt_drop``
o = lo_i + 1                        range i extends down, and merges with range i + 1 when
                                    that closes the gap (later ranges move up by one)
o = hi_i - 1                        range i extends up
any other o, n < RANGES             new range [o, o] inserted in order
any other o > lo_(n-1) + 1          ignored, ``cnt_drop`` (below the oldest range with
                                    every range in use, n = RANGES)
any other o < lo_(n-1), n = RANGES  new range [o, o] inserted in order, the oldest range
                                    falls off
==================================  =========================================================

After a new largest, any range whose hi would exceed 65535 falls off (ages out) with every
older range, and a lo above 65535 is clamped to 65535, so the range keeps its newer packets.
The time field changes only with L.

ACK state and events. An arrival that changed the row and is ack-eliciting moves the state.
Release 1.1 adds ARM_NOW for an idle row that the arrival reorders or leaves with a new gap, so
that the ACK is asked for at once (RFC 9000, section 13.2.1):

=================  =============================  ================  ===========  ===========
state before       arrival                        state after       event 1.0    event 1.1
=================  =============================  ================  ===========  ===========
idle               n = 0, or d = 1                pending           ARM          ARM
idle               d > 1, or d < 0 (inserted or   pending           ARM          ARM_NOW
                   extending a range)
pending            any                            immediate sent    IMMEDIATE    IMMEDIATE
immediate sent     any                            immediate sent    none         none
=================  =============================  ================  ===========  ===========

ARM and ARM_NOW carry this arrival's time and the row's max_ack_delay. Non-eliciting, duplicate
and ignored arrivals leave the state as it is and give no event, in both releases. The row does
not record which packets were ack-eliciting, so L stands in for the highest ack-eliciting packet
received.

Rows
====

Data word of a row, 247 bits. With ``RANGES`` below 5 the unused range fields are zero.

===============  ===================================================================
bits             field
===============  ===================================================================
[61:0]           L, largest packet number received
[64:62]          count n, 0 to RANGES (0 is an empty row)
[80:65]          lo0
[96:81]          hi1
[112:97]         lo1
[128:113]        hi2
[144:129]        lo2
[160:145]        hi3
[176:161]        lo3
[192:177]        hi4
[208:193]        lo4
[232:209]        arrival time of L, microseconds
[234:233]        ACK state, 0 idle, 1 pending, 2 immediate sent (3 is never written
                 and reads as 2)
[246:235]        max_ack_delay, milliseconds
===============  ===================================================================

A stored row with n ranges keeps hi_i <= lo_i, hi_i >= lo_(i-1) + 2 (ranges are disjoint and
never adjacent) and every offset at most 65535.

Codeword. A row is stored as a 256-bit extended Hamming (256,247) codeword. Bit 0 is the
overall parity, which makes the XOR of all 256 bits zero. Bit p (1 to 255) is Hamming position
p. The check bits stand at positions 1, 2, 4 up to 128, and check bit j makes the XOR of every
position whose index has bit j set equal to zero. The data fills the other positions in
ascending order (``data[0]`` at 3, ``data[1]`` at 5, ``data[2]`` at 6, up to ``data[246]`` at
255). Macro k of a bank (``u_rf_b<b>_c<k>``) stores ``codeword[64k+63:64k]``. Any single-bit
error is corrected and counted. A double-bit error is detected, the row is taken as empty with
max_ack_delay = DEFAULT_MAX_ACK_DELAY and state idle, the op acts on that row, and it is
counted. An error is counted only by the op that uses the array copy of the row, so an error is
counted once even when several ops read the row before it is rewritten.

ACK requests and frames
=======================

A request for connection c reads the row and sets its ACK state idle. The frame shows the row
after a prefix of that connection's accepted arrivals, in acceptance order, since its last INIT
or clear:

- The prefix never shrinks from one frame of the connection to the next.
- It holds every arrival issued to the slice before the request's READOUT. An ARRIVE of the same
  row issued in the same cycle is folded with the READOUT and is included.
- An arrival accepted at edge a is included in every frame whose request is accepted at edge
  a + 1 + w or later. Here w is the number of cycles the arrival waited in the input register
  and in its slice's queue, which is zero while both are empty and the slice's slot is free. A
  request accepted at edge a or earlier may or may not include it.

Frames leave in the order their requests were accepted, and the words of one frame are never
interleaved with another frame. Every request gives exactly one frame.

Frame bytes. A row with n >= 1 gives an ACK frame (RFC 9000, section 19.3) with these fields,
each a QUIC variable-length integer in its shortest form (1, 2, 4 or 8 bytes for values below
2^6, 2^14, 2^30 and 2^62):

======================  ============================================================
field                   value
======================  ============================================================
Type                    0x02, one byte
Largest Acknowledged    L
ACK Delay               ((now_us - time of L) mod 2^24) >> ACK_DELAY_EXP
ACK Range Count         n - 1
First ACK Range         lo0
Gap (range i)           hi_i - lo_(i-1) - 2, for i = 1 to n - 1
ACK Range Length        lo_i - hi_i, for i = 1 to n - 1
======================  ============================================================

``now_us`` is registered at the top input on every edge. The frame's ACK Delay uses the value
sampled at the edge before the frame enters encoder stage E1, which for an uncontended request
accepted at edge 0 is the value at edge 7. A frame that waited in the staging buffer uses a
later value. A bench may accept any ``now_us`` value sampled between the request's edge and
the frame's first word. A five-range frame is at most 50 bytes.

Words. Frame byte k is carried by word k / 32 (integer division) in
``frm_data[255-8(k mod 32) : 248-8(k mod 32)]``. Bytes past the end of the frame in its last
word are zero. ``frm_bytes`` gives the valid bytes of each word, ``frm_last`` marks the last
word and ``frm_conn`` carries the request's connection on every word. A row with n = 0 gives
one word with ``frm_data`` zero, ``frm_bytes`` = 0 and ``frm_last`` high.

Latency and rate. An uncontended request accepted at edge 0 presents its first word from edge
10. Requests are taken at most one in two cycles, and may be taken one in three while earlier
frames wait for the encoder or for ``frm_ready``. ``req_ready`` is also low while the staging
buffer lacks room for the requests in flight, during a core reset and the clearing after it, and
during MBIST.

Due notices
===========

A due notice tells the transmit scheduler that a connection owes an ACK. It is raised in these
ways:

- CHECK_PENDING, when the timer's deadline has passed and a CHECK finds the row pending or
  immediate sent. Room for it is reserved before the CHECK is issued, so it is never dropped.
- IMMEDIATE, when a second ack-eliciting arrival finds the row pending. It is dropped when the
  due FIFO is full, because the timer entry stays armed and the deadline will raise
  the notice.
- ARM_NOW (release 1.1), when an ack-eliciting arrival below L or past a gap moves the row out
  of idle. The timer queues the notice in the cycle in which it writes the entry armed, and
  drops it when the due FIFO is full, for the same reason as IMMEDIATE.

An IMMEDIATE or ARM_NOW notice of an arrival accepted at edge 0 is presented from edge 10 or 11,
while nothing else waits for the timer or the due FIFO.

Notices leave in the order they entered the due FIFO. A connection can get more than one
notice for one pending period (an IMMEDIATE or an ARM_NOW, and then a CHECK_PENDING) or a
notice after a request has already set its row idle. A request for such a connection still
gives a frame.

Timer
=====

The timer holds one entry a connection in ``u_ram_timer`` (address = connection). Only the
slice's events write it.

=========  ======================================
bits       field
=========  ======================================
[0]        armed
[1]        notified
[25:2]     arrival time, microseconds
[37:26]    max_ack_delay, milliseconds
[38]       even parity over [37:0]
=========  ======================================

===============  ===================================================================
event            entry after the event
===============  ===================================================================
ARM              armed 1, notified 0, time and max_ack_delay of the event
ARM_NOW (1.1)    as ARM, and a due notice unless the due FIFO is full
CHECK_PENDING    armed 1, notified 1 (the other fields are not used until the next ARM),
                 and a due notice
CHECK_IDLE       all zero
IMMEDIATE        unchanged, a due notice unless the due FIFO is full
clearing         all zero
===============  ===================================================================

The sweep reads the entries in turn, with the share of the port given under Queues and
credits. An entry that is armed, not notified and has (now_us - time) mod 2^24 >=
max_ack_delay x 1000, or whose parity is wrong, makes the distributor issue a CHECK to the
connection's slice. A CHECK reports the row's state and writes the row back unchanged. With
``due_ready`` high and the timer port not oversubscribed, the notice of an expired pending
connection is presented at most 16,500 cycles after ``now_us`` reaches its time plus
max_ack_delay x 1000. The port is oversubscribed while event writes ask for more than seven
cycles in eight, and notices may then come later than this bound. With ``due_ready`` low for
some cycles, the bound grows by those cycles and one sweep pass (16,384 cycles).

INIT
====

An INIT written over AHB-Lite is offered to the distributor, which takes it into a one-entry
INIT register at a ``clk`` edge (edge i here) while the engine is ready and no other INIT is
held. From there:

- It enters its slice's queue behind every arrival of that slice accepted before edge i.
  Arrivals of that slice accepted at edge i or later stay behind it, so the next of them can
  wait one cycle in the input register while the INIT enters the queue.
- It leaves the queue like an arrival but needs no event credit. The slice writes the row empty
  with the new max_ack_delay and state idle, and gives no event.
- ``init_done`` pulses in the cycle after the sixth edge from the one that loads the INIT into
  the slice's op register, which is the cycle after the slice wrote the row. The AHB write then
  completes through the crossing.

An INIT dropped by a MBIST start never gets ``init_done``, and the register block ends the write
by itself.

AHB-Lite registers
==================

Byte addresses are ``haddr[11:0]``. Only 32-bit transfers (``hsize`` = 2) are supported.

=======  ======================  ======  ======  =================================================
addr     name                    access  domain  content
=======  ======================  ======  ======  =================================================
0x000    ID                      RO      hclk    0x4245_4301
0x004    STATUS                  RO      hclk    [0] core_ready, [1] mbist_busy, [2] mbist_done,
                                                 [3] mbist_fail (synchronized from the core,
                                                 [3:1] as one word)
0x008    ACK_DELAY_EXP           RW      core    [4:0] exponent 0 to 20, reset 3
0x00C    DEFAULT_MAX_ACK_DELAY   RW      core    [11:0] ms, reset 25
0x010    INIT                    WO      core    [10:0] connection, [27:16] max_ack_delay (ms)
0x014    CNT_SINGLE              RO      core    corrected errors, 32-bit saturating,
                                                 any write clears
0x018    CNT_DOUBLE              RO      core    double errors, as CNT_SINGLE
0x01C    CNT_DROP                RO      core    ignored arrivals, as CNT_SINGLE
0x020    MBIST_CTRL              WO      core    [0] start
0x024    MBIST_STATUS            RO      core    [0] busy, [1] done, [2] fail,
                                                 [31:16] cycles of the last run (saturating)
0x028    MBIST_SEL               RW      core    [6:0] macro index 0 to 65, reset 0
0x02C    MBIST_RESULT            RO      core    [0] fail of the selected macro,
                                                 [26:16] its first failing address
=======  ======================  ======  ======  =================================================

Bits outside the fields read as zero and are ignored on write. INIT and MBIST_CTRL read as
zero.

- ``core_ready`` is high when the core is out of reset, its row and timer clearing has ended
  and no MBIST run holds the engine.
- DEFAULT_MAX_ACK_DELAY is the max_ack_delay of rows cleared by reset, by MBIST and by a
  double-bit error. A change applies to rows cleared after it.
- ACK_DELAY_EXP applies to frames that enter E1 after the write completes.
- The counters count every pulse of the four slices, several in one cycle included. A
  clearing write keeps the pulses of its own cycle.
- MBIST_STATUS ``busy`` rises at start and falls when the clearing after the run has ended.
  ``done`` and ``fail`` are set at the end of a complete march, when all 66 macros are done,
  so both ``done`` and ``busy`` are high during the clearing. ``done`` falls at the next start
  or core reset. The cycle count runs from start to the end of the march, the 16-cycle drain
  included, and then holds. A run aborted by a TAP reset keeps the count it had reached.
- MBIST_SEL selects macro index 0 to 63 (slice index / 16, macro index mod 16 = bank x 4 +
  column), 64 (timer) or 65 (staging). MBIST_RESULT reads zero for an index above 65. There is
  one selection register, written by both this register and the TAP's MBIST_SEL, and the last
  write wins.
- The first failing address is 7 bits for a slice macro, 11 bits for the timer and 6 bits for
  staging, zero-extended.

Transfer outcomes:

==========================================================  =====================================
transfer                                                    response
==========================================================  =====================================
IDLE or BUSY                                                OKAY, no wait state, no effect
read of ID or STATUS                                        OKAY, no wait state
read or write of a core-domain register                     OKAY after wait states for the
                                                            crossing, at most 16 hclk cycles
write of INIT while ``core_ready`` is high                  OKAY after the slice executed it
write of a counter                                          OKAY, the counter is cleared
write of MBIST_CTRL with bit 0 set while no run is busy     OKAY, a run starts
write of MBIST_CTRL while a run is busy                     OKAY, ignored
write of ID, STATUS, MBIST_STATUS or MBIST_RESULT           ERROR
write of ACK_DELAY_EXP with a value above 20 in ``[4:0]``   ERROR
unmapped address                                            ERROR
``hsize`` other than 2, or ``haddr[1:0]`` other than 0      ERROR
any core-domain register while the core is in reset         ERROR
write of INIT while ``core_ready`` is low                   ERROR, at most 16 wait states,
                                                            nothing executed
write of INIT in its wait states when MBIST starts          ERROR, may or may not execute
==========================================================  =====================================

ERROR is the two-cycle response of AHB-Lite. A transfer answered with ERROR changes nothing,
except the INIT that MBIST interrupts. An INIT write completes within 16 hclk cycles after the
slice executed it, and the slice executes it after the arrivals queued ahead of it. On an idle
engine an INIT write completes within 16 hclk cycles.

An INIT is never held waiting for the engine. While ``core_ready`` is low (during a core reset,
the row and timer clearing after it, or a MBIST run and its clearing) it is refused, and
software must write it again once STATUS shows ``core_ready`` high. Because STATUS follows the
core through a synchronizer, an INIT written after STATUS shows ``core_ready`` high is accepted
unless a core reset or a MBIST start has come in between.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit IR. ``trst_n`` (asynchronous, effective with ``tck``
stopped) and the Test-Logic-Reset state load IDCODE into the IR and force ``test_mode`` low.
Data registers shift least significant bit first. The IDCODE value is 0x1BECA001 (version 1,
part 0xBECA, manufacturer 0).

======  =============  =============  ======  ===================================================
opcode  instruction    data register  length  capture and update
======  =============  =============  ======  ===================================================
0x1     IDCODE         IDCODE         32      captures the IDCODE value 0x1BECA001
0x8     MBIST_START    MBIST_START    1       captures ``busy``, and Update-DR with 1 starts a
                                              run if none is busy
0x9     MBIST_SEL      MBIST_SEL      7       captures the selection register that AHB
                                              MBIST_SEL also writes, and Update-DR writes it
0xA     MBIST_RESULT   MBIST_RESULT   16      captures [0] busy, [1] done, [2] fail of any
                                              macro, [3] fail of the selected macro, [14:4]
                                              its first failing address, [15] 0
0xC     SCAN_MODE      BYPASS         1       captures 0, and ``test_mode`` is high while this
                                              instruction is in force
0xF     BYPASS         BYPASS         1       captures 0
others  BYPASS         BYPASS         1       captures 0
======  =============  =============  ======  ===================================================

``make tap-map`` writes the same map from ``rtl/top/ack_tap.sv`` to
``build/checks/views/beccles_ack.tap``, beside the chain definitions, and fails where this table
disagrees with the RTL.

MBIST_START, MBIST_SEL and MBIST_RESULT capture a copy of the core's MBIST state that crosses
to ``tck``. A capture shows every change in the core, and every write of the selection from
either side, that took effect at least 8 ``tck`` cycles before Capture-DR. A DR scan that
follows an MBIST_SEL update directly (Update-DR to Capture-DR in 3 cycles) can therefore still
capture the previous selection. A core reset is such a change, and the three then capture
zero until the core is out of reset.

An MBIST start or an MBIST_SEL update takes effect in the core within 5 ``clk`` cycles after the
rising edge of ``tck`` that leaves Update-DR (for a start, ``arr_ready`` falls). An MBIST_SEL
update that leaves Update-DR five or fewer ``tck`` cycles after the previous one is dropped.
An update that is not dropped takes effect whatever the TAP does next, a TAP reset included.

``test_mode`` rises at Update-IR of SCAN_MODE and falls at the next Update-IR of another
instruction or at a TAP reset. The TAP's state, IR and ``test_mode`` are outside the scan
chains.

MBIST
=====

A run starts from MBIST_CTRL or from the TAP's MBIST_START and tests all 66 macros with March
C- at ``clk`` speed. It is destructive:

1. At start ``arr_ready`` and ``req_ready`` fall, and every queued op, staged frame and due
   notice is dropped. ``frm_valid`` and ``due_valid`` fall at the next edge, so a frame can end
   without ``frm_last``.
2. After 16 cycles for the slice pipelines to drain, the march runs. It takes about 20,530
   cycles.
3. When all 66 macros have finished the march, ``done`` and ``fail`` are set and the cycle count
   stops. Every row and timer entry is then cleared as after a core reset.
4. When the clearing has ended, ``busy`` falls, and ``arr_ready`` and ``req_ready`` rise again.

A start while a run is busy, its clearing included, is ignored. A TAP reset aborts a
TAP-started run at any point before the end of the march, and the same clearing follows with
``done`` left low. Arrivals accepted before the start but not yet executed are lost, and every
connection must be opened again with INIT.

Order of requests that meet
===========================

==========================================  =================================================
requests                                    outcome
==========================================  =================================================
back-to-back arrivals, one connection       executed in acceptance order at one per cycle,
                                            result as if applied one at a time
arrivals to different slices                independent, order between slices is free
request and arrivals, one connection        the frame shows a prefix of the arrivals (see
                                            ACK requests and frames)
READOUT folded with an ARRIVE               snapshot after that arrival's merge, state idle
                                            after it, no event from that arrival
READOUT not folded                          overtakes arrivals still queued for the slice,
                                            which follow it and may arm again
two requests, one connection                two frames in request order, the second shows
                                            the row after the first READOUT
INIT and arrivals, one connection           INIT executes after every arrival accepted before
                                            the INIT write started and before every arrival
                                            accepted after the write completed, arrivals in
                                            between may fall on either side
INIT and requests                           a request accepted after the INIT write completed
                                            shows the row as the INIT and later arrivals left
                                            it, an earlier one may show either
INIT or double-error clear and the timer    the entry is not written, a later CHECK finds the
                                            row idle and disarms it without a notice, a
                                            notice queued before may still be presented
CHECK and arrivals, one connection          the CHECK sees every op issued before it and
                                            overtakes arrivals still queued
arm and check result, one timer entry       applied in the slice's pipeline order, the entry
                                            ends as the last of them sets it
sweep read and an ARM, one timer entry      a CHECK from a read made before the ARM may find
                                            the row pending and raise a notice before the
                                            new deadline
IMMEDIATE or ARM_NOW with the due FIFO      dropped, the deadline raises the notice
full
AHB and TAP start MBIST together            one run, a start while busy is ignored, starts in
                                            one core cycle count as an AHB start, which a
                                            TAP reset does not end
AHB and TAP write MBIST_SEL together        the later write in core-clock order wins, the
                                            AHB write in the same cycle
counter write and count, one cycle          the counter holds that cycle's count
frames and the staging buffer               frames leave in request order, a frame bypasses
                                            the buffer only while it is empty
==========================================  =================================================

Resets
======

No port takes a transfer while the logic behind it is in reset. Each reset alone does the
following.

Core reset (``rst_n``):

- ``arr_ready`` and ``req_ready`` fall with the pin and stay low until the slices have cleared
  their rows (128 cycles) and the timer has cleared its entries (2,048 cycles) after release.
  They rise at the 2,052nd ``clk`` edge after ``rst_n`` rises.
- ``frm_valid`` and ``due_valid`` fall at the first ``clk`` edge in reset. A word or notice
  taken at that edge counts as delivered, and a frame can end without ``frm_last``.
- Rows, timer entries, queues, FIFOs, staging, core-domain registers, counters and MBIST results
  return to their reset values, and a running MBIST ends.
- AHB-Lite: ID and STATUS answer as usual (``core_ready`` low). A core-domain access answers
  ERROR while the core is in reset, and one in its wait states when the reset asserts also ends
  with ERROR. An access that starts within 8 hclk cycles after ``rst_n`` rises may still answer
  ERROR, and later ones answer OKAY, except INIT, which answers ERROR until the clearing has
  ended.
- TAP: the TAP's state and IR are unaffected. MBIST_START is ignored and MBIST_RESULT captures
  zero while the core is in reset. An MBIST_SEL update is dropped if the core has not taken it
  when the reset asserts, or if it leaves Update-DR while the core is in reset or at one of the
  first two rising edges of ``tck`` after ``rst_n`` rises.

Fabric reset (``hresetn``):

- Once released, ``hresetn`` stays high for at least four ``hclk`` cycles. Once asserted,
  ``hresetn`` stays low over at least one rising edge of ``hclk``.
- The AHB-Lite interface returns to idle with ``hreadyout`` high, from the second ``hclk``
  edge after ``hresetn`` falls. A core-domain write in its wait states when the reset asserts
  may or may not take effect, and an INIT may or may not execute.
- A transfer whose address phase is taken at one of the last two ``hclk`` edges before
  ``hresetn`` rises, or at one of the two edges after it while the synchronizer releases, is
  held with wait states and answered as usual once the reset has ended.
- A transfer whose address phase is taken three or more ``hclk`` edges before ``hresetn``
  rises is answered OKAY with ``hrdata`` zero after four wait states, whatever its address, and
  has no effect. Such a transfer is outside the protocol, because AHB-Lite requires the manager
  to keep ``htrans`` at IDLE while ``hresetn`` is low.
- Traffic, core-domain registers, counters and MBIST are unaffected.
- The first access after ``hresetn`` rises is answered as usual, with extra wait states if the
  core side was still finishing an abandoned access.

TAP reset (``trst_n`` or Test-Logic-Reset):

- IR to IDCODE, ``test_mode`` low. It works with ``tck`` stopped.
- An MBIST_SEL update that has left Update-DR before the reset still takes effect, unless it is
  dropped (TAP, above), so the selection is either the one before the update or the one scanned.
- A TAP-started MBIST run is aborted and followed by the clearing. An AHB-started run goes on.
- Traffic and the AHB-Lite interface are otherwise unaffected.

Scan mode
=========

``test_mode`` is high while SCAN_MODE is the TAP's instruction. While it is high:

- every reset synchronizer of the ``clk`` and ``hclk`` domains is bypassed, so ``rst_n`` and
  ``hresetn`` reach the logic straight from their pins. The TAP's own synchronizer of ``rst_n``
  is not, and ``rst_n`` low still clears its MBIST selection request,
- no macro is enabled, by the functional path or by a march. The row stores of the slices hold
  their register files' read and write enables low, and the timer and staging memories hold
  their RAMs' chip enable low, in shift and capture alike. Shifting therefore never writes a
  macro, and data shifted into the MBIST control flops cannot start a march on the macros,
- each memory's read data is its write data. A row store returns, in every cycle, on each
  column of its read code, the column's write data as the collar drives the register files
  (functional or MBIST path), whatever its read-bank register holds. The timer and staging
  memories return their write data when a write is under way (chip enable and write enable,
  before the scan gate) and zero otherwise. The MBIST comparators of the top's two memories see
  the same data. The slices' comparators still see their register files, whose output is
  unknown in scan,
- one observe flop for each memory port group takes the parity of the address and enables that
  the collar drives (before the scan gate): two in each row store (read address with read
  enables, write address with write enables) and one in each top memory (address, chip enable
  and write enable). Outside scan these flops hold 0, and only the chains read them.

``scan_en`` is the test enable of every clock gate. While it is high (shift) every gate is open,
so every flop is clocked on each edge of its clock. While it is low (capture, and every
functional mode) each gate passes the clock only when its functional enable is high, so a
gated flop whose enable is low keeps its value through a capture cycle.

The engine carries no traffic in scan mode. The flops hold whatever the patterns left, so
``rst_n`` and ``hresetn`` must be applied before traffic resumes. The TAP is outside the chains
and keeps its state.

When arrivals stall
===================

``arr_ready`` is low in these cases:

- during a core reset and until the clearing after it has ended,
- from a MBIST start until the clearing after the run has ended,
- while the arrival at the head of the input register cannot enter its slice's queue, because
  the queue is full or an INIT of that slice enters it first. This stalls arrivals to every
  slice.

A slice's queue fills when the slice executes fewer arrivals than it is sent:

- A slice fed at the full port rate while other rows of it are read (a READOUT not folded),
  initialized or checked takes fewer than one arrival per cycle, one slot fewer for each such
  op.
- An ARRIVE or CHECK is issued only while the slice's event credit is high. The credit falls
  when the slice's ops in flight and its queued events fill the event FIFO, which happens when
  the timer port is oversubscribed, for example by a burst of first arms at one a cycle (the
  timer applies at most seven writes in eight cycles).
- INIT enters the same queue and takes one slot.

With traffic spread over the four slices and requests at most one in two cycles, none of these
occurs, and the engine takes one arrival per cycle.

Queues and credits
==================

==================  =========  =============================================================
store               depth      content
==================  =========  =============================================================
input register      2          accepted arrivals of every slice, in acceptance order
INIT register       1          the INIT taken from the register block
slice queue         4          ARRIVE and INIT of one slice in acceptance order, one a slice
event FIFO          8          one slice's events in its pipeline order, one a slice
CHECK FIFO          2          the sweep's CHECK requests for one slice, one a slice
due FIFO            16         due notices in the order they were raised, the presented one
                               included
staging buffer      64 frames  frames waiting for the encoder
==================  =========  =============================================================

Event credits. The distributor issues an ARRIVE or a CHECK to slice s only while
``ev_credit[s]`` is high. Each such op holds one credit from its issue until its event leaves
the slice's event FIFO. An op that gives no event holds it until seven cycles after its issue,
when its event would have reached the FIFO. ``ev_credit[s]`` is a register, high while fewer
than eight credits are held, so the event FIFO never overflows. READOUT, INIT and a folded
ARRIVE give no event and need no credit.

Due reservations. Every sweep read reserves one due FIFO entry. The reservation is returned when
the entry needs no CHECK or the CHECK finds the row idle, and it becomes the notice when the
CHECK finds the row pending or immediate sent. The sweep reads only while fewer than 15 entries
are reserved or filled, and an IMMEDIATE or ARM_NOW notice is queued only while fewer than 16
are. At most one of these two is queued in a cycle, so a CHECK_PENDING notice is never dropped.
A delivered notice frees its entry one cycle after it was taken.

Sweep share. The sweep is guaranteed one timer port cycle in eight and takes every cycle in
which no event write needs the port. ARM, ARM_NOW, CHECK_PENDING and CHECK_IDLE take the other
cycles, one a cycle, in each slice's FIFO order and round robin between slices. An IMMEDIATE
needs no port cycle. One a cycle goes to the due FIFO from a slice other than the one being
written, and it waits while a CHECK_PENDING or an ARM_NOW is ready. The sweep pauses while it
may not reserve a due entry, and while the slice of the next entry already holds two reads and
waiting CHECKs. A pass over the 2,048 entries takes at most 8 x 2,048 = 16,384 cycles while
notices are taken and CHECKs are issued, and 2,048 cycles when no event needs the port.

Slice ports
===========

``ack_slice`` has the parameter ``RANGES`` (default 5, legal 3 to 5).

==================  ====  =====  ===========================================================
port                dir   width  meaning
==================  ====  =====  ===========================================================
clk                 in    1      core clock
rst_n               in    1      raw asynchronous reset, synchronized inside
test_mode           in    1      scan mode: reset-synchronizer bypass, macros idle
scan_en             in    1      scan shift enable
scan_in, scan_out   in,   6      six chains, ``scan_out`` tied low until stitching
                    out
cfg_default_mad     in    12     max_ack_delay of cleared rows, ms
op_ready            out   1      high when the slice takes ops
op_valid            in    1      an op is issued (only while ``op_ready``)
op_kind             in    2      0 ARRIVE, 1 READOUT, 2 INIT, 3 CHECK
op_fold             in    1      ARRIVE with a folded READOUT of the same row
op_row              in    9      row, ``conn[10:2]``
op_pn               in    62     packet number (ARRIVE)
op_time             in    24     arrival time (ARRIVE)
op_eliciting        in    1      ack-eliciting (ARRIVE)
op_mad              in    12     max_ack_delay (INIT)
rd_valid            out   1      a snapshot is presented
rd_data             out   256    ``[232:0]`` data word after the op, zero unless ``rd_valid``,
                                 ``[255:233]`` zero
ev_valid            out   1      an event is presented
ev_kind             out   2      event code, see below
ev_row              out   9      row of the event
ev_time             out   24     ARM and ARM_NOW: arrival time of the arrival that armed
ev_mad              out   12     ARM and ARM_NOW: the row's max_ack_delay, CHECK (1.1): see
                                 below
cnt_single          out   1      one-cycle pulse per corrected error
cnt_double          out   1      one-cycle pulse per double error
cnt_drop            out   1      one-cycle pulse per ignored arrival
mbist_run           in    1      level, the pipeline is idle while it is high
mbist_done          out   1      high from the end of the march until ``mbist_run`` falls
mbist_fail          out   1      a macro of the slice failed, valid with ``mbist_done``
mbist_sel           in    4      macro for the result read, bank x 4 + column
mbist_sel_fail      out   1      the selected macro failed
mbist_sel_addr      out   7      its first failing address
==================  ====  =====  ===========================================================

Event codes. Release 1.1 needs a fifth event and keeps the two-bit ``ev_kind``, so the two
CHECK results share code 2 and carry the ACK state in ``ev_mad[0]``. IMMEDIATE and the CHECK
results need no time or max_ack_delay.

===========  =============  ================================  ===================================
``ev_kind``  1.0            1.1                               ``ev_time`` and ``ev_mad``
===========  =============  ================================  ===================================
0            ARM            ARM                               arrival time, max_ack_delay
1            IMMEDIATE      IMMEDIATE                         zero
2            CHECK_PENDING  CHECK_PENDING (``ev_mad[0]`` 1)   1.0: zero. 1.1: ``ev_time`` zero,
                            and CHECK_IDLE (``ev_mad[0]`` 0)  ``ev_mad`` 1 when pending, else 0
3            CHECK_IDLE     ARM_NOW                           arrival time, max_ack_delay
===========  =============  ================================  ===================================

An op is sampled into S0 at an edge n where ``op_valid`` is high. Its snapshot (READOUT, or
ARRIVE with ``op_fold``), its event and its counter pulses are presented in the cycle after
edge n+4, and its row is written back at edge n+5. Every op gives at most one event. Ops to
any rows may follow each other on every cycle, and each op sees the row as every earlier op
left it.

========  ==================================================  =================================
op        row after the op                                    outputs
========  ==================================================  =================================
ARRIVE    merged as under Arrivals                            event by the ACK state rule,
                                                              ``cnt_drop`` when ignored
folded    ARRIVE with ``op_fold``, merged, then state idle    snapshot after the merge,
                                                              no event
READOUT   state idle                                          snapshot of the row before it
INIT      empty as after clearing (L, count, offsets and      none
          time 0), max_ack_delay = ``op_mad``, state idle
CHECK     unchanged                                           CHECK_PENDING if pending or
                                                              immediate sent, else CHECK_IDLE
========  ==================================================  =================================

``op_ready`` falls in the cycle after reset asserts and stays low while the slice clears its
rows (128 cycles after reset release, and again after every fall of ``mbist_run``). It rises at
the 130th ``clk`` edge after ``rst_n`` rises. Clearing writes every row empty with L = 0, count
0, offsets 0, time 0, state idle, max_ack_delay = ``cfg_default_mad`` and valid check bits.

``mbist_done`` rises 1,284 cycles after ``mbist_run`` rises. ``mbist_fail``, ``mbist_sel_fail``
and ``mbist_sel_addr`` keep the results of the last complete march after ``mbist_run`` falls,
through the clearing and any later ops, until ``mbist_run`` rises again or the slice is reset.
The top reads them there. ``mbist_sel_fail`` and ``mbist_sel_addr`` follow a change of
``mbist_sel`` within three cycles.

While ``test_mode`` is high the row store holds the read and write enables of its macros low,
on the functional and the MBIST path, so that scan shifting never writes a row (see Scan mode for
what the read path returns then). An op issued in test mode leaves every row as it was,
and its snapshot, event and counter pulses are undefined. ``test_mode`` may change only while
the pipeline is empty, with no op issued in the six cycles before. After it falls, every row
reads as it did before it rose.
