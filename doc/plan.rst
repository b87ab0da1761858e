======================
Fulmar-MFA design plan
======================

Fulmar-MFA is the modulation fidelity analyzer of a land-mobile radio test
set. It takes bursts of complex samples captured by the instrument's
receiver, detects the transmitted H-CPM, GFSK or 4-FSK symbols with a
16-state Viterbi detector, and measures how far the transmitter strays from
its ideal phase trajectory. Each burst is analyzed twice from stored samples.
Pass 1 acquires frequency offset, modulation index and timing. Pass 2 runs
with those estimates and produces one 64-bit record per symbol, a burst
summary and the decided symbols.

The block is built flat in IHP SG13G2 at 117.5 MHz (8.51 ns). There are two
revisions in one floorplan: the base (top ``fulmar_mfa``) and the final RTL
drop (top ``fulmar_mfa_iqc``), which adds I/Q imbalance and DC-offset
correction ahead of the derotator. ``fulmar_mfa_iqc`` instantiates
``fulmar_mfa`` with ``IQ_CORRECTION = 1`` and adds nothing else. A
derivative, ``fulmar_mfa_acs8``, is the base with 8 ACS units
in a smaller outline of its own (`Derivative with 8 ACS units`_).

This document is the specification. The ports, the register ring and the
reset behaviour are in the interface specification. The bit-accurate
reference model in ``model/`` follows this document, and where the two are
read differently the model's arithmetic is the one the RTL must match.

Overview
========

.. code-block:: text

   smp_* --> sample input --> sample stores (2 pairs, even/odd)
                                   |
                                   v   one pair of samples per cycle
              [I/Q correction] -> CORDIC x2 -> derotation -> interpolation
                                                 ^              |
                                                 | NCO          v
                                        loops <- best state <- ACS x16 <- BMU
                                          |          |             |
                                          |          |             +--> survivor banks
                                          v          v                    |
                                      accumulators, records         dual traceback
                                          |                               |
                                          v                               v
                                    record buffers --> rec_*      symbol buffers --> sym_*

   ring_* <--> ring node <--> registers <== handshakes ==> core (snapshot, results)

One trellis step is one symbol and two samples. With 16 ACS units the
detector advances one step a cycle, so the front end reads the even and odd
sample of a step from the two stores of a pair at the same address in the
same cycle.

Number formats
==============

Every quantity is a two's complement or unsigned integer. The following
notation is used below and in the model.

================  ==============================================================
``wrapN(x)``      ``x`` modulo 2^N, read as a signed N-bit value
``satN(x)``       ``x`` clamped to [-2^(N-1), 2^(N-1)-1]
``usatN(x)``      ``x`` clamped to [0, 2^N-1]
``x >>> s``       arithmetic shift right (rounds toward minus infinity)
``sgn(x)``        +1, 0 or -1
================  ==============================================================

Phase is counted in turns. A 12-bit phase has units of 2^-12 turn
(0.088 degrees), and the NCO phase has units of 2^-20 turn. Samples in the
stores are 16-bit I and Q. Symbols are indices 0 to 3 standing for the
levels -3, -1, +1 and +3.

Modulations
===========

The modulation is chosen per burst by the configuration snapshot.

===========  =====  ======  ====================================================  ================
Code         M      h       Frequency pulse                                       Symbols used
===========  =====  ======  ====================================================  ================
0 (H-CPM)    4      1/3     raised cosine over 3 symbols (3RC)                    0, 1, 2, 3
1 (GFSK)     2      1/2     Gaussian, BT = 0.5, truncated to 3 symbols            1, 2
2 (4-FSK)    4      1/4     rectangular over 1 symbol (1REC)                      0, 1, 2, 3
===========  =====  ======  ====================================================  ================

Code 3 is treated as code 0. With the phase response ``q(t)`` (0 at t = 0,
1/2 at t = 3T, normalized so), the reference phase increment of branch
``(c, a, b) = (x[n], x[n-1], x[n-2])`` over the first and the second half of
symbol ``n`` is

.. code-block:: text

   r1(c,a,b) = round(4096 * h * sum_i level(x[n-i]) * (q((i+0.5)T) - q(iT)))
   r2(c,a,b) = round(4096 * h * sum_i level(x[n-i]) * (q((i+1)T) - q((i+0.5)T)))

for i = 0, 1, 2, in 12-bit phase units. In 3RC, about a fifth of a symbol's
phase falls in its first symbol interval, so the increments depend on all
three symbols. The Gaussian pulse is normalized so that its truncated
integral is exactly 1/2. ``model/tables.py`` computes the tables and writes
``rtl/mfa_ref_table.sv``, which says that it is generated. The loops also
use the sign of the reference frequency at the middle and at the end of
the symbol, ``wm(c,a,b)`` and ``we(c,a,b)`` (each -1, 0 or +1), taken from
the frequency pulse ``g`` (the derivative of ``q``, with T = 1) in the same
way:

.. code-block:: text

   wm(c,a,b) = sgn(round(2048 * h * sum_i level(x[n-i]) * g(i+0.5)))
   we(c,a,b) = sgn(round(2048 * h * sum_i level(x[n-i]) * g(i+1)))

The sums are rounded to phase units per half symbol before the sign is
taken, so the tail of the truncated Gaussian pulse (about 10^-4 of its
peak) counts as 0. The rectangular pulse is 0 at the end of its symbol, so
``we`` is 0 in 4-FSK.

Signal path
===========

The stages below are listed in pipeline order. The cycle counts are those
of the carrier-loop table in `Pipeline and carrier loop`_.

Sample input and scaling
------------------------

Each 24-bit input component is scaled to 16 bits by the snapshot's input
shift ``s`` (0 to 8; larger values act as 8) with rounding and saturation:
``sat16((v + (s > 0 ? 2^(s-1) : 0)) >>> s)``. A store word is ``{I, Q}``
with I in bits 31:16. Sample ``2k`` of a burst goes to address ``k`` of the
even store of the pair and sample ``2k+1`` to address ``k`` of the odd store.

I/Q and DC correction (final revision)
--------------------------------------

The correction removes a DC offset from I and applies the lower-triangular
matrix ``[1 0; p g]``, with ``g = 1 + gc``, to the sample. The offset of Q
is removed after the matrix. It is one registered stage:

.. code-block:: text

   i2 = sat16(I - dc_i)
   q2 = sat16((64 * (Q - dc_q) + pa * (I >>> 4) + ga * (Q >>> 4)) >>> 6)

``I`` and ``Q`` are the sample as stored, and ``Q - dc_q`` is not
saturated inside the sum, which needs 24 bits. For ``q2`` the stage sums
the two 12 by 8 products (radix-4 Booth rows), the shifted sample and one
constant row in a carry-save tree, with a single carry-propagate add and
the saturation. The constant row holds ``-64 * dc_q`` and the Booth rows'
sign corrections, which depend on the coefficients only.

Because the matrix sees the sample with its offsets, ``dc_q`` estimates
the offset that Q carries after the matrix, ``g * d_q + p * d_i`` for
input offsets ``d_i`` and ``d_q``, and ``dc_i`` estimates ``d_i``. The
update below drives the offsets seen at the output to zero either way.
The earlier form removed both offsets ahead of the matrix. It needed the
DC subtraction, the products and the sum in series, which took two cycles,
and forming the offset terms of the matrix a cycle ahead instead would
have cost two more products.

The coefficients, their Booth digits, the constant row and ``dc_i`` are
formed from the accumulators in the cycle before they are used and held
in registers, which load in every cycle. An update of the accumulators from
the loop stage of step ``j`` is therefore applied to pair ``j + 13``, as
in the two-stage form, because the stage is one cycle shorter on the
sample path.

``dc_i`` and ``dc_q`` are the upper 16 bits of 20-bit accumulators
(``dc = acc >>> 4``), and ``p`` and ``gc`` are 12-bit Q14 values, the upper
12 bits of 16-bit accumulators. The products use only the upper 8 bits of
each, ``pa = pacc >>> 8`` and ``ga = gacc >>> 8`` (Q10, steps of 0.1%), and
the upper 12 bits of the sample, so each product is 12 by 8 bits. A full
16 by 12 product made the correction about 7,800 cells, three times the 8%
of the base that the requirements allow for it. All four accumulators are cleared at the
start of pass 1 of each burst and keep adapting through pass 2.

