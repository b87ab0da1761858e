=======================
Derivative with 8 units
=======================

``fulmar_mfa_acs8`` is the base revision with ECO 1 built with
``ACS_UNITS = 8`` (design plan, `Derivative with 8 ACS units`). This
record follows it from the review of its specification to its first
layout. Figures are setup at the slow corner and hold at the fast corner,
in ns, and the layout runs at 7 threads, as the revisions do.

Review
======

The specification change and the derivative's floorplan plan were read by
one reviewer who had no part in them, while the 8-unit RTL was being
written. The twelve cases are rows 40 to 51 of the review table in
``doc/design_review.rst``. The one high case was that nothing aligned the
half-step phase with the start of a pass: passes start on either cycle
parity, after the last sample beat or a record buffer's drain, so a pass
could run its halves swapped. The RTL takes the phase from the pairs
themselves, and the detector asserts at every step that its first
branch-metric half and its ACS write fall in the second cycle of a slot.
Two cases moved the floorplan (the clock trunk from the bank gap met the
back of the record block, and the main region was split in two), and
the others pinned down the state hold, step 511, the survivor write and
the wording.

The reviewer worked the carrier loop and the offsets through the stage
table and found them as specified (12 cycles, ``j + 5``, ``j + 5``, step
``j + 3``, ``j + 8``), checked that identical outputs would need a loop
of 17 or 18 cycles, that the bank ping-pong and the traceback never meet
a pass on one bank, that no pass stalls once started, and that the period
comes to about 2,100 cycles.

RTL and testbench
=================

The 8-unit logic sits in generate branches that elaborate at 8 units
only. With 16 units, the netlists stay byte for byte those that release
1.3 was built from:

====================================  ================================
Netlist, 16 units                     md5 before and after
====================================  ================================
``fulmar_mfa``                        1979d8b6a74a22000b6b71a1863c6df0
``fulmar_mfa_iqc``                    f867ab1d7958b7d3ba23bc76b314cf7b
ECO 1 copy, ``fulmar_mfa``            f56652db1297991e0b55b3573a59ce2b
ECO 1 copy, ``fulmar_mfa_iqc``        dd2b5a839f9a642cef5e20761d81442a
====================================  ================================

Adding one unused port to a submodule, or a constant condition whose
unused branch is an expression, changed the 16-unit netlist, so the
8-unit code adds no port and keeps the released statements where they
were. The floorplan, tree and layout scripts changed only inside branches
for the derivative. The base's floorplan database and its tree stage,
run again from build V's placement with the changed scripts, equal build
V's byte for byte (md5 a692367a... and b430a2c9...).

Pair ``k`` enters at cycle E, when its store data is registered:

=========  ==========================================================
Cycle      Stage
=========  ==========================================================
E          store data registered at the macro pins
E+1..E+3   CORDIC stages 1 to 3
E+4        last CORDIC stage and derotation, NCO advance
E+5        interpolation, held through E+6
E+6        scaling of step ``k - 1`` (first cycle of its slot)
E+7        branch metrics 0 to 31
E+8        branch metrics 32 to 63, ACS states 0 to 7 to the holding register
E+9        ACS states 8 to 15, all 16 states written
E+10       best state, survivor word written
E+11       loop stage, NCO, ``mu`` and ``hc`` take the update
=========  ==========================================================

``tests/loop_latency`` measures 12 cycles for the derivative (plan 12,
bound 12). A final revision at 8 units would take 13, and the test
reports it as over the bound. That revision is not a product, and its
RTL passes a short run of the bench (``make bench-iqc-acs8``, the
``single`` and ``modulations`` runs against the model at 8 units). The
same run with 16 units in that top fails on the first records, so the
run tells the unit counts apart.

On the derivative's configuration (bench with ``FULMAR_ACS8``, cases
written by the model at 8 units):

========================  ==============================================
Check                     Result
========================  ==============================================
bench                     15 of 15 items, all 11 runs pass
``burst_cycles``          2,095 (goal at most 2,300)
coverage                  lines 99.8% (1,032 of 1,034), branches 99.3% (452 of 455)
mutants                   26 of 30 over all modules, 16 of 20 in control
========================  ==============================================

The uncovered lines are the late row of the index scaling, which 8 units
tie to zero, and the clamp of ``sq``, which the cases keep below about
2^28. Eight mutants survive, and none got a test:

- 6, ``fe_first`` without its reset, and 108, ``!record_draining`` stuck
  at 1: the value is read only with a qualifier that is reset or that
  already implies it.
- 27, a sample store's read enable stuck at 1: the extra reads are of the
  same address or of a store not being analyzed.
