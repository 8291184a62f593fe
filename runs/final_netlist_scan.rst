Scan on the final netlists
==========================

The top's routed netlist ran with the four slices as their routed netlists, the kit's cell
models and the project's macro models, in four states from X with cell timing off. The TAP put
the block in SCAN_MODE, every chain shifted end to end, 200 stuck-at patterns were loaded,
captured and unloaded without a miss against the synthesized netlists, and traffic ran as usual
once the TAP had left scan mode.

Netlists and command
--------------------

The netlists are those of the MBIST record (``runs/final_netlist_mbist.rst``), from the clean
build of commit a479230. The run was made there by ``make sim-final-scan``, with the defaults ``SCAN_PATTERNS=200`` and ``SCAN_SEED=1``. The target runs ``make chains-top``
first and reads the chain definition it writes.

=======================================  ======================================  =================
file                                     content                                 sha256, first 12
=======================================  ======================================  =================
``beccles_ack/8_final.v``                routed top, 16 scan ports               cbc8cde516ce
``ack_slice/views/ack_slice.v``          routed slice, published view            fab1c1b320f2
``beccles_ack/1_synth.v``                synthesized top, the reference          30a23f8856a7
``ack_slice/1_synth.v``                  synthesized slice, the reference        97bda8735b6f
``checks/views/beccles_ack.chains``      chain definition from ``chains-top``    d42fe7132257
=======================================  ======================================  =================

The bench is ``tb/final/final_scan_tb.sv``, and ``scripts/final_scan.py`` reads the
definition, writes the patterns, runs the reference and then the design, and writes
``build/checks/final_sim/scan.txt``. The whole target took 258 s.

Chains
------

Everything the bench knows of the chains comes from the definition: the port bit of each chain,
its length, the inversion of every flop against ``scan_in`` and of ``scan_out``, and the lockup
latches. Nothing depends on the number of ports.

===================  ======  =================  ==============================================
ports                chains  flops per chain    lockup latches
===================  ======  =================  ==============================================
``scan_in[5:0]``     6       387 or 388         slice 0's end latch on each
``scan_in[11:6]``    6       1,161 to 1,164     the end latch of each of slices 1, 2 and 3
``scan_in[15:12]``   4       1,728 or 1,729     one, at the change from ``clk`` to ``hclk``
===================  ======  =================  ==============================================

That is 16,205 flops and 25 lockup latches.

Sequence
--------

1. Both netlists are reset on the tester clock for 80 cycles, so that the flops outside the
   chains (TAP, reset synchronizers) start alike, and the TAP loads SCAN_MODE and stops ``tck``
   in Run-Test/Idle.
2. Shift at 10 ns with ``clk`` and ``hclk`` from one tester clock: a flush of 0011 for 1,745
   cycles, a random stream for 3,458 cycles (twice the longest chain), and a second random
   stream with ``hclk`` 1 ns behind ``clk``. A missing or misplaced lockup latch at the
   ``clk`` to ``hclk`` change fails the lagged stream. Each chain is compared at ``scan_out``
   from its own length on.
3. Each pattern loads every chain flop while the last response is unloaded. The state of every
   flop is compared with its load value by name. Then the data inputs are applied, each reset is
   asserted in one pattern in eight, every macro's read output is set to a random word, the 324
   output bits (all but ``scan_out``) are compared, and one capture edge of ``clk`` and ``hclk``
   together runs with ``scan_en`` low at the 100 MHz period. The unload compares every chain
   flop at ``scan_out``.
4. The TAP loads IDCODE, both resets are applied, and the clocks run at 1.176 ns and 2 ns.
   STATUS must show ``core_ready``, a register write and two reads must answer, and the engine
   check of the MBIST record (empty row, IMMEDIATE notice, frame with two ranges, default
   deadline) must pass.

The expected responses come from the synthesized netlists in a run of their own, with the same
load values, inputs and macro read data from files. There every DFFHQN is replaced by a plain
flop of the same function whose state the bench sets directly, and all other cells are the
kit's. Both runs share the pattern files but nothing of the routed netlists. The reference ran
on its own because its settable flops slowed the routed netlist's shift about tenfold when both
were in one run.

