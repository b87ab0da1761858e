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

===========================  =========  ====  ===========================================
Memories                     Position   Turn  Faces
===========================  =========  ====  ===========================================
u_sample_0, u_survivor_0,    south row  MX    the main region, S0 faces S1 across channel A
u_survivor_1, u_symbol_0
u_sample_3, u_survivor_2,    north row  R0    the main region, S3 faces S2 across channel B
u_survivor_3, u_symbol_1
u_sample_1                   west       R0    S0 across channel A (60 um)
u_sample_2                   west       MX    S3 across channel B (60 um)
u_record_0, u_record_1       east       MX/R0 each other across a 60 um channel, halfway up
===========================  =========  ====  ===========================================

The rows are flush with the core edges, with gaps of 30.15 um between
macros. Rows are cut 20 um to each side of every memory, and the 20 um
band beyond each memory's far edge is blocked, so every edge without pins
has its halo. Pin groups sit where their logic is: ``smp_*`` on the west
edge between S1 and S2 (454 to 979 um), ``rec_*`` and ``sym_*`` on the
east edge in the mouth of the record channel (686 to 746 um), ``ring_*``
on the north edge in the gap between banks 2 and 3, and ``clk``,
``rst_n`` and ``scan_*`` on the south edge in the gap between banks 0
and 1. Pins use Metal2 and Metal4 on the north and south edges and Metal3
and Metal5 on the east and west. Tracks on Metal1 to Metal5 are laid at
0.48 um in x and 0.42 um in y on the cells' own grid.

``scripts/density.tcl`` gives utilization as cell area over the core less
the memories, and the density of the main region between the two rows,
east of the west column. For the base netlist of 21:24 (no tie cells yet):

.. code-block:: text

   core              2981854 um2
   memories          1312304 um2
   free              1669550 um2 (core less memories)
   cells              675831 um2
   utilization          40.5 %
   main region       1281441 um2 of rows, x 426.7 to 2125.0, y 231.1 to 1201.5 um
   main density         52.7 % if all 52168 unplaced cells go there

The floorplan-target script passes every item it can judge before scan
(``--unstitched-ok``): 11 passed, 0 failed, chains open. The floorplan
takes about 5 s after synthesis.
