Benches: coverage, mutants and the frame-rate check
===================================================

Both benches are judged by the sign-off command on the RTL: coverage of lines and branches over
all runs, and 30 mutants drawn over all modules plus 20 in control logic, each of which must make
some run fail. We ran both levels at the start (commit 511806d) and again after the bench work.
The slice bench and the slice RTL did not change.

Coverage
--------

==========  ======================  ======================  ======================
level       commit                  lines                   branches
==========  ======================  ======================  ======================
slice       511806d, 01fe537        100% (344 of 344)       100% (172 of 172)
top         511806d                 97.6% (1,036 of 1,062)  94.9% (541 of 570)
top         d91d028                 99.2% (1,054 of 1,062)  98.6% (563 of 571)
==========  ======================  ======================  ======================

The top gained the TAP's Pause-IR and Pause-DR states, the AHB-Lite slave's reset hold, the
MBIST abort in the drain, MBIST_SEL written from both sides at once, an INIT that waits for
arrivals of its slice still in the input register and a core reset that meets a core access
as it is issued. What is left:

- ``ack_counter`` saturation at 2^32 counts, which no run reaches.
- Writes of ID or STATUS in ``ack_ahb_regs`` past the legality check (lines 101 and 116), and
  the ``default`` items of its state machine and of the INIT state machine in
  ``ack_core_regs``. No input reaches them.
- ``mbist_seq`` line 77, where ``mbist_run`` falls in the one cycle of the sequencer's drain,
  and an INIT still offered to the distributor when MBIST starts or the engine is busy
  (``ack_core_regs`` 182 and 185). Each needs a single-cycle coincidence that the runs do not
  meet.

Mutants
-------

==========  ========  ==================  ==================
level       commit    all modules         control logic
==========  ========  ==================  ==================
slice       01fe537   30 of 30 caught     20 of 20 caught
top         511806d   24 of 30 (80%)      20 of 20 caught
top         d91d028   29 of 30 (96.7%)    20 of 20 caught
==========  ========  ==================  ==================

Two more mutants of the draw over all modules were proved equivalent by the command and
replaced. The six survivors at 511806d and what answers them:

=======================================================  ================================================
survivor                                                 answer
=======================================================  ================================================
``ack_frame_pack`` line 95, the 4-byte marker of Gap 4   every range field made to end at every byte it
compared against byte 18 instead of 26                   can reach, in every size, 375 frames
``mbist_seq`` line 43, single-operation elements run     a second flip, of word 100, after the slice
twice in slice 1                                         marches have read it for the last time
``reset_sync`` line 32, slice 0 held in reset while      rows written before SCAN_MODE read back after it,
``test_mode`` is high                                    STATUS read during it
``ack_reg_xing`` line 77, ``busy`` never set, so each    register reads straight after every INIT write
core access is issued again
``ack_counter`` bit 15 of CNT_DOUBLE stuck at 0          32,800 double errors from one stuck bit per
                                                         column, each counted and the rows then audited
``slice_ctrl`` line 81, ``ev_valid`` repeated in idle    none, equivalent at the top (below)
cycles in slice 1
=======================================================  ================================================

The last survivor changes only the slice's ``ev_*`` ports in cycles where no op is in S3. The
timer takes an event only in the cycle where its issue line expects the event of an ARRIVE or
CHECK issued seven cycles before, and that op is then in S3, so the repeated event is never
taken. The slice bench sees the port directly and catches it there.

A second draw (``--seed 2``) at 408eab9 caught 22 of 30 over all modules and 18 of 20 in
control logic, which the bar of 85% over all modules fails. We answered six of its ten
survivors with new checks. The same draw at d91d028 caught 27 of 30 (90%) and 19 of 20 (95%).

=======================================================  ================================================
survivor (seed 2)                                        answer
=======================================================  ================================================
``mbist_cmp`` line 22, first failing address of macro    MBIST_RESULT of all 66 macros read as zero
60 cleared to 8                                          before the first run
``slice_ctrl`` line 83, bit 6 of ``ev_mad`` inverted     rows of every slice opened with 127 ms and
in slice 2                                               3,968 ms, whose notices must not come early
``ack_mbist_ctrl`` line 91, the drain counter skipping   MBIST_STATUS must count at least the 16-cycle
(drain of 8 cycles)                                      drain and the 20,480-cycle march
``slice_merge`` line 171, growth at the top of a range   every range of a five-range row grown by one
not seen (two mutants, slices 0 and 3)                   packet at each end without joining, all slices
``ack_ctrl`` line 115, the AHB side seeing a core reset  28 core resets stepped through the wait states
only through the core's synchronized state               of a register read, each of which must end in
                                                         ERROR
``ack_sweep`` line 148, a read never leaving the         none, see below
per-slice count once it reached one
``cg_wrap`` line 9, the timer's event clock gate closed  none, see below
under ``test_mode``
``ack_counter`` bit 18 of the CNT_DOUBLE adder stuck     none, see below
at 0
``ack_mbist_ctrl`` line 114, the guard counter of the    none, see below
clearing left running
=======================================================  ================================================

