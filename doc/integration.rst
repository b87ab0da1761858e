===============================
Fulmar-MFA integration notes
===============================

Fulmar-MFA is delivered as a hard block in two revisions with one
outline, one pin placement and one power grid. ``fulmar_mfa`` is the base
revision and ``fulmar_mfa_iqc`` the final RTL drop with I/Q and DC-offset
correction, and either can be dropped into the same place in the chip.
What the block does at its ports is in the interface specification. This
note covers what the chip has to provide to place, power, clock, time and
test it.

Outline and pins
================

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         2,223.36 x 1,493.10 um (3,319,699 um2)
Core                        2,203.20 x 1,470.42 um at (10.08, 11.34)
Signal pins                 at the die edge, Metal2 to Metal5 allowed
Supply pins                 ``VDD`` and ``VSS``, vertical TopMetal1 straps
Routing inside the block    Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
Left to the chip            TopMetal2 over the whole block
==========================  ==================================================

Each pin group sits in the gap between two memories nearest its logic.
Coordinates are from the block's lower-left corner. Every pin is a
0.2 by 0.72 um shape reaching 0.72 um into the outline, and pins stand two
tracks apart (0.84 um on the east and west edges, 0.96 um on the north and
south edges).

=====  ==============================  ====  ======================  ==============
Edge   Ports                           Pins  Span (um)               Layers
=====  ==============================  ====  ======================  ==============
west   ``smp_*``                       52    y 725.45 to 768.49      Metal3
east   ``rec_*``, ``sym_*``            84    y 711.17 to 781.09      Metal3
north  ``ring_*``                      20    x 1,251.74 to 1,270.18  Metal2
south  ``clk``, ``rst_n``, ``scan_*``  22    x 1,251.74 to 1,270.18  Metal2, Metal4
=====  ==============================  ====  ======================  ==============

The pin placer may use Metal3 and Metal5 on the east and west edges and
Metal2 and Metal4 on the north and south edges, and the floorplan of both
revisions puts the pins on the layers above.

The abstract closes every layer that the block uses, Metal1 to TopMetal1,
over the whole outline, except around each pin. There the obstruction on
the pin's layer is cut back by the layer's minimum spacing, and an edge
pin is opened out to the outline, so the chip's router reaches every pin
from outside. ``make check-abstract`` routes a top around the block to
pins of every edge. The chip places nothing inside the outline and
may pass over the block only on TopMetal2, where its own supply straps
also run (see below). Inside the outline the block keeps everything but
its pins at least 10 um from the edge. In front of each pin group the
chip must keep Metal2 to Metal5 free of anything but the wires to those
pins, across the span in the table, so that every pin is reached straight
on its own layer.

Supply
======

The grid has Metal1 rails under the rows, horizontal Metal5 straps
(2.0 um, a pair every 37.8 um) across the core and the memories, and
vertical TopMetal1 straps, which are the block's supply pins. The
TopMetal1 straps come in pairs.

================================  ================================================
Item                              Value
================================  ================================================
Straps                            30 ``VSS`` and 30 ``VDD``, 2.2 um wide
Pair                              ``VSS`` strap, then ``VDD`` after a 4.0 um gap
Pair pitch                        75.6 um
First pair                        ``VSS`` x 10.98 to 13.18, ``VDD`` x 17.18 to 19.38
Last pair                         ``VSS`` x 2,203.38 to 2,205.58, ``VDD`` x 2,209.58 to 2,211.78
Length                            y 11.12 to 1,481.98 (1,470.86 um)
================================  ================================================

The first strap is centred 2 um inside the core's west edge, and the last
one ends 1.5 um inside the east edge, so the rails of the end rows reach
a strap of each net within 9 um. Note that ``VSS`` is the western strap
of each pair.

Sign-off's static IR-drop analysis feeds the grid over all of its
TopMetal1 straps, so the block's figure holds only if every strap is held
at the supply along its whole length. The chip must therefore provide
the following on TopMetal2.

