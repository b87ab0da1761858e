==================================
Fulmar-MFA interface specification
==================================

This is what Fulmar-MFA shows at its ports and in its registers, complete
enough to verify the block from outside. The numeric content of records,
summaries and symbols is defined in the design plan and computed by the
reference model.

Ports
=====

The tops ``fulmar_mfa``, ``fulmar_mfa_iqc`` and the derivative
``fulmar_mfa_acs8`` have the same ports.

==================  =====  ======  ========  =============================================================
Port                Dir    Width   Clock     Description
==================  =====  ======  ========  =============================================================
``clk``             in     1       ,         core clock, 8.51 ns in ``func``
``rst_n``           in     1       async     core reset, active low
``smp_valid``       in     1       clk       sample beat offered
``smp_ready``       out    1       clk       sample beat can be taken (from a flop)
``smp_data``        in     48      clk       I in 47:24, Q in 23:0, 24-bit two's complement
``smp_first``       in     1       clk       first beat of a burst
``smp_last``        in     1       clk       last beat of a burst
``rec_valid``       out    1       clk       record beat offered (from a flop)
``rec_ready``       in     1       clk       record beat taken
``rec_data``        out    64      clk       record or summary word
``sym_valid``       out    1       clk       symbol beat offered (from a flop)
``sym_ready``       in     1       clk       symbol beat taken
``sym_data``        out    16      clk       decided-symbol word
``ring_clk``        in     1       ,         ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``      in     1       async     ring reset, active low
``ring_in_data``    in     8       ring_clk  ring byte in
``ring_in_start``   in     1       ring_clk  first byte of a frame
``ring_out_data``   out    8       ring_clk  ring byte out
``ring_out_start``  out    1       ring_clk  first byte of a frame
``scan_mode``       in     1       static    high throughout test
``scan_en``         in     1       clk       high during scan shift
``scan_in``         in     9       both      chain inputs, 8 in ``clk``, bit 8 in ``ring_clk``
``scan_out``        out    9       both      chain outputs, tied low in the RTL
==================  =====  ======  ========  =============================================================

In ``func`` ``scan_mode`` and ``scan_en`` are low.

Handshakes
==========

All three streams use valid/ready. A beat moves on a rising edge of
``clk`` at which valid and ready are both high. Once the block raises
``rec_valid`` or ``sym_valid`` it holds it and the data stable until the
beat moves. The block never waits for ``rec_ready`` or ``sym_ready`` before
raising valid, and ready may change in any cycle. ``rec_ready`` and
``sym_ready`` drive the load enable of their output register directly, so
within a burst, beats follow each other in every cycle while ready stays
high. A few idle cycles may separate one burst from the next.

``smp_ready`` comes from a flop. A beat offered while ``smp_ready`` is low
is not taken, and the source must hold it. A two-entry skid buffer behind
``smp_data`` absorbs the beat that arrives in the cycle after
``smp_ready`` falls.

Bursts
======

A burst is exactly 1,024 sample beats. The first has ``smp_first`` high and
the last ``smp_last`` high. The block takes beats as follows.

- A beat with ``smp_first`` starts a burst. If a burst was being captured,
  that burst is dropped, and counted if its analysis was enabled.
- When a burst starts, the block takes a snapshot of the active
  configuration. ``smp_ready`` falls for about 20 cycles while the
  snapshot crosses from the ring domain, and the first beat waits in the
  skid buffer, so the whole burst is scaled and analyzed with one
  configuration. That is the configuration active when the snapshot is
  copied, two to three ``ring_clk`` cycles after the first beat is taken.
- A beat with ``smp_last`` other than the 1,024th, or a 1,024th beat
  without ``smp_last``, drops the burst, which is counted. Beats after the
  drop are ignored until the next ``smp_first``.
- Beats without ``smp_first`` outside a burst are taken and ignored. They
  are not counted.
- If the snapshot has analysis disabled, the burst is taken and discarded
  without analysis. A burst with analysis disabled is never counted,
  whatever its framing.

A dropped or discarded burst leaves its sample pair free for the next
burst. Each analyzed burst gives 513 record beats (512 records in symbol
order, then the summary) and 512 symbol beats in symbol order, and a new
result set in the ring registers. Bursts come out in the order they were
taken. The record and symbol streams of one burst are independent, and
either may be stalled without limit. A stall backs up through the block to
``smp_ready`` (design plan, `Burst schedule and throughput`), and nothing
is lost.

