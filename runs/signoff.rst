==================
Full sign-off runs
==================

``signoff run signoff/NAME.toml -j 8 --record`` ran on both revisions
routed from the frozen RTL (commit 2283f19, flow of commit f26e4fa) for a
first run, on
``build/NAME/final.odb`` and the GDS that ``make gds`` streamed from it.
It took about 15 minutes for each, side by side. Both ended SIGNOFF FAIL,
which was the point of the run: every class of violation is now known.
``runs/signoff.csv`` holds the figures it recorded.

==============================  ==================  ==================
Figure                          fulmar_mfa          fulmar_mfa_iqc
==============================  ==================  ==================
Setup, func, slow               -0.705 ns           -1.018 ns
Setup, func, typical / fast     +2.023 / +2.687 ns  +1.680 / +2.488 ns
Hold, func, fast                -0.046 ns           +0.034 ns
Setup, shift, slow              +3.287 ns           +3.616 ns
Clock latency (mean, slow)      2.86 ns             2.78 ns
Clock-pin slew (typical)        130 ps              169 ps
Power (workload, typical)       78.5 mW             83.7 mW
Cell area                       1,007,411 um2       1,083,796 um2
Placed cells                    76,445              81,257
Signal wire                     3.44 m              3.62 m
DRC markers                     110                 108
Router markers                  4                   0
==============================  ==================  ==================

Passed on both: lock, design, size, structure, crossings, equivalence with
the synthesized netlist, bench, gate-level simulation of every run on the
synthesized and the routed netlists, coverage, mutants, corners,
constraints, exceptions, SDC, power and the burst-period goal.

Diodes among the fill
=====================

Most failures came from one fault in the flow. After detailed routing
``check_antennas`` found 8 nets (9 in the base) over the ratio, and
``repair_antennas`` placed diodes for them. The rows were already full of
fill, so legalization failed with ``DPL-0036``, and the flow kept the
routed database with the diodes connected but unplaced and unrouted:

.. code-block:: text

   fail legal: check_placement: placed in rows (2): ANTENNA_208, ANTENNA_210; overlap (4): ...
   fail pins: 20 supply pins are on no net of their kind ...: ANTENNA_201/VDD, ...
   fail opens: 9 of 76463 signal nets open: ring_rst_n (ANTENNA_208/A on Metal1 ... does not reach port ring_rst_n), ...

