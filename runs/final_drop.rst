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
Cells, flat synthesis       52,331                  56,107 (+3,776, 7.2%)
Standard-cell area          668,125 um2             722,777 um2 (+8.2%)
Flops                       4,807                   5,266
Burst period                1,062 cycles            1,064 cycles
==========================  ======================  =========================

Figures are from ``make synth`` at commits dede00d (base) and 41c2688
(final revision, whose constant row no longer holds its fixed top bit),
the latency test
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

Both revisions were rebuilt by ``make signoff`` on a clean clone in
closure round 3, build G (``runs/closure.rst``), side by side at 7
threads each.

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Utilization after the tree     51.1%                55.4%
Setup, routed                  -0.109 ns            -0.293 ns
Setup after the ECO, sign-off  -0.076 ns (5 ends)   -0.159 ns (17 ends)
Hold at fast, sign-off         +0.052 ns            +0.051 ns
Cell area, routed              1,001,270 um2        1,086,730 um2
Utilization, routed            52.0%                56.4%
Power in the workload          79.6 mW              84.6 mW
IR drop, VDD and VSS           0.109%, 0.113%       0.104%, 0.143%
=============================  ===================  ===================

Sign-off reads SIGNOFF OPEN on both revisions, with setup at slow the
only open check. In the final revision the correction's own path is the
one that misses: from the sample read registers into its output
registers by 0.159 ns, while the CORDIC stage after it keeps 0.504 ns.
Its read registers are clocked one leaf buffer later than in build E,
where the correction kept 0.098 ns. Its clock slew, register matching,
DRC, LVS, antennas, IR drop, equivalence and gate-level bench pass. The
sign-off verdict is not PASS for either revision, and each open item is
in ``signoff/pending``.

The hand-off views of both revisions were written by ``make handoff``
from these databases and committed under ``views/`` (``make views``), and
both sign-off runs find 6 of 6 equal. ``make check-views`` holds every
port of the timing models within 5 ps of the routed block at the three
corners (worst 1.2 ps in both revisions). The abstracts are byte for
byte those of build E, for which ``make check-abstract`` routed a test
top to pins of every edge (14 of 14 nets, no violation). It was not run
again.
