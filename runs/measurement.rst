==========================================
Deviation and frequency measurement mends
==========================================

Three measurement defects of the analyzer and one of the derivative's
floorplan were found on the design of release 1.3 and the derivative's
first layout. They hold for the base, the final revision and the
derivative alike, because the RTL and the model match bit for bit and the
fault was in the plan's arithmetic. The figures below come from the model
(``model/fulmar.py``) on bursts from ``model/transmitter.py`` at an
amplitude of 5,120,000, sampled on the symbol instants, with the reset
gains and no noise unless a line says otherwise.

Half-turn increments in ``devm``
================================

``devm`` summed ``sgn(r1 + r2) * wrap12(D1 + D2)``. An H-CPM branch of
three equal outer symbols turns by exactly half a turn (``r1 + r2`` =
+2048 or -2048), and with the CORDIC's one-unit steps the wrapped
measurement lands on either side of the wrap, so about half of those
terms counted with the wrong sign. Continuous +3 symbols (beat ``k`` at
phase 0.1 + k/4 turn) read:

==============================  ==================  ================
Pattern                         Before              After
==============================  ==================  ================
continuous +3                   -0.899              1.000
==============================  ==================  ================

The accumulator now takes each increment unwrapped around its reference,
``r1 + r2 + wrap12(dsum - (r1 + r2))``, and ``deviation_sum`` in
``mfa_accum`` grows from 22 to 23 bits for the larger terms. The record
field ``dsum`` stays ``wrap12(D1 + D2)``.

Integral path of the carrier loop
=================================

``f = sat20(f + ((e << 8) >>> ki))`` rounds every small error down (at
``ki`` = 10, ``floor(e / 4)`` is 0 for ``e`` = 0 to 3 and -1 for -4 to
-1), so the loop rested on a standing positive error, and the
proportional path turned it into a frequency about 12 units low. The
integrator now keeps 8 more bits below ``f`` (``fx``, 28 bits, in
``mfa_nco``), and ``f = fx >>> 8`` drives the NCO and ``freq`` as before.
Mean of ``freq / 512`` minus the true offset, over two bursts each of
random symbols at -0.2, 0.4 and 250 NCO units per sample:

==========  ==========  =========
Modulation  Before      After
==========  ==========  =========
H-CPM       -13.47      +0.12
GFSK        -10.87      +1.98
4-FSK       -13.00      +0.06
All 18      -12.45      +0.72
==========  ==========  =========

The other truncations in the loop were read and left: the proportional
path is exact for ``kp`` up to 8 (the reset values are 3 and 4), and the
floors of the derotation phase and of the interpolation are constant
phase offsets, which leave the frequency alone.

Index error in the loops
========================

An index error ``x`` leaves a walk of ``x`` times the decided symbols'
phase in the carrier and timing errors, because ``hc`` scales only the
branch metrics. The carrier loop follows the walk, so ``freq`` wanders,
and for ``x`` > 0 the timing error pushes ``mu`` late, where the
interpolation shrinks the measured increments. Three changes were tried in
copies of the model (with the two mends above), each judged on ideal
bursts (the 18 above), on twelve bursts at 25 dB and on bursts with index
errors of -5%, +2% and +10%:

1. The loops' errors taken against a received phase rebuilt from the
   ``hc``-scaled increments (equivalently, reference phases advanced by
   the scaled increments). ``hc`` and the NCO frequency then measure one
   error, so a mismatch of either is taken up by the other. ``hc`` drifts
   on bursts without error: continuous +3 read a frequency of +7,280
   units, ideal 4-FSK bursts a mean frequency error of -15.7 units with
   single bursts at -71, and the bursts at 25 dB read 2.5 to 18.8 degrees
   RMS (``hc`` up to 14) against 2.3 to 2.6 degrees before. The same with
   the index update taken from the first half-symbol alone, or from the
   change of the increment error between steps, behaved alike (at 25 dB,
   4.7 to 35.6 degrees and ``hc`` up to 33 on bursts without error).
2. The rebuilt phase in pass 2 only, with the ``hc`` that pass 1 ended
   with, held for the whole pass. Ideal 4-FSK bursts read ``hc`` of 1 to
   4, mean frequency errors up to 43 units and RMS errors up to 10.6
   degrees, the bursts at 25 dB 2.6 to 16.1 degrees, and at +10% the
   deviation ratio stayed at 1.05 to 1.08.
3. The timing error alone taken with the current step's increments
   scaled by ``hc`` (the carrier error unchanged). The deviation ratio at
   +10% rose from 1.05 to 1.07 to 1.057 to 1.088, ``mu`` fell from 15 to
   31 to 6 to 23, and the mean frequency error stayed at up to 958 units.
   It leaves the bursts at 25 dB as they were (2.3 to 2.6 degrees), but it
   misses the target by as much as before on the frequency, so it was not
   taken into the RTL.

