==============================
Clock trim on build Z's routes
==============================

Build Z closed every stage of the final revision and the derivative, but
two clock reports failed. The final revision's correction group sat
0.426 ns after the balanced mean, against its window of 0.45 to 0.65 ns.
The derivative's balanced registers spread 0.340 ns at slow, and its
CORDIC and metrics groups sat 2 and 6 ps under their windows. Both come
from the clock trim of the ECO passes (``flow/clock_trim.tcl``), which
could only delay. We mended the trim and ran the three ECO passes again
on build Z's detailed routes, at 4 threads, the two revisions side by
side, and then the clock report on each final database.

Causes
======

The latest balanced registers of both revisions are in the traceback
branch, on leaf buffers one level below their siblings. The tree stage
gives registers stranded on long nets leaf buffers of their own, and
here it put them on a leaf net of the tree builder. On the route, 18 of
the derivative's registers came at 1.99 to 2.03 ns and 20 of the final
revision's at 1.96 to 2.00 ns, while the balanced means were 1.719 and
1.767 ns:

.. code-block:: text

   0.145    1.877 ^ clkbuf_4_12__f_u_mfa.traceback_clk/X (sg13g2_buf_16)
   0.147    2.026 ^ clk_leaf_buffer30888/X (sg13g2_buf_4)
   0.001    2.027 ^ u_mfa.u_traceback.step[0][10]_reg/CLK (sg13g2_sdfrbpq_1)

The trim holds every register within a window below the latest one of
its group, so it had to raise everything under those leaves. On the
derivative that was about half of the balanced registers. The first
pass found no plan within its 240 buffers below a window of 0.34 ns, and
the second and third passes had 0.065 and 0.056 ns of setup slack on
the input ports, which are timed from the mean clock arrival, against a
margin of 0.05 ns. So the spread stayed at 0.340 ns. Each group was
aimed at its latest register plus the move of its mean, and where that
move is less than one buffer step (0.12 ns) only its earliest subtrees
can move. The CORDIC and metrics groups therefore ended at the low edges
of their windows.

On the final revision the trim did close the spread, but it moved the
balanced mean 0.12 ns later over the three passes (1.767 ns on the
route, then 1.846, 1.872 and 1.887 ns). The correction group started at
0.539 ns on the route. Its goal was capped at the trim's insertion goal
of 2.40 ns, and with its registers at 2.28 to 2.32 ns no subtree could
take a step under that cap. The first pass logged:

.. code-block:: text

   clock trim, round 0, clk:correction: 62 registers, 2.278 to 2.324 ns, mean 2.306 ns, spread 0.046 ns
   clock trim: clk:correction aimed at 2.400 ns, its mean to move 0.121 ns

The group stayed put in all three passes while the mean moved, and
ended 0.024 ns short. Note that the launch group passed only because of
that move. On the route it sat at -0.272 ns, outside its window of
-0.50 to -0.30 ns.

Mend
====

The trim now starts by taking out late buffers, before it delays
anything (``clock_trim::pull_in``):

- A leaf net of one group whose earliest register comes more than one
  step after the group's mean loses its buffer, and its registers move
  to the net above. This is done only where that net stays within the
  fanout limit of 8, the registers land no earlier than one step before
  the mean, and the paths into them keep the move plus 0.05 ns of setup
  slack. The added loads slow the net's driver by about 4 ps each, so the
  net's other loads must not end up later than the leaf that moves.
- A useful-skew group that sits later than its offset loses the balance
  buffer at the head of its branch, where the move is at most twice its
  excess, and then its latest leaves as above.