The same diodes account for the placement, grid, macro-overlap,
parasitics, routing opens and shorts, LVS opens and shorts, and every DRC
marker (Cnt, Gat, M1 and NW rules at the diodes' places). IR drop could
not be computed, because their supply pins were on no net. The flow now
reports the antennas after routing and leaves them for the next global
route (commit 9346610).

Setup at the slow corner
========================

The base misses on 135 endpoints, the worst of them in the first CORDIC
stage. The worst
path has 7.04 ns of logic from the sample read register, and loses 1.12 ns
to the clock: the read register on the ungated tree in the west column
gets its edge at 3.61 ns, the CORDIC register behind the front-end gate at
2.48 ns.

.. code-block:: text

                    0.0593    0.0017    3.6087 ^ sample_read_data[127]_reg/CLK (sg13g2_sdfrbpq_2)
     ...
                    0.0936    0.0004   11.1017 v u_front_end.u_cordic_even.g_stage[0].g_register.x[11]_reg/D
                    0.0781    0.0053   10.9937 ^ u_front_end.u_cordic_even.g_stage[0].g_register.x[11]_reg/CLK
                                       -0.7051   slack (VIOLATED)

The tree builder balanced the ungated register tree to the gated one with
eleven ``sg13g2_buf_16`` in a row at its root (``delaybuf_61_clk`` to
``delaybuf_71_clk``), and the leaves still spread over 1.1 ns between
these two groups. The final revision misses on 106 endpoints, the worst in the I/Q
correction, from the same read registers (-1.018 ns at
``u_iq_correct.sum_row[0][3]_reg``).

The sign-off reports give the worst path of each group only. The flow's
own report after detailed routing, on global-route estimates, names the
paths that the plan watches:

==============  ======================================================  ========
Path            Start and end                                           Slack ns
==============  ======================================================  ========
Memory read     ``u_sample_1.u_macro`` to ``sample_read_data[91]_reg``  -0.443
ACS loop        ``metric[91]_reg`` to ``metric[140]_reg``               +0.019
Carrier loop    ``u_nco.in_valid_reg`` to ``u_nco.ph[19]_reg``          +0.009
==============  ======================================================  ========

The memory read path is an estimate, and sign-off's report does not say
whether it is among the 135 endpoints that miss. The read registers are
the late end of the tree, so it gains from the skew where the CORDIC
loses.

Other failures
==============

- Electrical: ``scan_en`` reaches every scan pin unbuffered, at a slew of
  170 to 275 ns against 2.5 ns (4,824 pins in the base). ``repair_design``
  leaves a net that the SDC holds constant alone. Placement now frees
  ``scan_en`` for that step (commit 9346610).
- Electrical: memory read pins drive up to 113 fF against 64 fF
  (``u_sample_2.u_macro/A_DOUT[15]`` in the base, nine pins), because
  their read registers sit too far from the pins.
- Hold at the fast corner, base: 3 endpoints at the data pins of
  ``u_symbol_1``, worst -0.046 ns.
- Clocks, base: one port register, ``sample_read_data[120]_reg``, sits
  0.577 ns from the mean arrival against 0.5 ns. Final revision: one clock
  pin at 169 ps of slew against 150 ps at typical.
- RTL comparison: 12 registers in the base and 44 in the final revision
  (the CORDIC's ``z`` bits of stage 1, and in the final revision also the
  correction's output register) are not matched between the routed netlist
  and the RTL. Equivalence with the synthesized netlist and the gate-level
  runs pass, so synthesis has reshaped these registers. Not diagnosed yet.
- Antennas: the 8 and 9 nets above, ratios up to 523 against 200.

Not judged in this run: static IR drop (the diodes stopped it).

Second runs
===========

``drt`` was run again from the same global-route database with the
antenna repair after routing taken out (commit 9346610), and the full run
repeated on it (about 12 minutes). Every failure that came from the
diodes is gone: placement, grid, macros, routing, parasitics and LVS
pass, and the static IR drop is 2.41% (29.0 mV) with the block fed over
its TopMetal1 straps. It ended SIGNOFF FAIL with 23 checks passed and six
failed, each listed in ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
   FAIL  slack        36 of 39 items passed
   FAIL  clocks       15 of 16 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  lvs          13 of 13 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M1.b: 10 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (1446.88, 502.49) ...
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

Timing, power and the electrical failures are those of the first run, as
the placement and the clock tree are the same. The 9 antenna nets are the
ones that the first run's diodes were meant to take. The remaining DRC
markers sit where rows meet the record buffers' edges (M1.b) and above
``u_sample_0`` and ``u_symbol_0`` (NW.b1).

Writing the hand-off netlist of this database showed 768 cells that drive
nothing: 503 gates whose output net has no load and 265 buffers and
inverters with no output net (the two-port memories' unused read pins
aside). Whether synthesis or the repair steps leave them is not known
yet, and they are listed in ``signoff/pending``.

The final revision was routed again in the same way and run in full
(about 14 minutes). It ended SIGNOFF FAIL with 22 checks passed, LVS
among them. The failures listed in ``signoff/pending`` stand as in its
first run (setup -1.018 ns, ``scan_en`` slew, read-pin load, one clock
pin's slew, 8 antenna nets, the same 12 DRC markers as the base, 44
unmatched registers). One is new, because the first run could not
compute it: the static drop on VSS is 3.71% (44.5 mV) against 3%, at
(2188.76, 503.04) in the east strip beside the record pair, where the
base reads 2.41%. It is listed too.

The own checks on the base database: the floorplan targets pass all 12 items
(utilization 52.3% of the core less the memories), the scan shift traces
and shifts all nine chains (``make scan-shift``), and the clock-tree
report fails its skew budget at slow and typical (0.843 and 0.594 ns
against 0.50 ns), which is the imbalance behind the setup miss.
