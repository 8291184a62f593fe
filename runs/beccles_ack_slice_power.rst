Top: the slices' power at the specification's basis
====================================================

Sign-off charged each slice at the top with the power of the slice's own whole run, 96.76 mW, in
which every register file counts its Liberty power (4.70 mW) as well as the stated 1.0 mW. The
specification's basis is 1.0 mW a register file. ``power.macro_mw`` takes a hardened block's
power in place of its own run's, and it is added to whatever the block's Liberty states, so we
first checked that the slice's views state none, then set ``macro_mw.ack_slice`` in
``signoff/beccles_ack.toml`` to the slice's power at the specification's basis.

The slice's Liberty views
-------------------------

``ack_slice_ss.lib``, ``ack_slice_tt.lib`` and ``ack_slice_ff.lib`` of the set published at 23:10
(flow commit 04a75ca) name power only in the unit line (``leakage_power_unit : 1pW;``). None has
``cell_leakage_power``, ``leakage_power`` or ``internal_power``. In the top's power run below, the
four slices draw 0.0 W in ``power/instances.tsv``, so the configured figure is the whole of their
charge.

The figure
----------

``make slice-power-write`` (``scripts/slice_power.py``) reads the slice's whole sign-off run
(``build/signoff/ack_slice``, SIGNOFF PASS, layout 7d648733129a) and the decision of
``make power-final``:

::

  sign-off run build/signoff/ack_slice (PASS, layout 7d648733129a): 96.762 mW, of which cells 5.489 mW
  16 x fakeregfile_128x64 at the stated 1.0 mW: 16.000 mW
  power-split: the top's workload run is the larger, and the slice's run '+test=loop' covers it
  slice power at the specification's basis: 21.489 mW
  wrote macro_mw.ack_slice = 21.49 into signoff/beccles_ack.toml

The cells' power is the run's ``power_mw`` less ``macro_power_mw``, and the script requires it to
agree with the sum of the non-macro rows of ``power/instances.tsv`` within 0.5%. Power-split, on
the same final layouts, found the workload the larger of the three top runs (26.70 mW of logic
against 10.16 mW and 10.14 mW for the two MBIST runs), and the slice's own loop run at 6.52 mW
above the busiest slice of that workload (4.48 mW), so the slice's sign-off run is the worse case.
The figure is rounded up to 0.01 mW. ``make slice-power``, among the top's final checks, fails
where the committed figure is below the current run's, where the report or the decision is
missing, where a line of the instance table cannot be read, and where a Liberty view states power.
Its fault cases run in CI (``make slice-power-case``).

The slice's own run keeps the command's basis, 91.3 mW of register files in 96.8 mW, and its
drop passed at that load (0.40% against 0.6%).

The top's two memories stay at their Liberty power plus the stated 4.5 mW and 3.5 mW. That is
4.84 mW (2.42 mW each) above the specification's basis, so the top still carries a little more
than the specification asks.

Drop at the new charge
----------------------

``signoff run signoff/beccles_ack.toml --only ir --out build/signoff-ir/beccles_ack`` on the top
built at 23:17 from the flow of the clean build of efda49d (37,811 cells, as in that build), with
the bumps of the committed configuration:

::

  PASS  ir           2 of 2 items passed, 519 s
        pass drop/VDD: 1.2253 % (at most 1.8), 8.58 mV at u_slice3 (317.715, 296.817)
        pass drop/VSS: 1.1244 % (at most 1.8), 7.87 mV at u_slice2 (225.123, 296.433)
        note: nothing fails under the pending row beccles_ack:ir in signoff 1.6d: remove the row if its fault is mended

Its power run gives 105 mW (``Total power : 1.05e-01 W``): the top's cells 6.57 mW, the memories
4.84 mW from Liberty and 8.0 mW stated, and four slices at 21.49 mW. ``make ir-top`` on the same
run:

::

  net   group       nodes  drop_mv drop_pct  worst node
  VDD   cells      726325     5.97    0.852  clkbuf_2_0_0_hclk (78.678, 18.630) pass
  VDD   memories        2     5.82    0.832  u_staging.u_mem.u_ram_stage (71.327, 245.424) pass
  VDD   blocks          4     8.58    1.225  u_slice3 (317.715, 296.817) not judged
  VSS   cells      726325     5.09    0.728  u_staging.next_data[207]$_DFFE_PP_ (50.733, 268.380) pass
  VSS   memories        2     5.54    0.791  u_staging.u_mem.u_ram_stage (71.327, 245.040) pass
  VSS   blocks          4     7.87    1.124  u_slice2 (225.123, 296.433) not judged
  IR SHARE PASS

=====================================  =======================  =======================
figure                                 before (clean build)     after
=====================================  =======================  =======================
charge of each slice                   96.76 mW                 21.49 mW
top's load                             406.5 mW                 105.4 mW
worst node, VDD (sign-off)             5.51%                    1.23%
worst node, VSS (sign-off)             5.05%                    1.12%
top's own cells, VDD / VSS             2.90% / 2.25%            0.85% / 0.73%
memories, VDD / VSS                    1.08% / 1.02%            0.83% / 0.79%
=====================================  =======================  =======================

The figures before are from the whole sign-off runs of the clean builds of efda49d and, for the
memories, 66a81be, which gave the same layout (``runs/signoff_clean_build.rst``).

The worst node is still a slice's centre, where sign-off draws the slice's whole current. At the
new charge that node is within the top's 1.8%, so the one-node model no longer decides the
result. The flat analysis (``make ir-flat``, ``runs/beccles_ack_ir.rst``) is unchanged by this
setting, since it already charges every macro its stated power.

The sign-off record of the top's power (``runs/signoff.csv``), which a whole run must match
within 2%, was renewed from 406.459 mW to 105.37 mW by
``signoff run signoff/beccles_ack.toml --only power --record`` on the same layout:

::

  PASS  power        5 of 5 items passed, 234 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: power_mw=105.37

A whole sign-off run of the same top layout in the main build (00:02), charging each slice
21.49 mW but with a denser bump array that is not in this change, passed 30 checks, among them
``ir`` (1.13% on VDD at ``u_slice0``, 1.15% on VSS at ``u_slice2``) and ``levels``, and failed
``record`` alone, on the figure that is renewed here:

::

  FAIL  record       18 of 19 items passed, 0 s
        fail power_mw: 105.37, recorded as 406.46 (within 8.13)

Pending rows
------------

``beccles_ack:ir`` and ``own-ir-top`` were taken out, since neither the sign-off check nor the
own check fails at the new charge. ``own-power-basis`` keeps what is still heavier than the
specification: the slice's own run and the top's two memories.

Not run
-------

- The top has had no whole sign-off run with both this setting and the committed bumps. The drop
  with the committed bumps is from a run of the ``ir`` check alone, in the working build, on the
  same layout. The whole run above had another bump array.
