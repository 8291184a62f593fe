Release 2.0: equivalence with release 1.1
=========================================

Release 2.0 changes the RTL in test logic, and mends the register path and the TAP's selection
handshake in four control-block files (The register-path and TAP reset mends, below). The clock
gates take ``scan_en`` as their test enable, and the memory collars gate their MBIST enables with
``test_mode``, bypass read data with write data in scan and add observe flops that only the scan
chains read. With ``test_mode`` and ``scan_en``
low, the 2.0 RTL outside those four files must therefore behave exactly as the 1.1 RTL, which is
the RTL of aa6816f with ``eco/01-rtl.patch`` applied. We proved this with the equivalence checker on the RTL
of 452886b (``make equivalence-release THREADS=4``, exit 0 in 39 s).

Method
------

The slice is proved whole, since ``test_mode`` and ``scan_en`` are its own inputs. At the top,
``test_mode`` is a TAP register and cannot be held as an input, so the three top modules that
changed are proved one by one with their real parameters. They contain ``ack_fifo``,
``ack_sweep``, ``mem_timer`` and ``mem_stage``.

================  ============================  ======================
unit              wrapper module                inputs held at 0
================  ============================  ======================
ack_slice         none                          test_mode, scan_en
ack_distributor   ``ack_distributor_ports``     test_mode, scan_en
ack_timer         ``ack_timer_ports``           test_mode, scan_en
ack_staging       none                          test_mode
================  ============================  ======================

The distributor has ``test_mode`` in 1.1 and ``scan_en`` in 2.0, and the 2.0 timer has both.
Each of these modules is wrapped in each release by a module with both test inputs
(``equiv/release_1_1/`` and ``equiv/release_2_0/``), so that the checker can pair the ports. The
test input that a release does not use is left open. ``ack_staging`` has ``test_mode`` alone in
both releases and needs no wrapper.

The target writes a word-level reference of each release's RTL. The checker reads word-level
cells in the golden design only, so synthesis also writes each release as generic gates, cut off
after bit-blasting, with every register that is read kept under its RTL name. Each unit then
takes three proofs:

- the 1.1 gate text against the 1.1 reference, every input free,
- the 2.0 gate text against the 2.0 reference, every input free,
- the 2.0 gate text against the 1.1 gate text, with the test inputs held low and every register
  paired by name.

The first two tie each text to its own RTL. Both hold registers free, as the project's netlist
check does, because the references of the distributor and timer contain an x. ``ack_fifo`` keeps
``DEPTH`` - 1 entries in storage, so at every depth in use its read pointer can pass the end
(three entries behind a 2-bit pointer at ``DEPTH`` = 4). The slice's reference reports an x from
an index as well. Any value may stand for such an x, and the checker allows that under free
registers only. The release proof between the
two gate texts has no x, because both texts give those reads the same fixed value. It is
therefore run with every register paired by name, and no register was renamed or paired by
behaviour.

Results
-------

All twelve proofs ended with exit 0. Times are the checker's wall time for each proof.

================  ============  ============  ===========  ================
unit              1.1 text (s)  2.0 text (s)  release (s)  registers paired
================  ============  ============  ===========  ================
ack_slice         2.3           2.7           1.5          2,332
ack_distributor   4.0           4.2           1.1          2,252
ack_timer         3.0           4.7           0.8          2,446
ack_staging       1.0           0.9           0.8          538
================  ============  ============  ===========  ================

The target printed these lines for the release proofs::

  ack_slice release: equivalent (exit 0) in 1.5 s; registers paired 2332, unpaired golden 0, candidate 2 (u_mem.observe_read u_mem.observe_write)
  ack_distributor_ports release: equivalent (exit 0) in 1.1 s; registers paired 2252, unpaired golden 0, candidate 0 (none)
  ack_timer_ports release: equivalent (exit 0) in 0.8 s; registers paired 2446, unpaired golden 0, candidate 1 (u_timer.u_mem_timer.observe_port)
  ack_staging release: equivalent (exit 0) in 0.8 s; registers paired 538, unpaired golden 0, candidate 1 (u_mem.observe_port)

The checker's own verdict lines are kept in ``tools/logs/equivalence_release.txt``.

Observe flops
-------------

The observe flops are read by nothing in the RTL, because the chains are stitched after
placement. Under pairing the checker leaves a register that no compare point depends on unpaired
and outside the claim. Its report counts such registers, but the verdict line does not name them.
The target therefore reads the unread registers of the 2.0 gate text by name. It fails unless their
number equals the checker's count of unpaired 2.0 registers and each one is named for its unit.
Free registers would not help, because the checker then names no unread register at all.