Each useful-skew group is then aimed at the middle of its window. Its
earliest registers get one buffer each until their steps make up the
move of its mean, and no register may pass 2.45 ns (2.40 ns before, with
the report's limit at 2.50 ns). The edits of the first step are made
directly in the database, before the pass's first parasitic estimate
(``flow/eco.tcl``). After an estimate, the resizer refused the next
buffer with EST-0104. Moving the loads with ``remove_buffers`` instead
stopped the incremental global route with GRT-0703.

On the route, the first pass took out 46 leaf buffers of the
derivative, and 28 of the final revision together with the launch
branch's ``sg13g2_buf_4`` (0.193 ns). The later passes took out 17 and
0 on the derivative, and 1 and 0 on the final revision.

Results
=======

Clock report at slow, build Z against the mended trim on the same
routes:

=====================  ===============  ===============  ===============  ===============
Item                   Final, Z         Final, mended    Derivative, Z    Derivative,
                                                                          mended
=====================  ===============  ===============  ===============  ===============
Balanced spread        0.229            0.194            0.340 (FAIL)     0.263
Register insertion     2.383            2.431            2.135            2.240
CORDIC offset          0.409            0.400            0.298 (FAIL)     0.400
Correction offset      0.426 (FAIL)     0.554            n/a              n/a
Metrics offset         0.317            0.307            0.194 (FAIL)     0.305
State offset           0.159            0.151            0.070            0.159
Launch offset          -0.336           -0.397           n/a              n/a
Setup, third pass      +0.075           +0.131           +0.058           +0.043
Hold, third pass       +0.054           +0.053           +0.053           +0.053
=====================  ===============  ===============  ===============  ===============

Figures are in ns. The offset windows are the designed offset plus or
minus 0.10 ns. Both reports pass every item at all three corners. Their
lines at slow for the groups that failed in build Z:

.. code-block:: text

   fulmar_mfa_iqc
   PASS clk slow_1p08V_125C balanced skew: 0.194 ns, limit 0.30 ns
   PASS clk slow_1p08V_125C register insertion: 2.431 ns, limit 2.50 ns
   PASS clk slow_1p08V_125C correction offset: 0.554 ns, limits 0.45 to 0.65 ns
   PASS clk slow_1p08V_125C launch offset: -0.397 ns, limits -0.50 to -0.30 ns
   fulmar_mfa_acs8
   PASS clk slow_1p08V_125C balanced skew: 0.263 ns, limit 0.30 ns
   PASS clk slow_1p08V_125C cordic offset: 0.400 ns, limits 0.30 to 0.50 ns
   PASS clk slow_1p08V_125C metrics offset: 0.305 ns, limits 0.20 to 0.40 ns

Every group of both revisions now sits within 0.01 ns of its designed
offset. The final revision's setup is 0.056 ns better than build Z's,
with its launch group 0.397 ns early where build Z's was 0.336 ns early,
and its largest insertion (a correction register at 2.431 ns) keeps
0.069 ns to the limit. Neither third pass clocked a register later,
and both ended with no routing violation and no antenna net.

The derivative's setup is 0.015 ns lower than build Z's. Its worst path
after the third pass starts at an input port (``rec_ready`` into the record queue, +0.043 ns), and the
trim of that pass inserted nothing, because the ports' slack was under
its margin. Its balanced spread keeps 0.037 ns to the limit. Among its
latest registers are three front-end leaves on one net
(``clknet_7_91__leaf_u_mfa.front_end_clk``), which the trim keeps,
because moving one of them up would put the other two later.

Not checked
===========

- The base ran only the first ECO pass with the mended trim, which took
  out 28 leaf buffers and read +0.121 ns of setup and +0.039 ns of hold
  (+0.106 and +0.046 ns in build Z). The clock report on that database
  passes every item, with a balanced spread of 0.235 ns and CORDIC,
  metrics and state offsets of 0.399, 0.293 and 0.147 ns, where build Z's
  first pass left 0.235, 0.361, 0.230 and 0.150 ns. The base's second and
  third passes were not run.
- Sign-off was not run on the new databases.
- The late leaves are made at the tree stage, and ``flow/cts.tcl`` is
  unchanged. Hanging the stranded registers' leaf buffers beside their
  siblings there would spare the ECO most of its edits, but it needs the
  tree, route and ECO stages again (about 2.5 hours), which were not run.
