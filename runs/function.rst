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

Base survivors: the modulation-index accumulator at its lower limit, one
bit of the deviation term, and positive saturation of the Q input. The
final revision's survivors include a lost reset on the core reset
synchronizer's first flop, one snapshot bit, and the ring node's read
decode. Better tests for them are open, and the final revision's score
is listed in the pending file.

Not run here: gate-level simulation, which needs the final netlist.
