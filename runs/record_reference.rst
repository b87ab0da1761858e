=========================================
Record reference after a dropped decision
=========================================

In about one H-CPM burst in 360 at 18 dB, every symbol was decided right
and yet the records from some point on read ``pe_e`` and ``pe_o`` offset by
a constant, often saturated at +511 or -512, so ``RES_SQ`` gave 3 to 9
times the 58 units RMS of the noise. The records take ``y[m]`` from the
best survivor of step ``m + 7``, and ``y[m-1]`` and ``y[m-2]`` from those of
the steps before. When the survivor that gave ``y[m]`` is dropped later,
the record reference adds the increments of a branch that the final path
does not take and keeps the difference to the end of the burst. The loops
follow the survivors' own phases, so the symbols stay right and only the
records show it. The model's check of the design review's case 12 looked
at the carrier error alone.

Fix
===

Each step keeps the phase of its best path one step back, ``ph[B] - r1 -
r2``, and the record of symbol ``m`` compares its next reference with the
path phase of step ``m + 1``. A difference that wins a two-count vote is
taken out (plan, section Delayed decisions, records and accumulators).
The first form took the path two steps back (2cc5398). It read slightly
better on one burst (79.8 against 82.9 units over all records), but its
two extra increment lookups synthesized to about 20,000 um2 more in the
base and 16,700 um2 in the derivative, which would have put the
derivative at about 53.9% routed against its 52% +- 2. The one-step form
(276a5b8) needs only ``r1`` of the best branch beside ``r2`` in the
best-state search, a six-step delay of the path phase and the vote.

Model
=====

Bursts from ``model/transmitter.py`` at an amplitude of 5,120,000, random
phase and symbols, reset gains. RMS over all records (``RES_SQ``):

=========================================  ===================  ====================
Bursts                                     Changed by the fix   Figures
=========================================  ===================  ====================
H-CPM, 18 dB, 0 to 0.1 sample, 1,400       5 (all with a        272 to 485 units
                                           dropped decision)    before, 69 to 83
                                                                after
H-CPM, 14 dB, 0 to 0.1 sample, 500         112                  104 lower, 6 higher
                                                                by at most 0.3, 2
                                                                that lose lock
                                                                higher by 12 and 13
GFSK and 4-FSK, 18 dB, 0 to 0.5 sample     none of 500 each     n/a
H-CPM, 25 dB and ideal, 0 to 0.5 sample    none of 500 each     n/a
H-CPM at 8 ACS units, 18 dB, 700           2                    both lower
=========================================  ===================  ====================

Over the records whose branches hold no wrong decision, the five bursts
read 62 to 78 units. Two of the 1,400 bursts at 18 dB read over 1.4 times
the noise with and without the fix (97.4 and 84.6 units), because the
carrier loop pulls in over the first 40 records of pass 2, and neither has
a dropped decision. The model's self-check ``record reference after a
dropped decision`` fails on the model of 269a86d (486.5 units) and passes
on 276a5b8.

A review of the vote worked its cases through it and found four faults of
the documents or of rare events (design review, cases 52 to 55). One of
them stays: a decision dropped after step 509 is never taken out.

Bench
=====

``+test=record_reference`` runs the ``reference`` case (ten H-CPM bursts
at 18 dB, seeds found by ``tests/gen_cases.py --find-reference``) and
checks every record against the symbols sent. It runs in the bench's
``+test=accuracy`` run, because the bench has no room for a thirteenth
run. On the RTL of 269a86d it failed in all three configurations:

.. code-block:: text

   accuracy: reference burst 0, decided errors 0, y wrong 0, spoiled 2, sq RMS 269.2, kept RMS 269.1 (at most 81.2), worst window mean 284.0 (at most 134.0, ...), longest saturated run 0 (at most 3)
   accuracy: reference burst 1, decided errors 0, y wrong 1, spoiled 5, sq RMS 422.6, kept RMS 423.6 (at most 81.2), worst window mean 512.0 (...), longest saturated run 345 (at most 3)

and in the derivative also burst 2 (508.4 units, a saturated run of 505
records). On 276a5b8 all ten bursts pass in the three configurations:

==========  ==================  ==================  ==================
Burst       Base                Final revision      Derivative
==========  ==================  ==================  ==================
0           64.8 (kept 62.4)    65.1 (kept 62.7)    65.0 (kept 62.6)
1           73.3 (kept 67.3)    72.9 (kept 66.9)    72.2 (kept 66.1)
2           60.8                61.2                72.1 (kept 65.7)
==========  ==================  ==================  ==================

RMS over all records (``RES_SQ``) and over the kept records, in phase
units. The bench
passes 16 of 16 items in each configuration with the cases written again.

Layout (build AB)
=================

The three configurations were laid out again from synthesis in one clean
clone at 276a5b8 (``make timed-acs8-tree``, then the three ``make
layout-*`` side by side at 7 threads each, as ``make signoff`` runs them).
The first attempt, at 2cc5398 with the two-step path, was stopped during
placement once synthesis had shown its area:

=====================  ============  ============  ============
Synthesized cell area  Build AA      2cc5398       276a5b8
=====================  ============  ============  ============
Base                   669,977 um2   689,849 um2   685,069 um2
Final revision         727,423 um2   745,125 um2   739,451 um2
Derivative             609,203 um2   625,943 um2   621,677 um2
=====================  ============  ============  ============

Derivative
----------

