=====
ECO 1
=====

ECO 1 changes two things in both revisions (design plan, `ECO 1`). The
burst summary's mean frequency, bits 49:30, rounds to nearest as
``(freq + 256) >>> 9`` instead of flooring, and register 0x05 becomes
the read-only ``ECO`` register, which reads 1. The change is made on the
routed databases that ``make route`` rebuilds, and adds no register.

Plan
====

The frozen netlist
------------------

We read the cones on the routed databases of both revisions before
choosing any cell (build M's base, whose final revision is build L's).
Synthesis merged the summary's pair multiplexer into the record queue's
input multiplexer, so no net carries a summary bit on its own. Each of
the 20 bits (``j`` = 9 to 28 of the sum, summary bit ``j + 21``) has one
``sg13g2_a221oi_1`` whose ``A1`` and ``B1`` pins take the pair's result
registers ``u_sequencer.result_freq[0][j]`` and ``[1][j]`` directly. The
other terms of that gate select the pair and the buffer read data. The
cone of each of those 40 pins ends only at the three queue registers of
bit ``j + 21``; the other loads of the result registers go to the ring's
result words (``RES_FREQ``), the scan chain and the registers' own hold
multiplexers, and are left as they are.

The ring's read multiplexer ends at ``u_ring.u_node.frame_data[0..31]``,
whose ``D`` pin takes the read data when a read command is decoded and
the shifted frame otherwise. The read address is held in
``u_ring.read_address[6:0]`` (the node's ``byte_data[6:0]``, renamed by
synthesis) and ``u_ring.u_node.byte_data[7]``.

Cells
-----

The rounding is ``freq[28:9] + freq[8]``, the same function as bits 28:9
of ``freq + 256``. It is applied to each pair's result before the
existing multiplexer, so the multiplexer's select terms need not be
known. For each pair ``p``, ``sum[j] = r[j] xor c[j]``, where the carry
``c[j]`` is the AND of ``r[8]`` to ``r[j-1]``:

- The carries come from groups of four bits (8 to 11, 12 to 15, up to 24
  to 27): the AND of each group, the carry into each group from the
  groups below, and the carries inside a group from its carry-in, so no
  carry is more than three gates deep. That is 5 ``sg13g2_and4_1`` for
  the groups, 3 gates for the carries into groups 2 to 4, 12 for the
  carries inside the groups and one for ``c[28]``, 23 ``sg13g2_and2_1``
  to ``sg13g2_and4_1`` in all.
- 20 ``sg13g2_xor2_1`` make the sums, and each of the 40 multiplexer pins
  moves from ``r[p][j]`` to ``sum[p][j]``.

That is 43 cells for each pair and 86 for both. A first trial with a
ripple of 19 ``sg13g2_and2_1`` (``c[j+1] = r[j] and c[j]``, 78 cells)
left too little setup margin (`Trial with a ripple carry`_).

``ECO`` reads 1, and 0x05 read 0 before, so only ``frame_data[0]``
changes. Its ``D`` becomes ``D or hit``, where ``hit`` is a read of
0x05: ``owned``, ``framed``, ``byte_index == 1`` and
``byte_data == 0x05``. That is a ``sg13g2_nor4_1``, two ``sg13g2_nor2_1``,
two ``sg13g2_and4_1``, a ``sg13g2_and2_1`` and a ``sg13g2_or2_1``, 7 cells.
The other 31 bits read 0 at 0x05 as before.

In all, 93 cells are added, none is removed or resized, and no register
is added, so the scan chains and the clock tree stay as they are. The
kit allows 8 loads on a pin, so where an existing net would pass that
with its new loads, a ``sg13g2_buf_1`` beside the new cells takes them,
together with the existing load nearest them if the net would still be
over. Sign-off's fanout check found two such nets in the final revision
(``read_address[0]`` and ``[1]``, 8 loads each before the ECO), so the
final revision gets 95 cells.

Places
------

Each new cell goes on the free sites nearest its anchor, in the row and
orientation of that site, without moving a start cell. Each incrementer
cell is anchored at the multiplexer gate of its bit, so that the
incrementers stand as a compact column beside the gates that the result
nets already reach, and each ECO register cell at ``frame_data[0]``. The
free sites of the routed database hold fill cells. A new cell takes only
sites with at least one free site on either side, so that no start cell
gains a neighbour and no route loses its pin access. The fill under each
new cell is taken out, and the gaps left beside it are filled again.

