=========================
Synthesis of both tops
=========================

Both tops were synthesized flat with ``make synth`` from the RTL as it
stood at 23:13. Yosys reads ``rtl/files.f`` with ``read_slang``, takes
the memories as black boxes from their slow Liberty views, and maps to
sg13g2 cells at the slow corner. Every plain flop maps to
``sg13g2_dfrbpq_1``, so the scan swap after the floorplan has one twin to
deal with, and flops keep their register names (``_reg`` appended). The
two explicit ``sg13g2_slgcp_1`` gates come through as they are, and no
pad, latch, tristate or delay cell is used.

ABC runs a delay-driven area script (``dch``, ``map -B 0.9`` with sizing)
without its buffering step. A first run with buffering added 51,779
buffers (40,296 of them ``sg13g2_buf_1``) to the same 48,806 logic cells,
so those are left to ``repair_design`` after placement and the counts
below have no ABC buffers in them. Each top takes about 2 min.

============================  ============  ================
Figure                        fulmar_mfa    fulmar_mfa_iqc
============================  ============  ================
Cells, without memories       53,834        58,007
Flops                         4,807         5,329
Inverters                     6,634         6,956
Other logic                   42,388        45,717
Clock gates                   2             2
Tie cells                     2             2
Buffers                       1             1
Standard-cell area (um2)      681,666       739,826
============================  ============  ================

The I/Q and DC correction (``mfa_iq_correct`` and its pipeline stage) is
the difference between the two tops: 4,173 cells and 58,160 um2, which is
7.8% of the base count and 8.5% of its area. The first synthesis of the
day, on earlier RTL, gave 50,074 and 57,868 cells (664,147 and 753,174
um2), a correction of 7,794 cells before its products were rebuilt.

Both tops are well above the requirements' 31,000 instances, 1.7 times
for the base and 1.9 times for the final revision. Placement then adds one
tie cell for each constant pin (6,073 kept, mostly on the reset pins of
flops without a reset) and 13,994 buffers, so the placed base has 73,910
instances, 1.19 times the locked sign-off size of 62,000 and inside its
allowance of 1.5 times, before the clock tree. The final revision has
78,343 against its locked 67,000.

The RTL accepts only ``ACS_UNITS = 16``. With ``SYNTH_PARAMS=ACS_UNITS=8``
elaboration stops at the detector's own check::

   rtl/mfa_detector.sv:46:5: error: $error encountered: mfa_detector supports ACS_UNITS = 16 only

Not checked here: the plan calls for four clock gates (front end and
detector, traceback, accumulators, ring registers) and the netlist has
two, ``u_front_end_gate`` and ``u_traceback_gate``.
