=======
Closure
=======

The closure rounds rebuild both revisions from the stage that changed and
take each class of violation to its cause. Figures are the slow corner
for setup and the fast corner for hold, in ns. Each revision runs at 7
threads, both side by side, unless a row says otherwise.

Third round
===========

The round rebuilds both revisions from synthesis by make alone, at 7
threads each, from the commit named in each row. Four builds were
started:

=====  ==========================================================  ==========
Build  Flow and RTL                                                Revisions
=====  ==========================================================  ==========
D      b2d4477 unchanged, the first build from synthesis with the  base, to
       cells' Liberty 0.1.3 (52,784 cells); used to read the       global
       worst paths, the clock leaves and the congestion            route
E      dede00d: the one-stage correction, the best-state search    both
       with one-hot selects, two ECO passes, port diodes, read
       registers' ties beside them, bounded clock leaves
F      140ee3b: the constant row held in 23 bits, useful-skew      both, to
       groups with their own offsets (the CORDIC with its          the tree
       stage-1 sign flop, the branch metrics at 0.30 ns), leaf     (base to
       buffers for clock sinks left on long nets, the second ECO   global
       pass without setup repair; ``make signoff`` on a clean      route)
       clone, both layouts side by side
G      bee4a7e (its ECO passes as in 3ee8823, the same): F, with   both, to
       the repair after the rebuffer-chain removal kept from       sign-off
       buffering; ``make signoff`` on a clean clone
H      32ea302: G, with the correction's outputs in a useful-skew  final, to
       group of their own at 0.55 ns; restarted from the tree      the first
       stage on build G's placement                                ECO pass
=====  ==========================================================  ==========

Build D
-------

Build D repeated build C's flow on a netlist synthesized with Liberty
0.1.3. It was stopped in detailed routing once its placed, tree and
global-route databases had been read.

=============  ==========  ==========  ==========
Stage          WNS         TNS         Hold
=============  ==========  ==========  ==========
Placement      -0.169      -4.79       n/a
Clock tree     +0.013      0.00        +0.089
Global route   -0.703      -33.7       +0.056
=============  ==========  ==========  ==========

Best-state search
-----------------

On D's placement the worst path runs from ``u_detector.metric[101]`` to
``u_detector.best_phase[4]`` and arrives at 8.00 ns against 7.93 ns, of
which 7.8 ns are cells and about 0.2 ns wires. About 2.0 ns go to the
first compares, 1.5 ns to selecting the group winners' metrics through two
mux levels, 1.2 ns to the second compares and 2.2 ns to the payload
selects and their fanout buffers. The path out of ``best_phase`` into the
NCO keeps only 0.18 ns, so useful skew on the best-state registers could
not pay for the miss:

.. code-block:: text

   from best_phase    u_front_end.u_nco.f[12]_reg/D      slack 0.18
   from best_r2       u_front_end.u_interpolator.augend  slack 1.01
   from best_hc_*     u_detector.scaled_d2[1]_reg/D      slack 0.54

Cells dominate, so the search was rewritten (3d01438). Each group of four
forms one-hot selects from its six compares, only the group winners'
metrics go on to the second compares, and the payload is selected once by
an AND-OR. A proof (``tests/formal/best_state``) shows the search equal to
the old tree whenever the 16 metrics lie within half the modulo range,
which the trellis guarantees (spread at most two branch metrics, 254
units), and finds a counterexample without that assumption.

Congestion
----------

The global route of D's tree database was read gcell by gcell. With
Metal2 and Metal3 80% used or more, the hot spot is one region of
x 360 to 936 um, y 324 to 684 um, west of the main region's centre and
just north of the south survivor row:

========  ==========  ==========
Layer     Hot spot    Whole core
========  ==========  ==========
Metal2    77.9%       51.8%
Metal3    80.3%       51.9%
Metal4    62.8%       22.0%
Metal5    66.4%       22.2%
========  ==========  ==========

Of the wire in the spot, 71% belongs to the branch-metric adders
themselves (9,203 nets, 1.12 times their bounding box) and 10% to the
scaled increments entering them. The reference-table buses, the metric
buses into the ACS array and the decisions to the survivor banks are 2%
or less each. Through traffic is about 10%: 95 tie nets of the read
registers' reset pins (2.7 times their bounding box, the tie cells left up
to 300 um away when the registers moved to the memory pins) and 63 read
nets of the sample stores on their way to the CORDIC (2.5 times).

Layer adjustments that push long nets onto Metal4 and Metal5 were judged
at global route on the same database and dropped: the spot's Metal4 and
Metal5 are already two thirds used, and the slack got worse.

=============================================  ========  ========  ========  =============
Global route of D's tree database              Overflow  WNS       TNS       Wirelength um
=============================================  ========  ========  ========  =============
Metal2 0.55, Metal3 0.45, above 0.15 (kept)    0         -1.951    -304.6    4,716,741
Metal2 0.65, Metal3 0.55, above 0.10           0         -2.233    -376.6    4,785,796
The same with 30% critical nets                0         -2.349    -382.2    4,797,439
=============================================  ========  ========  ========  =============

