==============
Final revision
==============

``fulmar_mfa_iqc`` goes through the same scripts as the base:
``make synth``, ``floorplan``, ``place`` and ``groute`` with
``DESIGN=fulmar_mfa_iqc``. The netlist of 23:13 has 58,007 cells and
739,826 um2, 4,173 cells and 58,160 um2 more than the base.

Floorplan
=========

The floorplan script sizes the outline from the same area estimate, so
the two revisions share it. ``make compare-floorplans`` reads both grid
databases and compares die, core, every memory's master, turn and
position, every pin's layer and shapes, and every shape and via of VDD
and VSS:

.. code-block:: text

   196 items match, 0 differ

Run against a grid database from before the record pair moved, it
reported 87 differing items and exited with 1.

Placement and route
===================

==========================  ===========  ==============
Figure                      fulmar_mfa   fulmar_mfa_iqc
==========================  ===========  ==============
Instances                   73,910       78,343
Buffers                     13,994       13,894
Tie cells                   6,073        6,433
Utilization                 51.6%        55.5%
Main-region density         62.8%        65.6%
Worst setup slack (ns)      -0.283       -0.208
Total setup slack (ns)      -9.56        -7.78
ACS loop (ns)               -0.004       -0.056
Carrier loop (ns)           +0.186       +0.060
Memory read (ns)            +0.775       +0.652
Global route overflow       0            0
==========================  ===========  ==============

The utilization figures are the plan's 52% and 56% to within half a
point. The worst path of the final revision runs from
``u_mfa.u_sample_in.input_shift[3]_reg`` to ``u_mfa.store_data[29]_reg``,
the input scaling, 42 cells to 8.10 ns: the shift, the rounding add and the
saturation in one cycle, with no long wire on it. The next banks are the
first even CORDIC stage (-0.15 ns), the correction's carry-save rows
(-0.12 ns) and 75 branch-metric bits (-0.11 ns). The nine chains hold 583
or 584 flops in ``clk`` and 664 in ``ring_clk``, and the floorplan-target
script passes all twelve items.

In the earlier outline (850,000 um2 estimate, main region at 68.3%) the
same netlist placed at -0.653 ns and overflowed global route by 950 at the
sample stores, and the base was the only one to route. The floorplan
record has the steps between.

Not checked
===========

Hold, the clock tree, detailed routing, antennas and IR drop are not run
for either revision.
