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

Placement
=========

==========================  ===========  ==============
Figure                      fulmar_mfa   fulmar_mfa_iqc
==========================  ===========  ==============
Instances                   73,957       78,697
Buffers                     14,041       14,248
Tie cells                   6,073        6,433
Utilization                 54.9%        59.3%
Main-region density         65.5%        68.3%
Worst setup slack (ns)      -0.210       -0.653
Total setup slack (ns)      -10.19       -29.44
ACS loop (ns)               +0.035       -0.133
Carrier loop (ns)           +0.572       +0.500
Memory read (ns)            +0.786       +0.405
Global route overflow       0            950
==========================  ===========  ==============

The worst path runs from ``u_mfa.u_detector.modulation[1]_reg`` to
``u_mfa.u_detector.branch_metric[83]_reg``, 41 cells to 8.42 ns, and 140
branch-metric bits fail. Two single-drive gates on it drive long wires:
a ``nor2_2`` with 0.119 pF (0.61 ns) and a ``nand4_1`` with 0.05 pF and a
slew of 0.92 ns (0.80 ns). The detector spreads further in the denser
final revision, so the same logic that meets timing in the base misses
by 0.65 ns here. The nine chains hold 583 or 584 flops in ``clk`` and 664
in ``ring_clk``, and the floorplan-target script passes all twelve items.

Global route
============

The 950 of overflow lie in the west. In the runs examined, the pair
multiplexers behind the sample read registers sat near channel B, so the
64 read bits of pair 0 and the write data and addresses of both pairs run
north and south past S1 and S2. Only the 50 um gap beside the stores and the crowded west edge
of the main region offer a way, and the correction's logic sits there as
well (68.3% in the main region against the plan's 64%). What was tried on
the floorplan is in the floorplan record: insetting S1 and S2 made it
worse, and the wider gap and 80 um channels brought it from 1,186 to 950.

Open problems
=============

- Global route of the final revision overflows by 950.
- Placed setup misses the plan's -0.43 ns by 0.22 ns in the branch
  metrics.
- Both follow from a main region 4 points denser than planned. The outline
  was sized for 850,000 um2 of placed cells, and the final revision has
  989,666 um2.
