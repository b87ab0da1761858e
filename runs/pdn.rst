===============================
Scan replacement and power grid
===============================

``scan_replace`` swaps every flop for its scan twin before the grid is
built, since it crashes on this kit once the grid exists. All 4,926
``sg13g2_dfrbpq_1`` of the base netlist became ``sg13g2_sdfrbpq_1``, with
``SCD`` and ``SCE`` left open until the chains are stitched after global
placement.

The grid has Metal1 rails under every row, horizontal Metal5 straps (2 um
wide, a VDD and VSS pair every 37.8 um) across the whole core, memories
included, and vertical TopMetal1 straps (2.2 um, a pair every 75.6 um)
that are the block's supply pins. Rails join the TopMetal1 straps by via
stacks, and each memory's vertical Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) join the Metal5 straps through a macro grid that adds only the
Metal4 to Metal5 connection. ``VDD!`` and ``VDDARRAY!`` both go to VDD.
TopMetal2 carries nothing. The 30 um gaps between macros in a row have
no rows left (the halos cut them), so the rails never end in a channel
that only one strap net crosses.

.. code-block:: text

   scan flops: 4926
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The check here is ``check_power_grid -floorplanning``, which leaves out
the unplaced cells. Metal4 to Metal5 vias counted over each memory:

==================  ==========  ==========
Memory              VDD         VSS
==================  ==========  ==========
u_sample_0 to 3     148 to 180  180 to 216
u_survivor_0 to 3   240         240
u_record_0          276         340
u_record_1          340         340
u_symbol_0          100         100
u_symbol_1          100         120
==================  ==========  ==========

The full check, with every cell placed, runs after placement and in
``make ci-flow``. IR drop is not judged here.
