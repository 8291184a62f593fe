=====================================================
ATPG model of clock gates, UD reasons and spare cells
=====================================================

The next base-layer release puts the test enable of every clock gate (``ICGx1_ASAP7_75t_R``, pin
SE) on ``scan_en`` through buffers, and its layouts carry spare cells. The ATPG program, the UD
confirmation and the fault sample follow the netlist as built, with no option.

Clock gates
===========

A gated flop captures when ``ENA | SE`` was high before the edge, so in shift (``scan_en`` = 1)
every gate is open and in capture (``scan_en`` = 0) the functional enable decides. We model three
cases in capture:

- ENA known 1: the flop captures its data,
- ENA known 0: the flop holds its loaded value,
- ENA unknown: the flop is unknown, even where its data equals its value.

The last rule follows the kit's cell models. With an unknown enable the gated clock rises to X,
and a flop turns to X as soon as its D moves during that pulse, which happens where D comes from
another flop behind the same gate. Before this rule the small case below had one replay mismatch
(expected L, simulated X).

A clock net is one whose every load is a clock pin, or a buffer or inverter whose own net is a
clock net; a net with no load at all counts as one, since a tree can leave a leaf buffer driving
nothing once its loads have moved. Before this rule, one such leaf in each slice and one at the top
made every net above it a data net, and 104 faults of the trees' upper buffers were called UD
``unobserved``, though a stuck clock there stops the chain flops behind it (the UD confirmation
found them). Those faults are now clock sites, DS where they stop a chain flop. The leaf's own
output stays ``unobserved``.

A ``scan_en`` fault that closes a clock gate in shift is left to the capture frame, since the
flush rule does not follow flops that hold while ENA is low. Such faults end AU, and the fault
sample shows them failing in the chain test as model faults. The modelled change
``clock-gate-scan-enable`` of ``make atpg-gains`` now forces only gates whose SE is not yet on
``scan_en``.

UD reasons
==========

Every UD fault carries the reason of its proof, and ``summary.json`` counts three groups apart
(``ud`` and ``uncollapsed_ud``):

=============  ===========================  ==========================================================
group          reason                       meaning
=============  ===========================  ==========================================================
tied_unused    ``unobserved``               no path to any observed node of the free frame
tied_unused    ``tied``                     the value is fixed by a constant, or every path is blocked
tied_unused    ``unused_pin``               the pin has no node
redundant      ``redundant_sat``            a path exists, and the free-frame proof finds no test
redundant      ``lockup_held_transparent``  a lockup latch's clock that leaves it transparent
spare          ``spare``                    a pin of a spare cell
=============  ===========================  ==========================================================

Coverage keeps its definitions: every UD fault, spare ones included, leaves the denominator of
test coverage.

The UD confirmation draws the checker's sample from the redundant group only, so that its target
of 50 proofs a run is not spent on faults that need no proof. Every tied or unused fault is
confirmed by a graph search that follows constants from tie cells through the logic (the value is
held, or no path passes the constant side inputs), and 20 of them, drawn with the seed, are also
simulated on the whole design. A ``redundant_sat`` fault with no path, or a tied one whose
difference reaches a point, is an error.

Spare cells
===========

An instance whose name starts with ``spare_``, at any level of hierarchy (``u_slice0/spare_3_nand2``),
is a spare cell. It stays out of the capture graph and its faults are UD with the reason ``spare``,
counted in ``summary.json`` with their share of the collapsed faults. The run stops where a spare
output is on a net that another pin uses, or a chain lists a spare flop. The fault sample never
draws spare faults, with ``--all`` as well, and reports their count, and the UD confirmation
leaves them out of its design. The tie cell that feeds the spares is a spare only if its own name
says so; otherwise its faults are ``unobserved``.

Chain test of scan-enable faults
================================

A fault that holds a flop's SE at 0 in shift (the pin, or a buffer of ``scan_en`` whose loads are
only SE pins) makes the flop capture its data input at each shift edge. The chain test (the
flush: ``0011`` through every chain for two loads) shows it when the last such flop of a chain
takes a known value that differs from the known value the good machine shifts into it, early
enough for the difference to reach scan-out within the flush. The engine decides this for each
group of flops that one fault so changes by simulating the faulty flops cycle by cycle:

