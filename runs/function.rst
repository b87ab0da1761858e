=================================
Testbench, coverage and mutants
=================================

The self-checking testbench was run by ``signoff run --only design,bench``
on both revisions at commit 92e27fc, then coverage and mutants separately
on the same sources. Every record, summary and symbol word is compared with
the model's expected files, and the result registers are read over the
ring after each burst.

.. code-block:: text

   fulmar_mfa      PASS  design  14 of 14 items passed
                   bench 11 of 11 runs pass          bench_burst_cycles=1062
   fulmar_mfa_iqc  PASS  design  14 of 14 items passed
                   bench 11 of 11 runs pass          bench_burst_cycles=1066
   fulmar_mfa      PASS  coverage  lines 97.6%, branches 96.9%
   fulmar_mfa      PASS  mutants   90% of 30, 100% of 20 in control logic
   fulmar_mfa_iqc  FAIL  mutants   80% of 30 (bar 85), 85% of 20 in control logic

With the cases and runs added at commit b660d3a (an overdriven burst in
the shift case, and the ``index`` and ``ties`` cases in the modulations
run), the same draw gives:

.. code-block:: text

   fulmar_mfa      PASS  coverage  lines 99.4%, branches 99.1%
   fulmar_mfa      PASS  mutants   96.7% of 30, 100% of 20 in control logic
   fulmar_mfa_iqc  PASS  mutants   96.7% of 30, 85% of 20 in control logic

The two failing runs before this commit were ``reset_snapshot`` and
``reset_traffic``:

.. code-block:: text

   ERROR at 74105000 ps: ring byte 00/0 out, 82/0 expected

The ring node dropped its input for three cycles after its own reset,
which comes through a two-flop synchronizer, so five cycles after the ring
reset port rose. The interface specification counts three from the port.
The node now adds one cycle to the synchronizer's two (commit 4611be5),
and its unit test drives it through the synchronizer as the top does.

Earlier, every run failed from the first record, because the detector's
loop stage came one cycle later than the plan assumed (the index scaling
and the 64 branch metrics did not fit one cycle). The model, the cases and
the front end's raw-phase delay were moved to the real timing (commit
4a220bc): NCO updates reach pair ``j + 8``, timing ``j + 7`` and the I/Q
correction ``j + 13``.

Five mutants still survive, and no test from the ports reaches them:

- Base, bit 11 of the constant in the deviation term. It matters only when
  a branch's ``r1 + r2`` is 0, and no branch of any modulation has a zero
  sum (the smallest is 118). The proof of this timed out.
- Final, the read enable of the odd store of pair 0 stuck at 1. It only
  reads the memory during capture, when its output is not selected.
- Final, the snapshot register loading in every cycle. The held word only
  changes when a new request is seen, and the core makes none between
  taking the snapshot and using it.
- Final, the record drain's busy guard. Pass 2 into a record buffer waits
  for that buffer's drain, so the guard is redundant.
- Final, bit 13 of the analyzed-burst counter, which needs 8,192 bursts.

Coverage still misses the skid buffer's second entry in the sample input,
and the clamp of ``sq`` in the summary cannot be reached, since the sum
stays below 2^28.

Not run here: gate-level simulation, which needs the final netlist.

RTL freeze
==========

At the frozen RTL (commit 2283f19, the sample-pair select moved beside the
read data), ``make ci`` gave the same bench and coverage figures. The
base draw now leaves two survivors, 28 of 30 (93.3%):

- Bit 11 of the constant in the deviation term, as above.
- The front-end clock gate's test enable stuck at 1, at the ``SCE`` pin of
  the traceback's gate. The gate then stays open, so the traceback is
  clocked in every cycle. Reading the traceback, its registers load only
  under their own enables, so we expect no output to change, but the
  proof did not finish and it stays a survivor.

The final revision's draw is unchanged (96.7% and 85%).

Skid buffer and surviving mutants
=================================

The bench, coverage and mutants were run again with ``signoff`` 1.6d on
both revisions at commit ac2709a, which changes only the CORDIC and the
I/Q correction since the freeze. No run was added, because no run from
the ports can reach the second skid entry or catch one of the seven
survivors. Each has a proof or a plain reason below.

.. code-block:: text

   fulmar_mfa      PASS  bench     15 of 15 items passed
   fulmar_mfa      PASS  coverage  lines 99.382 %, 965 of 971; branches 99.057 %, 420 of 424
   fulmar_mfa      PASS  mutants   93.333 %, 28 of 30 caught (1 set aside); control 100 %, 20 of 20
   fulmar_mfa_iqc  PASS  bench     15 of 15 items passed
   fulmar_mfa_iqc  PASS  coverage  lines 99.415 %, 1020 of 1026; branches 99.109 %, 445 of 449
   fulmar_mfa_iqc  PASS  mutants   96.667 %, 29 of 30 caught; control 85 %, 17 of 20 (2 set aside)