The update is decision directed. It uses the carrier phase error ``e`` of
a trellis step (see `Loops`_) and the raw phase ``t`` (CORDIC output before
derotation) of the sample that error was measured on, and it moves each
accumulator by a sign-sign LMS step:

.. code-block:: text

   dcacc_i -= 64 * sgn(e) * ss      ss  = t[11] ? -1 : +1          (sign of sin t)
   dcacc_q += 64 * sgn(e) * sc      sc  = (t + 1024)[11] ? -1 : +1 (sign of cos t)
   gacc    -= 64 * sgn(e) * ss2     ss2 = t[10] ? -1 : +1          (sign of sin 2t)
   pacc    -= 64 * sgn(e) * sc2     sc2 = (t + 512)[10] ? -1 : +1  (sign of cos 2t)

Each accumulator saturates at its width. A DC offset ``d`` shows in the
phase as ``(d_q cos t - d_i sin t) / A``, a gain error ``eps`` as
``(eps/2) sin 2t`` and a skew ``psi`` as ``(psi/2) cos 2t`` plus a constant,
so each step drives its own term to zero. The constant part of the skew
term is carrier phase, which the carrier loop takes. In the base revision
``i2 = I`` and ``q2 = Q``.

The accumulators are cleared at the start of pass 1, in the turnaround,
when the loop updates of the previous pass have all arrived and no sample
is in the pipeline.

The steps are sized for the 1,022 updates of one burst. In a noise-free
H-CPM burst with a 0.2 sample timing offset, the correction removes about
80% of a 2% DC offset and of a 3% gain error, and 65% of a 2 degree skew.
The error ``e`` also carries noise and the modulation-index error, so at
25 dB and a 1% index error the estimates reach about half as far and
wander by 10 to 20% of these impairments from burst to burst.

CORDIC
------

Two copies of ``mfa_cordic`` take the even and the odd sample. Each turns
the vector ``(i2, q2)`` onto the positive x axis in 12 iterations and gives
its phase ``t`` (12 bits) and magnitude.

.. code-block:: text

   if x < 0:  x, y = sat16(-x), sat16(-y);  z = 32768   else  z = 0
   for i in 0..11 (x, y: 18 bits; z: 16 bits, units 2^-16 turn):
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   t   = ((z + 8) >>> 4) mod 4096
   mag = usat12(x >>> 5)

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``
(``round(atan(2^-i) / 2pi * 65536)``). The magnitude carries the CORDIC gain
of about 1.647. The iterations are split into four registered stages of
three. One iteration costs 2.0 to 2.5 ns at the slow corner, because the
kit has no full-adder cell, so three stages of four missed the cycle by up
to 1.5 ns after resizing. The angle path is short, so the last stage also
rounds ``t``, derotates it and forms the interpolation differences (below)
while the vector path finishes its iterations.

NCO and derotation
------------------

The NCO holds a 20-bit phase ``ph`` and a 20-bit signed frequency ``f``, in
units of 2^-20 turn per sample. ``f`` is the integer part of a 28-bit
signed integrator ``fx`` with 8 more fractional bits, ``f = fx >>> 8``. Pair ``k`` is derotated in the last CORDIC
stage with the phase at its slot:

.. code-block:: text

   td_e[k] = wrap12(t_e[k] - ph[19:8])
   td_o[k] = wrap12(t_o[k] - (ph + f)[19:8])

After each derotated pair, ``ph`` advances by ``2f`` with the ``f`` that
derotated the pair, and an update of ``f`` in the same cycle applies from
the next pair. Loop corrections are added as described in `Loops`_.
At the start of each pass ``ph`` is 0. The
frequency starts at the snapshot's initial frequency in pass 1, with a
zero fraction, and pass 2 continues from the whole ``fx`` that pass 1
ended with. The phase start does not matter,
because the reference phases are loaded from the first received sample of
each pass (below), so pass 2 starts with no phase error whatever phase pass
1 ended at.

Interpolation
-------------

Timing is corrected by linear interpolation (a first-order Farrow
structure) between each derotated sample and the one before it, with an
8-bit fraction ``mu`` (0 to 255/256 of a sample, toward the earlier sample):

.. code-block:: text

   de[k] = wrap12(td_e[k] - td_o[k-1])      (0 for k = 0)
   do[k] = wrap12(td_o[k] - td_e[k])
   ti_e[k] = wrap12(td_e[k] - ((mu * de[k]) >>> 8))
   ti_o[k] = wrap12(td_o[k] - ((mu * do[k]) >>> 8))

Linear interpolation of the phase is exact only where the frequency is
constant. At a symbol boundary where the phase increment per sample changes
by ``s``, it errs by about ``(mu/256) * (1 - mu/256) * s``. In 4-FSK ``s``
reaches 1,536 phase units, so a +3, -3, +3 pattern is decided wrongly from
about 0.2 sample of timing offset, and 4-FSK bursts are decided reliably
only up to about 0.15 sample. In H-CPM and GFSK the error makes the measured increments
smaller, by about 4% and 12% at half a sample, and ``hc`` and the deviation
ratio show this as a modulation-index error.

The increments over the two halves of symbol ``n`` are

.. code-block:: text

   D1[n] = wrap12(ti_o[n] - ti_e[n])
   D2[n] = wrap12(ti_e[n+1] - ti_o[n])     (D2[511] = D1[511])

so the branch metrics of step ``n`` need the even sample of step ``n+1``.
The last step of a burst has no following sample. Its second increment is
a copy of the first, which the records and the deviation sum use, and its
branch metrics count the first half twice (below).

Branch metrics
--------------

The received increments are scaled by the modulation-index estimate, held
as ``1 + hc / 1024`` with ``hc`` a 10-bit signed correction, so the
reference increments stay constants and the product is narrow:

.. code-block:: text

   d1 = sat12(D1 + ((D1 * hc) >>> 10))      d2 = sat12(D2 + ((D2 * hc) >>> 10))
   bm(c,a,b) = min(127, (|wrap12(d1 - r1)| + |wrap12(d2 - r2)|) >>> 3)
   bm(c,a,b) = min(127, (2 * |wrap12(d1 - r1)|) >>> 3)          (step 511)

The metric is 7 bits. On the last step the copied second increment would
be compared with the second-half reference, which decided symbol 511 wrongly
in about half of the clean H-CPM bursts, so that step uses the first half
alone. Symbol 511 is still the weakest decision of a burst, because only
the first half of its first symbol interval is received. With the test
cases' noise (about 25 dB) it is decided wrongly in about one H-CPM or
GFSK burst in three, and every other symbol of those cases is right. A branch with any symbol that the modulation does
not use is forced to 127. There are 64 branch metrics a step, four for each
ACS unit.

The modulation of a pass selects the reference table for all 64 lanes.
It loads when the pass starts, and its paths through the table into the
448 branch-metric registers were the longest of the stage (76 ps short at
sign-off in the base, closure round 3). They get two cycles in the
functional constraints. When a pass starts, no pair is in the detector's
input, branch-metric or ACS stage, so the metrics captured in the first
cycle after the load are never read by an ACS step, and the pass's first
pair initializes the ACS before its first step. An assertion in
``mfa_detector`` checks the empty stages at every pass start in the bench.

Trellis and ACS
---------------

State ``s = 4a + b`` stands for ``(x[n-1], x[n-2]) = (a, b)``. The new
state ``(c, a)`` has the four predecessors ``(a, b)``, b = 0 to 3, so the
shuffle is fixed wiring. Each ACS unit computes, modulo 1024,

.. code-block:: text

   cand[b]   = pm[4a + b] + bm(c, a, b)
   d         = the b with the least cand (compare x < y as wrap10(x - y) < 0;
               pairs 0/1 and 2/3 first, then the two winners; ties keep the lower b)
   pm'[4c+a] = cand[d]
   ph'[4c+a] = wrap12(ph[4a + d] + r1(c,a,d) + r2(c,a,d))
   re'[4c+a] = {re[4a + d][9:0], d}

