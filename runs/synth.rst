=========================
Synthesis of both tops
=========================

Both tops were synthesized flat with ``make synth`` from the RTL as it
stood (the ring, front end, detector, traceback, record and symbol paths
were all present). Yosys reads ``rtl/files.f`` with ``read_slang``, takes
the memories as black boxes from their slow Liberty views, and maps to
sg13g2 cells at the slow corner. Every plain flop maps to
``sg13g2_dfrbpq_1``, so the scan swap after the floorplan has one twin to
deal with. The two explicit ``sg13g2_slgcp_1`` gates come through as they
are, and no pad, latch, tristate or delay cell is used.

ABC runs a delay-driven area script (``dch``, ``map -B 0.9`` with sizing)
without its buffering step. A first run with buffering added 51,779
buffers (40,296 of them ``sg13g2_buf_1``) to the same 48,806 logic cells,
so those are left to ``repair_design`` after placement and the counts
below have no ABC buffers in them.

============================  ============  ================
Figure                        fulmar_mfa    fulmar_mfa_iqc
============================  ============  ================
Cells, without memories       50,074        57,868
Flops                         4,924         5,318
Inverters                     5,811         6,650
Other logic                   39,335        45,896
Clock gates                   2             2
Tie cells                     2             2
Standard-cell area (um2)      664,147       753,174
Run time                      81 s          86 s
============================  ============  ================

The I/Q and DC correction (``mfa_iq_correct`` and its pipeline stage) is
the difference between the two tops: 7,794 cells and 89,027 um2, which is
15.6% of the base count and 13.4% of its area.

Both tops are well above the requirements' 31,000 instances, 1.6 times for
the base and 1.9 times for the final revision. Against the locked sign-off
size of 62,000 the base leaves about 12,000 cells for tie cells, repair
buffers and the clock tree. The floorplan inserts one tie cell for each
constant pin (about 6,200, mostly the reset pins of flops without a
reset), and placement adds about 4,000 repair buffers, so the base lands
close to 62,000 before the tree.

The RTL accepts only ``ACS_UNITS = 16``. With ``SYNTH_PARAMS=ACS_UNITS=8``
elaboration stops at the detector's own check::

   rtl/mfa_detector.sv:46:5: error: $error encountered: mfa_detector supports ACS_UNITS = 16 only

Not checked here: the plan calls for four clock gates (front end and
detector, traceback, accumulators, ring registers) and the netlist has
two, ``u_front_end_gate`` and ``u_traceback_gate``.