(These sessions time without the stage's repairs, which is why the first
row stands below D's own -0.703.) The tie cells now move with their
registers. A partial placement blockage over the spot at about half
density, or padding of the 9,200 adder cells, would address the cause at
the price of longer branch-metric nets. Neither has been run.

Clock leaves
------------

D's tree hung a few registers on nets of its upper levels: read registers
of ``u_sample_2`` and ``u_record_0`` on nets 153 by 280 um and 211 by
272 um, the kind that reached 312.7 ps of clock slew at typical in build
C. The tree stage now moves each register on a clock net wider than
100 um to the nearest leaf of its own branch with room under the fanout
limit, within 60 um. On D's tree that moved 31 registers and left 44,
mostly in the small traceback branch, whose nets have no leaf level.

Build E
-------

Build E ran by make alone from synthesis, in a clean build folder at 7
threads for each revision. The base was built with the flow of dede00d.
The final revision's tree stage was restarted with 9fde70b, whose
useful-skew patterns reach its cells under ``u_mfa`` and the correction's
output registers; the base's matches are the same 72 clock pins under
both.

=============  ===================  ===================
Stage          Base                 Final revision
=============  ===================  ===================
Placement      -0.310 (TNS -8.18)   -0.197 (TNS -10.87)
Clock tree     +0.034, hold +0.069  +0.020, hold +0.060
Global route   -0.924 (TNS -41.7)   -0.575 (TNS -46.9)
Routed         -0.246 (TNS -4.64)   -0.229 (TNS -2.46)
ECO, pass 1    -0.185 (TNS -0.52)   +0.010 (TNS 0.00)
ECO, pass 2    -0.502 (TNS -1.50)   -0.044 (TNS -0.10)
=============  ===================  ===================

"Routed" is timed on the extraction of the detailed routes with
sign-off's capacitance scale, as are both ECO passes. The tree stage
moved 26 and 40 registers onto leaf nets, balanced with 14 and 12
buffers, and gave 72 and 134 clock pins the useful skew (2.60 to 3.01 ns
and 2.55 to 2.96 ns mean arrival). Utilization after the tree is 51.0%
and 55.4% (main region 63.4% and 67.7%).

The best-state search left the worst list of both revisions at every
stage from the tree on (its worst endpoint, ``phase``, was -0.06 ns at
global route in the base). What binds after detailed routing is the
branch metrics, 50 endpoints in the base and 25 in the final revision,
the logic of the congestion hot spot above, and in the base one
endpoint of the odd CORDIC's first stage.

The first ECO pass changed 319 and 602 cells and routed 1,585 and 2,192
nets again. It brought the base to -0.185 ns (hold +0.076 ns), with one
endpoint of the odd CORDIC's first cycle and eight branch metrics left,
and the final revision to +0.010 ns (hold +0.049 ns), setup met.

The second pass stopped at first in both revisions on the guides that the
first pass left (RSZ-0074, ``found route to 5 pins, expected 6`` on a
repair buffer's net). A fresh global route did not help, because the
router skips routed nets (0 nets routed), so the second pass now
estimates the nets it changes from placement (d85c478). That estimate
cannot see the detours over the branch metrics. The pass changed 94 and
19 cells, and once they were routed and extracted the base read
-0.502 ns (``u_detector.modulation[1]`` into ``branch_metric[336]``, 13
endpoints) and the final revision -0.044 ns (4 branch metrics), both
worse than after the first pass. The databases signed off below are the
second pass's, as make built them. The second pass needs estimates that
see the routes, or must keep the first pass's result when it makes
timing worse.

The endpoint of the odd CORDIC that binds after the first pass is
``g_stage[1].g_iteration[0].g_add[0].carry_in``, a register of the first
cycle after the read registers that the useful-skew patterns
(``g_stage?0?.g_register``) leave out, so it is clocked 0.44 ns before
its launching read register (2.126 against 2.566 ns).

Antennas took two rounds of diodes in the base (13 nets, then 2, then
none) and one in the final revision (9, then none). The log counts the
nets without naming them, so whether ``ring_rst_n``, which now has its
diode from placement, was among them is not known. None is left.

Sign-off of build E
-------------------

``signoff run --record`` on the second ECO pass's databases
(``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL fulmar_mfa (not signed off): 26 passed; failed: clocks, electrical; open: slack
   SIGNOFF FAIL fulmar_mfa_iqc (not signed off): 20 passed; failed: gatesim, antenna, ir, lvs,
     parasitics, slack, electrical; open: rtl, clocks

Every failure but the two below is a pending row under which nothing
fails any more ("nothing fails under the pending row: remove the row"):
the base's 314.6 fF load and read-register clock slew, and the final
revision's rows from round 1 (antennas, parasitics, slews, hold, IR drop
on VSS, the gate-level bench and the LVS short). Those rows are removed,
so with the new pending list both runs leave only these open:

==============================  =====================  ==========================
Item                            Base                   Final revision
==============================  =====================  ==========================
Setup at slow                   -0.502 ns, 13 ends     -0.044 ns, 4 ends
Hold at fast                    +0.074 ns              +0.058 ns
Clock-pin slew at typical       met                    229.4 ps, 1 pin
RTL register matching           met                    32 registers
IR drop, VDD and VSS            0.112%, 0.120%         0.125%, 0.106%
Power in the workload           79.0 mW                83.7 mW
DRC, LVS, antennas              clean                  clean
==============================  =====================  ==========================

The flow's own figures after the second pass equal sign-off's
(-0.502 and -0.044 ns, hold +0.074 and +0.058 ns). The final revision's
slow pin is ``u_mfa.sample_read_data[96]_reg/CLK``, a read register that
found no leaf net with room within 60 um (45 registers were left so in
that revision, 23 in the base). Its 32 unmatched registers are the
correction's output registers. Synthesis merged the top bit of the held
constant row, ``u_iq_correct.constant_row[23]``, which always equals bit
22, so sign-off finds one RTL register without a partner and cannot match
the next states that read it. Equivalence with the synthesized netlist
and the gate-level bench pass. The remedy is to hold only the bits that
vary, as ac2709a did for two registers of round 1.

With the new pending list, ``--only electrical,clocks`` on the base
passes both (19 of 19 and 16 of 16), and ``--only
electrical,clocks,antenna,parasitics,ir`` on the final revision passes
all but the open clock pin. LVS and the gate-level bench were not run
again, since their only failure was the stale row.

Own checks on the same databases:

- ``make clock-report``: balanced registers 0.486 ns (base) and 0.442 ns
  (final) of skew at slow, insertion 2.812 and 2.776 ns, useful-skew
  groups 0.451 and 0.431 ns late with 0.079 and 0.157 ns of spread.
- Floorplan targets (``check_floorplan_targets.py --frozen``): 12 of 12
  in both revisions.
- Scan shift (``make scan-shift``): 9 of 9 chains in both revisions, once
  the bench took its top from the netlist's name.
- ``make check-views``: every port of both revisions' timing models
  within 5 ps of the routed block at all three corners (worst 1.0 and
  1.2 ps, at ``ring_out_data``); ``make check-abstract``: 14 of 14 nets
  of the test top routed to the abstract with no violation.
- Watched paths on sign-off's parasitics, setup at slow:

  ================  ==========  ==========
  Path              Base        Final
  ================  ==========  ==========
  Sample read       +1.126      +1.132
  ACS recursion     +0.471      +0.463
  Carrier loop      +0.463      +0.495
  CORDIC stage 0    -0.285      +0.496
  I/Q correction    n/a         +0.098
  Worst path        -0.502      -0.044
  ================  ==========  ==========

The one-stage correction meets the cycle with 0.098 ns to spare once its
output registers and the first CORDIC stage take the useful skew. The
carrier loop now starts at ``best_phase`` with 0.46 to 0.50 ns to spare.

Builds F and G
--------------

Build F stopped after the tree. The final revision stood at -0.343 ns
there, and its worst path, from a read register into the correction's
output, held 15 ``rebuffer`` cells in series (1.5 ns). The rebuffer-chain
removal had taken out 561 chain buffers, and the setup repair that
follows it strung this run anew. That repair now sizes, swaps pins and
clones but inserts no buffer (bee4a7e), and build G started on a clean
clone of it. With it the final revision reached -0.075 ns after the tree.

Build G, both revisions by ``make signoff`` side by side at 7 threads,
slack at slow in ns:

=============  ===========  ===========  ===========  ===========
Stage          E base       G base       E final      G final
=============  ===========  ===========  ===========  ===========
Placement      -0.310       -0.310       -0.197       -0.340
Clock tree     +0.034       +0.036       +0.020       -0.075
Global route   -0.924       -0.367       -0.575       -1.024
Routed         -0.246       -0.109       -0.229       -0.293
ECO, pass 1    -0.185       -0.076       +0.010       -0.158
ECO, pass 2    -0.502       -0.076       -0.044       -0.159
TNS, final     -1.50        -0.228       -0.10        -1.630
Hold at fast   +0.074       +0.052       +0.058       +0.051
=============  ===========  ===========  ===========  ===========

The branch metrics' useful skew (two buffer steps, 0.35 and 0.40 ns late
in the clock report) took the base from 50 failing branch metrics when
routed in build E to 7, and the ECO to 5 at -0.076 ns. The second pass,
which no longer repairs setup, now leaves the slack as the first pass
left it, in both revisions. The CORDIC's stage-1 sign flop is in its
group (74 clock pins in the base) and no longer fails.

What limits the base. Sign-off's 33 failing paths all start at
``u_detector.modulation``, the pass configuration that is loaded at
``pass_start`` and reaches all 64 branch metrics through the reference
table. Every other start point into the branch metrics keeps at least
0.036 ns (``scaled_d2``). The worst path carries 20 ``rebuffer`` cells in
series (2.3 ns) that the first ECO pass's setup repair strung across the
array. An ECO that removed that chain and repaired again without buffers
(df10d41) gave -0.088 ns instead of -0.076, because the chain was the
path's repeaters over the distance, and the slew repair after it stopped
the final revision on a stale guide (RSZ-0074). It was reverted
(3ee8823). The fix of the next round is at the cause: a two-cycle path
from ``modulation`` to the branch metrics, since the ACS units never take
the metrics of the cycle after ``modulation`` changes, with a bench
assertion that shows it; or the reference table registered by its
readers.

What limits the final revision. Its 17 failing endpoints are the
correction's output registers, fed from the sample read registers. 43
clock sinks that found no leaf within reach now have 27 leaf buffers of
their own, most of them read registers of the sample stores, which are
therefore clocked one buffer later than in build E, where they hung on
the tree's upper nets. The correction lost that margin (+0.098 ns in
build E). The CORDIC stage after it keeps 0.504 ns, so the correction's
outputs get their own useful-skew group at 0.55 ns (32ea302), tried as
build H from the tree stage.