Path metrics are 10-bit modulo values with no normalization. Any state can
be reached from any other in two steps and a branch metric is at most 127,
so the spread of the metrics stays below 2 x 127 + 127 = 381, inside the
512 that a modulo comparison allows.

Besides its metric each state keeps the reference phase ``ph`` of its
survivor (12 bits, per-survivor processing) and a register exchange ``re``
of its survivor's six oldest decided symbols before ``b`` (12 bits). The
phase lets the carrier loop follow the best survivor, so a tentative
decision that is later corrected leaves no lasting phase error. The
register exchange gives delayed decisions for the records. At the start of
each pass every ``pm`` is 0, every ``ph`` is ``ti_e[0]`` and every ``re``
is 0. The 16 decisions ``d`` of a step form the 32-bit survivor word (state
``s`` in bits ``2s+1:2s``), written at address ``n`` of the pass's survivor
bank.

Best state
----------

In the cycle after the ACS, a 16-way modulo minimum (ties to the lower
state) picks the best state ``B = 4c + a``. Each group of four states is
ranked by its six pairwise compares, and the group winners likewise. This
gives the minimum because every path metric lies within 254 units of the
others, well inside half the modulo range, where the compare by the sign
of the difference is transitive. The
stage registers ``B``, its decision ``d``, its phase ``ph[B]`` and the
oldest symbol of its register exchange ``re[B][11:10]``, which is the
delayed decision ``y[n-7]``. The branch of the best state is ``(c, a, d)``,
and its reference increments ``r1``, ``r2`` and signs ``wm``, ``we`` are
looked up in this stage.

Loops
-----

For every step ``n`` below 511 the loop stage computes three errors from
the best state of step ``n``:

.. code-block:: text

   e  = wrap12(ti_e[n+1] - ph[B])                      carrier phase error
   eo = wrap12(ti_o[n] - (ph[B] - r2))                 phase error at mid-symbol
   eh = (d1 + d2) - (r1 + r2)                          increment error
   et = wrap13(eo * wm + e * we)                       timing error

and applies, in the same cycle:

.. code-block:: text

   ph   += (e << 8) >>> kp              fx   = sat28(fx + ((e << 16) >>> ki))
   hacc  = sat16(hacc - (sgn(eh) * sgn(r1 + r2) << kh))     hc = hacc >>> 6
   macc  = usat16(macc + (et << kt))                         mu = macc[15:8]

``kp`` and ``ki`` are the pass's proportional and integral shifts, and
``kh`` and ``kt`` the gains of the modulation-index and timing loops, all
from the snapshot. ``hacc`` is 0 at the start of each burst and carries into
pass 2. ``macc`` starts at ``mu_init << 8`` in pass 1 and carries into pass
2. A late sample shows a phase error with the sign of the reference
frequency, so ``et`` is positive when sampling is late and ``mu`` grows to
move toward the earlier sample. Step 511 has no following sample and gives
no loop update. The integral update keeps
the bits that ``ki`` shifts below ``f``, so the loop settles only where
``e`` averages zero. Without them ``(e << 8) >>> ki`` rounds every small
error down, and the loop rests on a standing positive error that the
proportional path turns into a frequency about 12 units low.

The reset values of the gains (interface specification, `Registers`) were
chosen with the model on bursts with the impairments of the test cases.
``mu`` starts at 64, a quarter sample, and the timing loop pulls H-CPM in
from timing offsets of 0 to about 0.55 sample. A start at half a sample
sits on the unstable zero of the H-CPM timing detector, so an aligned burst
never locks from there. The timing gain ``kt`` is 0 and the pass 1
integral shift is 10, because the phase wander that a modulation-index
error leaves in ``e`` and ``et`` otherwise pushes the carrier loop off in
about one H-CPM burst in three.

A modulation-index error of the transmitter is not taken out of ``e`` and
``et``. The estimate ``hc`` scales only the received increments of the
branch metrics, while the survivors' reference phases advance by the
nominal increments, so an index error ``x`` leaves a phase walk of ``x``
times the decided symbols' phase in ``e``, which follows the data. The
carrier loop follows the walk, so ``f`` and ``freq`` wander. In ``et`` the
walk pushes ``mu`` late for a positive error, and the linear interpolation
at that ``mu`` shrinks the measured increments, so the deviation ratio
reads low. The table gives what the model reads with the reset gains for
a transmitter on the symbol instants without noise or carrier offset, 12
bursts of random symbols per modulation and index error.

===========  ==================  =========================  ===========
Index error  Deviation ratio     Mean frequency error,      Final ``mu``,
                                 median and largest         largest
===========  ==================  =========================  ===========
-5%          0.943 to 0.949      170 to 190, 982            27
-2%          0.977 to 0.980      69 to 78, 395              11
+2%          0.995 to 1.016      70 to 75, 388              17
+5%          0.988 to 1.040      180 to 187, 975            42
+10%         0.989 to 1.083      356 to 725, 2,758          210
===========  ==================  =========================  ===========

At +10% half of the H-CPM bursts lose lock. Taking ``hc`` into the
reference phases or the loops' errors makes ``hc`` and the NCO frequency
two estimates of one error, so that noise in ``hc`` moves the carrier of
a transmitter without error. A walk correction with an index estimate of
its own, learned from the raw phase advance, meets the targets in the
model, but it needs four products and 431 flops, about 84,000 um2
synthesized and 6 points of utilization, which the shared outline has no
room for, so the loops keep the walk (measurement record, section Index
error in the loops). A smaller walk with an estimate from the long-run
phase, studied in the model only, still lost lock on some H-CPM bursts
at +10% and needed more area than the derivative's outline leaves (the
same section). A transmitter without index error, sampled on the symbol instants, reads a
deviation ratio of 1 within 0.1%.

Latency of the loops
--------------------

The loops run in a pipeline, so an error changes later samples only. With
``j`` the step whose best state gave the error:

=====================  ===================================================
Loop                   First pair that sees the update from step ``j``
=====================  ===================================================
NCO phase, frequency   ``j + 8`` (derotation)
Timing (``mu``)        ``j + 7`` (interpolation)
Modulation index       the branch metrics of step ``j + 4``
I/Q and DC correction  ``j + 13`` (final revision only)
=====================  ===================================================

The model applies each update at exactly these offsets, and the RTL must
match them. Pair ``k`` is the pair of samples at store address ``k``. The
index correction is scaled in the cycle before the metrics, so an update
from the loop stage in that cycle is added to the product late, as one
more row of its adder tree, and the metrics always use the ``hc`` of their
own cycle.

Delayed decisions, records and accumulators
-------------------------------------------

The records use the delayed decisions ``y[m]``, which are seven steps old
and are taken from the best survivor, and not the tentative ones. The
received phases are delayed to match. After the last step of a pass the
remaining ``y[505..511]`` come from the final best state ``(c, a)``:
``y[511] = c``, ``y[510] = a``, and ``y[509]`` down to ``y[505]`` from bits
1:0 up to 9:8 of its register exchange. ``y[-2]`` and ``y[-1]`` come out of the exchange
after steps 5 and 6.

The record reference phase starts at ``ti_e[0]`` and follows the delayed
decisions:

.. code-block:: text

   (r1, r2) of branch (y[m], y[m-1], y[m-2])
   pe_e[m] = sat10(wrap12(ti_e[m] - ref[m]))
   pe_o[m] = sat10(wrap12(ti_o[m] - ref[m] - r1))
   ref[m+1] = wrap12(ref[m] + r1 + r2)        (then held to the best path, below)
   dsum[m] = wrap12(D1[m] + D2[m])            (unscaled)

Each ``y[m]`` comes from the best survivor of step ``m + 7``, and ``y[m-1]``
and ``y[m-2]`` from those of the two steps before. When the survivor that
gave ``y[m]`` is dropped later, the wrong ``y[m]`` enters the increments of
branches ``m`` to ``m + 2``, and ``ref`` keeps their sum in every later
record, while the loops follow the survivors' own phases and never see it.
For an H-CPM symbol off by two that is 1,365 units, a third of a turn, so
``pe`` would saturate for the rest of the burst. We therefore hold ``ref``
to the best path as seen one step later. Each step ``n`` keeps the phase
after branch ``n - 1`` on the path of its best state ``B``, which is the
phase of ``B``'s predecessor before the step:

