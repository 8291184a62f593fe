Slice: first synthesis and placement
====================================

We took ``ack_slice`` from the RTL of commit 9a18285 through synthesis, floorplan, scan swap,
stitching and placement with timing repair, all at the slow corner with 5% derates and the
locked uncertainty. Clocks are ideal at this stage.

Cell count
----------

The first synthesis gives 10,935 cells, of which 2,313 are registers, against the 24,000 that
the plan estimated. The standard cells take 1,602 um2 beside 4,494 um2 of register files. The
merge loop and the SEC-DED trees came out far smaller than the estimate, so the slice is less
than half its planned size with ``RANGES`` = 5.

Outline
-------

The outline follows from the synthesized area. Placement, scan flops, taps, tie buffers and
repair grew the cell area by 25%, which the flow now allows for, so the core is 80.19 x 150.12 um
(die 82.35 x 152.28 um) and placement ends at 53.8% utilization. The plan's 96 x 150 um rested on
the 24,000-cell estimate.

The register files stand in four columns of four banks. Columns 0 and 2 are mirrored, so each
pair faces a channel of pipeline logic, and columns 1 and 2 stand back to back in the middle.
Every pin edge faces cells, and a band of 6 um beside it is held to half density for pin access
and the hold buffers still to come.

Scan_out in the functional mode
-------------------------------

The first placement, on the slice RTL as it stood in the working tree shortly before that
commit, missed by 13.9 ps on every chain's path from its end latch to ``scan_out``:

::

  588.00  588.00   clock clk (fall edge)
   69.28  657.28 v scan_lockup_3_end/Q (DLLx1_ASAP7_75t_R)
   25.34  682.62 v rebuffer289/Y (BUFx6f_ASAP7_75t_SL)
  -470.40  670.60   output external delay
           -12.87   slack (VIOLATED)

The latch opens at the falling edge, and ``scan_out`` keeps 40% of the period outside in every
mode, so only 82 ps remain for the latch and its buffer. We place the SLVT ``DLLx1`` at chain
ends, which gains 30 ps. The same path at the top, with the strip's wire behind it, cannot meet
40% of the functional period, and needs a decision there.

We also stopped timing ``test_mode`` as a free input during placement. Its bypass paths into
the register files were the worst paths, although ``test_mode`` is held by case analysis in
every mode. Only ``scan_en`` stays free in the flow, for its buffer tree and the shift paths.

Results
-------

==========================  ==============  ==============
figure                      first run       this run
==========================  ==============  ==============
WNS at placement (ps)       -13.9           0
TNS at placement (ps)       -84.4           0
worst path                  scan_out[3]     scan_out[2], +16.0
worst register path (ps)    ..              +63.2
placed cells                13,409          13,202
SLVT share                  14.4%           9.1%
utilization                 55.3%           53.8%
==========================  ==============  ==============

The worst register paths after the change:

=========  ======  ==========================================================
slack ps   levels  path
=========  ======  ==========================================================
63.2       18      ``u_mem.rd_bank[0]`` to ``s2_syndrome[8]`` (bank select, syndrome)
63.3       28      ``s2_pn[0]`` to ``s3_ahead_far`` (S3 difference)
68.3       26      ``s2_syndrome[7]`` to ``s3_copy_far`` (correction, S3 difference)
=========  ======  ==========================================================

Six chains hold 385 or 386 flops each, each ending on a lockup latch. The placed netlist is
equivalent to the RTL with ``scan_en`` held low. A first check against a netlist synthesized
before the RTL last changed failed at ``mbist_fail``, as it should.

Not checked
-----------

Hold and clock skew wait for the clock tree. The early sign-off run passes its constraint and
tap checks but fails ``sdc``, because the slice's configuration gives no ``[[timing.port]]``
budgets and no modes beyond ``func`` yet.
