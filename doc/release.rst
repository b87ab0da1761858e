==========================
Fulmar-MFA release notes
==========================

Release 1.3 is commit a69bf8a. It hands over both revisions with ECO 1
(design plan, `ECO 1`), a functional change made on the routed databases
of release 1.2's design rather than by a rebuild. The frozen databases
are build M's base (the flow on main since commit 027cace) and build L's
final revision, which is release 1.2's. Its release run was made from a
clean clone of the commit beside the locked limits, ``make signoff`` and
then ``make release``, and is recorded in ``runs/release.rst``. It reads
SIGNOFF PASS with the release bars on both ECO configurations, and
SIGNOFF PASS on both frozen configurations.

Changes against release 1.2
===========================

- **Rounded mean frequency.** Bits 49:30 of the burst summary are
  ``(freq + 256) >>> 9``, the mean rounded to nearest with halves going
  up, in place of ``freq >>> 9``. ``RES_FREQ`` still returns the raw sum.
- **ECO register.** Address 0x05 reads 1 (it read 0), so software can
  tell an ECO 1 block from release 1.2. Writes to it do nothing.
- **Netlist.** 93 cells in the base and 95 in the final revision are
  added by ``flow/eco1.tcl`` on free sites: two incrementers with group
  carries ahead of the summary's multiplexer, a decode of a read of 0x05
  into the ring node's ``frame_data[0]``, and in the final revision two
  buffers where a read address bit would have passed 8 loads. No cell is
  moved, resized or removed, and the ports, pins, pin order, outline,
  clock tree and placement are the frozen database's
  (``runs/eco1.rst``).
- **Views.** The ECO 1 abstracts, timing models and constraints are under
  ``views/eco1/`` (integration notes, section on views). The pins and
  outline are release 1.2's.

============================  =========================  =========================
Figure                        Base, ECO 1                Final revision, ECO 1
============================  =========================  =========================
Setup at slow                 +0.111 ns                  +0.041 ns
Hold at fast                  +0.055 ns                  +0.056 ns
Shift mode, setup at slow     +3.739 ns                  +3.768 ns
Cell area                     993,281 um2                1,079,717 um2
Power in the workload         79.25 mW                   85.90 mW
Nets routed again by the ECO  243                        239
============================  =========================  =========================

Known limitations of release 1.3
================================

- The final revision's balanced clock registers spread 0.300 ns at the
  fast corner in the ECO database (0.301 ns in the frozen one), just over
  the plan's 0.30 ns; every other item of the clock report passes on both
  revisions (``signoff/pending``, ``clock_tree_skew``).
- ``ACS_UNITS`` = 8 is not accepted by the RTL.
- No test case hits an exact half of the rounding (``freq`` of 256
  modulo 512), so the testbench does not tell the halves-up rule from
  an offset of one (``runs/eco1.rst``).

Release 1.2
===========

Release 1.2 hands over both revisions of Fulmar-MFA, the modulation
fidelity analyzer, built flat in IHP SG13G2 at 117.5 MHz in one outline:
the base (``fulmar_mfa``) and the final RTL drop with I/Q imbalance and
DC-offset correction (``fulmar_mfa_iqc``). Version 1.2 is commit 650301d.
Its release run was made from a clean clone of it (``make signoff``,
then ``make release``) placed beside the locked limits, so that
sign-off's lock check was judged as well, as release 1.1's was, and is
recorded in ``runs/release.rst``. Every stage database of the run is
byte for byte that of closure round 5, build L (flow of commit bbec151,
``runs/closure.rst`` and ``runs/signoff.csv``), so the figures below are
those of both.

Release 1.1 (commit 8229b73) handed over the same two revisions, both
signed off, with the clock tree of closure round 3 (build J), which
missed the plan's skew and insertion budgets. Its release run rebuilt
build J's routed databases byte for byte. Release 1.0 (commit 7df681d,
build I) signed off the base only.

Changes against release 1.1
===========================

- **Clock tree.** The shallower tree of closure round 5 (plan section
  on clock trees): two trunk buffers, a tree buffer every 450 um in place
  of 150 um, roots at the centre, the free registers of each memory row in
  a tree of its own within a 45 um band, leaf buffers for early
  registers, and every clock net over the Liberty's fanout of 8 split
  behind buffers of its driver's size. At slow, the largest register
  insertion falls from 2.843 to 2.115 ns (base) and from 3.037 to
  2.343 ns (final revision), and the balanced registers spread 0.271 and
  0.297 ns in place of 0.541 and 0.447 ns. The chip sees the lower
  insertion as the block's clock latency; the timing models carry it
  (integration notes, section on clocks).