.. code-block:: text

   path[n] = wrap12(ph[B] - r1 - r2)          (r1, r2 of B's branch at step n)

The record of symbol ``m`` compares its ``ref[m+1]`` with ``path[m+1]`` and
keeps a vote on the difference ``d = wrap12(path[m+1] - ref[m+1])``, with a
candidate ``c`` and a count ``k`` of 0 to 2, both 0 at the start of
pass 2:

=====================  ===========================================
Case                   Action
=====================  ===========================================
``d = c``, ``k`` > 0   ``ref[m+1] = path[m+1]``, ``k = min(k + 1, 2)``
``d = c``, ``k`` = 0   ``k = 1``
``d /= c``, ``k`` > 0  ``k = k - 1``
``d /= c``, ``k`` = 0  ``c = d``, ``k = 1``
=====================  ===========================================

While the survivors agree, ``d`` is 0 and the vote changes nothing. The
best state of a single step is often off the final path at low SNR, and
its difference then mostly changes from step to step and loses the vote,
while a wrong delayed decision leaves the same difference in every later
record, which wins it within two or three records. Inside an error event
of the delayed decisions themselves, the tentative paths can agree for two
steps and win the vote, so a few records can read worse than without it
until the vote turns back. The record of ``m`` = 511 has no ``path[m+1]``
and takes no vote, so a decision dropped after step 509 stays in the last
records. The best-state search carries ``r1`` of each state's branch
beside ``r2``, and ``path`` waits six steps for its record.

In the model, over 1,400 H-CPM bursts at 18 dB with timing offsets of 0
to 0.1 sample, this changes the RMS phase error of the five bursts with a
dropped delayed decision (272 to 485 units before, 69 to 83 after, and 62
to 78 over the records whose branches hold no wrong decision, against 58
from the noise alone) and of no other burst. At 14 dB it lowers 104 of 500
bursts and raises 8, six of them by at most 0.3 units and two that lose
lock by 12 and 13 units.

In pass 2 each step gives one record, and the accumulators sum over the
512 steps:

============  ========================================================  =========
Accumulator   Sum over pass 2                                           Width
============  ========================================================  =========
``sq``        ``pe_e^2 + pe_o^2``                                       usat32
``devm``      ``sgn(r1 + r2) * (r1 + r2 + wrap12(dsum - (r1 + r2)))``   32 signed
``devr``      ``|r1 + r2|``                                             32
``freq``      ``f`` at each of the 512 derotation slots                  32 signed
============  ========================================================  =========

The RMS phase error of a burst is ``sqrt(sq / 1024)`` phase units, the
deviation ratio is ``devm / devr`` and the mean frequency error is
``freq / 512`` NCO units per sample. ``devm`` takes each
increment unwrapped around its reference, so a branch that turns by half
a turn (``r1 + r2`` = +2048 or -2048 in H-CPM, such as +3, +3, +3) counts
with its own sign whichever way the measurement wraps. On a GFSK burst
without signal every metric of a step is 127, so branches of the unused
symbols 0 and 3 are decided too, with ``r1 + r2`` up to +3072 or -3072.
The unwrapped increment then spans -5119 to +5119 and is kept in 14 bits.

The burst summary reports that mean in whole NCO units, rounded to
nearest with halves going up, as ``(freq + 256) >>> 9``. A burst with
``freq`` = -102 (a mean of -0.199), for example, is reported as 0.
``RES_FREQ`` returns ``freq`` itself.

The rounded mean cannot leave the 20-bit signed field. ``f`` is a 20-bit
signed value in [-2^19, 2^19 - 1], and ``freq`` sums it over the 512
derotation slots of pass 2, so ``freq`` lies in [-2^28, 2^28 - 512].
Adding 256 and shifting right by 9 gives a value in
[-2^19, floor((2^28 - 256) / 512)] = [-2^19, 2^19 - 1]. That is exactly
the range of the field, so the rounded mean never wraps or saturates, and
bits 28:9 of ``freq + 256`` hold it whole.

============  ================  =================
``freq``      ``freq / 512``    Reported
============  ================  =================
-257          -0.502            -1
-256          -0.5              0
-102          -0.199            0
255           0.498             0
256           0.5               1
768           1.5               2
============  ================  =================

Record word (``rec_data``), one per symbol, in symbol order:

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:60      burst tag (count of analyzed bursts, modulo 16)
59:51      symbol index ``m``
50:49      delayed decision ``y[m]``
48:39      ``pe_e[m]``, signed
38:29      ``pe_o[m]``, signed
28:17      ``dsum[m]``, signed
16:8       magnitude of the even sample, ``mag[11:3]``
7:0        ``mu`` used for pair ``m``
=========  ==========================================================

The 513th beat is the burst summary:

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:60      burst tag
59:50      ``hc`` after the last loop update of pass 2 (that of step 510),
           signed
49:30      mean frequency, signed, ``(freq + 256) >>> 9``
29:0       ``sq``, clamped to 2^30 - 1
=========  ==========================================================

The summary holds only what pass 2 gives, so it never waits for the
traceback, and a stalled symbol stream cannot hold up the record stream.
The number of symbols where the passes disagree goes to the result
registers instead.

The full-width results, including ``devm``, ``devr``, and ``hc``, ``mu``
and the correction coefficients after the last loop update of pass 2, go
to the result registers of the ring (interface specification, `Registers`).

Traceback and decided symbols
-----------------------------

Each pass writes its own survivor bank and ends with its best final state,
which is held with the burst's parity. The dual traceback reads the two
banks of the burst in lockstep from address 511 down to 0. From state
``(c, a)`` at step ``n`` it outputs ``x[n] = c`` and moves to
``(a, word[2s+1:2s])`` with ``s = 4c + a``. It writes the symbol buffer at
address ``n``:

=========  ==========================================================
Bits       Field
=========  ==========================================================
15:12      burst tag
11         pass 1 decided otherwise at this symbol
10:2       symbol index ``n``
1:0        pass 2 symbol ``x[n]``
=========  ==========================================================

Pipeline and carrier loop
=========================

The carrier loop is counted from the cycle in which the store read data is
registered at the macro pins (sample entry) to the cycle in which the NCO
register takes the update caused by that sample. The requirement bounds it
at 12 cycles. The base takes 11 and the final revision 12.

=====================================================  ====  =====
Stage                                                  Base  Final
=====================================================  ====  =====
Store data registered at the macro pins                1     1
I/Q and DC correction                                  0     1
CORDIC in four stages, the last with the derotation    4     4
Interpolation and increments                           1     1
Scaling of the increments by the index estimate        1     1
Branch metrics                                         1     1
ACS step                                               1     1
Best state and its reference increments                1     1
Phase detector, loop filter and NCO update             1     1
Total                                                  11    12
=====================================================  ====  =====

The budget for logic in one cycle is about 7.1 ns at the slow corner:
8.51 ns less 0.25 ns of uncertainty, about 0.5 ns of flop setup and
clock-to-output, and 5% of derate. The ACS recursion (two adds, a
four-way compare and the select) cannot be pipelined and is the longest
loop. The phase detector, the loop filter and the NCO accumulate share one
cycle as one three-input add. The correction stage adds one cycle on the
sample path of the final revision. It lies ahead of the derotation, so the
carrier, timing and index offsets above are the same in both revisions,
and the loop dynamics too.

The first estimate was 10 and 11 cycles. The CORDIC came out longer once
synthesized: an iteration costs 2.0 to 2.5 ns, so it needs four stages,
and the derotation went into the last of them in place of a stage of its
own. The scaling of the increments did not fit with the 64 metrics, 2.3 ns
over the cycle, so it got a stage ahead of them, and the interpolation
kept one. Each of these was tried in one cycle first. The base therefore
takes 11 cycles. The correction took two cycles at first (13 in all), with
the DC subtraction, the two products and the sum in series, about 10.3 ns
of logic. The offset of Q now comes off after the matrix
(`I/Q and DC correction (final revision)`_), which leaves one carry-save
sum and one carry-propagate add on the sample path.

Burst schedule and throughput
=============================

Bursts alternate between two sets of memories, selected by the burst
parity ``b``. While burst N is analyzed from sample pair ``b``, burst N+1
is captured into the other pair.

=================  ==========================================================  ===========================================
Step               Memories                                                    Starts when
=================  ==========================================================  ===========================================
Capture            writes sample pair ``b``                                    the pair is free and its snapshot has landed
Pass 1             reads pair ``b``, writes survivor bank ``(b, 1)``           capture has ended and the waits below allow
Pass 2             reads pair ``b``, writes bank ``(b, 2)`` and record buffer  pass 1 has ended
Dual traceback     reads banks ``(b, 1)`` and ``(b, 2)``, writes symbol        pass 2 has ended and the wait below allows
                   buffer ``b`` in descending order
Record drain       reads record buffer ``b``, then sends the summary           pass 2 has ended
Symbol drain       reads symbol buffer ``b``                                   the traceback has ended
=================  ==========================================================  ===========================================

Each writer waits only for what it is about to overwrite. The summary, the
two best end states and the burst tag are held per parity, so they count as
part of the buffers they travel with.

=========================================  ================================================================
Writer                                     Waits until
=========================================  ================================================================
Capture into pair ``b``                    analysis of the previous burst in pair ``b`` has ended
Pass 1 into banks ``(b, 1)``, ``(b, 2)``   the traceback of the previous burst of parity ``b`` has ended
Pass 2 into record buffer ``b``            record buffer ``b`` has drained, its summary beat included
Traceback into symbol buffer ``b``         symbol buffer ``b`` has drained
=========================================  ================================================================

A stalled output stalls its own drain, then the next writer of that
buffer, then analysis, capture and ``smp_ready``. Every wait ends when an
output accepts data, so the chain cannot deadlock. A lone burst is traced
back and drained without waiting for the next one.

=================================================  ===========
Throughput budget, 16 ACS units                    Cycles
=================================================  ===========
Pass 1                                             512
Turnaround (pipeline drain and refill)             about 20
Pass 2                                             512
Burst turnaround                                   about 20
Period between the starts of consecutive bursts    about 1,064
=================================================  ===========

The bound is 1,200 cycles. Capture at one sample a cycle takes 1,024 cycles
plus the snapshot (about 17 cycles) and overlaps the analysis of the other
pair. The testbench measures ``burst_cycles``, the largest number of cycles
between the starts of pass 1 of consecutive bursts in the sustained
workload with samples always offered and outputs always ready, and prints
``FIGURE burst_cycles N``. The start of pass 1 is not visible at the ports.
The record drain starts a fixed number of cycles after it, so the bench
measures the period between the first record beats of consecutive bursts,
which is the same in steady state.

Both revisions use 16 ACS units. The derivative ``fulmar_mfa_acs8``
uses 8, at two cycles a step (`Derivative with 8 ACS units`_).

Memories
========

====================  ================================  ===============  =============================================
Instances             Macro                             Size (um)        Use
====================  ================================  ===============  =============================================
``u_survivor_0..3``   RM_IHPSG13_2P_512x32_c2_bm_bist   685.5 x 219.8    survivor banks, index ``2b + pass - 1``
``u_sample_0..3``     RM_IHPSG13_1P_512x32_c2_bm_bist   416.6 x 191.3    sample stores, index ``2b`` even, ``2b + 1`` odd
``u_record_0..1``     RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3    record buffers
``u_symbol_0..1``     RM_IHPSG13_1P_512x16_c2_bm_bist   236.8 x 191.3    decided-symbol buffers
====================  ================================  ===============  =============================================

The macros take 1.31 mm2. Each sits behind a wrapper (``mfa_sram_*``) that
ties ``A_DLY`` and ``B_DLY`` high and the BIST inputs low. The survivor
banks use port A to write and port B to read.

The macros' read clock-to-output is 6.4 to 6.7 ns at the slow corner, which
leaves about 1 ns in the cycle. Every read port is therefore registered in
flops placed against the macro's pin edge, with no multiplexer or long
wire ahead of them, and selection between macros follows that register.
The macro clock pins may be clocked up to 0.5 ns early, since address and
data inputs have several nanoseconds to spare.

Clocks, resets and test
=======================

``clk`` runs at 8.51 ns in ``func``. ``ring_clk`` runs at 40 ns and is
asynchronous to ``clk``. In ``shift`` the tester drives both at 40 ns, still
asynchronously. Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold
in every mode, with 5% derates on cells and nets.

Each reset clears its own domain only. ``rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through a two-flop synchronizer in
their own domain (``mfa_reset_sync``). Crossings between the domains are
four-phase handshakes (``mfa_handshake``) whose request and acknowledge
each pass a two-flop synchronizer (``mfa_sync``). Only the request and
acknowledge flops are reset. The data registers that a handshake carries
are loaded when the request rises and have no reset, so a reset on the
sending side cannot change them while the other side captures them.

================  =======================  ==================================================
Crossing          Direction                Data
================  =======================  ==================================================
Snapshot          core requests, ring      active configuration, 64 bits, held in the ring
                  answers                  domain from the request until the core has loaded it
Results           core to ring             result set of a burst, held in the core domain
================  =======================  ==================================================

Every flip-flop is scanned. Scan flops replace plain ones after the
floorplan, and chains are stitched by placement after global placement:
eight chains in the ``clk`` domain and one in the ``ring_clk`` domain. No
chain ends on the first stage of a synchronizer, and chains never mix the
domains, so no lockup latches are needed. ``scan_mode`` is high throughout
test and selects the raw reset ports in place of the synchronized resets.
``scan_en`` is high during shift and opens every clock gate through the
gate's test enable. The scan ports stand in the RTL with ``scan_out`` tied
low until stitching.

Clock gates are ``sg13g2_slgcp_1`` behind ``mfa_clock_gate``. There are
two: one stops the front end and detector between passes, and one stops
the traceback while it has no burst to trace. The accumulators and the ring
registers hold their values through load enables instead, because their
registers are few or change rarely.

Clock trees
-----------

``clk`` enters on the south edge between banks 0 and 1. A trunk of two
``sg13g2_buf_16`` climbs the gap to the centre of the main region. There
the two clock gates, the roots of the free registers and the root of the
16 memory clock pins stand side by side on sites of their own, so every
branch leaves the same point and the trunk is common to all of them. The
free registers have three roots: one for the read registers within 45 um
of the south memory row, one for those within 45 um of the north row,
and one for the rest of the core. In the final revision the free
registers west of the sample stores' east edge that the bands leave have
a fourth root, because in the core's tree its sample read registers there
came latest, and the registers that start the correction's paths (the
sample read registers and the sample-pair select) have a fifth, aimed
early as a group of their own (below). A buffer beside the traceback gate
drives the wire to the traceback registers by the survivor banks. The
tree builder builds each branch below the centre, with leaf clusters of
at most 8 sinks because the kit's Liberty allows a fanout of 8 on clock
nets too, and a buffer every 450 um on the branch trunks; a node that it
leaves with more than 8 loads is split behind buffers of its own size.
Registers that it hangs on long nets get leaf buffers of their own.
Balance buffers at the head of the early branches then bring every
branch to one mean arrival at the slow corner, timed on the wire RC of
the long clock nets. The memory branch is aimed 0.30 ns early, inside the
0.5 ns that the memories' inputs allow, because the read paths are the
tightest in the design. ``ring_clk`` has a tree of its own from its north
pin. Once the design is routed, each ECO pass reads every register's
arrival on the extraction that it starts from and trims the tree (the
clock trim). A leaf net whose registers all come more than one buffer
step (0.12 ns) after their group's mean first loses its leaf buffer, and
a useful-skew group that sits later than its offset loses the balance
buffer at the head of its branch. The trim then delays the subtrees that
come early by one or two buffers at their head. Each useful-skew group is
aimed at the middle of its window, its designed offset from the trimmed
balanced mean: its earliest registers get one buffer each until their
steps make up the move, and no register may pass 2.45 ns. Every move
keeps 0.05 ns of setup slack, on the paths into a register that comes
earlier and on the paths out of one that comes later.

