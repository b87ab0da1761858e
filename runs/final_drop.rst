==========
Final drop
==========

The final RTL drop (``fulmar_mfa_iqc``) is the base with I/Q imbalance and
DC-offset correction ahead of the CORDIC. Its top instantiates
``fulmar_mfa`` with ``IQ_CORRECTION = 1``. Everything else in the RTL is
shared, and both revisions are built by the same flow in the same outline.

What the drop changes
=====================

==========================  ======================  =========================
Item                        Base                    Final revision
==========================  ======================  =========================
Correction stage            none                    one cycle, ``mfa_iq_correct``
Carrier loop                11 cycles               12 cycles (bound 12)
Cells, flat synthesis       52,188                  56,095 (+3,907, 7.5%)
Standard-cell area          667,345 um2             721,494 um2 (+8.1%)
Flops                       4,807                   5,266
Burst period                1,062 cycles            1,064 cycles
==========================  ======================  =========================

Figures are from ``make synth`` at commit d7a2bc3 in closure round 3,
build I (whose synthesis reads the RTL without its assertions, and which
build J repeated to the same netlists), the
latency test
(``tests/loop_latency``) and the bench's ``burst_cycles``. The correction
went from two stages to one in this round (plan, section on the I/Q and
DC correction), which brought the carrier loop from 13 cycles to the
bound. Synthesized alone it has 3,391 cells.

Same outline
============

Both revisions run one floorplan script, so the outline, the pin
positions, the macro placement and the power grid cannot drift apart.
``make floorplan-match`` builds both power-grid databases and compares
them item by item. At dede00d (a clean clone in CI) it reported:

.. code-block:: text

   196 items match, 0 differ

Its selftest moves one pin, one memory and one supply shape in a copy of
the final revision's database, and each is found (``pin clk``,
``memory u_record_0.u_macro``, ``grid VDD``).

Closure and sign-off
====================

Both revisions were rebuilt by ``make signoff`` on a clean clone of
191a138 in closure round 3, build J (``runs/closure.rst``), side by side
at 7 threads each, from synthesis to GDS and views.

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Utilization after the tree     50.8%                54.8%
Setup, routed                  +0.048 ns            -0.082 ns
Setup after the ECO, sign-off  +0.098 ns            +0.073 ns
Hold at fast, sign-off         +0.059 ns            +0.075 ns
Cell area, routed              994,574 um2          1,072,002 um2
Utilization, routed            51.6%                55.6%
Power in the workload          80.1 mW              83.9 mW
IR drop, VDD and VSS           0.106%, 0.101%       0.230%, 0.130%
Sign-off                       SIGNOFF PASS         SIGNOFF PASS
=============================  ===================  ===================

Both revisions read SIGNOFF PASS, and of the project's own checks only
the clock-tree report fails (``signoff/pending``). In the final revision
the correction's own path keeps 0.086 ns with its output registers in
their own useful-skew group, and the CORDIC stage after it 0.377 ns. The
path from a branch metric into a reference phase, which held the final
revision open in build I, keeps 0.101 ns with the path metrics and
reference phases clocked one buffer step late, and the recursion from
state to state 0.332 ns.

The hand-off views of both revisions were written by ``make handoff``
from these databases and committed under ``views/`` (``make views``), and
both sign-off runs find 6 of 6 equal. ``make check-views`` holds every
port of the timing models within 5 ps of the routed block at the three
corners (worst 1.4 ps). The abstracts are byte for byte those of build E,
and ``make check-abstract`` routed a test top to pins of every edge of
both again on build J (14 of 14 nets, no violation).
