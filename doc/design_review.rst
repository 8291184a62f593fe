=========================
Beccles-ACK design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across the boundaries, the clock and power plans and
the design's own hazards. Every fault below came with a failing case, and the plan in
``doc/plan.rst`` and ``doc/interface.rst`` carries its fix. The revised plan was then reviewed
again, which found the five cases P1 to P5. Release 1.1 adds the departures from RFC 9000 that a
check of the released frame path found (A1 to A3) and the review of the change that answers
them (E1 to E3), and release 1.2 the review of the job that adds stuck-at patterns with a
measured coverage (T1 to T5). Release 2.0 adds the review of the job that puts test points and
spare cells into new base layers (X1 to X5).

Severity is high when the failing case loses or corrupts an acknowledgment or misses a stated
target, medium when it stalls traffic or breaks a mode change, and low when it is an edge case
or a wrong figure in the plan.

A bench run is named by its ``+test`` name in the slice bench (``tb/ack_slice_tb.sv``) or the top
bench (``tb/beccles_ack_tb.sv``).

First review
============

=====  ===================================================  ========  ===================================================  ============================================
id     failing case                                         severity  fix, or reason for none                              covered by
=====  ===================================================  ========  ===================================================  ============================================
R1     With an ACK after every second packet, each          high      Requests and immediates no longer write the timer.   top bench ``+test=timer`` (a lone armed
       connection cost three timer writes (arm, immediate,            The row's ACK state decides, an expired entry is     connection under full load gets its notice
       request clear), 1.5 port accesses per cycle.                   checked against the row by a CHECK op, and the       in time), top bench ``+test=workload``, the
       Credits held arrivals to 0.67 per cycle, the sweep             sweep is guaranteed one read in eight cycles. Flag   message model
       never ran, and a lone armed connection got no due              flops were not taken, because 2 x 2,048 flops cost
       notice.                                                        about 10,000 cells on a 16,000-cell top.
R2     A (conn 8, p 1,000, L 900), B (conn 12), C (conn 8,  high      S3 picks the newest copy of the row from the S5      the pipeline model (A-B-A, A-B-C-A), slice
       p 1,001). C read the row before A's write, its                 row, two hold registers and the array before the     bench ``+test=hazards``
       difference was taken against L = 900, and S4                   subtractors. S4 forwards only the op directly
       rebased A's row by 101, acknowledging 795 to 800,              ahead.
       which never arrived.
R3     About 1,270 nets crossed a 25 um strip of 1,604      high      Strip of 45 um and north leg of 195 um, slices 1 to  the top's global route with its congestion
       tracks, and the timer macro at the inner corner                3 share one OR-combined readout bus, the timer       map (not yet run), the floorplan check
       blocked M1 to M4, leaving about 800.                           macro moved to the tile's west side with its pins    (strip height, channels, macro orientation)
                                                                      facing east. The strip now carries 835 nets on
                                                                      1,640 tracks of M4 and M6.
R4     A ``frm_ready`` dip put a word into the single-port  high      Requests at most one in two cycles, one in three     top bench ``+test=frames``
       staging buffer, after which words in flight needed             while the buffer holds frames, and room kept for     (``frame_interval_cycles`` at most 3)
       every port cycle. The buffer never drained, giving             every request in flight. P2 changed what is staged.
       4.2 cycles per frame and lost words.
R5     One connection at one arrival per cycle with an ACK  medium    A READOUT of the row of the ARRIVE issued in the     slice bench ``+test=loop``
       every second packet needed 1.5 slice slots per                 same cycle is folded into it. The residual, a slice  (``arrivals_per_cycle`` 1.0), top bench
       cycle, its queue filled and ``arr_ready`` fell for             fed at the full rate while other rows of it are      ``+test=workload``
       every slice.                                                   read, initialized or checked, is stated in
                                                                      ``doc/interface.rst``.
R6     An arrival ahead of a READOUT armed the timer after  medium    Requests no longer write the timer (R1).             the message model, top bench
       the request's clear had been written, leaving an                                                                    ``+test=ordering`` (requests racing
       armed entry for an idle row and a spurious notice.                                                                  arrivals)
R7     Conn 9 armed at T, INIT at T + 10 ms, notice at T +  medium    Expiry is checked against the row, so the CHECK      top bench ``+test=init``, ``+test=errors``
       25 ms, READOUT of an empty row whose L of 0 would              finds it idle and disarms. A request for an empty    and ``+test=frames`` (empty-row request),
       have acknowledged packet 0.                                    row gives one word with zero bytes. A double error   the message model
                                                                      rewrites the row empty with the default
                                                                      max_ack_delay.