Only the part below the centre is uncommon to a path between two
branches, and the 5% derates act on it twice (late launch, early
capture). At about 2.1 ns below the centre that costs about 0.2 ns of
every such path. The budgets therefore follow the tree: at the slow
corner the registers' arrivals should spread by at most 0.30 ns and the
largest insertion delay should be at most 2.5 ns. The first tree missed
both by far (0.84 ns and 3.5 ns routed), and the designed tree reaches
0.39 ns and 2.61 ns after the tree stage (closure run record, first
round). The project's clock-tree report (``make clock-report``) holds
both trees to these budgets, with the insertion limit scaled to 1.75 ns
at typical and 1.25 ns at fast by the buffer delays there.

Four useful-skew groups are clocked late on purpose at the slow corner.
The first CORDIC stage is clocked 0.40 ns after the other registers, the
final revision's correction output 0.55 ns after them, because its
products and sums take the sample pair about 40 cells deep while the
CORDIC stage that it feeds keeps more than 0.40 ns, and the branch metrics 0.30 ns
after them, because the scaled increments reach them through about 40
cells. The ACS state registers (path metrics and reference phases) are
clocked 0.15 ns after the other registers, so that the paths from the
branch metrics into the state share that offset. The recursion from state
to state keeps its full cycle, and the best-state search behind it gives
up 0.15 ns of the 0.35 to 0.39 ns that it had.

