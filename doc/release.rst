==========================
Fulmar-MFA release notes
==========================

Release 1.0 hands over both revisions of Fulmar-MFA, the modulation
fidelity analyzer, built flat in IHP SG13G2 at 117.5 MHz in one outline:
the base (``fulmar_mfa``) and the final RTL drop with I/Q imbalance and
DC-offset correction (``fulmar_mfa_iqc``). Version 1.0 is the commit from
which the release run is made (``make signoff`` on a clean clone, then
``make release``). That run has not been made yet, so no commit carries
the name 1.0. Until it is recorded in the run records, these notes give
the state of closure round 3, build G, whose sign-off runs are recorded
in ``runs/signoff.csv``.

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
Cells, flat synthesis         52,331                     56,107
Utilization, routed           52.0%                      56.4%
Setup at slow                 -0.076 ns (open)           -0.159 ns (open)
Hold at fast                  +0.052 ns                  +0.051 ns
Power in the workload         79.6 mW                    84.6 mW
Static IR drop, VDD and VSS   0.109%, 0.113%             0.104%, 0.143%
============================  =========================  =========================

Both revisions share the outline (2,223.36 x 1,493.10 um), the pin
positions, the twelve memories and the power grid, which
``make floorplan-match`` compares item by item. The ports, registers and
their timing are in the interface specification and the integration
notes.

Sign-off
========

Neither revision is signed off. The ``signoff`` command reads SIGNOFF OPEN
on both, and setup at the slow corner is the only open check of either.
Every other check passes, among them DRC, LVS, antennas, IR drop,
equivalence, register matching, crossings, the gate-level bench and the
comparison of the committed views with the rebuilt ones.

=================  ==============================================================
Pending row        Figure and cause
=================  ==============================================================
base setup         -0.076 ns on 5 endpoints, every failing path from the pass
                   configuration (``u_detector.modulation``) into the branch
                   metrics
final setup        -0.159 ns on 17 endpoints, from the sample read registers
                   into the correction's output registers
clock_tree_skew    own clock report: balanced registers spread 0.366 and
                   0.553 ns at slow against 0.30 ns, insertion 2.825 and
                   2.915 ns against 2.5 ns
acs_units_8        the RTL accepts 16 ACS units only
=================  ==============================================================

The project's own checks pass on both routed databases: the scan shift
through all nine chains, the four-state reset simulation, the carrier-loop
test, the floorplan targets, the timing models against the routed block
(``make check-views``) and the abstract (``make check-abstract``).

Rebuilding and checking the views
=================================

The GDS, netlists and parasitics are not committed. They are rebuilt
from a clean checkout with the installed tools:

.. code-block:: sh

   make route gds handoff DESIGN=fulmar_mfa
   make route gds handoff DESIGN=fulmar_mfa_iqc

Each revision's views land in ``build/DESIGN/handoff/`` with a checksum
list, ``SHA256SUMS``. Runs repeat exactly at the flow's fixed count of 7
threads, so ``sha256sum -c SHA256SUMS`` against the list of the release
run tells whether a rebuilt copy is the one that was signed off. The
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