R8     A fabric reset alone returned the exponent to 3      medium    The exponent's working copy, INIT, the default       top bench ``+test=resets``
       while frames kept flowing (8,000 us sent as 1,000),            max_ack_delay, the counters and MBIST start are
       and an INIT during a core reset was answered OKAY.             core-domain registers reset by ``rst_n`` alone, and
                                                                      they answer ERROR while the core is in reset.
R9     ``cells`` is locked at twice each estimate, so a     medium    No change. Synthesis settings alone move the count   the cell count of each level at its first
       slice could reach three times 24,000 unseen.                   by about half, so the lock is a ceiling. The         synthesis: slice 10,935 (commit 9a18285)
                                                                      estimates are held by our own count at the first     against 24,000, top 22,520 of its own
                                                                      synthesis and by ``RANGES``, which stays 5.          (commit d5bd33a) against 16,000
R10    With L = 0 and then packet 2^62 - 1, a 62-bit        low       Differences are 63 bits wide.                        slice bench ``+test=hazards`` (packet
       difference read as -1 and gave First ACK Range                                                                      numbers 0 and 2^62 - 1), top bench
       above Largest Acknowledged.                                                                                         ``+test=ordering``
R11    ``rst_n`` falling between edges left a registered    low       ``arr_ready`` and ``req_ready`` are ANDed with the   top bench ``+test=resets`` (each reset
       ``arr_ready`` high to the next edge, where the                 ``rst_n`` pin.                                       asserted between edges with traffic offered)
       sender counted a transfer that the engine dropped.
R12    The 420 x 345 um box gave a notch of 37.5%, not      low       Box of 420 x 365 um with a north leg of 195 um,      the floorplan check (notch fraction)
       35%.                                                           giving 35.5%. The box as built is 361.6 x 377.5 um
                                                                      with a notch of 35.1%.
=====  ===================================================  ========  ===================================================  ============================================

Second review
=============

=====  ===================================================  ========  ===================================================  ============================================
id     failing case                                         severity  fix                                                  covered by
=====  ===================================================  ========  ===================================================  ============================================
P1     The TAP reset acts only on ``tck`` edges, so with    high      The TAP state, the IR and ``test_mode`` have an      top bench ``+test=mbist_ahb`` (``trst_n``
       ``tck`` stopped at power-up a part could start in              asynchronous reset from ``trst_n`` and stay out of   pulsed with ``tck`` stopped and SCAN_MODE in
       scan mode, with ``test_mode`` opening every clock              the scan chains.                                     force, the IR must read IDCODE)
       gate.
P2     After one ``frm_ready`` stall the single-port        high      Each frame is staged before byte packing as one      top bench ``+test=frames``
       staging buffer never drained, frames took four                 244-bit entry (connection, L, count, offsets,
       cycles, and a 256-bit word had no room for                     time), one write and one read a frame.
       ``frm_conn``, ``frm_last`` and ``frm_bytes``.
P3     A check result delayed behind a newer arm of the     high      Each slice's events (arm, immediate, check results)  top bench ``+test=timer``, the message model
       same entry disarmed it, leaving a pending row with             reach the timer through one FIFO in that slice's
       no deadline.                                                   pipeline order, so nothing overtakes an older check
                                                                      result.
P4     INIT overtook arrivals still queued for the old      high      INIT enters the slice's arrival queue behind every   top bench ``+test=init``, the message model
       connection, so an old packet number entered the new            accepted arrival, and the AHB write completes only
       connection's row and was acknowledged.                         after the slice executed it.
P5     MBIST started over AHB-Lite ran under live traffic   medium    MBIST start holds ``arr_ready`` and ``req_ready``    top bench ``+test=mbist_ahb`` and
       and left test patterns in the rows.                            low, drops queued work and drains the slice          ``+test=mbist_tap``
                                                                      pipelines. After the run, or its abort, rows and
                                                                      timer entries are cleared as after a core reset
                                                                      before the ready outputs rise. Host software opens
                                                                      its connections again.
=====  ===================================================  ========  ===================================================  ============================================

Release 1.1
===========

The 1.0 frame path was checked against RFC 9000. The encoder, the packing and the reference
model were read, and the field and packing RTL was run on 4,000 rows and the reference model on
3,000 more frames, each decoded by a decoder written from the RFC. The frame format was right in
every case, and three departures were found in when ACKs are sent (section 13.2). The plan of
the change that answers A1 was reviewed against the interface, the slice merge, the timer and
the requirements, and fixed before the change was made.