In the final revision a fifth group is clocked early. The sample read
registers and the sample-pair select (``read_pair[1]``) launch the
correction's paths, and they are clocked 0.40 ns before the other
registers. The reads from the stores into them have about 1.4 ns to
spare without the offset, so they can start early, whereas a correction output clocked later
than 0.55 ns would put the latest registers over the insertion budget.
They hang on a branch of their own, whose root is the group's buffer,
and the balance aims it 0.40 ns early as it aims the memory branch
0.30 ns early. A register belongs to a
group when its clock passes a ``clk_skew_cordic_buffer``,
``clk_skew_correction_buffer``, ``clk_skew_metrics_buffer``,
``clk_skew_state_buffer`` or ``clk_skew_launch_buffer``. The report holds each group's mean arrival
to its offset within 0.10 ns and its own spread to the 0.30 ns skew
budget, while the skew budget of the other registers and the insertion
budget over all registers stay as above.

Closure round 3's tree (build J, release 1.1), with three trunk buffers
and a tree buffer every 150 um, missed both budgets once routed: the
balanced registers spread 0.541 ns (base) and 0.447 ns (final revision),
and the largest insertion was 2.843 and 3.037 ns. Closure round 4 tried a shallower tree (commit 2af3f47, build
K): two trunk buffers, a tree buffer every 450 um in place of 150, the
tree stage timed on the wire RC of the long clock nets, the roots held on
legal sites at the centre, the memory-row bands of free registers in
trees of their own, and leaf buffers for early registers. Routed, its
largest insertion came to 2.135 and 2.332 ns, within the budget, and the
balanced spread to 0.445 and 0.396 ns, still over it. It failed sign-off
on the fanout limit of 8 (10 and 13 clock-buffer outputs over it, with up
to 16 loads).

Closure round 5 (commit bbec151, build L) kept that tree, split every
node over 8 loads behind buffers of its own size, widened the bands to
45 um, and added the clock trim of both ECO passes: the tree described
above. Both revisions of build L read SIGNOFF PASS. The base meets both
budgets and every other item of the clock report (balanced registers
0.271 ns, largest insertion 2.115 ns at slow). The final revision meets
them at slow (0.297 ns and 2.343 ns) and at typical, and misses one item
by 1 ps, the balanced spread at fast (0.301 ns against 0.30 ns). Both
rounds' figures and causes are in the closure run record, fourth and
fifth rounds.

Closure round 6 (commit 027cace, build M) changed only the ECO passes,
which now read the constraints after the extraction, so that the port
budgets count from the register that sign-off chooses. The base gained
22 ps of setup and still meets every item of the clock report (0.270 ns
and 2.116 ns); the final revision's databases came out byte for byte
build L's. Its trim stays at a window of 0.30 ns, held both by its limit
of 240 buffers and by the sample inputs' setup budget, since every
delayed register moves the mean arrival from which that budget counts.
The final revision's last item therefore needs its late end earlier,
the sample stores' read registers in the west channel, which stand just
outside the south band (closure run record, sixth round).

Size
====

The requirements give about 31,000 instances, and the first estimate of
this plan was 33,000 cells for the base and 35,600 for the final revision,
2,600 of them for the correction. Both were estimates. The burst period
needs 16 ACS units, and with them the flat netlist of the current RTL has
52,502 cells in the base and 56,645 in the final revision, memories not
counted. The table below is of the same RTL. The record reference's
hold to the best path (section Delayed decisions, records and
accumulators) adds about 1,000 cells, so the flat netlists of the
present RTL have 53,574 cells in the base, 57,584 in the final revision
and 47,001 in the derivative, and the tables of this section were not
made again for it. Sign-off takes its locked
``cells`` limit of 62,000 (67,000 for the final revision) as its size
reference.

The counts by unit come from a hierarchical synthesis of ``fulmar_mfa``
(``IQ_CORRECTION = 1`` for the final revision) with the flow's mapping
script and Liberty. Every unit is a module of its own except the
detector, which is synthesized as one module. Its parts are given as
shares of that module. A part's share is the whole detector less the rest
of it when the part alone is kept apart, which is good to a few hundred
cells. The first estimate was made for the block and the correction only.

============================================================  ========  ===========  ========  ===========
Unit                                                          Base                   Final
------------------------------------------------------------  ---------------------  ---------------------
\                                                             First     Synthesized  First     Synthesized
                                                              estimate               estimate
============================================================  ========  ===========  ========  ===========
Sample input (``mfa_sample_in``)                                        1,216                  1,234
Front end, all parts (``mfa_front_end``)                                10,895                 14,274
  I/Q and DC correction (``mfa_iq_correct``)                                         2,600     3,353
  CORDIC, two copies (``mfa_cordic``)                                   6,958                  6,978
  Interpolation (``mfa_interpolator``)                                  2,105                  2,105
  NCO and derotation (``mfa_nco``)                                      1,771                  1,757
  Stage and valid registers                                             61                     81
Detector, all parts (``mfa_detector``)                                  33,967                 34,119
  Branch metrics (``mfa_bmu``)                                          13,507                 13,922
  ACS array and 16 units (``mfa_acs_array``, ``mfa_acs``)               12,041                 12,135
  Best state and records (``mfa_cpm_mod``)                              4,839                  5,067
  Loops and accumulators (``mfa_loops``, ``mfa_accum``)                 2,807                  2,910
  Delay lines, reference table and the rest                             773                    85
Traceback (``mfa_traceback``)                                           350                    355
Record output (``mfa_record``)                                          1,501                  1,501
Symbol output (``mfa_symbol_out``)                                      473                    473
Sequencer (``mfa_sequencer``)                                           2,860                  2,862
Control ring (``mfa_ring`` with node, registers, handshakes)            4,167                  4,167
Memory wrappers, 12 (``mfa_sram_*``)                                    464                    464
Top level, clock gates and reset synchronizers                          333                    333
Sum of the units                                              33,000    56,226       35,600    59,782
Flat netlist                                                            52,502                 56,645
============================================================  ========  ===========  ========  ===========

The sum of the units is 6 to 7% above the flat netlist. Constants, inverters
and output drivers at module ports do not merge across a boundary, and
the mapping sizes every module's outputs for the same load. The detector
is kept whole for a larger reason. Synthesized apart, its parts come to
50,565 cells (50,220 in the final revision), the branch metrics alone to
19,245, because the 1,536 bits of ``r1`` and ``r2`` reach them as free
ports.
In one module each reference increment is a function of the two
modulation bits, and the metric adders, the phase updates and the branch
lookups of the search fold with it.

