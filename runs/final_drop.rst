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
Cells, flat synthesis       52,331                  56,410 (+4,079, 7.8%)
Standard-cell area          668,125 um2             724,254 um2 (+8.4%)
Flops                       4,807                   5,266
Burst period                1,062 cycles            1,064 cycles
==========================  ======================  =========================

Figures are from ``make synth`` at commit dede00d, the latency test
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

Both revisions were rebuilt by make from synthesis in closure round 3,
build E (``runs/closure.rst``), side by side at 7 threads each.

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Utilization after the tree     51.0%                55.4%
Setup, routed                  -0.246 ns            -0.229 ns
Setup, first ECO pass          -0.185 ns            +0.010 ns
Setup, second pass, sign-off   -0.502 ns (13 ends)  -0.044 ns (4 ends)
Hold at fast, sign-off         +0.074 ns            +0.058 ns
Cell area, routed              1,000,520 um2        1,084,620 um2
Utilization, routed            51.9%                56.3%
Power in the workload          79.0 mW              83.7 mW
IR drop, VDD and VSS           0.112%, 0.120%       0.125%, 0.106%
=============================  ===================  ===================

The correction itself meets its cycle: on sign-off's parasitics its
worst path, from a read register to its output register, keeps
0.098 ns, with the useful skew that its output and the first CORDIC
stage take. The final revision's remaining misses are four branch
metrics by at most 0.044 ns, one read register's clock pin at 229.4 ps
of slew at typical, and register matching on the correction's outputs,
where synthesis merged a duplicate bit of the held constant row. Its
DRC, LVS, antennas, IR drop, equivalence and gate-level bench pass. The
sign-off verdict is not PASS for either revision, and each open item is
in ``signoff/pending``.

The hand-off views of both revisions were written by ``make handoff``
from these databases and committed under ``views/``. ``make check-views``
holds every port of the timing models within 5 ps of the routed block at
the three corners (worst 1.2 ps in the final revision), and
``make check-abstract`` routes a test top to pins of every edge of the
abstract (14 of 14 nets, no violation).
