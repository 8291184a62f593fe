=========================
Beccles-ACK design review
=========================

The plan was reviewed before any design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across the boundaries, the clock and power plans and
the design's own hazards. Every fault below came with a failing case, and the plan in
``doc/plan.rst`` and ``doc/interface.rst`` carries its fix. The revised plan was then reviewed
again, which found the five cases P1 to P5.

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