- **Clock trim on the routed extraction.** Both ECO passes read each
  register's arrival on the extraction of the detailed route and delay
  early subtrees by one or two buffers at their head, keeping each
  useful-skew group at its designed offset and 0.05 ns of setup slack on
  the paths that a delayed register launches.
- **Memory inputs.** Each memory input over 90% of its 0.5952 ns slew
  limit at slow gets a ``sg13g2_buf_4`` driver in the ECO passes.
- **Global-route stage.** The final global route is judged by the
  router's own overflow, so that a gcell over its summed capacity with
  no layer over its own no longer stops the stage.
- **Slack.** Setup at slow is +0.089 ns (base) and +0.041 ns (final
  revision), against +0.098 and +0.073 ns in release 1.1; hold at fast
  is +0.055 ns on both, against +0.059 and +0.075 ns.

The changes of release 1.1 against release 1.0 were the useful-skew
group for the ACS state, GDS and SPEF that repeat by checksum, and two
more watched paths; release 1.0's commit already held the port buffers
ahead of far delay cells and the assertion behind the two-cycle path
from the pass configuration into the branch metrics (integration notes,
section on timing exceptions).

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
Utilization, routed           51.5%                      56.0%
Setup at slow                 +0.089 ns                  +0.041 ns
Hold at fast                  +0.055 ns                  +0.055 ns
Power in the workload         79.2 mW                    85.9 mW
Static IR drop, VDD and VSS   0.110%, 0.118%             0.090%, 0.122%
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
each, the lock check and the comparison of the recorded figures among
them (``runs/release.rst``). Every check passes, among them
setup and hold at every corner, DRC, LVS, antennas, IR drop, clock slew
and fanout, equivalence, register matching, crossings, the gate-level
bench and the comparison of the committed views with the rebuilt ones.

Known limitations
=================

These are open and listed in ``signoff/pending``. Neither is a check of
the ``signoff`` command, so neither stops SIGNOFF PASS, but the design
does not meet the plan or the requirements on them.

=================  ==============================================================
Pending row        Figure and cause
=================  ==============================================================
clock_tree_skew    the project's clock report (``make clock-report``) passes
                   every item on the base, and every item at slow and typical
                   on the final revision, but misses one there by 1 ps: at
                   the fast corner the final revision's balanced registers
                   spread 0.301 ns against the plan's 0.30 ns (0.742 to
                   1.043 ns). The late end is the sample stores' read
                   registers in the west channel, just beyond the 45 um band
                   of the south memory row, on a 397 um net of the core's
                   tree, whose wire delay weighs most at fast. At slow the
                   final revision reads 0.297 ns of spread and 2.343 ns of
                   largest insertion; its correction group sits 0.453 ns
                   after the balanced mean, 3 ps inside its lower tolerance
                   (closure run record, fifth round).
acs_units_8        ``ACS_UNITS`` = 8, which the plan's top-level section gives
                   as legal RTL, is not accepted: the RTL builds 16 ACS units
                   only, so the cell count with 8 units is not recorded
=================  ==============================================================

The project's own checks that ``make signoff`` runs pass on both routed
databases of the release run, apart from the clock report's one item
above: the scan shift through all nine chains, the four-state reset
simulation, the model's self-checks, the carrier-loop test and the
floorplan targets. The timing models against the routed block
(``make check-views``) and the abstract in a test top
(``make check-abstract``) passed on build L's databases, which the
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

After release 1.2
=================

The flow on main differs from release 1.2's in one change, commit
027cace (closure round 6, build M). Each ECO pass reads the constraints
once the extraction that it starts from is in place, as sign-off reads
them after its own extraction, so the register from which the port
budgets count (``at_mean_arrival``) is the one that sign-off chooses.
Build M took build L's detailed route through both ECO passes with this
flow. It is not released.

============================  =========================  =========================
Figure                        Base, build M              Final revision, build M
============================  =========================  =========================
Setup at slow                 +0.111 ns                  +0.041 ns, build L's
Hold at fast                  +0.055 ns                  +0.055 ns, build L's
Clock report                  every item passes          one item 1 ps over, as
                                                         in release 1.2
Balanced registers, slow      0.270 ns                   0.297 ns
Largest insertion, slow       2.116 ns                   2.343 ns
============================  =========================  =========================

The final revision's databases, GDS and views stay byte for byte build
L's, so its clock-report item stays open. Build M is the sixth attempt
at the clock report's budgets in the closure run record. On main, the
base's views under ``views/`` and its rows of ``runs/signoff.csv`` are
build M's, while the commit of release 1.2 holds build L's.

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
