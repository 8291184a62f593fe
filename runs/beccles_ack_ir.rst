Top: supply drop
================

The top's supply grid has M1 and M2 rails, M7 straps every 10.8 um for each net down to the rails
and to the slices' M6 supply pins, and M8 and M9 from the bumps, which stand on a 50 um grid with
VDD and VSS alternating. The deck allows at most 2 um on M8 and M9. The top's limit is 1.8% of
the 0.7 V supply. Run e (commit f0b8f4b) passed every check of its whole sign-off run but the drop:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.5146 % (at most 1.8), 38.6 mV at u_slice3 (317.715, 296.817)
        fail drop/VSS: 5.0479 % (at most 1.8), 35.3 mV at u_slice2 (225.123, 296.433)

Two effects of how sign-off models the load are mixed into that figure. We looked at each
before changing the grid.

How sign-off charges the slices
-------------------------------

Each slice is charged the power of its own sign-off run, 96.76 mW, of which 91.3 mW is its sixteen
register files. Each fakeregfile_128x64 gets its Liberty power (4.70 mW) plus the 1.0 mW that the
slice's configuration states, because ``power.macro_mw`` is added to each instance, as the
command's help says. The top's load is 406 mW, of which the slices draw 387 mW. The plan sized the
1.8% on about 98 mW, with every macro at its stated power alone, and 1.25 times that is about
123 mW.