4. The best survivor's reference corrected by a walk register along the
   best path, which adds ``k`` times each step's reference increment
   (path switches included) and which the carrier and mid-symbol errors
   subtract, so that no state needs a multiplier. ``k`` was taken from
   ``hc`` (``-hc + hc^2 / 1024``, the reciprocal of its scaling), or from
   an estimator of its own on the unscaled increments that moves ``k`` by
   up to 1/1024 a step, each with the errors in the present cycle and
   with one more cycle of loop latency. Judged on six ideal bursts per
   modulation at +10% and -5% and six at 25 dB without error and at +5%.
   At -5% every variant read ratios of 0.941 to 0.951, frequency errors
   up to 52 units and ``mu`` up to 1, against up to 848 units before. At +10% ``hc`` at the reset gains
   does not reach the error within the burst (-12 to -89 for -93), and
   the fast estimator reached it but H-CPM bursts still lost lock (ratios
   0.991 to 1.101, frequency errors up to 78,413 units). Without error
   at 25 dB, the bias of the index estimate (``hc`` of 5 to 17 on 4-FSK)
   times the decided symbols' phase, which grows with the burst, moved
   the carrier: 2.8 to 40.4 degrees RMS against 2.3 to 2.6. On the
   bench's own cases, ``k`` from ``hc`` met the targets on the four -5%
   bursts and one of nine +10% bursts, but the continuous +3 H-CPM burst
   read a ratio of 0.9506 and the 4-FSK offset bursts a mean frequency
   error of -2.73 units, against 1 within 1% and 2 units.

None of these reached a deviation ratio within 2% of 1.10, a mean
frequency error within 50 units and a final ``mu`` near 0 at +10%, and the
first, second and fourth harmed a transmitter without error.

5. Built and taken out again (model 4946a0d, RTL merged at ebd40ff,
   taken out at ba040cf): the walk along the best path as in the fourth,
   with two changes. The walk is exact
   only to step ``n - 4`` and the received increments bridge the last
   four steps, so the loop stage is unchanged, and the estimate ``k`` is
   learned from the raw CORDIC advance less the NCO frequency instead of
   from the loops' errors, in pass 1 only, with a dead zone of 20.
   Judged on 12 ideal bursts per modulation at -10% to +10% (seeds 5000
   on), on 48 per modulation at +10% and -5% (four seed sets), on 72
   bursts without error with and without noise (25 dB), and on the
   model's own self-checks, which include carrier and timing acquisition
   at 25 dB.

The estimate took most of the model work. With the walk exact and ``k`` right,
every +10% and -5% burst read within 0.1% and 12 units, so the loops only
needed a ``k`` that is fast, unbiased and quiet. These estimators were
tried in the model before the one kept:

=====================================  ==========================================================
Estimate of ``k``                      What went wrong
=====================================  ==========================================================
loops' error ``e`` against the         the NCO follows the walk and the timing loop's start from
reference, sign of a 16-step           ``mu_init`` shows in ``e``: ``k`` of +22 on a 4-FSK burst
high-pass sum as regressor             without error; held for 128 steps, H-CPM at +10% lost
                                       lock in 1 to 3 of 12 bursts and GFSK read up to 341 units
the same over a window of steps        noisier: 4.8 degrees RMS at 25 dB without error (2.5)
n-7 to n-3
raw advance over six steps, no         a 4-FSK burst at 0.1 sample and 25 dB read ``k`` of -28,
guard                                  its NCO frequency 356 units off, against 200 in the
                                       self-check
raw advance over 8 to 24 steps, or     more H-CPM bursts at +10% lost lock (2 to 3 of 4 seed
an exponential window                  sets), GFSK up to 237 units
interpolated raw advance, or the       the interpolation's shrinking of the increments reads as
derotated advance with the NCO's       an index error: ``k`` of -37, 731 units off
phase corrections put back
inner-four sign from the start         H-CPM at +10% lost lock in 3 of 4 seed sets
dead zone of 8                         bursts without error at 25 dB up to 9.9 degrees RMS
=====================================  ==========================================================

The estimate that was built reads, in the model:

==================  ===========================  =============================
Bursts              Before (no walk correction)  After
==================  ===========================  =============================
+10%, 48 per        ratio 0.9415 to 1.0931, up   ratio 1.0986 to 1.1017 and at
modulation          to 49,874 units, 138 of 144  most 32 units, but for one
                    over 50 units, 30 losing     H-CPM burst that loses lock in
                    lock                         the first 32 steps (796 units)
-5%, 48 per         0.9428 to 0.9507, up to 989  0.9487 to 0.9512, at most 15
modulation          units, 129 of 144 over 50    units
no error, 72 at     as before                    70 the same words, two H-CPM
25 dB                                            bursts differ (2.97 degrees
                                                 RMS instead of 2.34 in one)
no error, 72 ideal  as before                    every word the same
self-checks         pass                         pass
==================  ===========================  =============================

The H-CPM burst that loses lock at +10% does so before ``k`` starts (its
frequency reads 5,474 units by step 32, with ``mu`` past 100), and
starting earlier brings the timing loop's start into the estimate.