Results
-------

=======================================  ==========  ==========
check                                    compared    misses
=======================================  ==========  ==========
flush at ``scan_out``                    11,715      0
random stream at ``scan_out``            39,123      0
random stream, ``hclk`` 1 ns late        39,123      0
reference load (synthesized netlists)    3,241,000   0
loaded flops (routed netlists)           3,241,000   0
outputs before capture                   64,800      0
response bits at ``scan_out``            3,241,000   0
=======================================  ==========  ==========

The register accesses and the engine check after scan mode passed as well::

  SCAN CAPTURE 200 patterns: 3241000 response bits, 3241000 loaded bits, 64800 output bits compared, 0 mismatches
  TRAFFIC after scan mode: as after a reset, 0 errors
  SCAN 16 chains, 16205 flops, 25 lockup latches, 89961 shift bits, 200 patterns, 3241000 response bits, 0 errors
  SCAN PASS

On the 28-port netlists of a9d3d13 the capture checks found one fault, in the bench. The
first 200-pattern run missed 64 bits,
all in ``u_ctrl.u_reg_xing.req_hold`` in patterns 64 and 128, unknown in both netlists. The
bench had left ``hwdata`` off the design's port list, so the port floated and only the patterns
that load the held write data showed it. The reference's unknown bits count as misses, which
is how it was seen. With the port connected every bit matched.

Fault cases
-----------

``make sim-final-scan-case`` runs two patterns with a bad input, and both must fail. The figures
below are from the 28-port netlists of a9d3d13; the case was not run again on the clean build:

- One expected bit flipped (flop 5,000, in chain 12) gives exactly one miss::

    SCAN MISMATCH response pattern 0 chain 12 position 354 u_slice2/u_ctrl.snap_q[187]$_SDFF_PP0_: 1, expected 0
    SCAN CAPTURE 2 patterns: 32410 response bits, 32410 loaded bits, 648 output bits compared, 1 mismatches

- A flop left out of chain 3 at position 100 fails the shift at ``scan_out[3]`` (680, 1,559 and
  1,529 misses), the load and the capture (617 misses), 4,385 in all.

``make sim-final-chains-case`` needs no build and runs in CI: a definition whose chain lists
fewer flops than its length stops the run before anything is simulated.

Once, outside the targets, the lockup latch ``scan_lockup_3_0`` at the ``clk`` to ``hclk``
change was replaced by a buffer in a scratch copy of the routed top. The flush and the random
stream in phase still passed, and the stream with ``hclk`` 1 ns late failed on that chain with
855 misses, so the lagged stream does test the latch.

Other port counts
-----------------

Before the clean build, the same script passed on the 16-port top built from commit 86542ac of the scan branch, with 20
patterns. Its definition has six slice 0 chains of 387 or 388 flops, six chains of 1,161 or
1,164 flops running through slices 1, 2 and 3 with a lockup latch at each slice end, and the
top's four, on ``scan_in[15:0]``::

  SCAN CAPTURE 20 patterns: 324100 response bits, 324100 loaded bits, 6480 output bits compared, 0 mismatches
  PASS scan of the final netlists: 16 chains, 20 capture patterns, seed 1, 53 s

Not run or not checked
----------------------

- The patterns are random, not generated for faults, and their stuck-at coverage is not
  measured. The check shows that the routed netlists capture what the synthesized ones do.
- Cell timing is off. The shift exercised one skew, ``hclk`` 1 ns late, and the slice-end
  latches only as transparent stages. Capture timing rests on static timing in ``capture``.
- No transition (launch-on-capture) patterns were run.
- Macro contents are not compared, only their read outputs are set. Writes by a sequencer that a
  pattern leaves in its march are not checked.
- The flops outside the chains (the TAP and the reset synchronizers) are not loaded.
- A fault made in synthesis and kept through layout would not show, since the reference is the
  synthesized netlist. The equivalence check covers synthesis against the RTL.
- The fault cases other than the short definition need the final netlists, so CI does not run
  them.