On the commit before (dd1e520) the base draw set the traceback gate's
mutant aside as one that shows only in scan, and gave 96.7%. At ac2709a
the same mutant stays a survivor, so that analysis does not always finish
in time and the figure can move between 93.3% and 96.7% with no change to
the bench.

Second skid entry
-----------------

``smp_ready`` is computed from the occupancy and head of the next cycle,
so it is already low in the cycle after a first beat is taken, and the
source holds the next beat. A second entry would fill only if the head
stayed in the buffer while ``smp_ready`` was high, which means a beat
other than a first one waiting in ``RECEIVE`` for a full capture pair.
The sequencer sets a pair's full flag only at ``capture_done`` of that
pair, the cycle in which ``capture_pair`` moves to the other pair, and
the first beat of a burst is taken only once its pair is free, so the
capture pair cannot fill in the middle of a burst. The second entry and
the two ``occupancy == 2'd2`` arms are therefore unreachable. The
signoff tool proved the same arm equivalent in the final draw (mutant 7).

We proved it by k-induction in SymbiYosys on ``mfa_sample_in`` as it
stands. Its inputs were free, except that the full flags followed
``capture_done`` and could fall at any time, and ``snap_done`` answered
only an outstanding ``snap_req``. The proof passes, and with the full
flags left free the second entry fills in 10 cycles (the skid proof of
``make formal``, under Proofs below).

The three lines are excluded from coverage in both sign-off
configurations, with this reason and the proof named. We ran
``signoff run --only lock,design,bench,coverage`` again on both revisions
with the exclusion:

.. code-block:: text

   fulmar_mfa      PASS  bench     15 of 15 items passed, bench_burst_cycles=1062
   fulmar_mfa      PASS  coverage  lines 100 %, 965 of 965; branches 99.762 %, 419 of 420
   fulmar_mfa_iqc  PASS  bench     15 of 15 items passed, bench_burst_cycles=1066
   fulmar_mfa_iqc  PASS  coverage  lines 100 %, 1020 of 1020; branches 99.775 %, 444 of 445

The exclusion takes out four branch points in each revision, the two
``occupancy == 2'd2`` arms and both arms of the ``slot[1]`` write. The
last of these is taken in every cycle, so one covered branch leaves the
count together with the three that were never reached. The six lines it
removes were all unreached before. The branch still missed is the clamp
of ``sq`` in the summary, which the sum never reaches.

Base revision
-------------

Bit 11 of the constant in the deviation term (mutant 10) changes the
term only when ``rec_rsum`` is 0. ``rec_rsum`` is ``r1 + r2`` of a
branch taken from the reference table, whose registers load in every
clock, and it reaches the sum only two cycles after a record, so it is
always a table entry. All 192 entries (64 branches of H-CPM, GFSK and
4-FSK, code 3 being H-CPM) have a non-zero sum, the smallest being 118
(H-CPM), 158 (GFSK) and 512 (4-FSK). The mutant is equivalent.

The test enable stuck at 1 at the traceback gate (mutant 27) clocks the
traceback in every cycle. We checked a copy clocked in every cycle
against the gated one by k-induction (the gate proof), with the sequencer's enable and
start, ``scan_en``, the resets and the survivor read data free. The bank
read enable and address, the symbol writes, ``done`` and the
disagreement count are equal in every cycle. The gate closes only after
``done``, when the traceback is idle and no register can change under
its own enables, and a start always opens it. As a check, a gate that
may close during a traceback gives a difference within three cycles.

Final revision
--------------

- The read enable stuck at 1 at ``A_REN`` of the odd store of pair 0
  (mutant 28). ``A_MEN`` still follows the write, so the macro gives
  write-through data during capture. The read register then holds a
  different word at the start of the next pair 0 pass, but only in the
  two cycles before ``in_valid``, and the front end ignores data that
  is not valid. No port shows it.
- The snapshot register loading in every cycle (mutant 104). The held
  word changes only when the ring side sees a new request, which the
  core makes only in ``IDLE`` with a first beat at the head, after
  ``capture_start`` of the burst before. A ring reset during the
  handshake lasts at least 160 ns, and the request falls within two
  ``clk`` cycles of the acknowledge being seen, so no second load can
  follow ``done``. A test would need a ring reset shorter than the
  interface specification allows (Resets).
- The record drain's busy guard (mutant 105). We proved by k-induction
  on the sequencer and the record stream (the drain proof), with every
  other input free, that no record buffer waits for a drain while it is
  itself being drained. ``record_drain_go`` is then the same with or
  without the guard.
- Bit 13 of the analyzed-burst counter (mutant 107) needs 8,192 analyzed
  bursts, about 8.7 million cycles. That is over two minutes in
  Verilator, against 40 s for all runs together, and the counter has
  no other input.