- Straps of both nets that run east-west across the full width of the
  block, spread evenly over its height from one end of the TopMetal1
  straps to the other.
- A TopVia2 connection at every crossing of a TopMetal2 strap with a
  TopMetal1 strap of the same net, so each of the 60 straps is fed at many
  points along its length and never from one end only.
- A pitch close enough that the drop along a TopMetal1 strap between two
  feeds is small against the 3% limit.

The limit is 3% on each supply. The chip's drop down to its TopMetal2
straps adds to the block's, so the chip's share has to fit in what the
block's own drop leaves of the 3%.

Clocks
======

Each clock has its own tree inside the block. The chip sees the block's
insertion delay as latency and should balance its own registers at the
far end of each interface against it.

============  =========  ==========  ==========  =====================================
Clock         Pin        ``func``    ``shift``   Relation
============  =========  ==========  ==========  =====================================
``clk``       south      8.51 ns     40 ns       asynchronous to ``ring_clk``
``ring_clk``  north      40 ns       40 ns       asynchronous to ``clk``
============  =========  ==========  ==========  =====================================

Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold in both
modes, with 5% derates on cells and nets. The budgets for the insertion
delay are those of the trees, 2.5 ns at the slow corner and scaled with
the buffer delays at the other two. The timing models of the hand-off
carry the delays with the clocks propagated. Every output has both its
latest and its earliest clock-to-output arc, so that the chip's hold
check sees the early change.

The insertion delays of release 1.2 (closure round 5, build L), from
``make clock-report`` on the routed databases: the late arrival at the
registers' and memories' clock pins, with the constraints' late derate
of 1.05, as the lowest to the highest and the mean, in ns.

================  ==========  ==========================  ==========================
Corner            Budget      ``clk``, base and final     ``ring_clk``, base and final
================  ==========  ==========================  ==========================
slow_1p08V_125C   2.50        1.268 to 2.115, mean 1.781  0.904 to 0.954, mean 0.924
                              1.427 to 2.343, mean 1.923  0.647 to 0.874, mean 0.795
typ_1p20V_25C     1.75        0.799 to 1.343, mean 1.141  0.572 to 0.616, mean 0.588
                              0.895 to 1.485, mean 1.230  0.414 to 0.570, mean 0.510
fast_1p32V_m40C   1.25        0.545 to 0.907, mean 0.782  0.385 to 0.425, mean 0.398
                              0.608 to 1.043, mean 0.842  0.279 to 0.395, mean 0.347
================  ==========  ==========================  ==========================

The first line of each corner is the base, the second the final
revision. For ``clk`` the early ends are the memories' clock pins, which
the tree clocks ahead of the registers. The late ends are the registers
of the useful-skew groups, which the tree clocks after the balanced
registers by design (plan section on clock trees), except in the final
revision at fast, where they are the sample stores' read registers
(``signoff/pending``, ``clock_tree_skew``). The port budgets count from
the register nearest the mean arrival (section below).

Port budgets
============

Port budgets count from the mean arrival of the clock at the block's
registers. An input budget is the time the chip may take, after that
arrival, to bring a signal to the pin, and an output budget is the time
its path from the pin to its own register may take. Every minimum is
0 ns, so hold is checked as if the chip's wires had no delay. Inputs are
driven by ``sg13g2_buf_4``, and every output is loaded with 10 fF.