A burst is decided over a range of sampling phase that depends on the
modulation. The timing loop pulls H-CPM in from timing offsets of 0 to
about 0.55 sample (late), GFSK is decided over the whole sample, and 4-FSK
only from 0 to about 0.15 sample, because the linear interpolation errs at
its symbol boundaries. Bursts are acquired down to a signal-to-noise ratio
(signal power over complex noise power, per sample) of about 14 dB in
H-CPM, 10 dB in GFSK and 12 dB in 4-FSK. At 18 dB about two H-CPM bursts
in 1,000 sampled on the symbol instants lose lock from their first steps
and are decided wrongly throughout. The interpolation also sets the floor
of the measurements: an ideal transmitter without noise reads

=========  ===========  ==================  ===============
Timing     Modulation   RMS phase error     Deviation ratio
offset                  (degrees)
=========  ===========  ==================  ===============
0          all          0.1 to 0.3          1.000
0.1        H-CPM        1.6                 0.985
0.1        GFSK         1.5                 0.963
0.1        4-FSK        4.7                 0.910
0.2        H-CPM        2.7                 0.973
0.2        GFSK         2.7                 0.933
0.2        4-FSK        8.3                 0.841
0.5        H-CPM        3.9                 0.959
0.5        GFSK         4.2                 0.890
=========  ===========  ==================  ===============

with the reset gains (means of 12 bursts of random symbols in the
reference model). The timing offset is in samples, late.

Control ring
============

The ring carries frames of six bytes on ``ring_in_data``:

=====  =========================================================
Byte   Content
=====  =========================================================
0      hop count, marked by ``ring_in_start``
1      bit 7: 1 for write, 0 for read; bits 6:0: register address
2-5    data, most significant byte first
=====  =========================================================

Every byte comes out on ``ring_out_data`` exactly two ``ring_clk`` cycles
after it went in, and ``ring_out_start`` follows ``ring_in_start`` with the
same latency. The node changes only these bytes:

- A hop count of 0 passes unchanged. Any other hop count ``h`` goes out as
  ``h - 1``, and the node owns the frame when ``h`` is 1.
- In an owned read, bytes 2 to 5 are replaced by the register's value,
  taken in the cycle after byte 1 arrives.
- An owned write is carried out in the cycle after byte 5 arrives, and its
  bytes pass unchanged.

A new ``ring_in_start`` cuts short the frame in progress. A write cut
short is not carried out. A read cut short after byte 1 has taken its
value: the data bytes sent before the cut carry it, and a read of 0x10 has
copied the read view. The bytes of a frame cut short still pass through,
with the hop count changed as above. Bytes outside a frame pass unchanged.
A write to a read-only or unused address does nothing, and a read of an
unused address returns 0.

Registers
=========

The registers live in the ``ring_clk`` domain. Configuration is written to
staging registers and takes effect together when ``COMMIT`` is written, so
no burst can see half of an update. A burst uses the configuration active
when its snapshot is copied, two to three ``ring_clk`` cycles after its
first beat is taken.

========  =============  ======  =============================================================
Address   Name           Access  Fields (reset value)
========  =============  ======  =============================================================
0x00      ``ID``         R       0x464D4641
0x01      ``MODE``       RW      [0] enable (0), [2:1] modulation (0), [6:3] input shift (8),
                                 [14:7] initial ``mu`` (64), [17:15] ``kt`` (0), [20:18] ``kh`` (3)
0x02      ``LOOP``       RW      [3:0] ``kp`` pass 1 (3), [7:4] ``ki`` pass 1 (10),
                                 [11:8] ``kp`` pass 2 (4), [15:12] ``ki`` pass 2 (10)
0x03      ``FREQ``       RW      [19:0] initial NCO frequency, signed (0)
0x04      ``COMMIT``     RW      write: copy ``MODE``, ``LOOP`` and ``FREQ`` into the active
                                 configuration; read: [15:0] number of commits (0)
0x05      ``ECO``        R       [31:0] 1
0x10      ``RES_SQ``     R       ``sq`` of the last analyzed burst; a read copies the whole
                                 result set into the read view that 0x10 to 0x17 return
0x11      ``RES_FREQ``   R       ``freq``, the sum of the NCO frequency over pass 2
0x12      ``RES_DEVM``   R       ``devm``
0x13      ``RES_DEVR``   R       ``devr``
0x14      ``RES_LOOPS``  R       [9:0] ``hc`` and [17:10] ``mu`` after the last loop update of
                                 pass 2 (that of step 510), [27:18] symbols where the passes
                                 disagree, [31:28] burst tag