The detector is 60% of the sum of the units, so it is about 32,000
cells of the flat base. Two things make it that large. There are 64
branch metrics a step, each two 12-bit differences against the reference
increments, their absolute values, a sum and a clamp, about 210 cells a
branch with the index scaling. And
there are 16 ACS units, each with four candidate adds and six compares
formed side by side so the recursion fits the cycle. Besides its metric
every unit keeps its survivor's reference phase, which it updates with
the increment of the chosen branch, and a 12-bit register exchange. That
is 36 flops and about 755 cells a unit with its four increments. The
best-state search carries the phase, exchange and branch values of every
state through a 16-way minimum, and looks up ``r1``, ``r2``, ``wm`` and
``we`` for every state while it runs. The detector holds 2,041 of the
base's 4,821 flops.

The derivative is counted beside the base, both from the current RTL
with the flow's mapping script and Liberty. The units come from
``scripts/synth_units.tcl`` (every unit a module of its own, the detector
whole) and ``scripts/unit_counts.py``. The detector's parts are shares by
the method above. The final revision at 8 units, which is not laid out,
has 50,086 cells flat against 56,479 at 16 (``fulmar_mfa`` with
``IQ_CORRECTION = 1`` from the same RTL).

============================================================  ===========  ==========
Unit                                                          Base         Derivative
============================================================  ===========  ==========
Sample input                                                  1,216        1,224
Front end, all parts                                          10,895       11,152
  CORDIC, two copies                                          6,958        6,960
  Interpolation                                               2,105        2,307
  NCO and derotation                                          1,771        1,822
Detector, all parts                                           33,967       27,324
  Branch metrics                                              13,507       9,804
  ACS array and units                                         12,041       8,454
  Best state and records                                      4,839        4,965
  Loops and accumulators                                      2,807        2,744
  Delay lines, reference table, pacing and the rest           773          1,357
Traceback                                                     350          355
Record output                                                 1,501        1,501
Symbol output                                                 473          473
Sequencer                                                     2,860        2,867
Control ring                                                  4,167        4,167
Memory wrappers, 12                                           464          464
Top level, clock gates and reset synchronizers                333          333
Sum of the units                                              56,226       49,860
Flat netlist                                                  52,502       46,068
============================================================  ===========  ==========

The derivative saves 6,434 cells, about an eighth of the design. The ACS
array loses 30% and not half, because the 16 state registers, their
hold selects and the 288-bit holding register stay at full width, and
the branch metrics lose 27%, because the base's 64 lanes share logic
wherever two branches have equal reference increments. The interpolation
and the detector's rest grow by the registers that hold a pair's values
through the empty cycle and by the pacing flags.

Floorplan
=========

The outline is about 1.5:1, wider east-west. It is sized at RTL freeze so
that standard-cell area, without fill, is 52% of the core area less the
macro area (56% for the final revision in the same outline). Sign-off's
``utilisation_pct`` counts macros too, so the project's own script
measures this figure.

The RTL is frozen at commit 2283f19, and the outline is fixed from the
cell area measured after the clock tree and its repair (996,051 um2, taken
as 1,000,000 um2). The core is 2,203.20 by 1,470.42 um (3,239,629 um2) at
(10.08, 11.34), and the die 2,223.36 by 1,493.10 um (3,319,699 um2),
1.49:1. The macros take 41% of the core. They stand in single rows
along the edges with their pin edges toward the logic, so one central
region of about 1.39 mm2 holds the front end, branch metrics, ACS array,
traceback and loops, at 63% local density after the clock tree (67% in
the final revision).

.. code-block:: text

    north edge: ring pins in the gap between bank 2 and bank 3
    +-------------------------------------------------------------------+
    | S3 (pins S)  | bank 2 (pins S)  | bank 3 (pins S)  | sym 1 (pins S)|
    |  channel B   +------------------+------------------+---------------|
    | S2 (pins N)  |                                                    |
    |              |  main region                +--------------------+ |
    | input logic  |  front end (west), BMU and  | record 1 (pins S)  | |
    | smp pins     |  ACS array (center),        |  channel, rec and  | |
    |              |  traceback, loops,          |  sym pins east     | |
    | S1 (pins S)  |  accumulators (east)        | record 0 (pins N)  | |
    |  channel A   |                             +--------------------+ |
    | S0 (pins N)  +------------------+------------------+---------------|
    |              | bank 0 (pins N)  | bank 1 (pins N)  | sym 0 (pins N)|
    +-------------------------------------------------------------------+
    south edge: clk, resets and scan pins in the gap between bank 0 and bank 1

The south row holds S0, bank 0, bank 1 and symbol buffer 0, and the north
row S3, bank 2, bank 3 and symbol buffer 1. Each row is
416.6 + 685.5 + 685.5 + 236.8 + 3 x 30 = 2,114 um long. The four survivor
banks face the main region from both sides, so the ACS array sits between
them with about 480 um to each pin edge. S1 and S2 face S0 and S3 across
shared pin channels in the west column, so each sample pair has one
channel, and the input logic sits between the pairs. The record buffers
face each other across a channel at the east edge, whose mouth carries the
record and symbol pins. Halos are 20 um on edges without pins, and pin
channels are at least 60 um wide. Signals cross macros only on Metal5,
east-west, because the macros block Metal1 to Metal4. Macros are placed
only in R0, MX, MY or R180, so their Metal4 supply pins stay vertical.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails,
horizontal Metal5 straps that also cross the macros' vertical Metal4 supply
pins, and vertical TopMetal1 straps that are the block's supply pins.
TopMetal2 is left to the chip. Static IR drop is at most 3% on each supply
at the workload's power.

The final revision reuses the outline, pin positions, macro placement and
power grid through the same floorplan script, and a script compares the
two floorplans.

Derivative with 8 ACS units
===========================

``fulmar_mfa_acs8`` is the base revision built with
``ACS_UNITS = 8``. It is meant for a product that can take a longer burst
period in a smaller die. It has the base's ports, clocks, modes, port
budgets, twelve memories and pin edges, and an outline of its own. Its top
is a thin module that instantiates ``fulmar_mfa`` with ``ACS_UNITS = 8``
and adds nothing else. ``ACS_UNITS`` takes 8 or 16, and any other value
stops elaboration. The 8-unit logic sits in generate branches of the
shared modules that elaborate only at 8 units.

Two-cycle step
--------------

States that differ only in their newest symbol have the same four
predecessors: ``(c, a)`` and ``(c + 2, a)`` both read ``(a, 0..3)``. Unit
``u`` (0 to 7) therefore computes state ``u`` in the first half of a step
and state ``u + 8`` in the second, with the same predecessor metrics and
the same trellis wiring in both halves. Only the branch metrics change
between the halves, so the recursion gains no multiplexer on its metric
inputs.

The first half's new values (metric, phase, register exchange and
decision of states 0 to 7, 288 bits) go to a holding register. At the end
of the second half all 16 states are written at once, from the holding
register and from the units. The state registers hold their values at the
end of the first half through a select ahead of each of their 544 flops,
since the kit has no flop with an enable. The second half therefore still
reads the old metrics of step ``n - 1``, as the equations in `Trellis
and ACS`_ require. Writing the first half straight into the state
registers would make states 8 to 15 read a mix of the two steps.

Each pass's first pair starts a first half. Passes start when outside
handshakes allow (the last sample beat, the drain of a record buffer),
so they can start on either cycle parity, and the clock gate of the front
end and detector is off between passes. The half-step phase therefore
travels with each pair's valid flag down the pipeline, and the sequencer's
pacing of one pair every second cycle restarts with each pass.

With ``s`` the cycle in which the increments of step ``n`` are scaled:

=======  ==========================================  ==============================
Cycle    Branch metrics                              ACS
=======  ==========================================  ==============================
s        scaling of ``D1``, ``D2`` by ``hc``
s + 1    branches 0 to 31 (``c`` = 0, 1)
s + 2    branches 32 to 63 (``c`` = 2, 3)            states 0 to 7 to the holding register
s + 3    (branches 0 to 31 of step ``n + 1``)        states 8 to 15, all 16 written
s + 4                                                best state of step ``n``
s + 5                                                loop stage of step ``n``
=======  ==========================================  ==============================