- 28, 31 and 92, the front end's gated clock inverted, the sequencer's
  read phase inverted and the record flush phase inverted: every word is
  the same and only ``burst_cycles`` moves (2,093 to 2,097). The
  specification fixes no exact latency, so only a check against one
  would catch them, and such a check is not written.
- 107, the snapshot's ``done`` stuck at 1: the held word is read only at
  the snapshot's end or at capture, so the values are the same. It is a
  hazard of the crossing that only its timing shows.
- 109, bit 13 of the analyzed-burst count, which needs 8,192 bursts.

``make acs8-bench-bypass`` writes the first half's new values straight
into the state registers in a copy of the RTL, and every run of the
derivative's bench fails on it (first error in the ``workload`` run's
records). ``make eco-bench-offsets`` runs the patched bench with 255 and
257 in place of ECO 1's 256: the new ``halves`` case has bursts whose
``freq`` is 256 and 255 modulo 512 in both signs, and each wrong offset
fails on two of them. Both targets are in CI.

Size and outline
================

Synthesized from the ECO 1 copy at 8 units, the derivative has 46,177
cells without memories (607,892 um2), against 52,350 for the base with
ECO 1. The plan's size section gives the count by unit. The saving is
6,173 cells, not the 12,000 first estimated, because the branch metrics
lose only 30% (the base's lanes share logic where branches have equal
references) and the state registers, their hold selects and the holding
register stay at full width.

The outline was sized as the base's was. A trial layout in an outline
for an estimated 905,000 um2 measured 881,147 um2 of cells after the
clock tree and its repair, taken as 885,000 um2. For 52% of the core less
the memories (1,312,304 um2) at 1.5:1, with the width rounded to a whole
number of TopMetal1 strap pairs:

=================  ==========================================
Item               Value
=================  ==========================================
Core               2,127.84 x 1,417.50 um, 3,016,213 um2
Die                2,148.00 x 1,440.18 um, 3,093,507 um2
Aspect ratio       1.49:1
Against the base   93% of its die area (3,319,699 um2)
=================  ==========================================

The die is larger than the plan's first figure of 2.7 to 2.9 mm2 because
of the smaller saving.

Floorplan and placement
=======================

The first floorplan put the record block in the middle of the band
between the bank rows, which left the clock trunk from the gap between
banks 0 and 1 facing the back of the block and split the main region in
two (review cases 44 and 45). The block now stands 80 um below the north
row, and the main region is one L of 1.12 mm2 of rows round it (1.38 mm2
in the base).

The trial layout (build folder of the trial, netlist of the frozen RTL):

=================================================  ===========  ============
Trial                                              Placement    Global route
=================================================  ===========  ============
Setup, worst                                       -0.145       -1.551
Setup, total                                       -3.09        -288
Overflow                                           n/a          0
Main-region density                                59.4%        n/a
=================================================  ===========  ============

The congestion map of the placed derivative (``runs/acs8_congestion.png``,
``runs/acs8_place.png``, from ``make images``) keeps the base's hot spot
over the branch metrics, whose registers stand at x 713 to 1,098 um and
y 246 to 514 um, in front of bank 0 and south-west of the block's
corner. It reaches 90 to 100% there, over about 400 by 250 um, against
about 500 by 400 um in the base. Over the whole core the router uses
46.4% of Metal2 and 49.6% of Metal3, against 51.7% and 51.7% in the
base, and nothing overflows.

Clock tree
==========

The tree is the base's, with the derivative's centre. With the trunk
from the gap between banks 0 and 1 to the middle of the band south of
the block, the first trial's report at the tree stage (placement
estimate) gave a balanced spread of 0.687 ns and 3.030 ns of insertion at
slow. The front end and detector's gated branch came 2.40 ns late on
average before the balance, against 1.91 ns in the base, because the
gate stood 900 um east of the front end. The floorplan script was then
meant to move the derivative's clock, reset and scan pins to the gap
between S0 and bank 0, but the base's gap, set after the derivative's,
left them between banks 0 and 1 (``clk`` at x 1,451.42 um) in trial 2 and
the layout run. Only the centre moved, to the inner corner of the L, 60
um west of the block's south-west corner. The floorplan-target check held
pins to their edge only and passed. Both are mended for the derivative's
second layout (``runs/measurement.rst``):

=============================  ============  ============  ============
Tree stage, slow               Trial 1       Trial 2       Layout run
=============================  ============  ============  ============
Gated branch before balance    2.400         2.236         2.203
Balance buffers                30            23            22
Balanced spread                0.687         0.632         0.683
Largest insertion              3.030         2.900         2.912
=============================  ============  ============  ============