- the cone of each faulty flop's data input is evaluated with the good machine's flush values
  wherever no faulty value reaches it;
- a chain flop after a faulty flop in its chain holds, ``d`` positions later, the value that the
  faulty flop held ``d`` cycles before (through the chain's inversions), and its power-up value,
  unknown, until then;
- the fault's own sites and the flops outside the chains (but for the TAP's, which ``tck`` does
  not clock in shift) are unknown, and a group whose sites feed a scan input or a scan-out path is
  not taken;
- the set-up clocks only ``tck``, so the faulty flops start at their power-up values, unknown. An
  unknown value is 0 or 1 in the part: where the last faulty flop of a chain is unknown in a case
  while the good machine's value there is known, the case is split into one with 0 and one with 1,
  up to 64 cases at once, one per bit of a word. A case is closed when it shifts a known difference
  out, and identical open cases are merged. The group is DS with the reason ``scan_enable_flush``
  when no case is left open.

A flop that the fault makes hold its value is so detected once the flush has shifted both a known
0 and a known 1 past it, whatever it powered up to. A flop whose data input reads the flops after
it in its chain forms a ring with them; where the ring can run in step with the flush pattern for
some power-up value, the fault is not detected for every power-up, and it stays AU. The fault
sample powers the chain flops up at random values, so it can show such a fault failing in the
chain test, as a model fault. Splitting and merging copy and compare a case's whole history, so
they are done only for groups whose history holds at most 4,096 words, at most 64 times.

The rule of release 1.2 claimed a difference at the first cycle where a faulty flop's data input,
evaluated in the good machine, was known and differed from its scan input, which does not follow a
data input that reads the faulty flop itself. On the 2.0 top's wrapped model it detected 6,755 of
17,033 groups; the rule above detects 12,764, among them every group of the old rule, in 19 s at
six threads. ``u_h1`` of the gated case below holds its value in capture; its SE stuck at 0 is AU
under the old rule and DS under this one.

Cases
=====

``tests/cases/atpg_gated/gated.v`` is written by hand: eight scan flops behind three clock gates
whose enables come from a chain flop, from ``d[3]`` and from a flop on ``tck`` that the set-up
leaves unknown, a ninth at the end of a chain that holds its value in capture, a clock buffer
ahead of the gates with a second, unloaded leaf buffer beside them, a tied pin, an unused gate, a
redundant gate and six spare cells, two of them in a submodule.
``make atpg-gated-case`` and ``make atpg-ud-gated-case`` run in CI.

=============================  ==================================================
check                          result
=============================  ==================================================
STIL replay from power-up      141 bits compared, 0 mismatches
fault simulation, every fault  57 DT and 79 DS all fail, 11 UD do not, 9 AU model faults
two runs at 6, one at 1        byte-equal STIL, pattern dump and fault lists
collapsed classes              79 DS, 57 DT, 35 UD (2 redundant, 9 tied or unused,
                               24 spare), 28 AU
UD confirmation                2 of 2 redundant proved, 9 of 9 tied or unused
                               confirmed, 24 spare counted
=============================  ==================================================

Each case is seen failing on a bad input: a flipped expected bit, the tied pin moved to an input,
the spare cells renamed, a spare output in use, a spare flop in a chain, the tied or unused faults
given as ``redundant_sat`` and a detected fault given as tied.

Search order
============

Each fault is searched first to 1,000 conflicts. Where that ends undecided, the two-valued
untestable proof over the free frame runs at once (50,000 conflicts); a proof makes the fault an
untestable candidate, kept for the proof pass at the end; otherwise (a difference, or no answer)
the fault is searched again at 10,000 conflicts. Each batch logs its search and simulation times and the thread-seconds
spent on faults found, proved to have no test, and left undecided.

Not checked
===========

The rules have run on the 2.0 top's final netlists in the release runs (``runs/release_2_0.rst``),
whose replays and UD confirmation passed. The graph search of tied faults confirmed every one of
the 6,678 tied or unused faults there, in about 270 s. The TAP set-up still keeps a gated flop's
value where its enable is unknown and its data equals its value, as the 1.2 replays passed with it.
The chain-test rule has no case of a ring through the flops after a faulty flop that it proves
detected: the gated case's rings are too short for the flush of its four- and five-flop chains.