Clock and register matching. The final revision's clock-pin slew now
passes (the 229.4 ps pin of build E is behind a leaf buffer), and so
does register matching: the constant row is negative for every input, so
its bit 23 is always set and is no longer held. (Build E's record said
that bit equalled bit 22. It is a constant, which synthesis removed.)
Both pending rows were removed.

Sign-off of build G
-------------------

``make signoff`` on the clean clone ran both layouts side by side and then
the sign-off command and the project's own checks. The base's layout took
6,135 s from synthesis to the hand-off views. Both sign-off runs failed
only on what a new build must change: the committed views (``rebuilt``),
the record of build E, and the two pending rows under which nothing
fails any more. With ``make views``, the rows removed and the setup rows
updated, ``signoff run --record`` on the same databases gave:

.. code-block:: text

   SIGNOFF OPEN fulmar_mfa (not signed off): 29 passed; open: slack
   SIGNOFF OPEN fulmar_mfa_iqc (not signed off): 29 passed; open: slack

==============================  =====================  ==========================
Item                            Base                   Final revision
==============================  =====================  ==========================
Setup at slow                   -0.076 ns, 5 ends      -0.159 ns, 17 ends
Hold at fast                    +0.052 ns              +0.051 ns
Shift mode, setup at slow       +6.368 ns              +6.053 ns
Clock-pin slew, register match  pass                   pass
IR drop, VDD and VSS            0.109%, 0.113%         0.104%, 0.143%
Power in the workload           79.6 mW                84.6 mW
Cell area, routed               1,001,270 um2          1,086,730 um2
DRC, LVS, antennas              clean                  clean
Views against the committed     6 of 6 equal           6 of 6 equal
==============================  =====================  ==========================