The RTL (``mfa_walk`` with ``mfa_walk_product``, merged at ebd40ff)
corrects the loop stage's next even and odd phases two cycles ahead of
it, so the loop stage, the ACS recursion and the best-state search are
unchanged, and it matches the model bit for bit: on the cases written by
that model the benches of the base and the derivative passed 16 of 16
items, ``+test=accuracy`` included, the final revision 15 of 16 (its
workload run found no positive summary of the ``mixed`` case that rounds
off the floor, a property of the case's new data), the loop latency read
11, 12 and 12 cycles, and the four-state, ring and detector unit checks
passed. Before placement its worst endpoint had 1.05 ns of slack.

It does not fit the outline. Every step needs four products of
``scale`` (the two bridges, the walk and the window's reference), and it
keeps 431 flops of histories and pipeline:

==============  =====================  =====================
Configuration   Cells, synthesized     Cell area, um2
==============  =====================  =====================
Base            52,439 to 59,581       669,977 to 753,863
Final revision  56,797 to 63,506       727,423 to 807,651
Derivative      46,283 to 53,196       609,203 to 693,059
==============  =====================  =====================

At the routed base's ratio of routed to synthesized area (995,091 to
669,977 um2) that is about 58% of the base's core less macros and 62% of
the final revision's, against the plan's 52% and 56% within 2 points, in
the die that the limits fix. So the loops went back to the signed-off
design at ba040cf, and the layout of this round (below) has the loops of
build Z. A form that fits needs about a third of this area: products of
a ``scale`` of fewer digits, the walk and the bridge from one running
sum of scaled increments, and the window's reference taken from the walk
history instead of its own product. That was not built.

6. A model study after build AA, not built: the walk taken from one
   running sum of the received increments scaled by ``k``, so that it
   needs one product (13 by 10 bits) and no bridge, and ``k`` learned from
   the long-run phase beyond the reference with the NCO's phase put back
   (``e`` plus the NCO phase), over windows of three blocks of 8, 8 and 16
   steps weighted +1, -2 and +1, which cancel a constant phase and
   frequency, against the delayed decisions' level sum. The loops take the
   walk only after two windows in a row with ``|k|`` of 40 or more and one
   sign. Judged on 48 ideal bursts per modulation and sign (seeds 7000 and
   9000) and on 288 bursts without error (timing 0 to 0.5 sample, offsets
   within 1,500 units, no noise, 40, 25 and 18 dB):

   ==================  ==================  ==================================
   Bursts              Before, missed      Sixth attempt, missed
   ==================  ==================  ==================================
   H-CPM +10%          48 of 48            13 of 48, 9 of them losing lock
   GFSK +10%           48 of 48            1 of 48 (348 units, ``mu`` 32)
   4-FSK +10%          48 of 48            none (1.093 to 1.100, 38 units)
   H-CPM -5%           45 of 48            none
   GFSK -5%            44 of 48            1 of 48 (-180 units)
   4-FSK -5%           44 of 48            none
   no error            n/a                 H-CPM and GFSK 192 of 192 the
                                           same words; 4-FSK 37 of the 39
                                           in lock the same, two at 0.23
                                           sample worse (107 to 186 units
                                           RMS, and 106 to 478 units)
   ==================  ==================  ==================================

   With the right ``k`` switched in by step 160 of pass 1, each of 12
   H-CPM bursts at +10% met the targets (1.0989 to 1.1012, within 3.5
   units, ``mu`` 0), so the estimate is what limits it: for the first 40
   to 100 steps ``mu`` still moves from its start and the loops slip. The
   logic was estimated at 166 flops, one product and about 16 adders,
   15,000 to 18,000 um2 synthesized, against the about 12,000 um2 that the
   derivative's outline leaves beside the record reference's mend, so it
   misses the area as well and was not taken into the RTL.

Layout of the mended design (build W)
=====================================

The mends change the RTL of every configuration and the derivative's
floorplan, so all three were laid out again from synthesis, in one build
folder (build W) and side by side at 7 threads. The RTL is that of
6d82c9e, the floorplan script that of 100c280; later commits change the
final revision's and the derivative's settings, as said below, and
284a00c the ECO's memory-input repair for all three; the base was not laid
out again with it.

Base
----

The flow as it stood. The base's floorplan and grid came out byte for
byte as before the pin mend (md5 a692367a and 1d2372c0). Sign-off, with
``--record``:

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 30 passed; not applicable: frozen, levels, faults, record
   setup_slack_ns=0.086914 hold_slack_ns=0.052505 cell_area_um2=9.9457e+05
   power_mw=81.184 synth_cells=52502 excepted_endpoints=3338

The power rises from 79.2 to 81.2 mW with the larger loop integrator and
deviation sum and the new placement. The clock report passes every item
(balanced registers 0.197 ns at slow and 0.233 ns at fast), the routed
floorplan passes 16 of 16 items, and the scan shift passes on all 9
chains.

Final revision
--------------

The detailed route read -0.232 ns, and the first ECO pass left the first
CORDIC stage shorter once its changes were routed. Its repair read -0.257
ns on the extraction, and the routed result read -0.847 ns: the sample-pair select ``read_pair`` reached the
correction's multiplexers through a ``sg13g2_buf_1`` driving eight loads
of 0.13 pF (0.71 ns). The second pass, which repairs no setup, brought
it to -0.479 ns with its slew repair and clock trim.

======================================  ==========  ==========
Second pass                             Estimate    Routed
======================================  ==========  ==========
no setup repair (the flow as it stood)  n/a         -0.479
setup repair with buffering             -0.088      -1.195
setup repair by sizing and pin swaps    -0.139      -0.196
third pass, trial: late capture of 33   -0.069      -0.131
CORDIC registers on 8 clock nets, then
sizing
======================================  ==========  ==========

The third pass was a trial in a copy of the flow on the second pass's
database (the late capture of ``flow/eco.tcl``, which the derivative's
third pass uses, then the sizing repair), and is not in the flow.

With buffering, the repair strung 29 ``rebuffer`` cells in a row into the
worst path, as it once strung 15 into the correction's worst path after
the tree (the reason the repair in ``flow/repair.tcl`` no longer buffers
after removing such runs). The pass therefore repairs by sizing and pin
swaps only, for the final revision alone (``flow/eco.tcl``). The
worst path then starts at a sample-store read register with 0.175 pF on
its output (0.76 ns). The clock report fails the balanced spread, 0.388
ns at slow, 0.329 ns at typical and 0.300 ns at fast, against 0.30 ns.
Both stay open (``signoff/pending``).

Final revision, build X
-----------------------

Build W's folder was lost with its machine. The final revision was laid
out again in build X from synthesis; its placement repeated build W's
(-0.409 ns, 62.0% main density). Three changes to the flow apply to it
alone, each taken from a record above (ad050a5):

1. The free registers west of the sample stores' east edge (x 426.72
   um) that the bands leave get a tree of their own, balanced with the
   other branches. The seventh closure round had found the final
   revision's latest balanced registers there and closed its clock report
   that way on build L, while the base's opened (``closure.rst``), so the
   base keeps its one tree. 197 registers; branch means 1.936 to 2.051 ns
   after 19 balance buffers.
