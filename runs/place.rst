=====================================
Placement, scan chains and timing
=====================================

The base netlist of 23:13 (53,834 cells, 4,807 flops) was placed with
``make place`` in the final outline. Tie cells come first, one for each
constant pin (1,457 low and 4,625 high, most of them on the reset pins of
flops that have no reset). Global placement runs timing-driven at a
target density of 0.65, and the chains are stitched right after it. Ports
get buffers, then ``repair_design`` and ``repair_timing`` run on placement
parasitics, with slews held to 0.75 ns, before legalization.

Placed, the block has 73,910 instances: the synthesized cells, 6,073 tie
cells (nine went with the scan outputs' ties) and 13,994 buffers. Against
the core less the memories that is 51.6%, and the main region is at
62.8%. The plan asks for 52% and about 58%. The main region is the denser
because the channels and the west column hold only 22.8%.

.. code-block:: text

   utilization          51.6 %
   main region       1279640 um2 of rows, x 426.7 to 2160.5, y 231.1 to 1228.0 um
   main density         62.8 % (803970 um2 of cells)
   elsewhere            22.8 % (113346 um2 of cells in the channels and the west column)

Timing
======

Timing is the slow corner with ``constraints/func.sdc`` as committed:
uncertainty 0.25 ns, 5% derates early and late, ideal clocks, and scan
flops and both clock gates in the netlist. Placed, the worst setup slack
is -0.283 ns and the total -9.56 ns, inside the plan's bound of -0.43 ns.

============  ================================  =================================================  ========
Path          Start                             End                                                Slack ns
============  ================================  =================================================  ========
Worst         ``record_write_pair_reg``         ``u_cordic_even.g_stage[0].g_register.x[13]_reg``  -0.283
Memory read   ``u_sample_1.u_macro``            ``sample_read_data[66]_reg``                       +0.775
ACS loop      ``u_detector.metric[20]_reg``     ``u_detector.metric[84]_reg``                      -0.004
Carrier loop  ``u_detector.best_phase[1]_reg``  ``u_front_end.u_nco.f[6]_reg``                     +0.186
============  ================================  =================================================  ========

The worst path is the sample pair select into the first CORDIC stage, 54
cells to 8.18 ns. ``record_write_pair_reg`` (0.46 ns clock to output)
drives the pair multiplexers behind the read registers through a buffer
tree that ends at 1.15 ns, and the multiplexer, the pre-rotation and three
add or subtract chains follow. The failing banks are the first CORDIC
stages of both branches (-0.28 to -0.19 ns) and the detector's phases
(-0.14 ns). On the earlier outline the worst path was one CORDIC stage of
the even branch, 42 cells to 8.10 ns with three chains of about 2.2 ns
each against the plan's 1.8 ns.

Three changes set these figures:

========  =====================================================  ==========  =========
Netlist   Flow                                                   WNS ns      TNS ns
========  =====================================================  ==========  =========
21:35     Plain placement, ``repair_design``, ``repair_timing``  -7.45       -6,512
21:35     Timing-driven placement, the same repair               -2.76       -1,354
22:38     Timing-driven placement, the same repair               -1.061      -28.3
22:38     and the rebuffer chains removed, second repair pass    -0.45       -7.4
23:13     the same, final outline, slews held to 1 ns            -0.496      -19.7
23:13     the same, slews held to 0.75 ns                        -0.283      -9.56
========  =====================================================  ==========  =========

Timing-driven placement keeps its own buffering of the detector's wide fanouts, which ``repair_design`` alone
does with chains of ``sg13g2_buf_1``. ``repair_timing`` then left 43
``rebuffer`` cells in series on the worst path, 4.6 ns of it. The stage
now removes every rebuffer that drives or is driven by another (275 here)
and repairs again without buffering. Holding slews to 0.75 ns in place
of 1 ns took the base from -0.496 to -0.283 ns on the same floorplan.

Scan
====

The chains are stitched by location after global placement: eight in
``clk`` (530 or 531 flops each) and one of 560 in ``ring_clk``. Each climbs
the west half of its strip and comes back down the east half, so both
ends are near the south pins. No chain ends on a synchronizer's first
stage. The floorplan-target script passes all twelve items on
``place.odb``, chains included.

Checks
======

``make ci-flow`` reads the placed database again and fails on any SDC
warning, on ``check_setup`` (unconstrained endpoints, missing output
delays, clocks, loops), on ``check_placement``, on a memory off the 5 nm
grid or turned, on a supply pin with no net, and on ``check_power_grid``
for either net. Each of these was seen to fail on a fault aimed at it:

.. code-block:: text

   PASS constraints, placement and supplies
   FAULT_SDC=flow/faults/unmatched.sdc fails sdc
   FAULT=flow/faults/unclocked_flop.tcl fails check_setup
   FAULT=flow/faults/overlapping_memory.tcl fails check_placement
   FAULT=flow/faults/offgrid_memory.tcl fails memories
   FAULT=flow/faults/floating_supply_pin.tcl fails supply_pins
   FAULT=flow/faults/missing_supply_vias.tcl fails check_power_grid

``check_setup`` runs without ``-no_input_delay``, since ``rst_n`` and
``ring_rst_n`` are bounded by ``set_max_delay`` and have no input delay.
Sign-off counts a clean ``check_setup``, so those two warnings will show
there.

``make ci-flow`` from empty stamps, with the final revision's run sharing
the machine, took 8 min 47 s on the earlier outline: synthesis 1 min 51 s,
floorplan and grid 7 s, placement 5 min 22 s, the checks 42 s and the six
faults 44 s. In the final outline placement took 6 min 24 s, and the
checks and faults 1 min 22 s.
``check_power_grid`` takes most of a check run, so each fault run takes
only the check that it aims at.
