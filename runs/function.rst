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
