=========
Floorplan
=========

The outline comes from an area estimate, the cell area expected after
placement and the clock tree, at 52% of the core less the memories
(1,312,304 um2). The plan's first estimate of 850,000 um2 gave a core of
2,114.88 by 1,409.94 um. Placed, the base came to 917,049 um2 and the
final revision to 989,666 um2, and the final revision overflowed global
route by 950 in that outline. The estimate is now 920,000 um2: the core
needs 3.082 mm2, 2,150.40 by 1,436.40 um at 1.5:1 (a whole number of
sites and 380 rows), and the die adds 10.08 um at the sides and 11.34 um
at the top and bottom, which keeps the core on the site and row grid:
2,170.56 by 1,459.08 um, 1.49:1. Both revisions used this outline and
routed globally without overflow.

At RTL freeze the outline was sized again from the cell area measured
after the clock tree and its repair (996,051 um2, ``runs/cts.rst``), taken
as 1,000,000 um2: a core of 2,203.20 by 1,470.42 um (389 rows) and a die
of 2,223.36 by 1,493.10 um, 1.49:1.

Memories
========

The twelve memories stand as the plan draws them. Every macro has its
pins on its own south edge, so R0 turns them south and MX north.

The positions below are those of the outline fixed at RTL freeze (core
2,203.20 x 1,470.42 um, commit 2283f19).

===============  =============================  ====  ================================
Memories         Lower-left corner (um)         Turn  Faces
===============  =============================  ====  ================================
u_sample_0       10.08, 11.34                   MX    S1 across channel A (80 um)
u_survivor_0, 1  565.50 and 1,270.99, 11.34     MX    the main region
u_symbol_0       1,976.48, 11.34                MX    a pin channel behind record 0
u_sample_3       10.08, 1,290.42                R0    S2 across channel B (80 um)
u_survivor_2, 3  565.50 and 1,270.99, 1,261.99  R0    the main region
u_symbol_1       1,976.48, 1,290.42             R0    a pin channel behind record 1
u_sample_1       10.08, 282.68                  R0    S0 across channel A
u_sample_2       10.08, 1,019.08                MX    S3 across channel B
u_record_0       1,368.80, 311.11               MX    record 1 across a channel
u_record_1       1,368.80, 990.65               R0    record 0
===============  =============================  ====  ================================

The rows are flush with the core edges. The gaps between banks and
symbol buffers are 20 um, the two halos, and the gap beside the sample
stores takes the remaining 138.82 um, because channels A and B open into
it. Rows are cut 20 um to each side of every memory, and the 20 um band
beyond each memory's far edge is blocked, so every edge without pins has
its halo. Rows left narrower than 50 um go, since only one strap net
might cross them.

Record pair
===========

The macros block Metal2 to Metal4, so no wire crosses them north to
south. The record pair first stood halfway up, flush east, with a 60 um
channel, and global route overflowed in 5,082 gcells' worth, nearly all
of it over the pair: the placer had put connected logic on both sides of
each macro and in the channel. The pair now stands 80 um off the memory
rows (a pin channel for bank 1, bank 3 and both symbol buffers behind it)
and 60 um in from the east edge (a corridor past it), with a channel of
454 um between (428 um in the earlier outline). Rows in the 80 um bands
are blocked except the 20 um in front of the row memories' pins.

==================================================  ========  =====================
Floorplan                                           Netlist   Global route overflow
==================================================  ========  =====================
Pair halfway up, 60 um channel                      21:35     5,082
80 um off the rows, 428 um channel                  21:35     2,951
and the bands blocked but for 20 um of rows         23:13     9
and adjustments 0.55 and 0.45 (from 0.65 and 0.5)   23:13     0
==================================================  ========  =====================

Routability-driven placement on top of the second row made it worse
(3,291), so the blockages are what fixed it. The final revision, denser
by 4 points, still crossed record 0 with 1,186 of overflow on the last
row's floorplan. The 60 um east corridor removed that, and what remained
was at the sample stores.

For the sample stores, moving S1 and S2 30 um in from the west edge
closed the opening east of S1 and raised the final revision's overflow
from 1,186 to 1,348, so they stay flush. Giving the spare width of the
rows to the gap beside the sample stores brought it to 989, and channels
A and B of 80 um in place of 60 um to 950. The larger outline of the
920,000 um2 estimate then routed both revisions with none.

Pins and tracks
===============

Pin groups sit where their logic is: ``smp_*`` on the west edge between
S1 and S2, ``rec_*`` and ``sym_*`` on the east edge in the mouth of the
record channel, ``ring_*`` on the north edge in the gap between banks 2
and 3, and ``clk``, ``rst_n`` and ``scan_*`` on the south edge in the gap
between banks 0 and 1. Pins use Metal2 and Metal4 on the north and south
edges and Metal3 and Metal5 on the east and west. Tracks on Metal1 to
Metal5 are laid at 0.48 um in x and 0.42 um in y on the cells' own grid.

Utilization and density
=======================

``scripts/density.tcl`` gives utilization as cell area over the core less
the memories, and the density of the main region between the two rows,
east of the west column. The main region here counts the record channel
and leaves out the blocked bands, 1.28 mm2 of rows. For the base
netlist of 23:13, before tie cells and buffers:

.. code-block:: text

   core              3088835 um2
   memories          1312304 um2
   free              1776531 um2 (core less memories)
   cells              681703 um2
   utilization          38.4 %
   main region       1279640 um2 of rows, x 426.7 to 2160.5, y 231.1 to 1228.0 um
   main density         53.3 % if all 53834 unplaced cells go there

On ``place.odb`` the floorplan-target script passes all twelve items for
both revisions. On the floorplan alone it fails utilization only (38.4%
against its floor of 44%), since the tie cells and buffers come with
placement. The floorplan takes about 5 s.