=======================  ===============================  ===============================
Cells                    Base                             Final revision
=======================  ===============================  ===============================
Result registers         x 1,554 to 1,985, y 730 to 824   x 1,212 to 1,967, y 877 to 1,013
Ring node                x 1,366 to 1,520, y 880 to 971   x 1,130 to 1,210, y 1,160 to 1,235
Branch metrics           x 256 to 1,321, y 767 to 1,263   x 302 to 1,291, y 223 to 737
Instance prefix          none                             ``u_mfa.``
=======================  ===============================  ===============================

The branch metrics lie under the congestion spot of the final revision's
picture, where Metal2 and Metal3 are near full. No new cell may stand
within 20 um of them, nor within 25 um of a memory, and no net routed
again may cross them; the stage stops on either. The bit 8 registers
stand away from the others, at x 1,554 um in the base and x 1,212 um in
the final revision, so their nets reach the incrementers over about
400 and 700 um.

Nets
----

The nets that gain or lose a pin are the 93 outputs of the new cells,
the 42 result register nets (40 of them also lose the multiplexer pin),
the 13 ring register nets that feed the decode (``read_address[6:0]``,
``byte_data[7]``, ``byte_index[2:0]``, ``owned`` and ``framed``) and
``frame_data[0]``'s old ``D`` net: 149 nets. Since no new cell abuts a
start cell, no neighbour's nets are taken up for pin access, and no
clock net is touched. The detailed router, repairing its own
violations, takes up some nets around the new routes as well: in the
ripple trial it changed 74 nets beyond the 141 the stage handed it. We
therefore expect about 230 nets routed again. Every other route stays as
it is, and so does the power grid. If a new net breaks the antenna rule,
diodes go in where fill stood, as in the timing ECO passes; there the
whole fill is taken out and placed again, and it keeps its names wherever
its gap is unchanged.

Frozen
------

The ECO configurations keep ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and ``placement`` from the database that
``make route`` rebuilds, with no exception: the fill that gives up its
sites is not counted as a cell. ``logic`` and ``netlist`` change by
design. The goals are set from this plan: at most 100 cells added (93
and room for diodes), no cell moved, and at most 300 nets routed again.

Timing
------

In release 1.2 the paths from the result registers to the record queue
hold 5.77 ns of setup slack at slow in the base and 5.65 ns in the final
revision (the routed databases, on their own extraction). The queue
registers' worst setup path comes from the record buffers, at +0.71 ns
in the base and +0.84 ns in the final revision, and does not pass
through the new cells. With the group carries, the longest new path is
a result register, two or three AND gates, an XOR and the multiplexer,
and the bit 8 nets add their length. Hold on the edited paths can only
grow. We read setup and hold on the touched endpoints and on the paths
from the result registers before and after, on extracted parasitics,
and the stage stops if any of them misses. Sign-off then times the whole
design in both modes at every corner, and make signoff runs the clock
report on the edited databases. The ring's paths run at 40 ns.

Trial with a ripple carry
-------------------------

The first version of the stage, run uncommitted on top of commit
421ebb0 in build V, made the carries as a ripple of 19
``sg13g2_and2_1``. (A run before it named each new cell and its net
alike, which a Verilog netlist cannot hold, and was stopped when
sign-off's netlist reader and the timing models' SPEF both refused
it.) Both revisions routed with no violation and no
antenna, and the result registers' paths to the queue ended at

=========================  ==========  ==========
Setup at slow (ns)         Base        Final
=========================  ==========  ==========
Before the ECO             5.767       5.653
Ripple carry               0.884       0.412
=========================  ==========  ==========

The worst path ran from ``result_freq[1][8]`` through all 18 AND gates
(0.23 to 0.30 ns each at slow) into ``queue[0][48]``. That met timing
but left a tenth of the margin the plan had counted on, on a path that
needs none of it, so the carries were regrouped before any view was
made. The trial also measured the router's reach: sign-off's ``frozen``
check counted 85 cells added, none moved or resized, and 215 nets routed
again, 74 more than the stage handed to the router, which the estimate
above now includes. The fill was not counted as cells, so the
configuration's exception for it, which matched nothing, was dropped.

Results
=======

Build V, on the routed databases of main's flow (build M's base, whose
final revision is build L's), with the stage of commit 53af725 (the base
database equals the one of commit 480421c, byte for byte), both
revisions side by side at 7 threads. The stage took 15 minutes a
revision with other runs on the machine. From the stage's log:

.. code-block:: text

   ECO cells placed: 93, fill cells taken out: 157, distance to anchor 15.51 um mean, 45.48 um most
   ECO nets: 149 to route again, 56 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   antenna nets after the ECO: 0
   rerouted nets over the branch metrics: 0

The final revision's log adds the two buffers:

.. code-block:: text

   fanout of u_mfa.u_ring.read_address\[1\]: 9 loads, 2 moved behind u_eco1_tap1
   fanout of u_mfa.u_ring.read_address\[0\]: 9 loads, 2 moved behind u_eco1_tap2
   ECO cells placed: 95, fill cells taken out: 167, distance to anchor 19.36 um mean, 42.00 um most

Timing on the stage's own extraction, before and after, in ns:

==================================================  ==========  ==========  ==========  ==========
Setup at slow, hold at fast                         Base        Base        Final       Final
                                                    before      after       before      after
==================================================  ==========  ==========  ==========  ==========
Result registers to the queue, setup                5.767       4.064       5.653       3.482
Result registers to the queue, hold                 0.348       0.431       0.343       0.450
Touched endpoints (queue bits 30 to 49 and          0.712       0.709       0.841       0.841
``frame_data[0]``), setup
Touched endpoints, hold                             0.243       0.244       0.242       0.242
Whole design, setup                                 0.111       0.111       0.041       0.041
Whole design, hold                                  0.055       0.055       0.056       0.056
==================================================  ==========  ==========  ==========  ==========

No repair was needed on the touched cone, so none was made.

Sign-off
--------

``signoff run`` on each ECO configuration, with ``--record``, read
**SIGNOFF PASS** on both, 31 checks each, the lock check included:

===============================  ===================  =======================
Check                            ``fulmar_mfa_eco1``  ``fulmar_mfa_iqc_eco1``
===============================  ===================  =======================
``frozen``                       6 of 6               6 of 6
Cells added                      93                   95
Cells moved, removed, resized    0, 0, 0              0, 0, 0
Nets routed again                243                  239
Setup, slow                      +0.111               +0.041
Hold, fast                       +0.055               +0.056
Shift mode, setup at slow        +3.739               +3.768
Cell area (um2)                  993,281              1,079,717
Power in the workload (mW)       79.25                85.90
Bench                            15 of 15             15 of 15
Coverage, lines and branches     100%, 99.76%         100%, 99.77%
Mutants, all and control         93.3%, 100%          96.7%, 85%
``equiv``, ``rtl``, ``gatesim``  pass                 pass
Router markers, DRC, LVS         0, clean, clean      0, clean, clean
===============================  ===================  =======================

``equiv`` compared the edited netlist with the synthesis of the patched
RTL (``make eco-synth``), and ``rtl`` with the patched RTL, with
``scan_en`` at 0 and the scan outputs left out, as for the frozen
design. The frozen figures stay inside the goals set before the run (at
most 100 cells added, none moved, at most 300 nets). Of the nets routed
again, 149 are the stage's own and the rest the router's neighbours.
The shift mode's figure is its worst setup check, the recovery of the
ring registers at slow.

The project's own checks on the edited databases and the patched RTL:

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
``make scan-shift`` (each ``_eco1``)        every chain passes in both revisions
``make four-state-eco1``                    passes in both revisions
``make loop-latency-eco1``                  11 cycles base, 12 final
``make eco-ring-unit``                      passes; fails on the frozen RTL
``make eco-bench-frozen``                   the patched bench fails on the frozen RTL
``make clock-report`` (each ``_eco1``)      base passes every item (0.269 ns of
                                            balanced spread at slow, 0.198 at fast);
                                            the final revision fails one, 0.300 ns at
                                            fast (0.297 at slow), as release 1.2 did
``routed-floorplan`` (each ``_eco1``)       every item passes (51.5% and 56.0%)
==========================================  ==========================================

The patched testbench on the frozen RTL (``make eco-bench-frozen``):

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: ERROR at 33355000 ps: mixed burst 1, summary (tag 1): mean frequency ff33d out, ff33e expected for freq -1672294 (floor ff33d)
   fail run/test=ring: BENCH FAIL, after: ERROR at 2665000 ps: register 05 reads 00000000, 00000001 expected

What failed or went unchecked
-----------------------------

- The final revision's clock report still fails its balanced spread at
  fast, as in release 1.2 (``signoff/pending``, ``clock_tree_skew``).
  The ECO touched no clock net.
- No case hits an exact half (``freq`` of 256 modulo 512), so the bench
  does not tell ``+ 256`` from ``+ 255`` or ``+ 257`` in the rounding.
  The closest case is the final revision's first ``ties`` burst
  (``freq`` = -9471, 257 modulo 512). Sign-off's mutants drew no mutant
  on the ECO lines in either revision.
- The coverage branch left out on the base, the clamp of ``sq`` in
  ``mfa_sequencer``, is frozen code moved by the patch, not new code.
- These figures come from a build folder that was filled stage by
  stage. The release run of release 1.3 (commit a69bf8a, a clean clone,
  ``runs/release.rst``) rebuilt the frozen and the ECO databases, GDS and
  views byte for byte and read the same figures, with the release bars
  passing on both ECO configurations.