The derivative's layout did not finish. Its global route ended the first
routing, with congestion allowed, at 61 edges over capacity after 42
minutes of extra iterations (Metal3 20, Metal5 40), and the final route,
which must end without overflow, stopped the stage:

.. code-block:: text

   Metal3          298184        160357           53.78%             1 /  0 /  4
   Metal5          484920        101456           20.92%             1 /  0 / 12
   Total          1422737        421509           29.63%             2 /  0 / 16
   [ERROR GRT-0116] Global routing finished with congestion.

Each of the 16 edges is one track over, and all lie in the 100 um channel
between the row of the symbol and record memories at the south
(y 646.39 to 837.73 um) and the row at the north (y 937.73 to
1129.07 um), at x 1,296 to 1,303 um (the west end of the record
memories), 1,750 to 1,757 um and 1,901 to 1,908 um. That channel takes
the record memories' pins, the east output ports' nets and the record
path's logic. In build Z the same flow routed the derivative without
overflow at the same reserves, so the record reference's logic (about
12,500 um2 synthesized; 52.4% utilization after the clock tree) is taken
to be what tipped the channel. That was not confirmed by a placement
of the earlier RTL in this run.

A second attempt kept the derivative's placement and clock tree and
changed only the final global route's reserves for the derivative: none
on Metal4 and Metal5 (5% before) and 40% on Metal3 (45% before), since
the upper layers are about a fifth used and each overflow was one track.
It ran in a separate work tree from the clock-tree database above, with
the same first route (61 edges over, with congestion allowed) and
repair, and its final route ended without overflow:

.. code-block:: text

   Metal3          331658        170924           51.54%             0 /  0 /  0
   Metal5          521069         87619           16.82%             0 /  0 /  0
   Total          1526367        418514           27.42%             0 /  0 /  0

with a worst setup slack of -0.441 ns on the global-route estimate, on
the best-state registers (``best_phase``, ``best_r1``, ``best_r2``) and
the record memory's enable. Its detailed route was stopped after ten
minutes to leave the machine to the final revision's ECO passes, so the
derivative is not signed off at this RTL, and the change is committed in
``flow/grt.tcl`` for its next layout.

Base and final revision
-----------------------

Both routed without overflow and closed in the three ECO passes. The
final revision's detailed route left four shorts of one memory clock
leaf net against the power grid on Metal4 (x 184 to 227 um, y 1,210 um),
which the first ECO pass's detailed route cleared. The notch stage found
no jog in either (76,001 and 82,178 nets).

=====================  ==============  ==============
ECO pass, setup        Base            Final revision
=====================  ==============  ==============
Detailed route         -0.172          -0.058
First                  +0.030          +0.093
Second                 -0.031          +0.110
Third                  +0.083          +0.133
=====================  ==============  ==============

Slack is in ns at slow on each pass's own extraction. The views were made in the clone with
``make views`` and committed (94d7ec8, 0038381), and the clone was then
brought to those commits and signed off with the sign-off runs and own
checks of ``make signoff`` (``make timed-run-*`` and the parts). By then
the clone's ``flow/grt.tcl`` held the derivative's new reserves
(2d6999d), which the base and the final revision do not read.

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fulmar_mfa_iqc: 29 passed; not applicable: lock, frozen, levels, faults, record

=====================  ==============  ==============
Sign-off, build AB     Base            Final revision
=====================  ==============  ==============
Setup at slow          +0.083 ns       +0.133 ns
Hold at fast           +0.043 ns       +0.058 ns
Cell area              1,010,690 um2   1,091,146 um2
Utilization            52.4%           56.6%
Power, workload        82.3 mW         84.5 mW
Static IR drop         0.115%          0.100%
Clock spread, slow     0.202 ns        0.192 ns
=====================  ==============  ==============

The parts of ``make signoff`` as they ran in the clone, in the order
they ran (``build/signoff/results.txt``):

.. code-block:: text

   PASS  acs8-tree  66 s
   FAIL  layout-fulmar_mfa_acs8  6279 s
   PASS  four-state  20 s
   PASS  model-check  61 s
   PASS  loop-latency-base  46 s
   PASS  loop-latency-iqc  45 s
   PASS  ring-unit  28 s
   PASS  four-state-acs8  96 s
   PASS  loop-latency-acs8  27 s
   PASS  bench-rounding-offsets  159 s
   PASS  acs8-bench-bypass  68 s
   FAIL  bench-index-accuracy  72 s
   PASS  layout-fulmar_mfa  9562 s
   PASS  run-fulmar_mfa  1065 s
   PASS  scan-shift-fulmar_mfa  70 s
   PASS  clock-report-fulmar_mfa  118 s
   PASS  routed-floorplan-fulmar_mfa  27 s
   PASS  layout-fulmar_mfa_iqc  13424 s
   PASS  scan-shift-fulmar_mfa_iqc  66 s
   PASS  clock-report-fulmar_mfa_iqc  121 s
   PASS  routed-floorplan-fulmar_mfa_iqc  25 s
   PASS  run-fulmar_mfa_iqc  1056 s

The own checks of ``make signoff`` on this clone: the scan shift (nine
chains each), the clock reports and the routed floorplans of both
revisions pass, and the four-state, model, loop-latency (11, 12 and 12
cycles), ring-unit, rounding-offset and bypassed-register checks pass.
``make bench-index-accuracy`` fails with the 29 known misses of the index
error (``index_error_accuracy``), and its 21 ``index_hold`` bursts pass.
The derivative's layout, clock report, scan shift and sign-off did not
run at this RTL.