========================================================  ============  ========  =========  =========
Ports                                                     Clock         ``func``  ``shift``  Direction
========================================================  ============  ========  =========  =========
``smp_valid``, ``smp_data``, ``smp_first``, ``smp_last``  ``clk``       4.3 ns    10.0 ns    in
``smp_ready``                                             ``clk``       4.3 ns    10.0 ns    out
``rec_ready``                                             ``clk``       3.4 ns    10.0 ns    in
``rec_valid``, ``rec_data``                               ``clk``       3.4 ns    10.0 ns    out
``sym_ready``                                             ``clk``       3.8 ns    10.0 ns    in
``sym_valid``, ``sym_data``                               ``clk``       3.8 ns    10.0 ns    out
``scan_in[7:0]``, ``scan_out[7:0]``                       ``clk``       4.3 ns    10.0 ns    in, out
``ring_in_data``, ``ring_in_start``                       ``ring_clk``  14.0 ns   14.0 ns    in
``ring_out_data``, ``ring_out_start``                     ``ring_clk``  14.0 ns   14.0 ns    out
``scan_in[8]``, ``scan_out[8]``                           ``ring_clk``  4.3 ns    10.0 ns    in, out
========================================================  ============  ========  =========  =========

``scan_mode`` and ``scan_en`` are held low in ``func`` and high in
``shift`` and carry no budget. The paths from ``rst_n`` and
``ring_rst_n`` to the flops they clear are bounded at 8.0 ns inside the
block and are not timed against either clock.

Timing exceptions
=================

``func`` carries eight path exceptions and ``shift`` six. Six of them, in
both modes, cover the resets and the crossings into and out of the control
ring. The other two, in ``func`` only, give the pass configuration
(``u_detector.modulation``) two cycles to the 448 branch-metric registers.
That configuration loads when a pass starts, and no pair is then in the
detector's input, branch-metric or ACS stage, so the metrics captured in
the first cycle after the load are never used. An assertion in
``mfa_detector`` checks this in every bench run. It fired when a pass was
started with the last pair still in flight (a changed copy of the RTL).
No other exception covers a path that is launched and captured by
``clk``. The case analysis on ``scan_mode`` and ``scan_en`` selects the
mode and is not counted here.

================================================  ======  =========================================  ====  =====  =====  =====
\                                                 \       \                                          Base         Final
------------------------------------------------  ------  -----------------------------------------  -----------  ------------
Exception                                         Lines   Reason                                     func  shift  func   shift
================================================  ======  =========================================  ====  =====  =====  =====
``set_multicycle_path -setup 2`` configuration    70      no pair in flight when a pass starts       448   \-     448    \-
``set_multicycle_path -hold 1`` configuration     71      hold stays on the launch edge              448   \-     448    \-
``set_max_delay 8.0`` from the reset ports        92, 61  asserted with no relation to either clock  8     750    8      909
``set_false_path -hold`` from the reset ports     93, 62  release is resampled by two flops          8     750    8      909
``set_max_delay 8.0`` ``clk`` to ``ring_clk``     101,69  crossing into the control ring             167   167    219    219
``set_max_delay 8.0`` ``ring_clk`` to ``clk``     102,70  crossing out of the control ring           59    59     59     59
``set_false_path -hold`` ``clk`` to ``ring_clk``  103,71  no hold relation between the clocks        167   167    219    219
``set_false_path -hold`` ``ring_clk`` to ``clk``  104,72  no hold relation between the clocks        59    59     59     59
Distinct endpoints                                                                                   682   976    734    1,187
================================================  ======  =========================================  ====  =====  =====  =====

``make exception-endpoints`` counts them for ``DESIGN`` on the database
in ``EXCEPTION_DB``, by default the placed one. An endpoint is counted
when a setup or hold path named by the exception ends on it. The counts
above were taken on the placed databases of closure round 3, build G,
with the constraints that carry the two-cycle paths. The command fails if
an exception names an object that does not exist, or covers a path from
a ``clk`` register to a ``clk`` endpoint, unless the comment above the
exception names the RTL module whose assertion covers it and that module
holds an assertion.

In ``func`` the reset paths end on the clear pins of the two reset
synchronizers and on the raw-reset inputs of the reset bypass muxes,
where ``scan_mode`` stops them. In ``shift`` they reach the clear pin of
every flop that has a reset, and the clear pins of the other flops are
tied high. The reset ports have no input delay, so OpenSTA finds no hold
path from them, and the hold false path is counted on the paths that the
bound times.