Own checks of ``make signoff`` on the same databases: the scan shift
passes through all 9 chains of both revisions, the four-state simulation,
the model's self-checks and the carrier-loop test (11 and 12 cycles) pass,
and the floorplan targets pass 12 of 12 in both. ``make clock-report``
fails as listed: balanced registers spread 0.366 ns (base) and 0.553 ns
(final) at slow, insertion 2.825 and 2.915 ns, and the final revision's
CORDIC group sits 0.508 ns late, 0.008 ns past its tolerance. The
branch-metric groups sit 0.350 and 0.400 ns late.

Watched paths on sign-off's parasitics (``make watched-paths``), setup at
slow:

================  ==========  ==========
Path              Base        Final
================  ==========  ==========
Sample read       +1.117      +1.129
Survivor read     +0.830      +0.819
ACS recursion     +0.486      +0.300
Carrier loop      +0.543      +0.478
CORDIC stage 0    +0.305      +0.504
I/Q correction    n/a         -0.159
Worst path        -0.076      -0.159
================  ==========  ==========

The base's CORDIC stage 0, at -0.285 in build E, keeps 0.305 ns now that
its sign flop is in the group.

Build H
-------

Build H took the final revision from build G's placement through the
tree stage again, with the correction's output registers in a group of
their own, clocked 0.545 ns late (4 buffer steps, 62 clock pins). Slack
at slow in ns:

=============  ===========  ===========
Stage          G final      H final
=============  ===========  ===========
Clock tree     -0.075       +0.014
Global route   -1.024       -0.638
Routed         -0.293       -0.215
=============  ===========  ===========

Routed, the correction no longer fails. The 9 failing endpoints are
branch metrics (-0.22 ns), and two ``res_mu`` registers miss by 0.01 ns.
The first ECO pass then stopped in its setup repair:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _17567_.
     The following pins are not covered: rebuffer45384/A .
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place28436/X'
     and net 'net28436' at grid (1126800, 874800): found route to 1 pins, expected 2

This is the stale-guide fault that made the second pass estimate from
placement: a net whose guides reach fewer pins than it has. Here it met
the first pass, whose guides come from the detailed route's antenna
rounds. Build H ends there, and the final revision's recorded figures
stay build G's. The useful-skew group stays in the tree stage (32ea302),
since it cleared the correction at the routed stage.

Next round
----------

- Base: a two-cycle path from the pass configuration (``modulation``) to
  the branch metrics, with an assertion that the ACS units take no
  metrics in the cycle after it changes, or the reference table
  registered by its readers. Since the bench may not reach inside the
  design, the assertion stands in the RTL, and it must build in
  Verilator, Icarus and Yosys.
- ECO: a net whose guides miss a pin (GRT-0304) must not stop the
  resizer. Route such nets globally again, or destroy their guides, ahead
  of the estimate, then finish build H from its detailed route.
- Final revision: its branch metrics, which share the base's cause.
- The first ECO pass strings runs of ``sg13g2_buf_1`` across the array as
  repeaters. Fewer, larger repeaters would leave the same wire faster.
- Spread the branch-metric adders under the hot spot (partial blockage or
  padding), judged at global route. Not run yet.

Second round
============

The round started from the clock tree with the naming fix of 98561da and
changed the flow where the first round's sign-off run had shown a cause.
It has three builds:

=====  ==========================================================  ==========
Build  Flow                                                        Revisions
=====  ==========================================================  ==========
A      sign-off's capacitance scales, repeaters kept at global     base
       route, incremental ECO, antenna repair after detailed
       routing (b8763aa, bfaf595; the ECO at 3 threads)
B      A, with the read registers on the memory branch of the      both, to
       clock tree (0728ebe)                                        the tree
C      A, with wire RC fitted to the routed extraction, the        both
       cells' Liberty that sign-off reads and useful skew behind
       the read registers (f825312, ec61cc4, 1d18651)
=====  ==========================================================  ==========

Correlation
-----------

The first round's flow read -0.467 ns on the routed base where sign-off
read -0.774 ns. Two causes were found by timing the same routed database
(the base of round 1) in a flow session and in a session built like
sign-off's:

==========================================  =============  ==========
Session                                     Parasitics     Setup
==========================================  =============  ==========
Flow, kit Liberty 0.1.4, nominal SPEF       flow's         -0.467
Flow, kit Liberty 0.1.4                     sign-off's     -0.942
Sign-off's session                          sign-off's     -0.774
Flow, platform Liberty 0.1.3                sign-off's     -0.774
==========================================  =============  ==========