2. A third ECO pass as the derivative's, with late capture of the
   registers that still miss and then the sizing repair, as the trial on
   build W did.
3. Before the ECO's incremental global route, the rerouted clock nets lose
   their non-default rules. In this layout's first pass the route had
   stopped on a heap underflow in its 3D maze (GRT-0183) on a signal net
   in the channel between the two northern sample stores, right after it
   took the rule off the traceback clock's root net to ease congestion
   (GRT-0273). With the   rules off be  forehand it completed.

=====================  ============  ================
Stage, setup at slow   Build W       Build X
=====================  ============  ================
Tree stage             n/a           -0.136
Global route           n/a           -0.572 (-25.1)
Detailed route         -0.232        -0.179
First ECO pass         -0.847        -1.109
Second ECO pass        -0.196        -0.319
Third ECO pass         -0.131 trial  -0.208
Sign-off               -0.196        -0.208
=====================  ============  ================

Times are in ns, total  negative slac  k in brackets. The third pass
delayed 15 of the corre  ction's outpu  t registers (``cordic_even``) on
three clock nets. Sign-off:

.. code-block:: text

   SIGNOFF OPEN fulmar_mfa_iqc (not signed off): 29 passed; open: slack, record; not applicable: frozen, levels, faults
   setup/func/slow -0.2076 ns, u_mfa.u_sequencer.read_pair[1]_reg/Q to
     u_mfa.u_front_end.cordic_even[4]_reg/D; 15 of 11162 endpoints miss
   hold +0.054 ns, cell area 1,083,935 um2 (56.2%), 87.1 mW, IR 0.123%

The worst path runs from the sample-pair select through the correction's
products and sums, about 40 cells, into the correction's output
registers, in the densest part of the main region, its south-west. The clock report passes every item:
the balanced registers spread 0.285 ns at slow, 0.211 ns at typical and
0.175 ns at fast, the correction group sits 0.496 ns and the CORDIC group
0.412 ns after the balanced mean. The scan shift passes on all nine
chains and the routed floorplan 16 of 16 items.

Correction offset (build Y)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path that missed ended at the correction's output registers, and
the registers that the third pass delayed kept at least 0.40 ns on the
paths that they launch into the first CORDIC stage. The tree stage now
clocks the correction's output 0.70 ns late instead of 0.55 ns
(``flow/cts.tcl``, 8e0fc9f; the clock report holds the group to 0.60 to
0.80 ns), and the final revision was routed again from build X's
placement in build Y, with the flow of 60e874e at 7 threads:

=====================  ================  ================
Stage, setup at slow   Build X           Build Y
=====================  ================  ================
Tree stage             -0.136            -0.136
Global route           -0.572 (-25.1)    -0.474 (-23.3)
Detailed route         -0.179 (-2.40)    -0.062 (-0.30)
First ECO pass         -1.109 (-28.1)    +0.019
Second ECO pass        -0.319 (-4.50)    +0.034
Third ECO pass         -0.208 (-2.79)    +0.029, none delayed
=====================  ================  ================

The tree stage's worst paths lie elsewhere (the symbol output's drain
count), so its figure does not move. The tree stage put the group 0.81
ns late in six steps of about 0.13 ns. Once routed, the clock report
passes every group offset (correction 0.637 ns, CORDIC 0.336 ns) and the
typical and fast corners, but fails two items at slow:

.. code-block:: text

   FAIL clk slow_1p08V_125C balanced skew: 0.333 ns, limit 0.30 ns
   FAIL clk slow_1p08V_125C register insertion: 2.591 ns, limit 2.50 ns
   PASS clk typ_1p20V_25C balanced skew: 0.234 ns, limit 0.30 ns
   PASS clk fast_1p32V_m40C balanced skew: 0.192 ns, limit 0.30 ns

The latest registers are now the correction's own (2.511 to 2.589 ns at
slow), which the plan's insertion budget did not allow for at this
offset, and the third pass's trim, with setup at +0.029 ns and the input
ports at 0.097 ns, could not delay the earliest registers (1.754 ns)
further. Build Y is kept for the setup that sign-off requires; the
clock-tree budgets stay open (``clock_tree_skew``). The scan shift passes
on all nine chains and the routed floorplan 16 of 16 items. Sign-off,
with ``--record``:

.. code-block:: text

   SIGNOFF PASS fulmar_mfa_iqc: 30 passed; not applicable: frozen, levels, faults, record
   setup_slack_ns=0.028724 hold_slack_ns=0.058702 cell_area_um2=1.08817e+06
   power_mw=88.306 synth_cells=56645 excepted_endpoints=3864 ir_drop_pct=0.120

The cell area is 56.5% of the core less the memories.

Derivative
----------

Global routing stopped with 17 edges one track over (14 on Metal5, 3 on
Metal3), in the channel of the east pins between the record memories
(x 1,901 to 1,908 um) and at x 1,296 to 1,303 um west of the record
block, after the repairs had raised the first route's 3. Metal4 and
Metal5 are about a fifth used, so the derivative's final route keeps a
reserve of 10% on them (2 edges left, both Metal5) and then 5% (none).

The tree stage on the new placement, with the pins in the planned gap,
read a balanced spread of 0.817 ns and a largest insertion of 3.123 ns at
slow (placement estimate). The north band's west registers hung on a
1,134 um leaf net from a buffer behind the record block and came up to
0.50 ns after the band's mean, and the front-end gate drove 198 um to the
tree builder's first buffer, 160 um east of the centre. The registers
behind the block now have a root of their own, and the gate stands beside
that buffer:

=============================  ==========  ==========  ==========
Tree stage, slow, estimate     Before      After       Base
=============================  ==========  ==========  ==========
Balanced min, mean, max        2.306,      2.078,      1.881,
                               2.508,      2.263,      2.062,
                               3.123       2.533       2.494
Balanced spread                0.817       0.455       0.613
Largest insertion              3.123       2.694       2.507
Balance buffers                23          17          14
Setup, worst slack             +0.002      +0.023
=============================  ==========  ==========  ==========

The base's tree stage is byte for byte as before with the change.

Derivative, routed (build X)
----------------------------

Build W's folder was lost with its machine, so the derivative was laid
out again from synthesis in build X, with the flow of 8440d06 at 7
threads. Its stages repeated build W's figures (placement -0.195 ns,
tree stage 17 balance buffers and +0.089 ns hold, global route
-0.819 ns), and the ECO passes ended at +0.142 ns. Sign-off then failed
``electrical`` on two memory clock pins at slow, bank 3's ``A_CLK`` at
0.691 ns and ``B_CLK`` at 0.596 ns against the memories' 0.5952 ns.

The record memories' and bank 3's clock pins hang on one net driven by
a ``sg13g2_buf_16`` south of the record block, 630 um from bank 3's
pins. The first ECO pass gave record 0's pin a buffer beside that
driver, the net's reroute took bank 3's pins from 0.562 to 0.640 ns, and
the second pass put a ``sg13g2_buf_4`` beside the ``sg13g2_buf_16`` for
each of them, which drove the whole wire more weakly. The memory-input
repair of ``flow/eco.tcl`` now puts its buffer beside the pin where the
pin lies more than 200 um from the driver (284a00c), and the three ECO
passes were run again:

==================================  ==========  ==========
Derivative, build X                 Before      After
==================================  ==========  ==========
Setup after pass 1, 2, 3 (flow)     +0.175,     +0.185,
                                    +0.077,     +0.069,
                                    +0.142      +0.141
Bank 3 ``A_CLK``, ``B_CLK`` slew    0.691,      0.075,
                                    0.596       0.072
