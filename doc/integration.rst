===============================
Fulmar-MFA integration notes
===============================

Fulmar-MFA is delivered as a hard block in two revisions with one
outline, one pin placement and one power grid. ``fulmar_mfa`` is the base
revision and ``fulmar_mfa_iqc`` the final RTL drop with I/Q and DC-offset
correction. Either can be dropped into the same place in the chip. What
the block does at its ports is in the interface specification, and this
note covers what the chip needs to place, power, clock and time it.

Outline and pins
================

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         2,223.36 x 1,493.10 um (3,319,699 um2)
Core                        2,203.20 x 1,470.42 um at (10.08, 11.34)
Signal pins                 on Metal2 to Metal4, as the pin placer chose them
Supply pins                 ``VDD`` and ``VSS`` as vertical TopMetal1 straps, 2.2 um wide, every 75.6 um
Routing inside the block    Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
Left to the chip            TopMetal2 over the whole block
==========================  ==================================================

=========  =======================================================================
Edge       Pins
=========  =======================================================================
west       ``smp_*``
east       ``rec_*``, ``sym_*``
north      ``ring_*``
south      ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=========  =======================================================================

The chip's supply straps on TopMetal2 should run east-west across the
block and drop onto the TopMetal1 straps wherever they cross. The block's
IR-drop figure assumes that every TopMetal1 strap is held at the supply
along its length. The chip's own drop down to TopMetal2 adds to it, so the
chip's share has to fit in what the 3% limit leaves.

Clocks and resets
=================

The block has its own clock trees. Port budgets count from the mean
arrival of the clock at the block's registers, so the chip sees the
block's insertion delay as latency and should balance its own registers
at the far end of each interface against it.

============  ==========  ===========================================
Clock         Period      Insertion delay at the slow corner
============  ==========  ===========================================
``clk``       8.51 ns     2.7 to 3.5 ns, mean 2.97 ns
``ring_clk``  40 ns       about 1.1 ns
============  ==========  ===========================================

The exact figures for each corner come from ``make clock-report`` and
from the Liberty models. Both resets are asserted asynchronously and
released through synchronizers inside the block. Each must be held for
at least 160 ns (four ``ring_clk`` periods).

Test
====

``scan_mode`` is high throughout test and ``scan_en`` during shift. In
``shift`` both clocks are driven by the tester at 40 ns. There are nine
chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` in the ``clk`` domain and
bit 8 in the ``ring_clk`` domain, each of 530 to 560 flops. Chains never
mix the domains, so no lockup latches are needed.

Views
=====

``make route gds handoff DESIGN=fulmar_mfa`` (or ``fulmar_mfa_iqc``)
builds the routed database and writes the views under
``build/DESIGN/`` and ``build/DESIGN/handoff/``.

========================================  ==============================================
File                                      Contents
========================================  ==============================================
``final.gds``                             layout with the cells and memories merged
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
characterized at -55 C.