Sign-off extracts with the same OpenRCX rules and the same via
resistances as the flow, but it reads the SPEF with its capacitance unit
scaled to 1.12 at slow and 0.88 at fast (``*C_UNIT 1.12 PF``). It also
reads the cells' Liberty from the flow platform's copy (revision 0.1.3),
where the flow read the kit's revision 0.1.4, which is 0.17 ns slower on
this path. The flow now does both: every extracted SPEF is read through
a copy per corner with sign-off's scale, the estimates of placement and
global route carry the same scale, and the cells' Liberty is the
platform's. On the round-1 database the flow's session then gives
sign-off's figure exactly.

The estimates before extraction use wire RC fitted to the routed
extraction of both round-1 databases (``scripts/calibrate_wire_rc.py``,
written to ``flow/wire_parasitics.tcl``). The platform's figures made
Metal2 5.8 times and Metal3 3.5 times too resistive and the vias 10
times too light; the fit gives 0.44 ohm/um on Metal2 to Metal5 and
20 ohm a via, as the technology LEF has.

========================  ===========  ============  ============  ============
Fit over 155,889 nets     R2 of C      C error,      R2 of R       R error,
                                       median                      median
========================  ===========  ============  ============  ============
Platform figures          0.884        15.6%         0.53          63.7%
Fitted                    0.974        14.2%         0.9999        0.1%
========================  ===========  ============  ============  ============

The placement estimate still cannot see detours. The heaviest nets are
routed 3 to 6 times longer than their Steiner trees (``net35252`` of the
round-1 base, 1,953 um against about 330 um), so they are estimated about
40% low, and the global-route estimate is pessimistic on short nets
(median 1.5 times the extraction). The round-1 base on its own routes
reads -0.73 ns on the fitted placement estimate and -1.74 ns on a global
route, against -0.94 ns extracted.

Repeaters at global route
-------------------------

The global-route repair no longer removes buffers (``-skip_buffer_removal``
beside ``-skip_buffering``). In the first round it had taken out 77 and 83
buffers there, repeaters of long nets among them. In build A the branch
metrics, which missed by 0.74 ns routed in the first round, came out at
-0.15 ns after detailed routing, and sign-off found no pin over its slew
or capacitance limit (43 and 4 pins before).

Incremental ECO
---------------

The ECO stage used to destroy every signal wire and route the design
again, because an incremental route had stopped on pins without an
access point (DRT-1231). That reroute brought the slews, antenna nets and
the final revision's LVS short of the first round. The stage now records
every cell and every net's pins before the repair, and after legalizing
the changed cells alone it destroys only the wires of nets whose cells
changed, whose pins differ (pin swaps, inserted buffers) or that reach a
cell abutting a changed one in its row, since the router picks the access
points of neighbours in a row together. Everything else keeps its routes.
The resizer times every net as extracted and estimates the nets it
changes from their global routes; without that it fell back to wire-load
models and could not buffer (RSZ-0075).

On build A's base, 614 cells changed and 3,105 of about 75,000 nets were
routed again. No DRT-1231 came up, and the router ended with no marker.

=================================  ==========  ==========  ==========
Build A, base                      Setup       Hold        Antennas
=================================  ==========  ==========  ==========
Detailed route (flow)              -0.845      -0.008      0
ECO (flow)                         -0.550      +0.043      0
Sign-off on the ECO database       -0.302      +0.076      0
=================================  ==========  ==========  ==========

Build A's flow still used the kit's Liberty 0.1.4, which accounts for
the gap to sign-off (see Correlation).

Antennas
--------

Both routing stages now repair antennas on the detailed routes: the fill
comes out, ``repair_antennas`` adds diodes, the fill goes back and the
router routes only the nets that the diodes join, up to four times. The
first trial of the ECO stopped there with DRT-0352, because the diodes'
incremental global route had marked the guides congested; the repair now
takes them with congestion allowed. Build A's base had one net left after
the first round of diodes and none after the second, in both stages.

LVS short of the first round
----------------------------

The final revision's short of the first round (``_028380_`` against
``net37685``) lies on ``_077187_`` (``sg13g2_nor3_1``), not at the pin
that sign-off names. The full reroute of the old ECO put a Via1 on its
pin B and one on its pin C with cuts exactly 0.22 um apart, the kit's
minimum Via1 spacing, so the router's check passed and the database,
DEF and GDS agree to the nanometre. Sign-off extracts with Magic, whose
input rule for Via1 in the kit's technology (grow 105 nm, shrink 105 nm)
merges cuts up to 0.22 um apart into one contact, and that contact
joins the two pins. It is the only such pair in that layout's 5,959,330
Via1 cuts. Via2 to Via4 have the same rule and were not scanned. The
incremental ECO no longer reroutes such pins, and build A's base is LVS
clean. If the pattern comes back, the remedy is a run-time copy of the
technology LEF with Via1 to Via4 spaced 0.23 um for the router.

Clock tree
----------

Leaf clusters now span 40 um at most (60 before). Build A's base has one
clock pin over the typical-corner limit, 177.9 ps at
``sample_read_data[44]_reg/CLK`` against 150 ps, where the first round
had four at up to 300.9 ps over the branch metrics.

Build B hung the 416 read registers on the memory branch, which is aimed
0.30 ns early, to hand the read path's spare time to the logic behind
them. With them the memory branch's own tree reached a mean arrival of
2.55 ns before balance, against 1.60 ns with the 16 memories alone and
2.38 ns for the free branch, so the read registers came only 0.06 ns
early and every branch was balanced later (2.49 to 2.79 ns). The change
was taken back (cd30401) before routing.

