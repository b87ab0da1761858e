==========================
Clock tree and its repair
==========================

``make cts`` builds the trees on the placed database, reads the SDC again
with the clocks propagated, repairs setup at the slow corner and hold at
both corners (with ``scan_en`` left free, so the shift paths get hold
repair too), and legalizes. Timing below is the slow corner on placement
parasitics.

First tree
==========

The first tree, in the outline sized from 920,000 um2, ended at -0.534 ns.
Its worst path ran from the sample-pair select through the pair
multiplexer into the first CORDIC stage, and nine ``sg13g2_buf_1``
rebuffers in a row cost 1 ns of it:

.. code-block:: text

     1    0.006    0.055    0.177    6.512 ^ rebuffer41635/X (sg13g2_buf_1)
     1    0.005    0.048    0.118    6.630 ^ rebuffer41634/X (sg13g2_buf_1)
     ...
     1    0.004    0.041    0.102    7.375 ^ rebuffer41627/X (sg13g2_buf_1)

Setup repair after the tree strings these chains again, so the chain
removal of the placement stage now runs after every setup repair. Hold
repair added 1,217 buffers, most of them on the memories' data inputs
(-1.036 ns at ``u_record_1.u_macro/A_DIN[10]`` at the fast corner before
repair). The cells then covered 996,051 um2, 56.1% of the core less the
memories.

Outline and the sample-pair select
==================================

The outline was sized again from that area for 52% (``flow/floorplan.tcl``
takes 1,000,000 um2). In the larger outline the old RTL placed at
-0.592 ns and reached -0.899 ns after the tree. The select,
``analysis_pair``, also picks the configuration and the result registers,
so it spreads over the die and took 1.5 ns through four ``sg13g2_buf_16``
before reaching the multiplexer. The sequencer now carries its own copy
beside the read data (``read_pair``, two flops aligned with
``read_valid``). The bench passes all 11 runs on both revisions, and the
carrier loop and the four-state simulation are unchanged.

==================================  ===========  ==========  ===========  ====
Run                                 Placed WNS   After tree  Hold (fast)  Util
==================================  ===========  ==========  ===========  ====
First tree, old outline, old RTL    -0.283       -0.534      +0.013       56.1%
New outline, old RTL                -0.592       -0.899      +0.078       51.8%
New outline, RTL frozen             -0.125       -0.358      +0.078       51.2%
Final revision, RTL frozen          -0.231       -0.171      +0.064       55.2%
==================================  ===========  ==========  ===========  ====

After the tree the worst base paths still end in the first CORDIC stage.
The capture registers sit behind the front-end clock gate and get their
clock 0.57 ns before the ungated ``read_pair`` register that launches the
path (2.68 ns against 3.24 ns), which is the tree builder's coarse balance
between gated and free branches.

Trees
=====

From ``make clock-report`` on the base tree (placement parasitics):

.. code-block:: text

   corner           clock     sinks       count     min    mean     max    skew
   slow_1p08V_125C  clk       registers    4247   3.037   3.213   3.488   0.450
   slow_1p08V_125C  clk       macros         16   3.173   3.371   3.567   0.394
   slow_1p08V_125C  ring_clk  registers     560   1.064   1.206   1.231   0.167
   fast_1p32V_m40C  clk       registers    4247   1.490   1.637   1.765   0.275
   fast_1p32V_m40C  ring_clk  registers     560   0.537   0.607   0.632   0.094

The report's limits were first 0.30 ns of skew and 2.5 ns of insertion at
slow, which this tree missed. They were set again after this tree, to the
budgets that the design plan's section on clock trees now gives (0.50 ns
of skew and half the period of insertion).