The base read 0.496 ns and 2.368 ns at the same stage before its
routed trims took it to 0.270 ns. The latest balanced registers are the
read registers of bank 2 behind the block's west end (x 1,006 to
1,262 um, y 1,221 um, 2.90 ns), those of S0 and S1 at the west edge
(2.78 ns) and the record and symbol output registers at the east edge
(2.72 ns), and the earliest are the detector's near the centre
(2.27 ns). The trims after routing only delay early registers, so they
cannot bring the insertion under 2.5 ns.

A second attempt, tried at the tree stage on the layout run's placement
in a copy of the flow and not kept, split the gated branch at the centre
into a west root (1,039 registers) and an east root (1,493), each with a
tree of its own. The gated branch then came 2.132 ns late before the
balance (2.203 in one tree), the balance took 18 buffers (22), and the
balanced registers' mean fell from 2.436 to 2.329 ns, but the latest
stayed at 2.901 ns, the spread grew to 0.728 ns, and setup at the tree
stage went from +0.032 to -0.019 ns. In both attempts the latest
registers lie in the band along the north row, which has a tree of its
own from the centre: the read registers of bank 2 and, in the second
attempt, the result registers of the sequencer and the ring beside them
(x 593 to 971 um, y 1,164 to 1,202 um, 2.885 to 2.901 ns). Before the
balance that branch comes 1.75 ns late, against 1.58 ns in the base,
although its rows stand as far from the centre (about 530 um). Of its
215 registers, 48 stand behind the block, and those are not the late
ones (2.41 ns on average against 2.46 ns west of the block), so the
cause lies in the branch's own tree and is not found yet. The next
attempt starts from that tree's levels and buffer places. The item is
open (``signoff/pending``).

Layout run
==========

The layout run is build V's folder at commit 01d1dd2 of the flow, the
outline above, 7 threads.

Stage by stage (the flow's own figures, setup at slow with ideal clocks
before the tree and propagated after it, hold at fast):

=======================  =========  ========  ========  ===========  =======================================
Stage                    Minutes    Setup     Hold      Cell area    Notes
=======================  =========  ========  ========  ===========  =======================================
Placement                3          -0.183    n/a       804,024      main-region density 60.2%
Clock tree               7          +0.032    +0.049    874,867      utilization 51.3%
Global route             8          -0.595    -0.122    n/a          overflow 0, hold misses on scan paths
Detailed route           28         -0.004    -0.070    n/a          0 violations, 8 antennas repaired
ECO pass 1               15         -0.048    +0.012    n/a          160 cells, 832 nets again, no trim
ECO pass 2               16         -0.062    +0.064    n/a          178 cells, 935 nets again
ECO pass 3               12         +0.054    +0.065    n/a          late capture, 17 cells, 103 nets again
=======================  =========  ========  ========  ===========  =======================================

The run through the second pass took 4,640 s with synthesis, and the
third pass (below) 734 s. The first ECO pass's clock trim
planned 691 buffers at a window of 0.40 ns, over its limit of 240, and
inserted none, so the routed tree keeps the spread of the tree stage.

Sign-off of the second pass's database (``signoff run
signoff/fulmar_mfa_acs8.toml --record``, 645 s at 14 jobs) read SIGNOFF
FAIL on ``slack`` alone, and 29 checks passed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 61 s
         fail setup/func/slow_1p08V_125C: -0.062176 ns (at least 0), u_mfa.u_detector.best_phase[3]_reg/Q
         to u_mfa.res_mu[0]_reg/D; 16 of 10224 endpoints miss, by 0.7045 ns in all
   SIGNOFF FAIL fulmar_mfa_acs8 (not signed off): 29 passed; failed: slack; not applicable: frozen, levels, faults, record

=====================================  =========================================
Figure, second pass                    Derivative (base with ECO 1)
=====================================  =========================================
Setup at slow                          -0.062 (+0.111)
Hold at fast                           +0.064 (+0.055)
Cells, synthesized                     46,177 (52,350)
Cell area, routed                      887,788 um2 (993,281)
Utilization, cells over core less      52.1% (51.5%)
memories
Die                                    3,093,507 um2 (3,319,699)
Power, workload at typical             65.7 mW (79.3)
Static IR drop, worst rail             0.13%
Clock slew at typical                  64.7 ps
DRC, LVS, router, antennas             clean, clean, 0, none
Burst period                           2,095 cycles (goal at most 2,300)
=====================================  =========================================

The sixteen misses are the carrier and timing loops' single cycle from the
best state to the loop registers: ``best_phase[3]`` of the detector at
(1,578, 495) um, in the band south of the block, to the timing loop's
``res_mu`` at (575, 782) um and the interpolator's ``augend`` beside it,
by the front end at the west of the main region. The path is 7.6 ns of
cells and wire, and it crosses the L from one arm to the other, about
1,000 um.