0x15      ``RES_COUNT``  R       [15:0] bursts analyzed, [31:16] bursts dropped
0x16      ``RES_DC``     R       [15:0] ``dc_i``, [31:16] ``dc_q``, after the last loop update of
                                 pass 2 (that of step 510), 0 in the base revision
0x17      ``RES_IQ``     R       [11:0] ``p``, [23:12] ``gc``, after the last loop update of
                                 pass 2 (that of step 510), 0 in the base revision
========  =============  ======  =============================================================

Unused fields read 0. Bits written to them are dropped. The read view
changes only when 0x10 is read, so registers 0x10 to 0x17, read in that
order, always belong to one burst. A burst's results arrive in the ring
domain a few ``ring_clk`` cycles after its traceback ends, since they
include the count of symbols where the passes disagree. The burst tag is
the number of bursts analyzed before the burst, modulo 16. ``RES_COUNT``
counts the analyzed bursts including this one, and the bursts dropped
before its result set leaves the core. The set leaves when its traceback
ends, or once the previous set has crossed to the ring domain if that
crossing is still under way. Both counts are modulo 2^16. All result
registers read 0 after a ring reset
until the next burst ends.

``ECO`` reads 1 (0x00000001), which tells the block from one of release
1.2, where address 0x05 is unused and reads 0. A write to it does nothing.

Where requests meet
===================

============================================  =============================================================
Case                                          Outcome
============================================  =============================================================
``COMMIT`` in the same ``ring_clk`` cycle as  The snapshot takes the configuration active before the commit.
a snapshot's copy
New results arrive while a frame reads 0x11   The frame returns the read view, which is unchanged.
Results arrive in the cycle of a read of      The read view takes the results active before that cycle.
0x10
``smp_first`` while a burst is captured       The old burst is dropped (and counted if enabled), and the new one starts.
Both output streams stalled                   Both stall, independently, and the stall backs up to the input.
============================================  =============================================================

Resets
======

``rst_n`` and ``ring_rst_n`` may be asserted at any time and in any
order. Each must stay low for at least 160 ns, four ``ring_clk`` periods
(19 ``clk`` cycles), which is long enough for every synchronizer of the
other domain to see a handshake signal fall.

While ``rst_n`` is low, and until the fourth rising edge of ``clk`` after
it rises, ``smp_ready``, ``rec_valid`` and ``sym_valid`` are low, so the
first sample beat can be taken at the fifth rising edge. The core reset
loses every burst that was taken, analyzed or being sent, and clears the
burst counters and the burst tag. Ring registers are not touched, and a
frame in flight on the ring is unaffected. The next burst takes a fresh
snapshot.

While ``ring_rst_n`` is low, ``ring_out_start`` and ``ring_out_data`` are
low and bytes on the ring input are dropped. Bytes taken at the first
three rising edges of ``ring_clk`` after ``ring_rst_n`` rises are dropped
too, and a start byte taken at the fourth is served. A frame whose start
byte is dropped is lost. The ring reset returns every register to its
reset value, so analysis is disabled. The core is not reset. A burst under
analysis finishes with the snapshot it took, and its results land in the
cleared result registers. A snapshot under way when the ring reset arrives
completes after it, with either the whole old configuration or the whole
reset one, never a mix.

The core and ring resets are independent, so the outcome of a reset of
both is the union of the two.

Derivative with 8 ACS units
===========================

``fulmar_mfa_acs8`` (design plan, `Derivative with 8 ACS units`) shows
everything above and differs in two ways only.

- Analysis takes two cycles a trellis step, so the period between the
  starts of consecutive bursts in a sustained workload is about 2,100
  cycles, with a bound of 2,300, and ``smp_ready`` is low for about half
  of each period while the other pair waits for its analysis.
- The record, summary, symbol and result values are those of the
  reference model run with 8 units. They differ from the base's for the
  same samples, because the carrier, timing and index loops close after
  fewer pairs. Word formats, beat counts, order and the
  register map are unchanged.

Scan and test
=============

``scan_mode`` high selects the raw reset ports in place of the synchronized
resets and must stay high through a test. ``scan_en`` high opens every
clock gate and shifts the chains. Chain ``i`` (0 to 7) runs from
``scan_in[i]`` to ``scan_out[i]`` in the ``clk`` domain, and chain 8 in the
``ring_clk`` domain. Chain lengths are given by the netlist after stitching.