Record 0 and 1 ``A_CLK`` slew       0.349,      0.070,
                                    0.517       0.070
==================================  ==========  ==========

Times are in ns at slow, the slews on the final extraction. Sign-off
with ``--record`` on the second run:

.. code-block:: text

   SIGNOFF PASS fulmar_mfa_acs8: 30 passed; not applicable: frozen, levels, faults, record
   setup_slack_ns=0.138428 hold_slack_ns=0.055501 cell_area_um2=908958
   power_mw=71.420 synth_cells=46068 ir_drop_pct=0.106 utilisation 53.3% of the core less memories

The power is 71.4 mW against 65.7 mW in the first layout, of which the
clock takes 30.7 mW: the tree now has a root for each of five register
branches and the trim's buffers. The scan shift passes on all nine
chains (532 to 562 flops), the routed floorplan passes 16 of 16 items
with the clock, reset and scan pins in the gap between S0 and bank 0
(x 427.20 to 746.88 um), and the four-state simulation, the carrier loop
(12 cycles) and the bench with the holding register bypassed pass.

The clock report passes every item but one, the balanced spread at slow:

.. code-block:: text

   slow_1p08V_125C  clk       balanced     3341   1.835   1.931   2.135   0.301
   FAIL clk slow_1p08V_125C balanced skew: 0.301 ns, limit 0.30 ns
   PASS clk slow_1p08V_125C register insertion: 2.352 ns, limit 2.50 ns
   PASS clk typ_1p20V_25C balanced skew: 0.274 ns, limit 0.30 ns
   PASS clk fast_1p32V_m40C balanced skew: 0.241 ns, limit 0.30 ns

The third pass's trim read the second pass's extraction at 0.348 ns and
found no plan within its limits below a window of 0.30 ns, so it left the
spread at the window's edge; the latest registers (2.135 ns) are not
moved by a trim, which only delays. The miss stays listed
(``clock_tree_acs8``).

Layout of the deviation-sum mend (build Z)
==========================================

The deviation sum's unwrapped increment is 14 bits wide since 5ad06a1,
so every configuration was synthesized and laid out again, in one clean
clone and one build folder (build Z), at 7 threads, and signed off there
by ``make signoff``. The flow changes of this round are the final
revision's early launch (079acb1, below) and the base's third ECO pass
(ebfdb47, below). The stamps hash their inputs' content, so the stages
that those changes did not touch were kept, and the databases are those
of commit ebfdb47.

=====================  ================  ================  ================
Stage, setup at slow   Base              Final revision    Derivative
=====================  ================  ================  ================
Placement              -0.243 (-4.46)    -0.436 (-11.1)    -0.150 (-3.51)
Tree stage             +0.102            +0.061            -0.120 (-0.21)
Global route           -1.072 (-27.2)    -0.486 (-21.6)    -0.553 (-8.39)
Detailed route         -0.742 (-11.7)    -0.164 (-1.02)    -0.430 (-0.43)
First ECO pass         +0.106            -0.056            +0.083
Second ECO pass        -0.143 (-0.14)    +0.079            +0.057
Third ECO pass         +0.186            +0.075            +0.058
=====================  ================  ================  ================

Times are in ns, total negative slack in brackets. Global route left no
overflow in any of the three, and the detailed route no violation.

Base's third ECO pass
---------------------

The base's detailed route read -0.742 ns: a sample read register
(``sample_read_data[94]``, a ``sg13g2_sdfrbpq_1``) drove 0.319 pF to
the first CORDIC stage with a slew of 2.0 ns. The first ECO pass took
the base to +0.106 ns, and its second pass, which repairs no setup,
brought it back to -0.143 ns on one branch metric:

.. code-block:: text

   0.278    0.882    0.762    3.688 ^ place33091/X (sg13g2_buf_2)
   0.136    0.539    0.763    4.451 v _77557_/Y (sg13g2_nor2_2)
   ...
   -0.143   slack (VIOLATED)  u_detector.branch_metric[391]_reg/D

On the first pass's database the same buffer drove 0.118 pF. The second
pass's slew repair (265 slews on its placement estimate, 94 buffers,
158 cells resized) had moved its loads, and the reroute took the net
from 0.118 to 0.278 pF, which the placement estimate of that pass does
not see. The base therefore takes the third pass that the other two
configurations take, with the late capture and, as the final revision,
a setup repair by sizing and pin swaps (ebfdb47). A trial of that pass
at 4 threads on the database of the two-pass flow read +0.186 ns, and
build Z's third pass at 7 threads read the same: three branch-metric
registers clocked later on two clock nets, then sizing.

Final revision's early launch
-----------------------------

