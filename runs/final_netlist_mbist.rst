MBIST on the final netlists
===========================

The top's routed netlist ran with the four slices as their routed netlists, the kit's cell
models and the project's macro models, in four states from X with cell timing off. March C-
was started once from the TAP and once from AHB-Lite, clean and with one stuck cell, and every
run passed.

Netlists and command
--------------------

The netlists are those of the clean build of commit a479230 (``make signoff THREADS=6`` in a
fresh clone, ``runs/signoff_clean_build.rst``), whose last step ran ``make sim-final``. Both levels
were signed off in the same build.

=================================  ==============================  =================
file                               content                         sha256, first 12
=================================  ==============================  =================
``beccles_ack/8_final.v``          routed top, 16 scan ports       cbc8cde516ce
``ack_slice/views/ack_slice.v``    routed slice, published view    fab1c1b320f2
=================================  ==============================  =================

The bench is
``tb/final/final_mbist_tb.sv`` with ``tb/final/final_traffic.sv``, and
``scripts/final_mbist.py`` runs the eight cases and writes ``build/checks/final_sim/mbist.txt``.
The eight runs took about 65 s together. An earlier run on the netlists of commit a9d3d13, with
28 scan ports, gave the same results.

What each run does
------------------

- Resets every domain, waits for ``core_ready`` and reads ID and IDCODE.
- Checks that the engine behaves as after a reset (below), then arms connection 301 and gives it
  two ranges, so that the run has a row and a timer entry to clear.
- Sets the stuck cell through ``macro_fault_pkg``, a read-data override in the macro model, and
  starts the run from the TAP (MBIST_START) or from AHB-Lite (MBIST_CTRL).
- Polls the starting interface for ``done``, then STATUS until ``busy`` falls.
- Reads MBIST_STATUS, and the result of all 66 macros through AHB-Lite and again through the
  TAP, whose capture also holds the any-fail bit.
- Repeats the engine check with the stale connection 301.

The engine check requests an untouched connection and must get the empty frame. Two
ack-eliciting arrivals to one connection must raise an IMMEDIATE notice and a frame with two
ranges. A single arrival must arm the timer with the default max_ack_delay, so no notice comes in
a whole sweep pass (2,112 cycles), and one must come once ``now_us`` is 25,001 us later. After
the run the stale connection must give no notice past its deadline and an empty frame.

The expected first failing address is computed in the bench by walking the elements of March C-
in order (M0 up(w0), M1 up(r0,w1), M2 up(r1,w0), M3 down(r0,w1), M4 down(r1,w0), M5 up(r0)) and
taking the first read that disagrees with the stuck value.

Results
-------

=======  =====  =====================  ===============  ==========  ========  ======
run      start  stuck cell             macro index      expected    read      cycles
=======  =====  =====================  ===============  ==========  ========  ======
clean    TAP    none                   none             all pass    all pass  20,500
clean    AHB    none                   none             all pass    all pass  20,500
slice    TAP    word 90 bit 17 at 1    39 (slice 2,     90 in M1    90        20,500
                                       ``u_rf_b1_c3``)
slice    AHB    word 90 bit 17 at 1    39               90 in M1    90        20,500
timer    TAP    word 1233 bit 20 at 0  64               1233 in M2  1233      20,500
timer    AHB    word 1233 bit 20 at 0  64               1233 in M2  1233      20,500
staging  TAP    word 41 bit 200 at 1   65               41 in M1    41        20,500
staging  AHB    word 41 bit 200 at 1   65               41 in M1    41        20,500
=======  =====  =====================  ===============  ==========  ========  ======

The cycle count is MBIST_STATUS ``[31:16]``, from the start through the drain to the end of the
march, against the limit of 25,000. The readies were low for 22,551 cycles in the TAP runs and
22,546 in the AHB-Lite runs, counted from the start command, which is the run with its clearing.
In every run the engine checks before and after passed::

  MBIST fault timer: macro 64 word 1233 bit 20 stuck at 0, first failing address 1233 in element 2
  MBIST start tap fault timer: MBIST_STATUS counts 20500 cycles, done seen 20884 cycles after the start, readies low 22551 cycles
  TRAFFIC after the run: as after a reset, 0 errors
  MBIST 132 results compared, 14 traffic checks, 0 errors
  MBIST PASS start tap fault timer

The bench fails when the result disagrees with it. ``make sim-final-mbist-case`` runs the slice
and timer cases while telling the bench to expect a clean result, and both runs fail on the
faulty macro's result through both interfaces and on the any-fail bit of every TAP capture::

  tap_slice_expect_clean: MBIST FAIL AHB-Lite MBIST_RESULT of macro 39 is 0x005a0001, expected 0x00000000
  tap_slice_expect_clean: MBIST FAIL TAP MBIST_RESULT of macro 39 is 0x05ae, expected 0x0002
  ahb_timer_expect_clean: MBIST FAIL TAP MBIST_RESULT of macro 64 is 0x4d1e, expected 0x0002

The bench ties the scan ports off by fill, so it runs on either port count. Two of its cases
(clean from the TAP, staging from AHB-Lite) also passed on the 16-port top built from commit
86542ac of the scan branch (top netlist 9d7981a1b711), with all 132 results matching.

Not run or not checked
----------------------

- One stuck cell a run. With a single cell the march order gives the cell's own address, in M1
  for a cell stuck at 1 and in M2 for one stuck at 0. The macro models offer no coupling faults
  and no second cell, so no case makes the order pick between two addresses of one macro.
- The march leaves every timer word at zero before the clearing, so the stale connection's
  missing notice shows that its entry is idle, not that the clearing rather than the march made
  it so. The rows are told apart: a row left by the march would have max_ack_delay 0 and give a
  notice within a sweep pass.
- Aborts by a TAP reset, starts while busy, the selection written from both sides and runs under
  traffic are covered by the RTL bench (``mbist_tap``, ``mbist_ahb``), not on the final netlists.
- Cell timing is off, so the runs show function only, and the march at 850 MHz rests on static
  timing.
- The fault case needs the final netlists, so CI does not run it.
