==========================
Fulmar-MFA release notes
==========================

Release 1.1 hands over both revisions of Fulmar-MFA, the modulation
fidelity analyzer, built flat in IHP SG13G2 at 117.5 MHz in one outline:
the base (``fulmar_mfa``) and the final RTL drop with I/Q imbalance and
DC-offset correction (``fulmar_mfa_iqc``). Version 1.1 is commit 8229b73.
Its release run was made from a clean clone of it (``make signoff``, then
``make release``) placed beside the locked limits, so that sign-off's
lock check was judged as well, and is recorded in ``runs/release.rst``.
Every stage of the run repeated closure round 3, build J (commit 191a138,
``runs/closure.rst`` and ``runs/signoff.csv``), to the last digit of the
flow's reports, and the routed databases are byte for byte build J's, so
the figures below are those of both.

Release 1.0 (commit 7df681d) handed over the same two revisions. Its
base was signed off and its final revision was not: the release bars
failed on one setup endpoint at slow, -0.014 ns.

Changes against release 1.0
===========================

- **Useful-skew group for the ACS state.** The 352 ACS state registers
  (path metrics and reference phases) are clocked one buffer step,
  0.15 ns, late (commit 191a138, plan section on the clock tree). The
  branch metrics' paths into the recursion then share the branch
  metrics' own offset. This is what closed the final revision's last
  setup endpoint: -0.014 ns in release 1.0, +0.073 ns now.
- **GDS and SPEF that repeat.** The GDS stream has no time stamps and
  each SPEF a fixed ``*DATE`` line, so a rebuild of the same database
  gives the same checksums (integration notes, section on views).
- **Watched paths.** ``make watched`` reports two more rows, the paths
  into the branch metrics and from them into the ACS state.

Two changes that 1.1 relies on were already in release 1.0's commit but
not named in its notes:

- **Port buffers ahead of far delay cells.** Each input port drives a
  ``sg13g2_buf_8`` ahead of hold delay cells placed more than 100 um from
  it (commit ac5c543), which removed an antenna miss on ``scan_in[5]``.
- **Assertion behind the two-cycle path.** The configuration paths from
  the pass's modulation registers into the branch metrics are a two-cycle
  path. An assertion in the detector's RTL fails if a pass starts while a
  sample pair is in the input, branch-metric or ACS stage, and ``make exception-endpoints`` accepts the exception only
  with a comment that names the asserting module.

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
Setup at slow                 +0.098 ns                  +0.073 ns
Hold at fast                  +0.059 ns                  +0.075 ns
Power in the workload         80.1 mW                    83.9 mW
Static IR drop, VDD and VSS   0.106%, 0.101%             0.230%, 0.130%
============================  =========================  =========================

Both revisions share the outline (2,223.36 x 1,493.10 um), the pin
positions, the twelve memories and the power grid, which
``make floorplan-match`` compares item by item. The ports, registers and
their timing are in the interface specification and the integration
notes.

Sign-off
========

Both revisions are signed off by the ``signoff`` command: in the release
run it reads SIGNOFF PASS on each, with the release bars too, 31 checks
each, the lock check among them (``runs/release.rst``). Every check
passes, among them
setup and hold at every corner, DRC, LVS, antennas, IR drop,
equivalence, register matching, crossings, the gate-level bench and the
comparison of the committed views with the rebuilt ones.

Known limitations
=================

These are open and listed in ``signoff/pending``. Neither is a check of
the ``signoff`` command, so neither stops SIGNOFF PASS, but the design
does not meet the plan or the requirements on them.

=================  ==============================================================
Pending row        Figure and cause
=================  ==============================================================
clock_tree_skew    the project's clock report (``make clock-report``) fails on
                   both revisions against the plan's clock-tree budgets: at
                   slow the balanced registers spread 0.541 ns (base) and
                   0.447 ns (final revision) against 0.30 ns, and the largest
                   register insertion is 2.843 and 3.037 ns against 2.5 ns. Once
                   routed, the free registers' branch arrives 0.15 to 0.17 ns
                   before the front end's and spreads 0.42 ns in itself; the
                   useful-skew groups sit on top of a balanced mean of about
                   2.4 ns. Every useful-skew group is within its tolerance.
                   A shallower tree tried after the release met the
                   insertion budget but failed sign-off on clock-buffer
                   fanout and was not kept (closure run record, fourth
                   round). Closure round 5 (build L, flow of bbec151,
                   not released) signs off both revisions and passes the
                   report on the base, and on the final revision but for
                   one item 1 ps over (closure run record, fifth round).
acs_units_8        ``ACS_UNITS`` = 8, which the plan's top-level section gives
                   as legal RTL, is not accepted: the RTL builds 16 ACS units
                   only, so the cell count with 8 units is not recorded
=================  ==============================================================

The project's own checks pass on both routed databases of the release
run, apart from the clock report above: the scan shift through all nine chains,
the four-state reset simulation, the carrier-loop test, the floorplan
targets; the timing models against the routed block
(``make check-views``) and the abstract in a test top
(``make check-abstract``) passed on build J's databases, which the
release run's equal byte for byte.

Rebuilding and checking the views
=================================

The GDS, netlists and parasitics are not committed. They are rebuilt
from a clean checkout with the installed tools:

.. code-block:: sh

   make route gds handoff DESIGN=fulmar_mfa
   make route gds handoff DESIGN=fulmar_mfa_iqc

Each revision's views land in ``build/DESIGN/handoff/`` with a checksum
list, ``SHA256SUMS``. Runs repeat exactly at the flow's fixed count of 7
threads, and every view, the GDS and the SPEF included, then has the
checksum of the release run (``runs/release.rst``), so
``sha256sum -c`` against the released list confirms a rebuild. The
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