======================  ===============  ===================================
Mutant                  Before (freeze)  After (ac2709a)
======================  ===============  ===================================
Base 10, deviation      survived         equivalent, table of 192 sums
Base 27, traceback SCE  survived         equivalent, proved by k-induction
Final 28, store REN     survived         equivalent, data never valid
Final 104, snapshot     survived         equivalent, given the reset length
Final 105, drain guard  survived         equivalent, proved by k-induction
Final 107, counter bit  survived         needs 8,192 bursts
======================  ===============  ===================================

The signoff tool still counts all of these as survivors. Not run here:
gate-level simulation, and the proofs of mutants 28 and 104, which
involve the whole front end and both clock domains.

Proofs
------

The three proofs are kept in ``tests/formal/``, each as a harness and a
SymbiYosys script, and read the RTL unchanged. ``make formal`` runs them
in ``build/formal/`` and fails when a proof fails, stops with an error or
runs past its time-out of 180 s. It is part of ``make ci``.
``make formal-selftest`` runs each proof on a broken variant, chosen by a
define in its harness, and passes only when every variant ends in a
counterexample. The variants drop the helper assertions, so the
counterexample is one of the property itself.

======  ==============================  ==================================  ======
Proof   Property                        Broken variant                      Time
======  ==============================  ==================================  ======
skid    no second skid entry (depth     ``FREE_PAIRS``, full flags free,    2.4 s
        24), and three cases covered    the second entry fills at step 10
        within 60 cycles
gate    gated and always-open           ``EARLY_CLOSE``, the gate closes    3.0 s
        traceback give the same         when ``go`` rises mid-traceback,
        outputs (depth 16)              read addresses differ at step 7
drain   no record buffer waits while    ``EARLY_DRAINED``, a drain may      0.6 s
        it is drained (depth 12)        end at any time, a buffer waits
                                        while drained after about
                                        3,100 cycles
======  ==============================  ==================================  ======

Times are for one core, with the RTL of commit ac2709a. ``make formal``
took 5.8 s in all and ``make formal-selftest`` 37 s, of which 36 s go to
the drain variant. A buffer waits first after two passes of 512 reads,
so that counterexample lies thousands of cycles deep, and it is found by
PDR rather than by the bounded check. The skid proof's cover task cannot
reach ``capture_done``, which needs a whole burst of 1,024 beats, so the
full flags' own path is not covered. ``make formal-selftest`` is not part
of ``make ci``.


Best-state search
-----------------

With the one-hot selects of commit 3d01438 the base draw gained a
survivor, mutant 29: in the group of ``x[n] = -1`` (states 4 to 7) the
compare of state 6 against state 4 is stuck true in the select of state
6. States 4 and 6 are then selected together whenever state 4 is best in
the group, state 6 beats state 5 and state 7 does not beat state 6, that
is with ``x[n-1] = -3`` best and +1 ranked ahead of -1.

No case reached that order. In 4-FSK every group is ranked by the branch
metrics of the step before, which grow with the distance between levels.
In GFSK state 4 is never the best state, since the group of ``x[n] = -3``
is at least as good. The 25 dB H-CPM bursts keep the levels in order.
The order was counted on the model over every analyzed burst of the
cases (49,152 steps in both revisions) and in all eleven runs of the base
(149,311 steps), and it never occurred.

The ``weak`` case adds two H-CPM bursts at 6 and 4 dB to the modulations
run. On the base the order occurs 33 times in its steps, 9 of them in the
best group, and once more where the merged metric wraps and would win.
On the final revision it occurs 48 times, 5 in the best group. With the
mutant applied to a copy of the RTL the modulations run fails from the
first record of the case on both revisions, and the unchanged RTL
passes.

=================  ===========================  ===========================
Revision           Mutants before               Mutants after
=================  ===========================  ===========================
fulmar_mfa         90.0%, 27 of 30; 100%        93.3%, 28 of 30; 100%
fulmar_mfa_iqc     not rerun                    96.7%, 29 of 30; 85%
=================  ===========================  ===========================

The proof ``best_state`` (``tests/formal/best_state``) compares the one-hot
search with the compare tree as it stood before 3d01438, taken verbatim,
with every metric and payload free and the metrics held within half the
modulo range. It is split into the group winners (36 s) and the whole
winner (73 s), because one check of the whole search ran past ten
minutes. Ties to the higher state and metrics spread over more than half
the range each end in a counterexample in ``make formal-selftest``.

One-stage correction
--------------------

With the correction in one stage (7fbd772) the final revision passed 15 of
15 bench items, with 100% of lines and 99.8% of branches (435 of 436), and
the same mutant scores as before, 96.7% and 85% in control. Of the three
mutants drawn in ``mfa_iq_correct``, two were caught and one was proved
equivalent by the tool. The burst period is 1,064 cycles.
