=====================================
Placement, scan chains and timing
=====================================

The base netlist of 23:13 (53,834 cells, 4,807 flops) was placed with
``make place``. Tie cells come first, one for each constant pin (1,457
low and 4,625 high, most of them on the reset pins of flops that have no
reset). Global placement runs timing-driven at a target density of 0.65,
and the chains are stitched right after it. Ports get buffers, then
``repair_design`` and ``repair_timing`` run on placement parasitics
before legalization.

Placed, the block has 73,247 instances: the synthesized cells, 6,082 tie
cells and 13,331 buffers. Against the core less the memories that is
54.4%, and the main region is at 64.0%, above the plan's 58% because the
cells came out at 908,323 um2 against the estimate of 850,000.

.. code-block:: text

   utilization          54.4 %
   main region       1223165 um2 of rows, x 426.7 to 2125.0, y 231.1 to 1201.5 um
   main density         64.0 % (782930 um2 of cells)
   elsewhere            28.1 % (125393 um2 of cells in the channels and the west column)

Timing
======

Timing is the slow corner with ``constraints/func.sdc`` as committed:
uncertainty 0.25 ns, 5% derates early and late, ideal clocks, and scan
flops and both clock gates in the netlist. Placed, the worst setup slack
is -0.322 ns and the total -10.78 ns, inside the plan's bound of -0.43 ns.

==================  ==========================================  ===============================  ========
Path                Start                                       End                              Slack ns
==================  ==========================================  ===============================  ========
Worst               ``record_write_pair_reg``                   CORDIC (odd) first stage ``x``   -0.322
Memory read         ``u_sample_1.u_macro``                      ``sample_read_data[94]_reg``     +0.772
ACS loop            ``u_detector.metric[141]_reg``              ``u_detector.metric[111]_reg``   +0.017
Carrier loop        ``u_detector.best_phase[2]_reg``            ``u_front_end.u_nco.f[6]_reg``   +0.534
==================  ==========================================  ===============================  ========

The worst path is the sample pair select. ``record_write_pair_reg``
drives the pair multiplexers behind the read registers through a buffer
tree that takes 1.1 ns (0.34 ns clock to output, then six buffers to
1.44 ns), and the pair multiplexer, the pre-rotation and the first CORDIC
stage follow in 41 more stages to 8.22 ns. Every other failing bank is in the CORDIC stages
(-0.32 to -0.14 ns) or within 0.2 ns of zero.

Two fixes set these figures:

========  =====================================================  ==========  =========
Netlist   Flow                                                   WNS ns      TNS ns
========  =====================================================  ==========  =========
21:35     Plain placement, ``repair_design``, ``repair_timing``  -7.45       -6,512
21:35     Timing-driven placement, the same repair               -2.76       -1,354
22:38     Timing-driven placement, the same repair               -1.061      -28.3
22:38     and the rebuffer chains removed, second repair pass    -0.45       -7.4
========  =====================================================  ==========  =========

Timing-driven placement keeps its own
buffering of the detector's wide fanouts, which ``repair_design`` alone
does with chains of ``sg13g2_buf_1``. ``repair_timing`` then left 43
``rebuffer`` cells in series on the worst path, 4.6 ns of it. The stage
now removes every rebuffer that drives or is driven by another (252 here)
and repairs again without buffering.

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

Run times, with another run sharing the machine: placement 6.8 min, the
checks 45 s, each fault 6 s and the power-grid one 42 s.