The scaled increments ``d1`` and ``d2`` are held for both halves. The
branch-metric unit has 32 lanes. Lane ``i`` takes branch ``i`` in the
first half and ``32 + i`` in the second, and the reference increments of
the half are selected ahead of the lane, so each lane compares against
one of two constants of the modulation. The half flag changes every
cycle, unlike the modulation, so its paths into the lanes are ordinary
one-cycle paths, and each lane has its own copy of the flag to keep them
short. The 32 decision bits of a step (state ``s`` in bits ``2s+1:2s``,
as with 16 units) go to the survivor bank in one write from the decision
registers, in the cycle after the second half, as with 16 units. The
traceback, the records, the accumulators and both drains see the same
words as with 16 units and are unchanged.

Step 511, which has no following pair, also takes two cycles. It is
scaled two cycles after step 510, in the slot that a pair 512 would take,
so its halves never overlap step 510's and its scaling cycle is never one
in which a loop update arrives.

Pipeline and loops
------------------

The front end takes a pair every second cycle and keeps its one-cycle
stages. Every register that carries a pair's value to the next pair (the
previous pair's odd phase, the held ``D1``, the pair delay lines of the
detector) moves only when a pair moves, so the arithmetic per pair is the
same as with 16 units. The loop registers (``ph``, ``f``, ``macc`` and
``hacc``) take each update in the cycle it arrives, and ``ph`` advances by
``2f`` in its pair's cycle, as with 16 units. The ACS takes one cycle more, so the carrier
loop is 12 cycles in the derivative, at the bound, and 13 in a final
revision built with 8 units, which is not a product and is not laid out.

=====================================================  ====  ============
Stage                                                  Base  Derivative
=====================================================  ====  ============
Store data registered at the macro pins                1     1
CORDIC in four stages, the last with the derotation    4     4
Interpolation and increments                           1     1
Scaling of the increments by the index estimate        1     1
Branch metrics, first half                             1     1
ACS (first half beside the second half's metrics)      1     2
Best state and its reference increments                1     1
Phase detector, loop filter and NCO update             1     1
Total                                                  11    12
=====================================================  ====  ============

Because pairs come every second cycle, the same loop in cycles spans fewer
pairs, and the loop updates reach the samples sooner. The offsets of
`Latency of the loops`_ become:

=====================  =====================  ======================
Loop                   16 units               8 units
=====================  =====================  ======================
NCO phase, frequency   ``j + 8``              ``j + 5``
Timing (``mu``)        ``j + 7``              ``j + 5``
Modulation index       step ``j + 4``         step ``j + 3``
I/Q and DC correction  ``j + 13``             ``j + 8``
=====================  =====================  ======================

The reference model takes the unit count and applies these offsets, and it
is the reference for both counts. The records, summaries, symbols and
results of the derivative are what the model gives with 8 units. They are
not bit-for-bit those of the base, because the loops close after fewer
pairs. Formats, framing, order and counts at every port and in every
register are the same. An identical output would need the NCO to hold each
update until the pair that the 16-unit schedule gives it to, which is a
carrier loop of about 17 cycles against the bound of 12. The index update
lands in the cycle after a scaling cycle, never in one, so the late row of
the scaling adder carries nothing in the derivative.

Throughput and capture
----------------------

The sequencer reads one pair every second cycle, and a pass takes 1,024
cycles.

=================================================  ===========
Throughput budget, 8 ACS units                     Cycles
=================================================  ===========
Pass 1                                             1,024
Turnaround (pipeline drain and refill)             about 24
Pass 2                                             1,024
Burst turnaround                                   about 24
Period between the starts of consecutive bursts    about 2,100
=================================================  ===========

The derivative's bound is 2,300 cycles. Capture still takes 1,024 cycles
and the snapshot, so in a sustained workload ``smp_ready`` is low for
about half of each period instead of about 20 cycles. The drains send 513
and 512 beats a burst, well inside the period.

Resets and stalls within a step
-------------------------------

A pass never stalls once it has started: every wait of the schedule is
taken before a pass begins, so a stalled output cannot stop a step between
its halves. ``rst_n`` clears the half-step phase with the other control
flops of the core. The holding register, the state registers and the
scaled increments have no reset, and the next pass initializes the states
before its first step, so no part of a step survives a core reset. A ring
reset does not touch the core, and a step in flight finishes as it
would without it.

Size and floorplan
------------------

Synthesized at 8 units the derivative has 46,068 cells, 6,434 fewer than
the base (`Size`_). The branch metrics do not halve, because
the 64 lanes of the base share logic where their reference increments are
equal, while a lane that switches between two branches shares much less,
and the holding register, the hold selects of the state registers and
the per-lane half flags add about 1,400 cells. The outline is sized at the derivative's RTL freeze as
the base's was: standard-cell area after the clock tree and its repair,
without fill, is 52% of the core less the macros, and the core is about
1.5:1, wider east-west. Its width is rounded to the nearest whole number
of TopMetal1 strap pairs, with the base's 10.8 um at the ends, and the
height follows from the area. The RTL froze at commit 0e7de10. A trial
layout measured 881,147 um2 of cells after the clock tree, taken as
885,000 um2, which gives a core of 2,127.84 by 1,417.50 um at
(10.08, 11.34) and a die of 2,148.00 by 1,440.18 um (3,093,507 um2),
1.49:1, 93% of the base's die.

The base's rows of about 2,114 um do not fit that width, so the macros are
placed again from the data flow by the same floorplan script, found by
query:

- The survivor banks stand at the east ends of a south row (banks 0 and
  1) and a north row (banks 2 and 3), 20 um apart, with their pin edges
  toward the middle band, as in the base.
- The sample stores stand west. S0 and S3 start the south and north rows
  at the west corners, and S1 and S2 face them across the two pin
  channels of the west column. The input logic and the sample pins sit
  between the pairs.
- The record and symbol buffers stand east, in a block of two rows below
  the north row: record 1 and symbol buffer 1 facing south, record 0 and
  symbol buffer 0 facing north, across a 100 um channel whose mouth on the
  east edge carries the record and symbol pins. Each record stands 60 um
  in from the core edge, with its symbol buffer 20 um west of it, so each
  row of the block is 784.5 + 20 + 236.8 = 1,041 um long. The block stands
  80 um below the north row, which leaves banks 2 and 3 a pin channel
  behind it, and its back faces the main region.
- The main region is one piece, west of the block and south of it along
  the whole south row, 1.12 mm2 of rows with the block's channel, as
  the floorplan script measures it (1.38 mm2 in the base).
  The ACS array and the branch metrics sit in front of banks 0 and 1 and
  the west half of bank 2. Banks 2 and 3 are reached through the channel
  behind the block, which carries their 32-bit write and read words.
- The clock, reset and scan pins are in the gap between S0 and bank 0,
  the nearest to the middle of the main region, and the clock trunk runs
  from there to the inner corner of the L, 60 um west of the block's
  south-west corner, where the clock gates and the roots stand. The ring
  pins are in the gap between S3 and bank 2, since the gap between banks
  2 and 3 opens onto the channel behind the block.
- The tree adds one root to the base's. The registers of the north band
  that stand behind the block, east of its west edge, have a root of
  their own, because in one tree with the band's west part the tree
  builder hung leaves of that dense part on buffers behind the block. The
  front-end gate stands beside the first buffer of its branch, which the
  tree builder puts at the middle of the L's bounding box, east of the
  corner, so that the trunk and not the gate's weak output drives the
  wire to it.

Halos, pin channels, routing layers, macro orientations and the power grid
follow the base (`Floorplan`_). The floorplans of the base and the final
revision do not change, and their floorplan match still holds.

Budgets at a glance
===================

======================  ==================================================
Item                    Budget
======================  ==================================================
Period                  8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty
Hold                    met at fast with 0.05 ns uncertainty
Carrier loop            11 cycles base, 12 final, 12 derivative, bound 12
Burst period            about 1,064 cycles, bound 1,200; derivative about 2,100, bound 2,300
Utilization             52% base, 56% final, same outline; 52% derivative in its own outline
IR drop                 3% on each supply
Cells                   52,502 base, 56,645 final, 46,068 derivative (flat), sign-off reference 62,000, 67,000 and 62,000
======================  ==================================================