The sample read registers stand at the memory pins, at the far ends of
the free branch, and are clocked up to 0.6 ns after the registers behind
them. Routed, the first CORDIC stage of the base missed by 0.85 ns
(build A) and the correction's first carry-save row of the final
revision by 0.94 ns (round 1), while the outputs of those registers kept
0.67 and 0.92 ns. Build C therefore clocks those registers 0.40 ns later,
by buffers at the head of their leaf nets after the balance (72 clock
pins and 57 buffers in the base, 56 pins and 51 buffers in the final
revision).

Congestion
----------

Build A's global route uses 52% of Metal2 and 53% of Metal3 but only 23%
of Metal4 and 24% of Metal5, with no overflow. Two placement changes were
judged at placement and global route on the base and dropped:

=============================================  ==========  ==========
Placement                                      Placement   Global
                                               setup       route
=============================================  ==========  ==========
Build A (routability-driven, density 0.65)     -0.192      -1.611
Padding of one site each side, every cell      -1.300      -5.152
Routability from the global router             crashed     --
=============================================  ==========  ==========

Padding spread every cell and lengthened every wire. Routability
estimated by the global router (``-routability_use_grt``) stopped the
placer on a floating-point exception. The hot spot over
the branch metrics is therefore not relieved yet. Raising the Metal2 and
Metal3 adjustments to move more wiring onto Metal4 and Metal5 is the
next candidate.

Netlist checks
--------------

With the naming fix, every check that reads the routed netlist ran on
build A's base: equivalence, register matching, structure, crossings,
gate-level simulation, power and IR drop all pass, and every loaded net
has parasitics. Static IR drop is 0.114% on VDD and 0.108% on VSS with
the paired straps (limit 3%), and power 81.2 mW in the workload at
typical.

Build C
-------

Build C rebuilt both revisions from placement with the fitted wire RC
and from the tree with the useful skew. Its placement and tree stages
still timed on the kit's Liberty 0.1.4, the stages from global route on
the platform's 0.1.3. The netlists are those of 73c129a, synthesized
with the kit's Liberty; synthesis now reads the platform's copy too, so
a rebuild from a clean checkout starts from a new netlist.

Setup at slow, flow figures on their own parasitics, sign-off on its own:

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Build                      Placement   Tree        Global      Routed      ECO         Sign-off
=========================  ==========  ==========  ==========  ==========  ==========  ==========
Round 1, base              -0.148      -0.075      -1.502      -0.740      -0.467      -0.774
Round 1, final             -0.252      -0.006      -0.734      -0.743      -0.569      -0.670
A, base                    -0.192      -0.264      -1.611      -0.845      -0.550      -0.302
C, base                    -0.295      -0.400      -1.038      -0.456      -0.111      -0.111    
C, final                   -0.379      -0.549      -1.006      -0.854      -0.724      --
=========================  ==========  ==========  ==========  ==========  ==========  ==========

Round 1 and build A read the kit's Liberty 0.1.4 and, in round 1, the
nominal extraction, which is why their routed and ECO figures stand off
sign-off's. The global-route estimate stays the most pessimistic stage
(about 0.6 ns below the routed figure), as the fit above predicts.

The base's first CORDIC stage, worst in build A, left the list: routed,
its worst endpoint came to -0.46 ns before the ECO and met after it. What
remains in the base is the best-state search of the detector
(``best_phase``, ``phase``) and two branch metrics, -0.11 ns on 11
endpoints after the ECO. In the final revision the same search
(``best_r2``, ``best_phase``) binds at -0.85 ns routed, the correction's
first row having left the list as well.

Sign-off of build C (``signoff run --record``, ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL fulmar_mfa (not signed off): 26 passed; failed: electrical; open: slack, clocks

The base's only failure was one load, ``fanout44841/X`` at 314.6 fF
against 300 fF, which is now a pending row (``--only electrical`` then
ends OPEN). Setup misses by 0.111 ns on 11 endpoints, the flow's own
figure to the picosecond. Hold is +0.056 ns, IR drop 0.122% on VDD and
0.107% on VSS, power 80.0 mW, and DRC, LVS, antennas, parasitics and every
netlist check pass. Two read-register clock pins reach 312.7 ps at
typical against 150 ps. ``make clock-report`` on the routed base gives
0.745 ns of register skew at slow, 0.40 ns of it the designed useful
skew, and 2.864 ns of insertion, against the plan's 0.30 and 2.5 ns.

The final revision's ECO ended at -0.724 ns (TNS -22.1 ns) with hold
+0.064 ns, but one antenna net was left after four rounds of diodes:
``ring_rst_n`` at the input buffer ``input42115/A`` on Via1, so the stage
ended in its error after writing the database. Its sign-off run had not
finished when this record was written, so its row in the table above is
empty and its pending rows still give round 1's figures.


Next round
----------

- The detector's best-state search (``best_phase``, ``best_r2``,
  ``best_exchange``) binds in both revisions now. Its paths start at the
  ACS metrics and cross the compare tree of 16 states in one cycle.
- The clock pins of the read registers at the memory pins, which reach
  312.7 ps at typical in the base.
- Congestion over the branch metrics: move wiring from Metal2 and Metal3
  onto Metal4 and Metal5 by the layer adjustments, judged at global
  route.
- A second ECO pass on the routed database for the last endpoints.

First round
===========