With the correction's output clocked 0.70 ns late, build Y met setup but
its correction registers came latest of all (2.511 to 2.589 ns at slow),
over the insertion budget, and the sample-pair select ``read_pair[1]``,
the earliest balanced register at 1.754 ns, set the balanced spread of
0.333 ns, because the ECO's trim could not delay it with +0.029 ns on
its own path. Build Y's paths were read on its final database: the
select drives 96 loads whose centre lies 280 um west of it, and reaches
the first multiplexer 1.08 ns after its clock, while the sample data
crosses up to 740 um from a read register in the south channel to its
multiplexer (+0.030 ns). The reads into those registers kept 1.40 ns and
the select's own input 7.3 ns, so the registers that start the
correction's paths are now launched early instead of the correction
being captured late: the 128 sample read registers and ``read_pair[1]``
hang on a free branch of their own, the ``launch`` group, which the
balance aims 0.40 ns early, and the correction goes back to 0.55 ns
(079acb1).

A trial laid out from build Y's placement (RTL of ee15ba4) read:

=====================  ================  ================
Stage, setup at slow   Build Y (0.70)    Trial
=====================  ================  ================
Tree stage             -0.136            -0.135
Global route           -0.474 (-23.3)    -0.485 (-23.2)
Detailed route         -0.062 (-0.30)    +0.022
First ECO pass         +0.019            +0.001
Second ECO pass        +0.034            +0.036
Third ECO pass         +0.029            +0.038
=====================  ================  ================

Its clock report passed the balanced spread (0.196 ns at slow, 0.120 ns
at fast) and the insertion (2.312 ns), but failed the new group: its
offset read -0.228 ns against -0.50 to -0.30 ns, and its spread 0.467 ns
at slow and 0.339 ns at typical, since ``read_pair[1]`` hung alone on a
shallow leaf at 1.168 ns while the read registers spread 1.380 to 1.634
ns. Its sign-off run read setup +0.038 ns and hold +0.053 ns; it failed
DRC, LVS and the views, for which that folder held no GDS and no hand-off,
and the record on power.

In build Z, with the new RTL, the final revision's detailed route read
-0.164 ns and its ECO passes -0.056, +0.079 and +0.075 ns, the third
clocking no register later. Its clock report passes the plan's budgets
and the new group, and misses one item, the correction group's offset
by 0.024 ns:

.. code-block:: text

   PASS clk slow_1p08V_125C balanced skew: 0.229 ns, limit 0.30 ns
   PASS clk slow_1p08V_125C register insertion: 2.383 ns, limit 2.50 ns
   FAIL clk slow_1p08V_125C correction offset: 0.426 ns, limits 0.45 to 0.65 ns
   PASS clk slow_1p08V_125C launch offset: -0.336 ns, limits -0.50 to -0.30 ns
   PASS clk slow_1p08V_125C launch skew: 0.185 ns, limit 0.30 ns
   PASS clk fast_1p32V_m40C balanced skew: 0.152 ns, limit 0.30 ns

Derivative
----------

The derivative's flow is unchanged, and its stages closed as in build X
(+0.058 ns after the third pass), but with the new netlist its clock
report reads a balanced spread of 0.340 ns at slow (0.301 ns in build X),
and the CORDIC and metrics groups sit 0.298 and 0.194 ns after the
balanced mean, 2 and 6 ps short of their windows. Typical and fast pass,
and the largest insertion is 2.135 ns.

Sign-off
--------

``make signoff`` in the clone, on the databases above, with the
figures recorded:

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fulmar_mfa_acs8: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL fulmar_mfa_iqc (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, levels, faults, record
   rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1260.96, 595.10) in fulmar_mfa_iqc

The lock check had no locked folder beside the clone, and CI runs it on
every landing. The final revision's one DRC marker lies at the east edge
of a ``sg13g2_nor2b_1`` beside a filler, and the detailed router, which
reported no marker, does not model it. There a ``Via2``'s Metal2 cover
spans x 1260.855 to 1261.065 um over a Metal2 wire from 1260.86 to
1261.06 um, so the two leave jogs of 5 nm. It stays listed in
``signoff/pending`` (``fulmar_mfa_iqc:drc``) until a layout with the
notch stage below signs off.

The marker lies on net ``_005091_``, pin A of ``_085092_``. A ``Via1_XY``
stands 5 nm west of the track at x 1260.955 um (its Metal2 cover 1260.855
to 1261.055 um, y 594.92 to 595.21 um), a ``Via2_YX`` on the track below
it (cover 1260.855 to 1261.065 um, y 594.785 to 595.075 um), and a
Metal2 wire leaves west at y 595.12 to 595.32 um. The merged outline's
west edge runs straight at x 1260.855 um up to the wire, and its east
edge steps in by 5 nm at y 595.075 um. That step faces the wire's lower
edge, which ends at x 1260.855 um, and the deck's euclidian space check
measures corner to corner: (1261.06, 595.075) to (1260.855, 595.12) is
0.2099 um, across metal. The 5 nm steps of a plain Via2 on a vertical
wire face no edge of the other direction and are never measured. Since
the notch stage (``flow/notch.py``) after the third ECO pass, which
patches such jogs on the net's own wire, the same database gave one patch
(x 1261.06 to 1261.065 um, y 595.075 to 595.32 um) and the kit's deck no
marker (``signoff run --only drc`` on a copy, 0 markers in the three
decks); the base and the derivative have no such notch, and their DEF and
GDS stream byte for byte as before.