================  ========================================================
unit              unpaired registers of 2.0
================  ========================================================
ack_slice         ``u_mem.observe_read``, ``u_mem.observe_write``
ack_distributor   none
ack_timer         ``u_timer.u_mem_timer.observe_port``
ack_staging       ``u_mem.observe_port``
================  ========================================================

The gate texts leave out registers that nothing reads in either release. In the slice these are
nine bits of ``s2_code`` (bits 0, 1, 2, 4, 8, 16, 32, 64 and 128), so the texts hold 2,332 and
2,334 registers against 2,341 and 2,343 in the references.

The top
-------

The target also compares the two RTL trees. Ten files changed besides the top, and each holds a
module of a proved unit (``cg_wrap``, ``mem_stage``, ``mem_timer``, ``slice_mem``, ``ack_slice``,
``slice_ctrl``, ``ack_distributor``, ``ack_fifo``, ``ack_sweep`` and ``ack_timer``). Every other
file is the same in both releases. In ``rtl/top/beccles_ack.sv`` only two test pin connections
differ::

  @@ -277 +277 @@                       (u_distributor)
  -    .test_mode     (test_mode),
  +    .scan_en       (scan_en),
  @@ -318,0 +319 @@                     (u_timer)
  +    .scan_en         (scan_en),

A change in that file other than a connection of ``test_mode`` or ``scan_en`` fails the target.

The register-path and TAP reset mends
-------------------------------------

The mends change the function of four control-block files on purpose: ``ack_reg_xing.sv`` keeps
a cut request raised until it is acknowledged, ``ack_core_regs.sv`` and ``ack_ctrl.sv`` carry
STATUS's MBIST bits as one word (``runs/register_path_mend.rst``), and ``ack_tap.sv`` resets its
MBIST selection handshake from the core reset rather than the TAP reset
(``runs/tap_reset_mend.rst``). The target lists these four files as functional fixes, which are
tested by the benches and not proved, and every other change must still lie in a proved unit. A
listed file that did not change is also a fault. In the release run of f8f6603 the target
printed::

  changed top/ack_core_regs.sv: a functional fix, not proved
  changed top/ack_ctrl.sv: a functional fix, not proved
  changed top/ack_reg_xing.sv: a functional fix, not proved
  changed top/ack_tap.sv: a functional fix, not proved
  15 files changed, 0 faults

On the register-path mend alone, without the list, the same trees gave one fault for each listed
file (``changed outside the proved units``), and with ``top/ack_encoder.sv`` added to it, one
(``is listed as a fix but did not change``).

A faulty 2.0 copy
-----------------

To see the check fail, we ran the target once on a copy of the 2.0 RTL outside the repository
(``RELEASE_NEW_ROOT=/tmp/beccles-ack-bad``), in which the staging bypass of ``mem_stage.sv``
ignores ``test_mode``::

  -  assign rd_through = test_mode && ram_ce_pre && ram_we_pre;
  +  assign rd_through = ram_ce_pre && ram_we_pre;

===============================  ===================================================
proofs                           result
===============================  ===================================================
slice, distributor and timer     all nine equivalent, exit 0
staging, 1.1 text                equivalent, exit 0
staging, 2.0 text                equivalent, exit 0 (the text matches its faulty RTL)
staging, release                 different, exit 1, in 0.9 s
===============================  ===================================================

The checker reported 495 differing points, among them ``head_data[0]`` of the staging head
register in the first frame, and named ``u_mem.observe_port`` as the register without a partner.
Make ended ``equivalence-release-ack_staging`` with ``Error 1``, and with ``-k`` it went on
with the other units and left ``equivalence-release`` unmade (exit 2).

What was not proved
-------------------

- The top as a whole. Its ``test_mode`` comes from a TAP register, and the checker holds only
  inputs at constants. The top is covered instead by the three module proofs, the unchanged
  files and the diff of ``beccles_ack.sv`` above. That composition is argued here, not checked by
  the tool.
- The units hold ``test_mode`` low as an input. At the top this matches operation only while the
  TAP keeps its ``test_mode`` register low.
- Behaviour with either test input high, which changed by design.
- The unread observe flops, which lie outside the claim as described above.
- Reads past the end of ``ack_fifo`` storage. The references let them take any value, and the
  release proof compares the two texts only where both take the same fixed value.
- The ties between each gate text and its reference run with free registers. Each power-up of the
  text acts as one of the reference, but registers are not matched one to one there.
- Glitches and clock crossings. The checker's guard against them is best effort, and each unit
  has the one clock ``clk``.