Review of the plan
==================

The specification change and this plan were read by one reviewer who had
no part in them, before the ECO script was written. The reviewer checked
the range derivation exhaustively over all 2^29 sums (bits 28:9 of
``freq + 256``, ``freq[28:9] + freq[8]`` and the model's rounding agree,
and none leaves the field), proved the edit of ``frame_data[0]`` against
the patched ring RTL by k-induction in SymbiYosys (and saw the proof fail
with ``owned`` left out of the decode), and confirmed in both routed
databases that pair 0 enters each multiplexer gate on ``A1`` and pair 1
on ``B1``. The findings and what was done with them:

===  ==========================================  ==========================================  ==========================================  ==========================================
#    Finding                                     Failing case                                Fix                                         Covered by
===  ==========================================  ==========================================  ==========================================  ==========================================
1    The ring unit test never ran on the         The unit test on the patched RTL stops on   The testbench patch sets the unit test's    ``make eco-ring-unit`` passes on the
     patched RTL, and its model expects 0x05     "register 05 reads 00000001, expected       model of 0x05 to 1, and its script takes    patched RTL and fails on the frozen RTL
     to read 0.                                  00000000".                                  the RTL folder and its own testbench.       (two errors at 0x05); part of make signoff
2    The plan's 2.5 ns for the incrementer is    ``freq`` = -1 carries through all 19 AND    The incrementer cells are anchored at       The stage's before-and-after figures of
     too low: 3.7 to 4.7 ns with wires, and      gates into ``queue[*][49]``.                their bits' multiplexer gates, as a         the result-register paths; sign-off's
     the bit 8 registers stand 400 to 700 um                                                 compact column; the estimate is given for   slack check
     from the others.                                                                        each revision with its wires.
3    The neighbour reroute of the timing ECO     A new cell beside a result register         No new cell abuts a start cell, so no       The stage's list of nets routed again;
     passes would reach clock leaf nets.         would reroute its clock leaf and move       neighbour's nets are routed again; the      make clock-report on the edited
                                                 the skew of every sink on it.               whole design is timed by sign-off.          databases; sign-off's ``clocks`` check
4    The nets count was off: 40 of the 42        None: clarity only.                         141 nets, listed by kind.                   The stage's count and sign-off's
     result nets were counted twice, and the                                                                                             ``nets_rerouted``
     decode reads 13 ring register nets.
5    The plan gave no names or places for the    A script with the base's names finds        The table above gives both revisions;       The stage runs on both revisions
     final revision, and its base box was        nothing in the final revision.              the script finds the pins by their cones
     slightly small.                                                                         and takes the prefix by revision.
6    Antennas and slew on the long bit 8 nets    A long route breaks the antenna ratio.      The antenna loop of the timing ECO passes   The stage's antenna count; sign-off's
     were not covered.                                                                       runs, and the goal allows for diodes.       ``antenna`` and ``electrical`` checks
7    The plan had no functional check of the     Pair 0's sum on ``B1`` would pass timing    Sign-off's ``equiv`` against the patched    ``equiv``, ``rtl`` and ``gatesim`` of
     edited netlist.                             and routing with a wrong summary.           RTL's synthesis and its gate simulation     both ECO configurations
                                                                                             with the patched testbench.
8    The fill handling was not pinned down.      The whole fill recreated would count in     Only the fill under a new cell goes; the    Sign-off's ``frozen`` figures
                                                 the cells added.                            whole fill is recreated only in an
                                                                                             antenna round, and keeps its names where
                                                                                             its gap is unchanged.
9    The keep-out around the branch metrics      A rerouted net detouring through the        The stage stops if a net routed again       The stage's count of such nets
     can never trigger; the risk is a route      spot would add to its use unseen.           crosses the branch metrics.
     through the spot.
10   ``mk/eco.mk`` reused a variable name of     A change to ``flow/eco1.tcl`` would not     Own variable and stamp names, and the       ``make eco-layout`` in the release run
     the Makefile, and the timing ECO's          rerun the edit; make gds in the ECO         timing ECO's rule is left out in the
     ``final.odb`` rule matched the ECO          folder would start the timing ECO there.    ECO folders.
     folder.
11   The plan's "everything else holds for       None: clarity only.                         The sentence is limited to behaviour,       Read in the documents
     both releases" covers release 1.2's                                                     the ``ECO`` row gives its field, and the
     figures; the ``ECO`` row gives no field;                                                integration notes gain a release 1.3
     the integration notes name only 1.2.                                                    part with the edited views.
===  ==========================================  ==========================================  ==========================================  ==========================================