Each crossing ends on the first stage of two handshake synchronizers and
on a held word. Into the ring this is the result set (165 bits in the
base, 217 in the final revision), and out of it the 57 bits of the
configuration snapshot. The bound keeps a held word's skew below one
``clk`` period, ahead of the synchronized request or acknowledge that
enables the copy. The snapshot registers also end ``clk``-to-``clk``
paths of their own, which stay timed.

Sign-off counts the path exceptions and the two case analysis commands
of each mode, 18 in all, and adds up the endpoints of every exception in
both modes. On the routed databases of closure round 3, builds I and J,
it counted 3,316 in the base and 3,842 in the final revision. Summed that way,
the counts above on the placed databases of build G give 3,316 and
3,842 as well.

Resets
======

``rst_n`` clears the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain, each active low. Either may be asserted at any time and in any
order, and each is released through a two-flop synchronizer in its own
domain.

==============  ============  =====================================================
Reset           Domain        Minimum low time
==============  ============  =====================================================
``rst_n``       ``clk``       160 ns (four ``ring_clk`` periods, 19 ``clk`` cycles)
``ring_rst_n``  ``ring_clk``  160 ns (four ``ring_clk`` periods)
==============  ============  =====================================================

The minimum lets every synchronizer of the other domain see a handshake
signal fall. After release the block holds ``smp_ready``, ``rec_valid``
and ``sym_valid`` low for three ``clk`` cycles, and ``ring_out_start`` and
``ring_out_data`` low for three ``ring_clk`` cycles. What each reset
clears is in the interface specification (`Resets`).

Control ring
============

The block is one node of the chip's control ring. It takes frames of six
bytes on ``ring_in_data`` with ``ring_in_start`` marking the hop count,
and passes every byte to ``ring_out_data`` exactly two ``ring_clk``
cycles later. Reading address 0x00 returns the block's ID, 0x464D4641.
Frames, addresses and registers are in the interface specification
(`Control ring` and `Registers`).

Test
====

Every flip-flop is on a scan chain. ``scan_mode`` is high throughout test
and selects the raw reset ports in place of the synchronized resets, so
``rst_n`` and ``ring_rst_n`` must stay high while the chains shift.
``scan_en`` is high during shift and opens every clock gate. In ``shift``
the tester drives both clocks at 40 ns, asynchronously, with the budgets
above.

There are nine chains. The eight in ``clk`` are cut from that domain's
flops by position, and the one in ``ring_clk`` holds all of its flops.
Chains never mix the domains, so no lockup latches are needed, and no
chain ends on the first stage of a synchronizer.

=====  ===================================  ============  ========  ========
Chain  Ports                                Clock         Base      Final
=====  ===================================  ============  ========  ========
0      ``scan_in[0]``, ``scan_out[0]``      ``clk``       532       577
1      ``scan_in[1]``, ``scan_out[1]``      ``clk``       533       577
2      ``scan_in[2]``, ``scan_out[2]``      ``clk``       532       576
3      ``scan_in[3]``, ``scan_out[3]``      ``clk``       533       577
4      ``scan_in[4]``, ``scan_out[4]``      ``clk``       532       577
5      ``scan_in[5]``, ``scan_out[5]``      ``clk``       532       577
6      ``scan_in[6]``, ``scan_out[6]``      ``clk``       533       576
7      ``scan_in[7]``, ``scan_out[7]``      ``clk``       532       577
8      ``scan_in[8]``, ``scan_out[8]``      ``ring_clk``  562       666
Total                                                     4,821     5,280
=====  ===================================  ============  ========  ========

The lengths follow from the flop count of each domain in the netlist of
commit 6d82c9e (4,259 and 4,614 in ``clk``), split into eight strips by
position. The placement logs of build X give the lengths above.

