=========
Floorplan
=========

The outline comes from an area estimate. With 850,000 um2 of cells
expected after placement and the clock tree, at 52% of the core less the
memories (1,312,304 um2), the core needs 2.947 mm2, which is 2,102 um wide
at 1.5:1. The memory rows need 2,024 um of macros and three gaps of at
least 30 um, so the width is raised to 2,114.88 um (a whole number of
sites) and the height set to 1,409.94 um (373 rows). The die adds 10.08 um
at the sides and 11.34 um at the top and bottom, which keeps the core on
the site and row grid: 2,135.04 by 1,432.62 um, 1.49:1.

The twelve memories stand as the plan draws them. Every macro has its
pins on its own south edge, so R0 turns them south and MX north.

===========================  =========  =====  ==================================================
Memories                     Position   Turn   Faces
===========================  =========  =====  ==================================================
u_sample_0, u_survivor_0,    south row  MX     the main region, S0 faces S1 across channel A
u_survivor_1, u_symbol_0
u_sample_3, u_survivor_2,    north row  R0     the main region, S3 faces S2 across channel B
u_survivor_3, u_symbol_1
u_sample_1                   west       R0     S0 across channel A (60 um)
u_sample_2                   west       MX     S3 across channel B (60 um)
u_record_0, u_record_1       east       MX/R0  each other across a 428 um channel
===========================  =========  =====  ==================================================

The rows are flush with the core edges, with gaps of 30.15 um between
macros. Rows are cut 20 um to each side of every memory, and the 20 um
band beyond each memory's far edge is blocked, so every edge without pins
has its halo. Pin groups sit where their logic is: ``smp_*`` on the west
edge between S1 and S2 (454 to 979 um), ``rec_*`` and ``sym_*`` on the
east edge in the mouth of the record channel, ``ring_*`` on the north
edge in the gap between banks 2 and 3, and ``clk``, ``rst_n`` and
``scan_*`` on the south edge in the gap between banks 0 and 1. Pins use
Metal2 and Metal4 on the north and south edges and Metal3 and Metal5 on
the east and west. Tracks on Metal1 to Metal5 are laid at 0.48 um in x
and 0.42 um in y on the cells' own grid.

Record pair
===========

The record pair first stood halfway up with a 60 um channel. Global
route then overflowed in 5,082 gcells' worth, nearly all of it over the
pair: the macros block Metal2 to Metal4, so no wire crosses them north to
south, yet the placer put connected logic on both sides of each macro and
in the channel. The pair now stands 80 um off the memory rows (a pin
channel for bank 1, bank 3 and both symbol buffers, which sit behind it)
with a 428 um channel between, and rows in those 80 um bands are blocked
except for the 20 um in front of the row memories' pins. The same base
netlist then routed with 9 gcells of overflow, and with none after the
Metal2 and Metal3 adjustments came down to 0.55 and 0.45.

==================================================  ==================
Record pair                                         Global route overflow
==================================================  ==================
Halfway up, 60 um channel                           5,082
80 um off the rows, 428 um channel                  2,951
and the bands blocked but for 20 um of rows         9
and adjustments 0.55 and 0.45 (from 0.65 and 0.5)   0
==================================================  ==================

The first two rows are one netlist (21:35), the last two another (23:13).
Routability-driven placement on top of the second row made it worse
(3,291), so the blockages are what fixed it.

``scripts/density.tcl`` gives utilization as cell area over the core less
the memories, and the density of the main region between the two rows,
east of the west column. For the base netlist of 23:13, before tie cells
and buffers:

.. code-block:: text

   core              2981854 um2
   memories          1312304 um2
   free              1669550 um2 (core less memories)
   cells              681703 um2
   utilization          40.8 %
   main region       1223165 um2 of rows, x 426.7 to 2125.0, y 231.1 to 1201.5 um
   main density         55.7 % if all 53834 unplaced cells go there

On ``place.odb`` the floorplan-target script passes all twelve items. On
the floorplan alone it fails utilization only (40.8% against its floor of
44%), since the tie cells and buffers come with placement. The floorplan
takes about 5 s.