=====  ===================================================  ========  ===================================================  ============================================
id     failing case                                         severity  fix, or reason for none                              covered by
=====  ===================================================  ========  ===================================================  ============================================
A1     No immediate ACK on reordering or a new gap (RFC     medium    Release 1.1: an ack-eliciting arrival that moves     slice bench ``+test=immediate`` (95 and 113
       9000, section 13.2.1). An idle row at [100, 110]               the row out of idle below L, or above L + 1 on a     on the idle row, the in-order, duplicate,
       whose frame was sent gave only ARM for packet 95               row that holds packets, gives ARM_NOW, which arms    ignored and non-eliciting cases unchanged),
       (inserted below L) and for packet 113 (111 and 112             the entry and raises a due notice at once. L         top bench ``+test=immediate`` (notices for
       missing), so the ACK waited up to max_ack_delay.               standing in for the highest ack-eliciting packet     both cases, bursts to one connection),
                                                                      and the missing ECN-CE remain as departures in       ``test_reordered_arrival_arms_now``,
                                                                      ``doc/integration.rst``.                             ``test_new_gap_arms_now`` and
                                                                                                                           ``test_random_arrivals_follow_the_rfc_rule``
                                                                                                                           in ``model/test_ackref.py``, the models
                                                                                                                           ``messages``, ``pipeline`` and
                                                                                                                           ``pipeline_step``
A2     The ACK Delay field is taken from a 24-bit time, so  low       The integration notes give the limit and when it     ``doc/integration.rst`` (ACK Delay),
       an ACK sent more than 2^24 us (16.78 s) after its              matters. The field stays as in 1.0.                  ``test_ack_delay_wraps_and_scales`` in
       largest packet under-reports the delay. The                                                                         ``model/test_ackref.py``
       integration notes did not state the limit.
A3     A due notice comes up to 16,500 cycles (19.4 us)     low       The integration notes derive the lateness from the   ``doc/integration.rst`` (max_ack_delay to
       after max_ack_delay has passed, and no document                sweep and tell host software to advertise at least   advertise), top bench ``+test=timer`` (a
       said by how much the advertised max_ack_delay must             the programmed value plus 1 ms (RFC 9000, section    lone armed connection gets its notice by its
       exceed the programmed one.                                     18.2).                                               deadline plus one sweep pass)
E1     Row idle at [100, 110], max_ack_delay 25 ms. 111     high      ARM_NOW only on the move out of idle, with the 1.0   top bench ``+test=immediate`` (a dropped
       arrives at 0 (ARM) and 113 at 20 ms. As first                  ARM fields. From pending the 1.0 IMMEDIATE stands,   IMMEDIATE on a pending row raised by the
       written, this raised IMMEDIATE and re-armed to 45              with no timer write, so the first deadline holds.    first deadline),
       ms, and with the due FIFO full 111 was acknowledged                                                                 ``test_engine_pending_row_keeps_first_deadline``
       near 45 ms, past its deadline. The second timer                                                                     in ``model/test_ackref.py``
       write also cut into the port share that holds one
       arrival per cycle.
E2     As first written, the change edited ``rtl/`` and     high      The 1.0 RTL, scripts and sign-off configurations     ``make signoff`` in a fresh clone, signing
       the 1.0 sign-off configurations, so a fresh clone              stay as they are. The change is a patch in ``eco/``  off 1.0 and then the ECO configurations
       could no longer build or sign off 1.0.                         that make applies to a copy, with ECO
                                                                      configurations beside the 1.0 ones, and
                                                                      ``make signoff`` builds and signs off 1.0 first.
E3     The records of the 1.0 build kept only short hashes  medium    The full sha256 of each level's final DEF, GDS and   the ECO stage's comparison with them, seen
       of its netlists, so a rebuild that drifted in                  netlist are committed as 1.0's, and the ECO stage    to fail once on a changed DEF, and the CI
       placement or wiring would pass ``frozen`` against a            stops on a mismatch.                                 case ``make eco-start-case``
       start that never signed off.
=====  ===================================================  ========  ===================================================  ============================================

Release 1.2
===========

The review of the job that adds stuck-at patterns and a measured coverage to the 1.1 netlists found
T1 to T5. No design file changes in 1.2.

=====  ===================================================  ========  ===================================================  ============================================
id     failing case                                         severity  fix, or reason for none                              covered by
=====  ===================================================  ========  ===================================================  ============================================
T1     A stuck-at on the SEC-DED encoder reaches only the   high      A fault is UD only with a proof over one capture     ``make atpg-cases`` (the fault blocked only
       register files' write data, whose enables are held             frame that leaves test_mode, scan_en and the TAP     by test_mode = 1 stays AU, and a copy of the
       low in SCAN_MODE. A proof of redundancy under the              state free, observes the macro inputs and frees the  netlist that makes it testable is caught),
       test constraints would call it UD and drop it from             macro outputs. A fault that only the test set-up     ``make atpg-ud-small-case``, ``make atpg-ud-
       the test-coverage denominator, with the clock-gate             blocks stays AU, and so does an undecided proof.     release``
       enables, the synchronizers behind their bypass and             The equivalence checker confirms a sample of 60 UD
       the TAP.                                                       faults of each run, at least 50 of them by its own
                                                                      proof.