The memories have no test access from the chip. Each sits behind a
wrapper that ties its test and setting pins as below, and none of them
reaches a block port. The read registers at the macro pins are on the
chains, and the arrays themselves are reached only through the block's
function.

==============================================  ==========  ================================================
Memory pins                                     Tied        Effect
==============================================  ==========  ================================================
``A_BIST_*``, ``B_BIST_*``                      low         BIST port never selected
``A_DLY``, ``B_DLY``                            high
``A_BM``, ``B_BM``                              all high    every write takes the whole word
``A_REN`` of the survivor banks                 low         port A only writes
``B_WEN``, ``B_DIN`` of the survivor banks      low         port B only reads
==============================================  ==========  ================================================

Views
=====

``make route gds handoff DESIGN=fulmar_mfa`` (or ``fulmar_mfa_iqc``)
builds the routed database and writes the views under
``build/DESIGN/handoff/``, with ``SHA256SUMS``, a checksum list over all
of them.

========================================  ==============================================
File                                      Contents
========================================  ==============================================
``handoff/DESIGN.gds``                     layout with the cells and memories merged
``handoff/DESIGN.v``                      netlist without supply pins
``handoff/DESIGN.pg.v``                   netlist with supply pins
``handoff/DESIGN.lef``                    abstract
``handoff/DESIGN_CORNER.lib``             timing model for each corner
``handoff/DESIGN_CORNER.spef``            parasitics for each corner
``handoff/DESIGN_func.sdc``, ``_shift``   constraints of each mode
========================================  ==============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each timing model is written in a session of its
own, so the fast model carries the fast corner's clock-to-output delays.
The memories' timing comes from the kit's Liberty, whose fast view is
characterized at -55 C. The kit's extraction rules have one nominal
corner, so the three SPEF files hold the same extraction, with the
capacitance unit scaled by 1.12 at the slow corner and 0.88 at the fast
one, as the block was signed off.

The abstract, the timing models and the constraints are also committed
under ``views/DESIGN/`` (``make views`` copies them from the hand-off
folder). Each begins with a comment saying that ``make handoff`` wrote
it and from which database, and the sign-off configuration of each
revision names them under ``[[rebuilt]]``, so every sign-off run compares
them with the ones it has just built. The GDS, the netlists and the SPEF
are not committed. They are rebuilt by the command above. The release
run of release 1.2 (commit 650301d) gave these checksums, the views of
both revisions in one list (those of releases 1.0 and 1.1 are in the
release record):