The command does what it documents, and the result errs on the safe side (3.3 times the load of
the specification's basis). We first judged the top's own check below at the command's load
alone. Once the flat analysis (below) showed that the drop at that load stays over the limit
however the slices' current is drawn, and within it at the specification's basis, we listed the
rule under ``beccles_ack:ir`` as a point where the command cannot apply the specification: with
the kit's register file view it cannot charge a macro its stated power alone. The difference is
also listed as ``own-power-basis``.

Where sign-off draws a slice's current
--------------------------------------

The drop analysis draws each slice's whole current from a single node at the slice's centre.
``ir/VDD.voltage.csv`` has one row for each slice (``u_slice2`` at 225.123, 296.817 um), and
``ir/VDD.current.csv`` shows all of ``u_slice2``'s 138.2 mA (96.76 mW at 0.7 V) entering that node
from the 28 VDD lines of its M6 pins at the column x = 225.123 um. The largest piece carries
7.36 mA over the last 0.64 um of a 0.288 um M6 line:

::

  M6,224.4800,229.3170,M6,225.1230,229.3170,7.357e-03
  M6,224.4800,288.7170,M6,225.1230,288.7170,5.884e-03
  M6,224.4800,277.9170,M6,225.1230,277.9170,5.255e-03

The real slice draws that current through its own grid along the whole length of those lines,
and its own run judges that share (0.40% against its 0.6%). The worst node of the top's run is
therefore a point that does not exist in the layout, and its figure holds a drop along the
slice's own M6 that the levels' split of the limit already gives to the slice. The M7 straps that
cross a slice near its centre column carry most of its current, which also pulls down the top's
cells on the same straps.

We count this as a fault of the sign-off command, listed with ``tool:`` under
``beccles_ack:ir``. ``make ir-top`` stands in for it. It reads the node voltages of the same
sign-off run and judges the top's own cells and memories alone against 1.8%, with the slices'
nodes printed apart. ``make ir-case`` shows it pass good nodes beside a slice node far over the
limit, and fail on a cell over the limit and on a line cut short (``tests/cases/ir_share``).

Grid change (run f)
-------------------

In run e each bump fed a single 2 um line of a mesh whose lines alternated nets every 5 um. Run d
had shown that metal next to the bump matters most (an 8 um M9 line on each bump line, beside the
same M8 mesh, gave 1.09% and 1.53% at the top's cells), but 8 um breaks the deck's width rule.
Run f keeps the M8 and M9 density of run e and gives each bump line a group of three 2 um lines of
its own net, 5 um apart, with two more lines of each net between the groups. Each net's lines are
laid by add_pdn_stripe calls of their own. The grid generator dropped a line that came closer
than 3 um to another of its net (tried at 1.0, 1.2 and 2.0 um), so denser groups would need
shapes and vias written by hand.

The top was rebuilt from the floorplan with ``make gds-top THREADS=6`` (the grid of commit 94da734,
whose comment over the grid was reworded after the build) and judged with
``signoff run signoff/beccles_ack.toml --only ir,grid,drc,routing,lvs``. Synthesis of the top ran
again in that build, because make also rewrote the early slice abstract that it depends on, so
run f has 37,133 cells against run e's 36,556 and a different netlist.

::

  PASS  grid         7 of 7 items passed, 175 s
  PASS  routing      6 of 6 items passed, 454 s
  PASS  lvs          7 of 7 items passed, 675 s
  PASS  drc          3 of 3 items passed, 2099 s
        note: the deck ran on 282 of the die's 1406 windows; --seed draws others
  OPEN  ir           0 of 2 items passed, 909 s
        fail drop/VDD: 5.1226 % (at most 1.8), 35.9 mV at u_slice3 (317.715, 296.817)
        fail drop/VSS: 4.7553 % (at most 1.8), 33.3 mV at u_slice2 (225.123, 296.433)

``make ir-top IR_RUN=build/signoff-try/beccles_ack-ir`` on run f:

::

  net   group       nodes  drop_mv drop_pct  worst node
  VDD   cells      726852    18.54    2.649  FILLER_66_939 (51.840, 19.170) FAIL
  VDD   memories        2     6.18    0.883  u_staging.u_mem.u_ram_stage (71.327, 245.424) pass
  VDD   blocks          4    35.86    5.123  u_slice3 (317.715, 296.817) not judged
  VSS   cells      726852    10.05    1.436  FILLER_69_838 (46.386, 176.040) pass
  VSS   memories        2     6.01    0.859  u_staging.u_mem.u_ram_stage (71.327, 245.040) pass
  VSS   blocks          4    33.29    4.755  u_slice2 (225.123, 296.433) not judged

Results
-------

======================================  ============  ============
figure                                  run e         run f
======================================  ============  ============
flow commit                             f0b8f4b       94da734
load charged by sign-off                406 mW        406 mW
worst node, VDD (sign-off)              5.51%         5.12%
worst node, VSS (sign-off)              5.05%         4.75%
top's own cells, VDD                    2.70%         2.65%
top's own cells, VSS                    2.22%         1.44%
memories, VDD                           1.08%         0.88%
memories, VSS                           1.02%         0.86%
placed cells                            36,556        37,133
setup slack, SS (ps, flow)              +56.8         +14.7
hold slack, FF (ps, flow)               +16.0         +16.0
======================================  ============  ============

Every drop above is from the sign-off run's own node voltages, the cells and memories through
``make ir-top``. Run e's were read from its whole sign-off run.

What stays open
---------------

The top's own cells on VDD still fail (2.65%) in the strip under ``u_slice0``, at the bottom of
the L's lower leg. That leg has a single column of VDD bumps (x = 38.58 um), which runs over the
slice's centre column, against two of VSS, so VSS passes there (0.9%). The largest currents near
the strip are in the M7 straps and M6 lines that lead to ``u_slice0``'s centre node, so most of the
strip's drop follows the same straps as the slice's lumped current. We did not try a bump origin
that puts two VDD columns into the leg, nor hand-drawn lines at the deck's 1 um spacing. The
whole sign-off run was not repeated on run f, so its timing and the other checks stand on run e.
The deck ran on a sample of windows, as in run e. It marked no width or spacing rule of M8 or M9,
and V7.M8.AUX.2, a via rule that stock blocks break too, came to 108,782 markers against run e's
108,261.

The grouped lines were taken out again (commit 63a201c), so that the flow stays that of the clean
build whose whole sign-off run and recorded figures stand for the top. On that build
``make ir-top`` reads 2.90% on VDD and 2.25% on VSS at the top's own cells, and 1.08% and 1.02%
at the memories. The grouped lines are the first candidate for the next pass, together with a
bump origin that gives the lower leg two columns of VDD bumps.

Flat analysis
-------------

``make ir-flat`` (``scripts/ir_flat.py``) places the slices' cells and supply grids in the top:
each copy's components and its VDD and VSS wiring from the slice's final DEF, moved and mirrored
as the copy is placed, with the slice's vias. Every cell draws its own power from the two
sign-off power runs (the slice's from its loop run, which draws more than a slice in the top's
workload), the grid is fed at the same bump points as sign-off's, and the layers take the
platform's resistance (M8 and M9, which it leaves out, take M7's sheet resistance, as sign-off's
do). The top's cells and memories are held to the top's 1.8%, and the slices' cells and register
files to both shares together, 2.4%. Run on the clean build of commit 66a81be:

::

  flat: 100885 cells that draw power, 4 copies of ack_slice, 100.5 mW with the macros' stated power
  net   group            nodes  drop_mv drop_pct  limit  worst node
  VDD   top cells        37811     7.63    1.090   1.80  clkbuf_1_1_0_hclk (78.732, 18.630) pass
  VDD   top memories         2     4.21    0.602   1.80  u_timer.u_mem_timer.u_ram_timer (11.245, 292.896) pass
  VDD   block cells      63008     8.97    1.281   2.40  u_slice0.s3_hit$_DFF_P_ (61.692, 126.360) pass
  VDD   block memories      64     8.12    1.160   2.40  u_slice0.u_mem.u_rf_b2_c3 (80.560, 72.954) pass
  VSS   top cells        37811     5.89    0.842   1.80  clkbuf_leaf_88_clk (49.518, 268.380) pass
  VSS   top memories         2     3.79    0.542   1.80  u_staging.u_mem.u_ram_stage (71.327, 245.040) pass
  VSS   block cells      63008     8.22    1.174   2.40  u_slice3.clkbuf_0__03352_ (334.860, 269.460) pass
  VSS   block memories      64     7.96    1.137   2.40  u_slice3.u_mem.u_rf_b2_c3 (353.728, 322.212) pass
  IR FLAT PASS in 11 s

With ``IR_FLAT_BASIS=liberty-and-stated``, every macro draws its Liberty power as well, as in
sign-off, and the load is 406.5 mW:

::

  flat: 100885 cells that draw power, 4 copies of ack_slice, 406.5 mW with the macros' liberty and stated power
  VDD   top cells        37811    29.06    4.152   1.80  clkbuf_1_1_0_hclk (78.732, 18.630) FAIL
  VDD   top memories         2     7.78    1.112   1.80  u_staging.u_mem.u_ram_stage (71.327, 245.424) pass
  VDD   block cells      63008    30.89    4.413   2.40  u_slice0.clkbuf_leaf_10_clk (68.712, 57.240) FAIL
  VDD   block memories      64    38.66    5.523   2.40  u_slice0.u_mem.u_rf_b2_c3 (80.560, 72.954) FAIL
  VSS   top cells        37811    11.94    1.705   1.80  load_slew4418 (349.785, 217.620) pass
  VSS   block cells      63008    26.52    3.789   2.40  u_slice3.clkbuf_leaf_47_clk (340.692, 304.020) FAIL
  VSS   block memories      64    38.64    5.520   2.40  u_slice3.u_mem.u_rf_b2_c3 (353.728, 322.212) FAIL

So the single node per slice is not what fails the top: drawn flat, the same 406.5 mW still drops
4.15% at the top's own cells. At the specification's basis the flat drop is within both shares
with about a third to spare, and that run stands in for sign-off's ``ir``. The worst places are
the lower leg, which has one column of VDD bumps, and the east end of the band for VSS, as in the
earlier runs.

What we saw on the way, each from scratch runs of the same analysis that are not kept as make
targets:

- With the top's M7, M8 and M9 made nearly ideal, the slices' cells drop 0.53% on VDD and their
  register files 1.51%, against 0.40% in the slice's own run. The slice's own run feeds every M6
  pin shape at once, and the flat one feeds the M6 lines only where the top's M7 straps cross
  them, every 10.8 um. The split of 0.6% and 1.8% therefore gives the slice too little, and a
  register file, whose current the analysis draws at one node, takes most of the difference.
  The check above judges the sum, which is what the specification limits.
- With M8 and M9 made nearly ideal, every group passes at 406.5 mW (top cells 0.56%), so the mesh
  from the bumps carries most of the drop. With M8 and M9 at 0.6 times their resistance (the
  density of 2 um lines 1 um apart, the deck's spacing) and each bump feeding its lines over a
  16 um pad, 406.5 mW still dropped 1.92% at the top's cells and 3.16% at the register files on
  VDD. We did not change the grid, since it passes at the specification's basis.

``make ir-flat-case`` shows the check pass good drops (a slice cell at 2.14%, over the top's
share but within both), fail a top cell over 1.8% and a slice cell over 2.4%, and stop on an
unread voltage and on a layout whose slice copies are not those named (``tests/cases/ir_flat``).

One bump array and the specification's basis (run g)
----------------------------------------------------

Every figure above rests on a bump list that put each net on a 50 um grid of its own, with VSS
offset from VDD by (25, 25) um. Neighbouring bumps were then 35.4 um apart and each net had 31 or
36 feed points, about twice what one array at a 50 um pitch over the L holds. Run g replaces it
with one array (``flow/top_bumps.py``, ``make bumps-top``):

- bumps every 50 um from (26.08, 18.0) um, VDD where column plus row is even and VSS where it is
  odd, so that the four neighbours of a bump are of the other net, 50 um away;
- a bump belongs to the top where its whole 16 um pad lies inside the L, which gives 18 of each
  net (``doc/beccles_ack_bumps.csv``);
- each bump feeds the M9 lines of its net that cross its pad, at the pad's two edges and its
  centre.

The slices are charged at the specification's basis. ``power.macro_mw`` takes a hardened block's
power in place of its own run's, so ``macro_mw.ack_slice`` is set to the slice's cells in its own
sign-off run (96.762 mW less 91.274 mW of register files) plus sixteen register files at 1.0 mW,
21.49 mW. The slice's own run keeps sign-off's heavier basis, and the top's two memories keep
their Liberty power (2.42 mW each) plus the stated figures, 12.84 mW against the specification's 8.0 mW. The
top then carries 105.4 mW where it carried 406.5 mW.

Where the drop builds up
------------------------

The first run on the new array (run g1, bump origin x = 28.0 um) passed with 1.27% on VDD and
1.15% on VSS, both at the slices' single nodes. Its VDD map showed the slices' nodes worst and the
VDD bumps darker than the VSS bumps around them. The lines of the mesh alternate every 5 um, each
net's every 10 um, and at x = 28.0 a VDD pad covered one VDD line where a VSS pad covered two
(sign-off fed VDD at 54 points and VSS at 108). Moving the array by 1.92 um, to x = 26.08, puts
two lines of each net under every pad, 2.5 um and 7.5 um from its centre. Run g2 fed both nets
at 108 points:

::

  PASS  ir           2 of 2 items passed, 514 s
        note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 108 points of power.sources

==========================================  ==============  ==============  ==============
figure (sign-off's ``ir`` and ``make ir-top``)  run f (old list)  run g1          run g2
==========================================  ==============  ==============  ==============
bumps, VDD / VSS                            31 / 36         18 / 18         18 / 18
feed points, VDD / VSS                      31 / 36         54 / 108        108 / 108
load charged                                406.5 mW        105.4 mW        105.4 mW
worst node VDD (a slice's node)             5.12%           1.27%           1.13%
worst node VSS (a slice's node)             4.76%           1.15%           1.15%
top's own cells VDD / VSS                   2.65% / 1.44%   0.78% / 0.76%   0.60% / 0.76%
top's memories VDD / VSS                    0.88% / 0.86%   0.78% / 0.87%   0.62% / 0.87%
flat at 100.5 mW, top cells VDD / VSS       1.09% / 0.84%   0.82% / 0.82%   0.67% / 0.82%
flat, slices' cells VDD / VSS (2.4%)        1.28% / 1.17%   1.18% / 0.94%   1.08% / 0.94%
flat, register files VDD / VSS (2.4%)       1.16% / 1.14%   0.90% / 0.94%   0.81% / 0.94%
==========================================  ==============  ==============  ==============

Run f's flat figures are those of the clean build of 66a81be with the old list. Runs g1 and g2
are ``signoff run --only ir`` on the same routed top, with ``make ir-top`` and ``make ir-flat``
reading that run.

The worst node of each net is still a slice's single node, where sign-off draws the slice's
30.7 mA through the slice's M6 pin lines to its centre. The top's own cells peak on VDD near the
hclk root at the south edge and on VSS in the strip west of the staging memory, and stay under
0.8%. The pad covering two lines of its net was the whole of VDD's gain. The M8 and M9 mesh was
left as it is: at 1.15% against 1.8% on the worse net, a denser mesh at the deck's 1 um spacing
would cost DRC risk on the two layers for a margin that is not needed. The pictures
``runs/beccles_ack_ir_VDD.png`` and ``runs/beccles_ack_ir_VSS.png`` (``make ir-map``) show each
net's drop over the top with its bumps in white and the other net's in grey; full red is the
worst node, the slice nodes being the coloured squares inside the black slices.

The pending rows of the drop (``beccles_ack:ir``, ``own-power-basis`` and ``own-ir-top``) were
dropped with this change: sign-off's ``ir`` passes at the specification's basis, the top's own
cells pass in the same run, and only the top's two memories are charged more than the
specification's basis.

Final layouts
-------------

The clean build of a479230 (``runs/signoff_clean_build.rst``), with the chains of slices 1 to 3
in series and each slice charged 21.40 mW from its new run, gave::

  PASS  ir           2 of 2 items passed
  drop/VDD 1.1281 % (at most 1.8), 7.9 mV at u_slice0 (44.547, 98.733)
  drop/VSS 1.1407 % (at most 1.8), 7.99 mV at u_slice2 (225.123, 296.433)

``make ir-top`` read 0.63% and 0.73% at the top's own cells, and ``make ir-flat`` at 100.0 mW read
0.70% and 0.72% at the top's cells, 0.97% and 0.92% at the slices' cells and 0.81% and 0.94% at
the register files. The pictures were drawn again from that run (``make ir-map``).