A third ECO pass with the flow's setup repair on the second pass's
extraction, tried in a copy of the flow and not kept, went from -0.062 to
-0.104 ns (48 endpoints found, not all repaired), as the setup repair of a
routed pass had done on the base in closure round 3. The registers at the
end of those paths launch with room to spare (``res_mu`` 0.68 to
0.91 ns, ``augend`` 4.4 to 5.3 ns on the flow's reading), so a third
pass was tried that clocks them later instead (``flow/eco.tcl``, late
capture of the loop stage): each register that
misses by up to 0.03 ns of margin while its own paths keep 0.40 ns gets a
``sg13g2_buf_4`` at the head of its clock pin, one for the registers of
each leaf net.

Tried on the second pass's database, it found the 16 registers
(``res_mu[0..7]`` and ``augend[0..7]``), delayed 6 clock nets, and the
loop stage's paths no longer missed. The pass ended at -0.104 ns all the
same, on 25 read registers of bank 3, because its memory-input repair
gave ``u_survivor_3``'s ``B_CLK`` a second ``sg13g2_buf_4`` beside the
driver of its clock net (0.576 ns of slew, over the repair's 90% of the
memories' 0.5952 ns), which clocked the macro 0.2 ns later. That repair
is meant for the memories' data and address pins and takes clock pins
alike. In the base it never met one, while in the derivative the first
two passes had already given the clock pins of both record buffers and
of bank 3 such buffers (0.566 to 0.691 ns before), since the memory
branch reaches the east macros on long nets: the tree builder hangs the
16 memory clock pins on four leaf nets of four pins each, which span 750
to 937 um, and the east group (both record buffers and bank 3) on a
repair buffer behind them. The third pass is not kept,
and the database signed off at first was the second pass's.

A tree-stage trial on the layout run's placement, in a copy of the flow
and not kept, gave each memory a ``sg13g2_buf_8`` at its clock pins
before the tree builder ran. Its leaf nets came to 5 to 29 um, but the
builder reached the 16 leaf buffers through repeaters of its own at
uneven depths, so the memories' spread at slow grew from 0.528 to
0.761 ns on the placement estimate. The next attempt is a memory branch
whose leaf buffers are fed by a balanced trunk of the flow's own, then
the late capture of the loop stage.

The third pass was then kept in the flow with its memory-input repair
leaving the memories' clock pins alone, since a buffer beside a clock
net's driver only delays the memory's clock and the first two passes had
already brought every memory clock pin under the limit. Run by make after
the first two passes, which the changed script rebuilt byte for byte
(md5 e7a87eba... before and after), it delayed 6 clock nets for the 16
registers, changed 17 cells, routed 103 nets again and ended at +0.054 ns
of setup and +0.065 ns of hold on the flow's extraction.

Sign-off of the third pass's database (``signoff run
signoff/fulmar_mfa_acs8.toml --record``) reads SIGNOFF PASS, 30 checks
passing, with setup +0.054 ns at slow and hold +0.065 ns at fast, 887,929
um2 of cells (52.1% of the core less the memories) and 65.7 mW in the
workload at typical. This is the derivative's database, and its figures
are the ones in ``runs/signoff.csv``.

The project's own checks on the routed database: the scan shift through
all nine chains passes (531 to 560 flops a chain), the routed floorplan
and utilization pass (12 of 12, 52.1%), the four-state simulation and the
carrier loop pass on the RTL, and the clock report fails:

.. code-block:: text

   slow_1p08V_125C  clk       balanced     3329   1.741   1.944   2.502   0.761
   FAIL clk slow_1p08V_125C balanced skew: 0.761 ns, limit 0.30 ns
   FAIL clk slow_1p08V_125C register insertion: 2.502 ns, limit 2.50 ns
   FAIL clk slow_1p08V_125C cordic offset: 0.272 ns, limits 0.30 to 0.50 ns
   FAIL clk slow_1p08V_125C metrics offset: 0.153 ns, limits 0.20 to 0.40 ns
   FAIL clk typ_1p20V_25C balanced skew: 0.560 ns, limit 0.30 ns
   FAIL clk fast_1p32V_m40C balanced skew: 0.458 ns, limit 0.30 ns

The routed cells and congestion of this run were drawn by ``make
routed-images``; ``runs/acs8_route.png`` and
``runs/acs8_route_congestion.png`` now show those of the derivative's
layout of build X, with its pins in the planned gap
(``measurement.rst``).

Not run or not checked
======================

- The release run of the derivative is not made yet, and release 1.4
  waits for it.
- Gate-level simulation of the 16-unit configurations was not run again
  after the RTL change, whose netlists are byte for byte as before. Their
  benches, coverage and mutants ran on the changed RTL in CI and pass.
- The derivative's clock tree misses the plan's spread and insertion
  (above), open in ``signoff/pending``.