This round starts from the second full sign-off runs (``runs/signoff.rst``:
23 checks pass on the base, 22 on the final revision) and rebuilds both
revisions from synthesis with one fix for each class of violation. Both
revisions ran side by side at 7 threads each. Figures are the slow corner
for setup and the fast corner for hold. "Placement" and "clock tree" are
on placement estimates, "routed" on parasitics extracted with the kit's
OpenRCX rules after detailed routing. No sign-off run was made on the
databases of this round, so the DRC, IR-drop, electrical and antenna
classes are not measured by sign-off yet.

Commits of the round: ac2709a (RTL), 73c129a (synthesis), 2ec9849
(floorplan and grid), 2ab9a5a (placement and repair), ee8e19a (clock
tree), 125e3f2 (detailed route and ECO stages).

Clock tree
----------

The old tree was built per gate and balanced afterwards by the tree
builder. It put both clock gates on the memory tree, hung eleven
``sg13g2_buf_16`` in a row ahead of the free registers, and clocked the
free read registers 1.12 ns after the registers behind the front-end gate.

The new tree is designed in ``flow/cts.tcl``. A trunk of three
``sg13g2_buf_16`` climbs from the south pin through the gap between banks
0 and 1 to the centre of the main region. The two clock gates, the root of
the free registers and the root of the 16 memory clock pins stand there
side by side, so every branch leaves the same point and the trunk is
common to all. The tree builder then builds each branch (without dummy
loads), and balance buffers at the head of the early branches bring all
of them to one mean arrival at the slow corner, with the memories 0.30 ns
early for their read paths.

.. code-block:: text

   branch means before balance: free 2.448 memories 1.547 front_end 2.301 traceback 1.553
   balance buffers: 12
   branch means after balance:  free 2.401 memories 2.211 front_end 2.411 traceback 2.427

``make clock-report CLOCK_STAGE=cts`` on the base (placement estimate):

=================  ==========  ==========  ==========  ==========
clk registers      old skew    new skew    old max     new max
=================  ==========  ==========  ==========  ==========
slow               0.450       0.390       3.488       2.610
typical            --          0.339       --          1.825
fast               0.275       0.325       1.765       1.391
=================  ==========  ==========  ==========  ==========

On the routed old base the skew was 0.843 ns at slow. The new tree has not
yet been measured on a routed database, and the first budgets (0.30 ns of
skew, 2.5 ns of insertion) are still missed by 0.09 and 0.11 ns at the
clock-tree stage, so the plan keeps 0.50 and 4.25 ns for now.

Setup at slow
-------------

======================  ==========  ==========  ==========  ===========
Revision                Placement   Tree        Global      Routed
======================  ==========  ==========  ==========  ===========
Base, second run        -0.125      -0.358      --          -0.705 (so)
Base, this round        -0.148      -0.075      -1.502      -0.740
Final, this round       -0.252      -0.006      -0.734      -0.743
======================  ==========  ==========  ==========  ===========

"(so)" is sign-off's figure. The base row is its second build; the
first build of the round routed at -0.658 ns (-0.018 ns of hold). The tree took 0.28 ns off the base at the
clock-tree stage. Global routing then lost 1.4 ns on the first CORDIC
stage of the base. The worst path starts at a sample read register that
now stands at the memory pins and drives a long wire unbuffered. In the
first build of the round (the base was built again after a change in the
clock script that only finds the gates by pattern, with the same figures
up to the tree) it drove 0.239 pF at a slew of 1.5 ns:

.. code-block:: text

     2    0.239    1.505    1.266    3.923 ^ sample_read_data[34]_reg/Q (sg13g2_sdfrbpq_1)
     1    0.038    0.456    0.912    4.836 v _57568_/Y (sg13g2_nand2_2)

The setup repair of the global-route stage removed 77 and 83 buffers in
the two builds (``UnbufferMove``), among them the repeaters of such nets,
and sizing alone could not make up for it. The ECO stage therefore
repairs slews before timing. Routed, the worst base paths are the branch
metrics (-0.74 ns, 33 endpoints), the ACS metrics (-0.59 ns, 6) and the
first CORDIC stage (-0.50 ns).

The ECO stage (``flow/eco.tcl``) then repaired 160 slew and 4 fanout
violations with 61 buffers in the base, sized 28 cells for setup, repaired
hold, routed everything again and added 71 diodes:

==========  ===========  ===========  =========  ==========  ===========
Revision    Setup        Setup        TNS        Hold        Antenna
            before ECO   after ECO    after      after       nets left
==========  ===========  ===========  =========  ==========  ===========
Base        -0.740       -0.467       -24.7      +0.035      14
Final       -0.743       -0.569       -15.0      -0.060      15
==========  ===========  ===========  =========  ==========  ===========

After the ECO setup is -0.467 ns in the base (the branch metrics, 67
endpoints, then the first CORDIC stage at -0.44 ns) and -0.569 ns in the
final revision (the correction's carry-save rows, 22 endpoints, behind
the sample read registers). These are the flow's figures on the kit's
nominal extraction. Sign-off reads the same rules with capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, so its
figures will be somewhat worse at slow. Both ECO runs ended in an error
on the antenna nets that were left, as the stage requires: the 30%
margin on the new global route did not carry over to the detailed routes.

Watched paths after detailed routing (extracted, slow):

=======================  ==========  ==========  ==========  ==========
Path                     Base        Final       Base ECO    Final ECO
=======================  ==========  ==========  ==========  ==========
Memory read              +0.879      +0.912      +0.889      +0.843
ACS recursion            -0.585      +0.070      +0.294      -0.046
Carrier loop             +0.768      +0.529      +0.735      +0.443
=======================  ==========  ==========  ==========  ==========