=====================  ==============  ==============  ==============
Sign-off, build Z      Base            Final revision  Derivative
=====================  ==============  ==============  ==============
Setup at slow          +0.186 ns       +0.075 ns       +0.057 ns
Hold at fast           +0.057 ns       +0.054 ns       +0.053 ns
Cell area              995,091 um2     1,078,345 um2   893,469 um2
Power, workload        80.5 mW         85.5 mW         66.4 mW
Static IR drop         0.102%          0.129%          0.099%
=====================  ==============  ==============  ==============

The own checks of ``make signoff``: the scan shift passes on all nine
chains of each configuration, and the four-state, loop-latency,
model, ring-unit and routed-floorplan checks pass. The clock report
passes on the base and fails as above on the final revision and the
derivative.
The bench's rounding-offset and bypassed-register checks pass, and the
index-error bench fails as listed (``index_error_accuracy``).

Layout of the clock trim and notch mends (build AA)
===================================================

The loops went back to build Z's design (above), so the RTL and every
stage up to the detailed route are those of build Z, and the clean clone
of build Z was brought to e8c7452 and built again with ``make layout-*``
at 7 threads each, then signed off there by ``make signoff``. The
content-hashed stamps kept the detailed routes, and the three ECO passes
ran again with the mended clock trim (d794713, ``clock_trim.rst``),
followed by the new notch stage (4d7d8e1, above).

=====================  ================  ================  ================
ECO pass, setup        Base              Final revision    Derivative
=====================  ================  ================  ================
First                  +0.121            -0.025            +0.078
Second                 +0.056            +0.160            +0.054
Third                  +0.157            +0.131            +0.043
=====================  ================  ================  ================

Slack is in ns at slow on each pass's own extraction. No pass left a
routing violation or an antenna net. The notch stage found no marker in
the base (75,389 nets) or the derivative, and in the final revision the
same one as in build Z, which it patched:

.. code-block:: text

   notch: 80951 nets checked, 1 markers on 1 nets
   notch: patch _005091_ Metal2 1261.060 595.075 1261.065 595.320
   notch: 1 patches on 1 nets, 0 left

``make clock-report`` on the three final databases passes every item at
every corner:

=============================  ==========  ==============  ==========
Clock report at slow, ns       Base        Final revision  Derivative
=============================  ==========  ==============  ==========
Balanced spread                0.200       0.194           0.263
Largest register insertion     2.246       2.431           2.240
CORDIC offset                  0.405       0.400           0.400
Correction offset              n/a         0.554           n/a
Metrics offset                 0.303       0.307           0.305
State offset                   0.153       0.151           0.159
Launch offset                  n/a         -0.397          n/a
=============================  ==========  ==============  ==========

=====================  ==============  ==============  ==============
Sign-off, build AA     Base            Final revision  Derivative
=====================  ==============  ==============  ==============
Verdict                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at slow          +0.157 ns       +0.131 ns       +0.046 ns
Hold at fast           +0.058 ns       +0.053 ns       +0.053 ns
Cell area              994,703 um2     1,069,456 um2   894,721 um2
Power, workload        80.3 mW         82.7 mW         66.8 mW
Static IR drop         0.103%          0.123%          0.100%
DRC                    clean           clean           clean
=====================  ==============  ==============  ==============

Each verdict counts 29 checks; the lock check, which CI runs, was not
applicable in the clone, which has no locked folder beside it. The
derivative's setup is 11 ps below build Z's, on an input port
(``rec_ready`` into the record queue), and its last trim pass made no
move because the input ports had less than the trim's 0.05 ns of margin
(``clock_trim.rst``).

The own checks of ``make signoff`` all pass but the index-error bench:
the scan shift on the nine chains of each configuration, the four-state
and loop-latency tests (11, 12 and 12 cycles), the model's self-checks,
the ring unit test, the clock reports above, the routed floorplans
(utilization 51.6%, 55.5% and 52.5%), and the rounding-offset and
bypassed-register checks of the bench. ``make bench-index-accuracy``
fails with 29 missed items, as it did on build Z, because the loops are
unchanged (``index_error_accuracy``). Before this round the same run on
the tree of a35d572 read, for example:

.. code-block:: text

   accuracy: index_errors burst 1 (H-CPM), deviation ratio 0.9822, 1.1000 +- 0.0220 required, MISSED
   accuracy: index_errors burst 1 (H-CPM), frequency error 17494.566, +- 50.0 required, MISSED
   accuracy: index_errors burst 5 (GFSK), frequency error -738.420, +- 50.0 required, MISSED

and ``make bench-index-accuracy`` on the tree of ebd40ff, with the walk
correction's RTL and cases, passed every item in the base (deviation
ratios 1.0991 to 1.1008 at +10% and 0.9499 to 0.9503 at -5%, frequency
errors within 7.8 units, final ``mu`` 0). It was not run on the final
revision or the derivative of that tree.