The four that stay:

- The sweep that counts a read of a slice as never leaving still reads every entry, and the
  idle pass and the pass under load stayed within the interface's 2,048 and 16,384 cycles
  (worst notice 1,033 cycles after its deadline with the port idle, against 1,094 without the
  mutant). Nothing in the interface bounds the pass more tightly.
- The clock gate's test pin matters only when flops are shifted, which the RTL benches do not
  do. The scan shift check covers the chains on the netlists.
- Bit 18 of the double-error counter needs 2^18 double errors, about 262,000 cycles of the
  errors run, against the 40 s that all runs may take together.
- The guard counter left running delays the end of the clearing by two cycles here (readies low
  22,553 cycles instead of 22,551). The bench allows the clearing 16 cycles beyond the
  MBIST_STATUS count and the 2,048 timer entries, and the interface gives no closer figure.

The slice's second draw at d91d028 caught 28 of 30 and 18 of 20, which passes both bars. Its
survivors are two of the same kinds as above (a reset synchronizer whose first stage takes the
falling edge, and a clock gate's test pin) and two that change nothing an op can see: the far
hold register clocked during reset, which no op reads before the pipeline has refilled it, and
an arrival equal to L taken as offset 0, which range 0 covers as a duplicate either way. We
added no slice test for them.

``make function-top`` now runs the top's mutants in ``make ci``. At d91d028 it took 5 min 29 s
on four cores (design 31 s, bench 67 s, mutants 326 s, partly side by side), and
``function-slice`` 1 min 17 s. The ten top runs take 16 s together, against 40 s allowed.

RTL bug found
-------------

The new TAP-reset case in ``+test=mbist_tap`` pulls ``trst_n`` about ten cycles into the
16-cycle drain of a TAP-started run. The run ended without ``done`` as it should, but the audit
that followed found the rows of the earlier traffic still in place, where the interface asks
for the same clearing as after any abort::

  BENCH FAIL frame of conn 200 (request at sample 58059) matches no row it may show;
  expected 0 bytes (L 0, 0 ranges ...) seen 02415752590000 ...

The slices clear their rows when ``mbist_run`` falls, and an abort in the drain went to the
clearing without ever raising it. Commit 1e38f9c changes ``ack_mbist_ctrl`` only: the abort is
kept until the drain ends and then raises ``mbist_run`` for one cycle, so the slice pipelines are
empty when it rises and the usual clearing follows. The slices are unchanged.

Frame rate after a stall
------------------------

The frames run holds ``frm_ready`` low for 200 cycles under a request flood and then measures
the drain. The old check took the mean frame interval after the stall and failed above 3.0, and
skipped itself with fewer than nine frames. We tried it on two slowed copies of the staging
buffer:

=============================================  ==========  ==================  ==================
staging buffer                                 mean        old check           new check
=============================================  ==========  ==================  ==================
as built                                       2.000       pass                pass
reads only with nothing fetched                2.995       pass (drain limit   pass (drain limit
(three cycles a frame)                                     fails)              fails)
also every other cycle (``tests/cases/``       3.987       fail                fail, at frame 3
``frames_slow_staging.patch``)
=============================================  ==========  ==================  ==================

Three cycles a frame is the required rate, so the middle copy meets the requirement and only the
drain limit, which follows from the plan's two cycles a frame, stops it. The mean passed it by
0.005 and would let one late frame hide among fast ones. The check now holds every frame after
the stall to three cycles after the one before, as each arrives. It also requires the stall to
leave more than 32 frames owed (68 at 74ac380), so that the staging buffer is really half full,
and requires every owed frame to come out. The slowed copy is listed as a sign-off fault
(``frames_slow_staging``). At d91d028 ``signoff run --only faults`` saw the frames run catch it
with the new check::

  BENCH FAIL frame 3 after the stall came 4 cycles after the one before (cycle 23614)

Open
----

- The interface used to say that a transfer started while ``hresetn`` is low is held and
  answered once the reset has ended. The slave holds a transfer for four ``hclk`` edges after it
  takes the address phase, so a transfer taken at one of the last two edges before ``hresetn``
  rises, or in the synchronizer's release, is answered as usual, and one taken three or more
  edges before the rise is answered OKAY with zero data after four wait states and has no
  effect. A hold through a reset of any length would need a state bit that a power-up value
  cannot be told from, which the reset check from X does not allow, and AHB-Lite keeps
  ``htrans`` at IDLE while the reset is low. The interface now states both windows (commit
  3eeccbf), and the resets run checks both (commit f17f3ce, held edges 0 to 3 against 4 and 12).
- The changed top bench was not run on the synthesized or final netlists (the gatesim check).
  The synthesized top netlist in the build folder predates the fix in 1e38f9c, so the
  ``mbist_tap`` run would fail on it until the layout is rebuilt.