T2     Possibly detected faults were to be credited at      medium    PT is counted on its own and credited at zero in     the coverage table of
       half, though the pattern file masks every unknown              both coverage figures.                               ``runs/atpg_release_1_2.rst``
       bit, so no tester compares them.
T3     From power-up the TAP holds IDCODE and test_mode is  high      The STIL file carries the test set-up from power-up  ``make atpg-replay-cases`` (a set-up that
       low, so a pattern file without a set-up fails on a             (TAP reset, SCAN_MODE through Shift-IR, tck stopped  loads IDCODE and a flipped expected bit each
       tester. The final-netlist bench loaded SCAN_MODE               in Run-Test/Idle) and the held pins. The replay      fail), ``make atpg-replay`` on both files of
       with its own TAP driver, so a replay would pass                bench takes every pin value from the file and has    the top
       anyway.                                                        no driver or reset of its own.
T4     With no wrapper the neighbouring logic drives the    medium    A second ATPG run and STIL file with every non-scan  ``make atpg-nowrap`` and its replay from
       block's inputs, so patterns that drive the arrival             input unknown, rst_n and hresetn held inactive and   power-up
       fields would fail on such a chip.                              every non-scan output masked.
T5     The capture replay takes about a second a pattern,   high      After the one shifted replay, each fault run loads   ``make fault-sample-case`` (the other load
       so an undetected fault run over 5,600 patterns                 and unloads the flops by name, a DT fault starts at  of a faulted branch stays free, and a copy
       would break the run-time budget. A force on one                its detecting pattern, and the sample runs in        that ties the whole net is caught), ``make
       load pin of the kit's cell models can fault the                parallel. A branch fault ties that pin alone in a    atpg-sample``
       whole net.                                                     copy of the netlist.
=====  ===================================================  ========  ===================================================  ============================================

Release 2.0
===========

The review of the job that adds test points and spare cells in new base layers found X1 to X5.

=====  ===================================================  ========  ===================================================  ============================================
id     failing case                                         severity  fix, or reason for none                              covered by
=====  ===================================================  ========  ===================================================  ============================================
X1     A gate that selects between a macro's read bit and   high      The plan counts the faults of each structure before  the coverage budget in ``doc/plan.rst``
       a test value has its macro-side input and its                  choosing it. The slice's bypass sits at the bank     (Test points and spare cells), and the
       select untestable while the macro is quiet, about              multiplexer, whose macro-side inputs were already    rounds of ``runs/release_2_0.rst``
       13,000 faults on 4,391 gates, which caps coverage              lost in 1.2, so it adds about one untestable fault
       near 97.4%.                                                    a bit. The March C- patterns are not yet credited
                                                                      as a class of their own.
X2     The slice's band has about 70 um2 left, less than    high      The area budget is worked out before any RTL from    the floorplan check on the final DEF
       the bypass alone, so the routed slice would fail               the routed 1.1 slice (54.8% by the floorplan         (``make floorplan-final-slice``) and sign-off's
       the floorplan check.                                           check). A gate on every register-file bit (112 to    ``placement``
                                                                      168 um2 placed) does not fit. The bypass at the
                                                                      bank multiplexer (+26.3 um2 synthesized) and the
                                                                      spares (9.91 um2) do, and utilization stays within
                                                                      its band.
X3     The bypass sits on the read path into the S2         medium    The observe flops and the bypass take test_mode,     the slack rows of ``runs/release_2_0.rst``
       registers, and observe taps would load the write-              which case analysis holds at 0 in the functional     and sign-off's ``slack``
       data nets that end the slice's worst path.                     modes, so no functional path ends at them. The
                                                                      observe flops take the parity of 22 address and
                                                                      enable nets, not the write data, which reaches the
                                                                      chains through the bypass.
X4     The fault-sample bench compares nothing at ``tdo``,  medium    No fault is credited to a test other than the        the fault sample of ``make atpg``
       so faults credited to the TAP's own patterns would             capture patterns in 2.0, so every sampled DT and DS
       fail the sample.                                               fault is checked where the capture patterns observe
                                                                      it.
X5     Spare-cell faults would fill the UD draw with        medium    UD is split into tied or unused (spares, with a      ``make atpg-ud-gated-case`` (the draw leaves
       faults that have no path and leave fewer than 50               reason of their own) and redundant, and the          out tied, unused and spare faults), ``make
       checker proofs.                                                checker draws only from the redundant ones.          atpg-ud-release``
=====  ===================================================  ========  ===================================================  ============================================