.. code-block:: text

   8f5437d8e9c9f144bbab3ac4429688b7eae4fcc2e51fdf17af25ea0e6967a591  fulmar_mfa.gds
   3aa2a3c8d6818799fa5149cb017c24bff12448f34b854add67192cc631907faf  fulmar_mfa.v
   6aa35d5c32f494948f79fb35d42fb0b9e53922cf577f6d1a74391ec8075d3b76  fulmar_mfa.pg.v
   d71603e3e21ed86ecb6a63384bfc00367970ef42d6c0d38c9e5a63db9980f10a  fulmar_mfa.lef
   05dd2924283b72a07aa4050b37669077c6075aebcd6e82c26a0a58b1a2a51a56  fulmar_mfa_slow_1p08V_125C.spef
   7242d7a15cb29618d803a55c857a5900ac2772ac522ad9eaf3e215842957b4f3  fulmar_mfa_typ_1p20V_25C.spef
   b26de72bc6572570464fbe3f73eb854157f9abd4597c5f9f78314c7344e1520e  fulmar_mfa_fast_1p32V_m40C.spef
   c6cac7a66057c2d0ef568153a6b55acee7c021d85dcdde7598b0a8ad1dc1c327  fulmar_mfa_slow_1p08V_125C.lib
   b459118718ce3e1096006e25aae5c234b2cbc0c0a91037598876d415d6bc3494  fulmar_mfa_typ_1p20V_25C.lib
   79fa8923016d47400c25f1b74e7535707ea8d8f85e56ba99cf7719f7cc939230  fulmar_mfa_fast_1p32V_m40C.lib
   64552b0bf3a0cbe01c23ac3bd8d64045b3adb8d323fe55e38f8f7a712f3a4a83  fulmar_mfa_func.sdc
   c3cca49fc7e12d93a36d7b03fb7cb280d38e9c8b9c1fcdd15852055b46bd50bf  fulmar_mfa_shift.sdc
   59ae86bd2004b13bd3c545d7583af039343fda2cfb8503adc8bc845ad7d9813b  fulmar_mfa_iqc.gds
   99bd2d887b9acae1cfd2e6c6670eccc8f026f10942dc4167092d23a33764dd05  fulmar_mfa_iqc.v
   6cc6c94adabdaaa49ef1a66e0ff9e9aab14875b0d88e30deabec488476a1364c  fulmar_mfa_iqc.pg.v
   bc41140c14b4f90cb1802b22b8b4eb1ccdccd2a4b8603f03dd62053ab764c10d  fulmar_mfa_iqc.lef
   f4255d5ede0d846f90617db325f2f2fc5c7a530b1e2395efd4c737d629b80520  fulmar_mfa_iqc_slow_1p08V_125C.spef
   151b5ec94f9a55c7424e1de2cb8b7a8ffdab7c192bdee5124e42abf014a55549  fulmar_mfa_iqc_typ_1p20V_25C.spef
   0939974ed1735626c91e3573b5b81ed544e83328924ce4a61ae9d314c35f37dc  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   6822379ba2cff18466fdfeef38f3ab0cc7d7c8fe49229dad36071747882064a3  fulmar_mfa_iqc_slow_1p08V_125C.lib
   7fd7a520ed7ddf523be7c70d56cbd8e13ff2e8a7b1a34650eeb7c58791ff23ee  fulmar_mfa_iqc_typ_1p20V_25C.lib
   eaca96ed437a996b3cc41baabb252680f18c45467ead563f14aa0e3aa7df672c  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   6f0d1f853b2c8dee48e08fb934563886b92c7828150f09485319648906325c9d  fulmar_mfa_iqc_func.sdc
   fe79a8e9961c126fa7cac7465d9ec412ade3d1d53db96291df8bdf5498807143  fulmar_mfa_iqc_shift.sdc

Release 1.3's ECO 1 blocks were made on the routed databases of commit
a69bf8a by the rules that ``eco/`` keeps (``eco-layout`` and
``eco-views`` in ``eco/eco1.mk``, outside the build). Each kept its
name and its ports, pins, outline, clock tree and placement, so the chip
took the ECO 1 block in place of the release 1.2 block with the same
abstract outline and pins. Their abstracts, timing models and
constraints are committed under ``views/eco1/DESIGN/``. The RTL holds
ECO 1's change since. Software tells the two
apart by the ``ECO`` register at 0x05, which reads 1 in an ECO 1 block
and 0 in a release 1.2 block (interface specification, `Registers`).
The release run of release 1.3 (commit a69bf8a) gave these checksums
for the ECO 1 views of both revisions; its frozen views are those above
on the final revision and build M's on the base:

.. code-block:: text

   7430059701130d5a0b9c7f8c6bdc798fb740ce282dfd9dab3dd795aa21733f4b  fulmar_mfa.gds
   74643a48c3656fa6f318ba1096a7129bd4afc15f2e24333d55073feb999fa37c  fulmar_mfa.v
   1a0076a09db1789548289401a85f16a38a97aeab139c88a938077774e3546c10  fulmar_mfa.pg.v
   fa7e6d0258b6d9ad3f676942d1246f8ab2513a75c8414b5d1289c9aa54951965  fulmar_mfa.lef
   71483fbc95d9601964ba93156c4ccfdea0cc62d469e3ef967977cc54708c70b4  fulmar_mfa_slow_1p08V_125C.spef
   39ddc6435e0af9a6cd691ad90eac1834bd485264898e680b0de70075c4057065  fulmar_mfa_typ_1p20V_25C.spef
   8cf6b04876e8fbf2b8e839b9f4f4680c2ab47f7841dde0273d47b0515d51cc8c  fulmar_mfa_fast_1p32V_m40C.spef
   250595674d471b8864ec3c6c0d71efb55071cd5a41565451a161c07d1ea2c43c  fulmar_mfa_slow_1p08V_125C.lib
   684c6193e66a8a16e617eca575c4ba74080b2b5ca7115ed182797bbca3845c86  fulmar_mfa_typ_1p20V_25C.lib
   b1d91b96b13e6d5a5fe7c994745ad5cdde39c60516daba73f2e063755f7f1533  fulmar_mfa_fast_1p32V_m40C.lib
   2f2d5ec5f72b438230a54a0fa804f752b4e52f8dd46c2500a92b36dd3194e653  fulmar_mfa_func.sdc
   f5415258195381ade18f6d3d3e857a52cb45b059563abf576e4a41e57e062ae7  fulmar_mfa_shift.sdc
   9d0ae11a3018e65e86ff8ef39f42c9f0149516c892cc0371cfacf899df7f0514  fulmar_mfa_iqc.gds
   d666be0e09739b992db351575444384aa8d321d6ca468dd2d39b3ae86b6ec034  fulmar_mfa_iqc.v
   d178afbcc8226aef9ac83f0ce1dca2ddd9867786dccaf9e3977c463f5be97366  fulmar_mfa_iqc.pg.v
   86131962d734defa6853fa852be92a4fdd610e123d2ec031f2bf93a4c70c8933  fulmar_mfa_iqc.lef
   b3df6739c34c6c915075ba4fcd5b9e54f2934226682678d736b06c15166ad49c  fulmar_mfa_iqc_slow_1p08V_125C.spef
   f85c8c024d9f946eaa2fe8aae17dea3b9a625a9ee6537ac8e41ad6d3e3f2f9a3  fulmar_mfa_iqc_typ_1p20V_25C.spef
   2fbf3278c95a7ea6759102585471d0bc963cefd0f4da7f18fc75ffc83217ddc1  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   cc456556bdf84aaf0016521ca7c1f15f748156bb6f8af38db0ea2465f0442c5f  fulmar_mfa_iqc_slow_1p08V_125C.lib
   8c26f1b9e531326cd364b6d48ed43479d56cf0c2fa9cc45990bac5cd921637a1  fulmar_mfa_iqc_typ_1p20V_25C.lib
   c515051f638ed518717547022fd83dc60f04761d65e7f861f9bbcafc9db9dd17  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   7b46a091b8cb245f4071ae8238a695b10d657007c073da465ed259a3fbfb878d  fulmar_mfa_iqc_func.sdc
   142670d75a081b90f0751e7e5f7a95f7f868574ea78fa39a3588ed7165098912  fulmar_mfa_iqc_shift.sdc

A rebuild at the flow's 7 threads gives the same routed database and so
the same netlists. Since release 1.1 the GDS and the SPEF are written so
that they depend on the database alone: the GDS stream carries no time
stamps (KLayout's GDS2 writer with ``gds2_write_timestamps`` off), and
each SPEF carries the fixed date ``00:00:00 Thursday January 01, 1970``
in its ``*DATE`` line in place of the time of writing. A rebuild is
therefore compared by checksum alone:

.. code-block:: sh

   cd build/DESIGN/handoff && sha256sum -c SHA256SUMS

run against a copy of the released ``SHA256SUMS``, which lists all the
views. The GDS and SPEF of release 1.0 still carry their writing times
and compare with a rebuild only by layout and without the ``*DATE``
line.
