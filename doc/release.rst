==========================
Fulmar-MFA release notes
==========================

Release 1.0 hands over both revisions of Fulmar-MFA, the modulation
fidelity analyzer, built flat in IHP SG13G2 at 117.5 MHz in one outline:
the base (``fulmar_mfa``) and the final RTL drop with I/Q imbalance and
DC-offset correction (``fulmar_mfa_iqc``). Version 1.0 is commit 7df681d.
The release run was made from a clean clone of it (``make signoff``, then
``make release``) and is recorded in ``runs/release.rst``. Its figures
equal those of closure round 3, build I, which ``runs/signoff.csv``
records.

Since release 1.0
=================

In closure round 3, build J (commit 191a138), both revisions reach
SIGNOFF PASS. Its
one change to the flow is a useful-skew group for the ACS state
registers in the clock tree. Sign-off reads SIGNOFF PASS on the base with
+0.098 ns of setup at slow and on the final revision with +0.073 ns
(``runs/closure.rst``, ``runs/signoff.csv``), and ``make release`` on
its databases passes the release bars on both (``runs/release.rst``). No
release run from a clean clone has been made of build J, so release 1.0
stays the released version, and the tables below are release 1.0's. The views committed under ``views/`` are
now build J's.

What each revision delivers
===========================

============================  =========================  =========================
Item                          Base                       Final revision
============================  =========================  =========================
Top module                    ``fulmar_mfa``             ``fulmar_mfa_iqc``
Function                      H-CPM, GFSK and 4-FSK      the base with I/Q and DC
                              analysis, 16 ACS units     correction ahead of the
                                                         CORDIC
Burst period                  1,062 cycles               1,064 cycles
Carrier loop                  11 cycles                  12 cycles
Cells, flat synthesis         52,188                     56,095
Utilization, routed           51.6%                      55.6%
Setup at slow                 +0.053 ns                  -0.014 ns (open)
Hold at fast                  +0.083 ns                  +0.083 ns
Power in the workload         79.7 mW                    83.4 mW
Static IR drop, VDD and VSS   0.105%, 0.098%             0.234%, 0.105%
============================  =========================  =========================

Both revisions share the outline (2,223.36 x 1,493.10 um), the pin
positions, the twelve memories and the power grid, which
``make floorplan-match`` compares item by item. The ports, registers and
their timing are in the interface specification and the integration
notes.

Sign-off
========

The base is signed off: the ``signoff`` command reads SIGNOFF PASS on it,
with the release bars too. The final revision is not signed off. It reads
SIGNOFF OPEN, and SIGNOFF FAIL with the release bars, because setup at
the slow corner is open, its only check that does not pass. Every other check of both passes,
among them DRC, LVS, antennas, IR drop, equivalence, register matching,
crossings, the gate-level bench and the comparison of the committed views
with the rebuilt ones.

=================  ==============================================================
Pending row        Figure and cause
=================  ==============================================================
final setup        -0.014 ns on 1 endpoint, the ACS recursion from a branch
                   metric into the survivor phase of its state
clock_tree_skew    own clock report: balanced registers spread 0.545 and
                   0.455 ns at slow against 0.30 ns, insertion 2.835 and
                   3.042 ns against 2.5 ns
acs_units_8        the RTL accepts 16 ACS units only
=================  ==============================================================

The project's own checks pass on both routed databases, apart from the
clock report above: the scan shift through all nine chains, the
four-state reset simulation, the carrier-loop test, the floorplan
targets and the timing models against the routed block
(``make check-views``). ``make check-abstract`` last ran on build E,
whose abstracts are byte for byte those of build I.

Rebuilding and checking the views
=================================

The GDS, netlists and parasitics are not committed. They are rebuilt
from a clean checkout with the installed tools:

.. code-block:: sh

   make route gds handoff DESIGN=fulmar_mfa
   make route gds handoff DESIGN=fulmar_mfa_iqc

Each revision's views land in ``build/DESIGN/handoff/`` with a checksum
list, ``SHA256SUMS``. Runs repeat exactly at the flow's fixed count of 7
threads. The netlists, abstracts, timing models and constraints of the
release run were byte for byte those of build I, while the SPEF and the
GDS carry the time they were written (integration notes, section on
views). The
abstract, the timing models and the constraints are also committed under
``views/``. ``make views`` copies the rebuilt ones there, so that
``git diff views/`` shows any difference, and every sign-off run compares
them as well. ``make check-views`` and ``make check-abstract`` repeat the
two view checks above.

Tools
=====

=======================  ===========  =======================================
Tool                     Version      Used for
=======================  ===========  =======================================
``signoff``              1.6d         the sign-off of both revisions
Yosys with read_slang    0.69         synthesis
OpenROAD with OpenSTA    26Q2         floorplan to ECO, timing, views
KLayout                  0.30.8       GDS, DRC and LVS (through ``signoff``)
Verilator                5.046        testbench, coverage, scan shift
Icarus Verilog           13.0         four-state reset simulation
SymbiYosys, Yices        0.68         proofs of ``make formal``
Python 3 with NumPy      2.4.6        reference model and case generator
IHP SG13G2 kit                        cells, memories, rules, from
                                      ``$PDK_ROOT``
=======================  ===========  =======================================