The memory reads now pass with about 0.85 ns to spare, since their
registers stand at the pins and the memory clocks come 0.3 ns early. The
ACS recursion of the base missed by 0.585 ns before the ECO, whose slew
repair brought it to +0.294 ns; in the final revision it ends at
-0.046 ns.

Electrical
----------

Placement now frees ``scan_en`` for ``repair_design``, so it is buffered
as a tree. Each memory's read registers are moved to the row in front of
their pins after global placement (416 registers), so the read pins drive
short wires. Neither is measured by sign-off yet.

Hold at fast
------------

Routed: -0.021 ns on the base and -0.109 ns on the final revision, before
the ECO, which repairs hold on the extracted parasitics.

Antennas
--------

After detailed routing 4 nets of the base and 15 of the final revision
break the ratio. The ECO stage repairs them on a new global route with a
30% margin, and fails on any net left.

DRC
---

Rows now keep 2 um from every memory edge, pin edges too. The old markers
came from a row rail 0.07 um from a record buffer's edge shapes (M1.b) and
a row well 0.83 um from a memory's well (NW.b1). Not checked by sign-off
in this round.

Static IR drop
--------------

The east strip was fed by the last VSS strap, which stood 73 um from the
east ends of the rows, and those Metal1 rails took their current from it
alone. The TopMetal1 straps now come in pairs (VSS, then VDD 4 um to its
east), the first pair 2 um inside the west edge of the core and the last
ending 1.5 um inside the east edge, so every row end is within 9 um of a
strap of each net. Not measured in this round.

RTL register matching
---------------------

Synthesis dropped the constant flops of the CORDIC angle (stage 0 z[2:0],
stage 1 z[0]) and the constant bit 20 of the correction's carry-save rows,
so sign-off found them only in the RTL and the registers behind them
unmatched. The RTL now registers only the varying bits (ac2709a). Old and
new blocks were proved equal with Yosys SAT, the bench passes 15 of 15
runs on both revisions, and the four-state and carrier-loop tests are
unchanged. Sign-off's rtl check was not run on the new netlist yet.

Dead cells
----------

The 265 buffers and inverters without an output net were the tree
builder's dummy loads, now left out. The 503 gates without a load were
the unused group carries that the adders keep through mapping, now
removed after ABC (52,784 cells in the base, from 53,990). Every stage
from placement on now fails on a cell that drives nothing, and every stage
of this round reported 0.

The flow's own figures
----------------------

The detailed-route stage now extracts with the kit's OpenRCX rules after
writing the database, and the ECO stage reads that SPEF. Whether these
figures agree with sign-off's within the record tolerance is open until
sign-off runs on this round.

Congestion
----------

The hot spot of the old base was the branch-metric logic (125 of the 148
registers there are ``branch_metric``). Placement is now routability
driven. Global route of this round: 33.8% of the capacity used in the
base and 34.7% in the final revision, no overflow. The map of the base
after the ECO (``route_congestion.png``) still shows the spot over the
branch metrics near full, so routability-driven placement did not relieve
it; a density screen or padding over that logic is still to be tried.

Sign-off run of the round
-------------------------

``signoff run --record`` on the ECO databases of both revisions (figures
in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL fulmar_mfa (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, drc, parasitics, slack, clocks; open: antenna, electrical
   SIGNOFF FAIL fulmar_mfa_iqc (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
     crossings, power, ir, drc, lvs, parasitics, slack, electrical; open: antenna, clocks

"drc" fails in both only because its pending rows now match nothing: the
layout is DRC clean, so the row keep-out fixed the M1.b and NW.b1
markers. Hold at fast and the port skew of the base pass, and so does the
final revision's memory read capacitance.

=========================  ======================  ======================
Item                       Base                    Final
=========================  ======================  ======================
Setup, slow                -0.774 ns, 161 ends     -0.670 ns, 94 ends
Hold, fast                 met                     -0.017 ns, 3 ends
Clock pin slew, typical    300.9 ps, 4 pins        152.7 ps, 1 pin
Slew over limit            43 pins                 24 pins
Antenna nets               14                      15
DRC                        clean                   clean
LVS                        clean                   1 short
=========================  ======================  ======================

The flow's extraction read -0.467 and -0.569 ns. Sign-off scales the same
rules' capacitance by 1.12 at slow, which accounts for most of the gap, so
the flow's own figures are not yet within the record tolerance.

Not measured: the insertion of a balance buffer with ``-buffer_name
clk_balance`` and ``-net_name clk_balance`` gave a cell and a net the same
name (``clk_balance39766``), which the netlist cannot hold. Every check
that reads the routed netlist (rtl, equiv, structure, crossings, gatesim,
power, IR drop) stopped on it, and the three stacked balance nets had no
parasitics. The clock script gives cells and nets different prefixes and
spaces the balance buffers since 98561da; the databases of this round
predate that. The final revision's LVS short (``_028380_`` against
``net37685`` near (474.5, 1226.6)) came after the ECO's full reroute,
though the router's own check passed, and is not diagnosed.

Next round
----------

- Rebuild from the clock tree with the naming fix, and run the netlist
  checks, power and IR drop.
- Keep the repeaters of long nets through the global-route repair
  (``-skip_buffer_removal`` there too) instead of restoring them in the
  ECO.
- Scale the flow's extracted capacitance as sign-off does, and repair
  with that margin.
- Find why the ECO's 30% antenna margin left 14 and 15 nets, and the
  memory input slews after the reroute.
- Setup: the branch metrics and the paths behind the sample read
  registers at the memory pins need the most. Useful skew toward those
  read registers, or moving the selection between the pairs, are the
  candidates.
