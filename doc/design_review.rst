=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it, and each fault that a case
could show is a row below. A second reading of the plan and the
requirements added cases 12 to 16, cases 17 and 18 were found while the
specification was written, and cases 19 and 20 at the first synthesis.
Cases 1 to 18 were fixed in the design plan or the interface specification
before the RTL was written, and cases 19 and 20 in the plan and the RTL
after the first synthesis. No requirement was eased. The final revision's
carrier loop took 13 cycles against the bound of 12 (cases 6 and 19)
until the correction was rearranged into one stage. That change was
reviewed twice from the requirements and the changed sections of the plan
alone, before its RTL was written and again after the first review's
fixes, which gave cases 21 to 28.

ECO 1 (release 1.3) was reviewed in one round by one reviewer who had no
part in it, from its specification change and its plan, before the ECO
script was written. That gave cases 29 to 39. Their record gave no
severity, so it was set here by the same rule as the rows above: high
where the fault would break a function or a target, medium where it would
miss a budget or cost a rework, and low for the documents alone.

The derivative with 8 ACS units was reviewed by one reviewer who had no
part in it, from the requirements, the specification change and the
derivative's floorplan plan, while the 8-unit RTL was being written. The
reviewer worked the carrier loop's cycles, the loop offsets, the
recursion with the half-step selection, the survivor write against the
traceback's reads, resets and stalled outputs between the halves, the
throughput, and the floorplan's area and pin channels at 52%, and found
cases 40 to 51. The carrier loop of 12 cycles, the offsets, the bank
ping-pong, the claim that a pass never stalls once started, and the
period of about 2,100 cycles were worked through and held.

The hold of the record reference to the best path (case 12) was reviewed
in one round by one reviewer who had no part in it, from the requirements
and the changed section of the plan, after its model was written and
while its RTL was written. That gave cases 52 to 55. The review worked the
start of pass 2 with a wrong ``y[-1]`` or ``y[-2]``, the last records,
consecutive events, carrier and timing offsets, GFSK and 4-FSK, 8 ACS
units, stalls and the accumulators through the rule, which held there. It
read the vote on the path of two steps later, which was then changed to
one step for its size, and the plan's model runs were repeated with it.

The last column names the test or run that covers each case. A run of the
top-level testbench is named by its ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Registered ``rec_ready`` and ``sym_ready``: with ready 1, 0, 1, 1 the drain skips one record and sends the next twice.
     - high
     - ``rec_ready`` and ``sym_ready`` drive the load enable of their output register directly. ``smp_ready`` stays registered, with a two-entry skid buffer.
     - ``random_ready``: both readies random every cycle with long low stretches, every beat checked once and in order.
   * - 2
     - The symbol drain of burst N waited for burst N+2, which waited for that drain, so the third burst deadlocked and a lone burst never drained.
     - high
     - Traceback and record drain start when pass 2 ends, the symbol drain when the traceback ends. Each writer waits only for the memory it overwrites.
     - ``single`` (one burst, then idle), ``stall`` (``sym_ready`` low for more than a burst period over four bursts), and the bench watchdog.
   * - 3
     - A ring reset between the acknowledge and the core's load of the configuration gave the core a mix of old and reset fields. The same held for results.
     - high
     - Only request and acknowledge flops are reset. Held data registers are loaded when the request rises and have no reset.
     - ``reset_snapshot`` and ``reset_result``: each reset alone at its minimum length in every cycle of each handshake.
   * - 4
     - With ``ACS_UNITS = 8`` a burst takes about 2,100 cycles, and the carrier loop is two cycles longer than the first estimate's (13 cycles in the final revision against 11).
     - medium
     - Both revisions use 16 ACS units.
     - The goal on ``bench_burst_cycles`` in every sign-off run, and the cell counts of the first synthesis.
   * - 5
     - Record rows stacked behind the banks left the ACS band at 81 to 99% local density (88 to 109% final).
     - high
     - Macros in single rows along the edges, the record pair at the east edge. The main region is about 1.25 mm2 at about 58% (64% final).
     - The floorplan script's main-region density report, and global placement and global route of both revisions.
   * - 6
     - A CORDIC in two cycles does not fit (about 1.8 ns an iteration), which made the final carrier loop 13 cycles.
     - high
     - The reference increment is selected with the best state, and the phase detector, loop filter and NCO share one cycle. The CORDIC became four stages of three iterations with the derotation in the last (case 19). With the index scaling in its own cycle, the loop measures 11 cycles in the base and 13 in the final revision, one over the bound, which is open.
     - The carrier-loop latency test of both revisions, and placed timing at the slow corner.
   * - 7
     - SRAM read clock-to-output of 6.4 to 6.7 ns leaves about 1 ns, so a pair multiplexer ahead of the first register misses the period.
     - high
     - Every read port is registered at the macro pins inside its wrapper, and selection follows that register. Macro clocks may be advanced up to 0.5 ns.
     - Placed and routed timing at the slow corner with the memory read paths listed in the run record.
   * - 8
     - A full 2x2 correction matrix at two samples a cycle costs 5,600 to 7,300 cells against the 2,600 that 8% allows.
     - medium
     - Lower-triangular correction ``[1 0; p g]`` after DC removal, two products a sample, each 12 by 8 bits (case 20).
     - Cell counts of both revisions at the first synthesis, and the utilization script on both placed designs.
   * - 9
     - The snapshot landed after capture had started, so the first samples of a burst were scaled with the previous shift.
     - medium
     - The snapshot is taken before the first sample is written, ``smp_ready`` stays low until it lands, and it travels with the pair.
     - ``shift``: the input shift changed between bursts, each burst checked against the model with one shift.
   * - 10
     - A 12 by 12 scaling multiply and 64 branch metrics in one cycle exceed 7.1 ns.
     - medium
     - The modulation-index scale is one plus a 10-bit correction, so the product is narrow.
     - Placed timing at the slow corner.
   * - 11
     - Sign-off's ``utilisation_pct`` counts macros, so the planned design reads about 73%, not 52%.
     - low
     - The project's own script measures standard-cell area over core area less macro area.
     - The floorplan-target script, seen to fail on a placement with a shrunken core.
   * - 12
     - Phase error against tentative decisions: a decision corrected one step later leaves a lasting 24 degree reference error in 3RC at h = 1/3, which the carrier loop follows and the records show.
     - high
     - Each trellis state keeps the reference phase of its survivor, and the carrier loop follows the best state's phase. Records and accumulators use decisions delayed by seven steps from the best survivor, with the received phases delayed to match. A delayed decision whose survivor is dropped later still left the record reference off for the rest of the burst (about one H-CPM burst in 360 at 18 dB), so the record reference is held to the best path of one step later by a two-count vote (plan, section Delayed decisions, records and accumulators).
     - ``record_reference`` (ten H-CPM bursts at 18 dB, every record checked against the symbols sent; seen failing on the RTL before the vote), the model's checks of corrected tentative decisions (at least five corrections a burst, mean carrier error after each below 100 units against the 273 that the fault would leave) and of the record reference after a dropped decision, and every case compared record by record with the model.
   * - 13
     - The snapshot was taken when a pair became free, so settings written while idle applied one burst late, and a disabled configuration could hang the input.
     - medium
     - The snapshot is requested when a burst's first beat arrives, and ``smp_ready`` is held low until it lands. Bursts are taken and discarded while analysis is disabled.
     - ``shift`` (configuration committed while idle) and the ``disabled`` case.
   * - 14
     - With a stalled record output, the summary and the traceback end states of one burst were overwritten by the next burst of the other parity.
     - medium
     - Summary, end states and burst tag are held per parity. A record buffer counts as drained only after its summary beat.
     - ``stall``: ``rec_ready`` held low for 1,200 cycles after a burst's pass 2, and ``sym_ready`` held low over four bursts.
   * - 15
     - Rewinding the NCO by the final frequency estimate started pass 2 up to 51 degrees off when the transmitter drifted.
     - medium
     - At the start of each pass the reference phases are loaded from the first received sample, so pass 2 starts with no phase error whatever the NCO phase is. A residual frequency error from drift is removed by the loop.
     - The model's drift check, and the ``hcpm`` bursts compared with the model.
   * - 16
     - A ring read returned bytes of two result sets, and two configuration writes in separate frames could reach one burst half applied.
     - medium
     - Results are read through a view that a read of ``RES_SQ`` latches. Configuration is written to staging registers and applied by ``COMMIT``.
     - ``ring``: view atomicity while results arrive, and staged writes with a burst between them.
   * - 17
     - The branch metrics of the last step of a burst need the even sample of a step that does not exist.
     - low
     - The last step uses its first half increment twice.
     - Every burst compared with the model.
   * - 18
     - Interpolation toward the earlier sample has no earlier sample for the first pair of a pass.
     - low
     - The first pair's even sample is its own predecessor, so its interpolation leaves it unchanged.
     - Every burst compared with the model.
   * - 19
     - Synthesized, a CORDIC iteration costs 2.0 to 2.5 ns and not 1.8 ns. Three stages of four iterations missed the cycle by up to 1.5 ns after resizing, and the one-cycle correction stage by 2.4 ns.
     - high
     - Four CORDIC stages of three iterations, with the rounding, the derotation and the interpolation differences in the last stage on the short angle path. The correction takes two stages, and the index scaling ahead of the branch metrics took a cycle of its own as well. The latency test measures 11 cycles in the base and 13 in the final revision, one over the 12-cycle bound, and this is listed as open. The I/Q update reaches pair ``j + 13``.
     - Placed timing at the slow corner, the carrier-loop latency test, and the model's I/Q convergence check.
   * - 20
     - The correction with 16 by 12 products synthesized to about 7,800 cells, 16% of the base instead of 8%, which would put the final revision near 60% in the base's outline.
     - medium
     - The products use the upper 8 bits of each coefficient and the upper 12 bits of the sample. The coefficients step in 0.1%, and the model's convergence check still passes.
     - Cell counts of both revisions, and the utilization script on both placed designs.
   * - 21
     - Forming the offset terms of the matrix a cycle ahead (``pa * (dc_i >>> 4) + ga * (dc_q >>> 4)``) takes two more 12 by 8 products a sample, which the correction's share of the cells cannot hold.
     - high
     - The offset of Q is removed after the matrix, so ``dc_q`` estimates the offset that Q carries there and no product of an offset is formed. The sign-sign update drives the output offsets to zero either way.
     - The model's I/Q convergence check, whose ``dc_q`` target is now ``g * d_q + p * d_i``, and the cell count of the final revision.
   * - 22
     - Counted from the stage numbers of the plan, an update of step ``j`` reached pair ``j + 12``, not ``j + 13``.
     - medium
     - The coefficients, their Booth digits, the constant row and ``dc_i`` are held one cycle, which keeps ``j + 13``. The plan states it.
     - Every final-revision burst compared with the model, which applies the update at ``j + 13``, and the front-end unit test.
   * - 23
     - The plan's history of the carrier loop (a first estimate of 10 with two stages grown by a cycle) did not add up to the 11 cycles of the base.
     - medium
     - The history now gives each change: the CORDIC grew to four stages and took the derotation into its last, and the index scaling got a stage of its own.
     - The carrier-loop latency test of both revisions.
   * - 24
     - The clear of the accumulators at the start of pass 1 could meet loop updates of the previous burst still in the pipeline.
     - medium
     - The last update of a pass lands 13 cycles after its last sample enters, inside the turnaround of about 20 cycles, before the clear. The plan states it.
     - Back-to-back bursts in the ``workload`` and ``mixed`` runs compared with the model.
   * - 25
     - Without the saturation of ``I - dc_i`` inside the products, a clipped input gave a different ``q2`` from the two-stage form (508 units at ``I = 32767``, ``dc_i = -4088``).
     - low
     - The products now take the sample as stored, so no intermediate difference is formed. The model defines the new form bit for bit.
     - Every final-revision burst compared with the model.
   * - 26
     - Two samples are corrected a cycle, so the stage holds four 12 by 8 products, about 2,900 cells by count against about 2,500 for 8% of 31,000 cells.
     - medium
     - Synthesized alone with the flow's mapping, the one-stage correction has 3,391 cells against 3,926 for the two-stage form, because the DC subtraction ahead of the products is gone. The count stays above the first estimate of 2,600, as the two-stage form did (case 20).
     - The final revision's synthesis (``runs/closure.rst``).
   * - 27
     - The plan's figure of 10.3 ns for the two-stage form suggested that the stage without its DC subtraction would still exceed the 7.1 ns of logic a cycle.
     - medium
     - The 10.3 ns figure was the whole serial arrangement with its DC subtraction. Synthesized alone at the slow corner without wires, the sample path arrives at 6.00 ns (+2.02 ns of slack) and the worst path, from the held Booth digits, at 6.76 ns. The output registers get the useful skew of the first CORDIC stage.
     - Synthesized and placed timing of the final revision at the slow corner.
   * - 28
     - ``dc_i`` was not among the held registers, so read literally ``i2`` saw an update one pair earlier than ``q2``.
     - low
     - ``dc_i`` is held with the coefficients.
     - Every final-revision burst compared with the model.
   * - 29
     - The ring unit test never ran on the patched RTL, and its model expected address 0x05 to read 0. The unit test on the patched RTL stops on "register 05 reads 00000001, expected 00000000".
     - medium
     - The testbench patch sets the unit test's model of 0x05 to 1, and its script takes the RTL folder and its own testbench.
     - ``make eco-ring-unit`` passes on the patched RTL and fails on the frozen RTL (two errors at 0x05). It is part of make signoff and CI.
   * - 30
     - The plan's 2.5 ns for the rounding incrementer was too low: 3.7 to 4.7 ns with wires, and the bit 8 registers stand 400 to 700 um from the others. ``freq`` = -1 carries through all 19 AND gates into ``queue[*][49]``.
     - medium
     - The incrementer cells are anchored at their bits' multiplexer gates as a compact column, with group carries, and the estimate is given for each revision with its wires.
     - The ECO stage's before-and-after figures of the result-register paths, and sign-off's slack check on both ECO configurations.
   * - 31
     - The neighbour reroute of the timing ECO passes would reach clock leaf nets. A new cell beside a result register would reroute its clock leaf and move the skew of every sink on it.
     - medium
     - No new cell abuts a start cell, so no neighbour's nets are routed again, and the whole design is timed by sign-off.
     - The stage's list of nets routed again, make clock-report on the edited databases, and sign-off's ``clocks`` check.
   * - 32
     - The plan's count of nets was off: 40 of the 42 result nets were counted twice, and the decode reads 13 ring register nets. None, clarity only.
     - low
     - 141 nets, listed by kind.
     - The stage's count and sign-off's ``nets_rerouted``.
   * - 33
     - The ECO plan gave no names or places for the final revision, and its base box was slightly small. A script with the base's names finds nothing in the final revision.
     - medium
     - The plan gives both revisions, and the script finds the pins by their cones and takes the prefix by revision.
     - The ECO stage runs on both revisions.
   * - 34
     - Antennas and slew on the long bit 8 nets were not covered. A long route breaks the antenna ratio.
     - medium
     - The antenna loop of the timing ECO passes runs in the stage, and the goal on added cells allows for diodes.
     - The stage's antenna count, and sign-off's ``antenna`` and ``electrical`` checks.
   * - 35
     - The ECO plan had no functional check of the edited netlist. Pair 0's sum on ``B1`` in place of ``A1`` would pass timing and routing with a wrong summary.
     - high
     - Sign-off's equivalence check against the patched RTL's synthesis, and its gate simulation with the patched testbench.
     - ``equiv``, ``rtl`` and ``gatesim`` of both ECO configurations.
   * - 36
     - The fill handling of the ECO was not pinned down. The whole fill recreated would count in the cells added.
     - medium
     - Only the fill under a new cell goes. The whole fill is recreated only in an antenna round, and keeps its names where its gap is unchanged.
     - Sign-off's ``frozen`` figures.
   * - 37
     - The keep-out around the branch metrics can never trigger, and the risk is a route through the congested spot. A net routed again that detours through the spot would add to its use unseen.
     - medium
     - The stage stops if a net routed again crosses the branch metrics.
     - The stage's count of such nets (none in either revision).
   * - 38
     - The ECO makefile reused a variable name of the Makefile, and the timing ECO's rule for ``final.odb`` matched the ECO folder. A change to the ECO script would not run the edit again, and make gds in the ECO folder would start the timing ECO there.
     - medium
     - Own variable and stamp names, and the timing ECO's rule is left out in the ECO folders.
     - ``make eco-layout`` in the release run.
   * - 39
     - The plan's "everything else holds for both releases" covered release 1.2's figures, the ``ECO`` register's row gave no field, and the integration notes named only release 1.2. None, clarity only.
     - low
     - The sentence is limited to behaviour, the ``ECO`` row gives its field, and the integration notes gain a release 1.3 part with the edited views.
     - Read in the documents.
   * - 40
     - Nothing aligned the half-step phase with the start of a pass. Passes start on either cycle parity (the last sample beat, a record buffer's drain), and the front end and detector are clock-gated between passes, so a pass started out of phase would swap the halves and mix two steps in every 16-state write.
     - high
     - Each pass's first pair starts a first half: the phase travels with each pair's valid flag, and the sequencer's pacing restarts with each pass. An assertion checks that the first pair of every pass reaches the branch metrics in a first half.
     - The derivative's bench, whose passes start on both parities (``random_ready``, ``stall``, a gap in ``smp_valid``), compared with the model at 8 units, and the assertion.
   * - 41
     - The reference selection by half puts a signal that changes every cycle on the branch-metric stage, whose modulation paths through the table had failed once (-0.076 ns) and took two cycles.
     - medium
     - Each lane selects between two constants of the modulation with a copy of the half flag for its group of lanes, so the path is a short one-cycle path and the modulation paths keep their two cycles.
     - Placed and routed setup at slow on the derivative, with the half flag's paths into the branch metrics listed in the run record.
   * - 42
     - The 544 state flops must hold at the end of the first half, and the kit has no flop with an enable.
     - medium
     - A select ahead of each state flop, at the end of the recursion, with the recursion's slack checked at placement.
     - The derivative's ACS paths at slow (state to state, state to holding register) in the run record, and the derivative's bench.
   * - 43
     - The plan did not say when step 511 runs. With the base's one-cycle tail it would overwrite ``d1`` and ``d2`` before step 510's second half and land in a cycle with a loop update.
     - medium
     - Step 511 is scaled two cycles after step 510, in the slot of a pair 512.
     - Every derivative burst compared with the model at 8 units, record 511 and the summary's ``hc`` included.
   * - 44
     - The clock trunk could not climb from the gap between banks 0 and 1, which opened onto the back of the record block, and the centre between the rows fell inside the block's channel.
     - medium
     - The record block stands below the north row, so the main region is one L, the derivative's clock, reset and scan pins move to the gap between S0 and bank 0, and its roots stand at the inner corner of the L. The ring pins move to the gap between S3 and bank 2.
     - ``make clock-report`` on the derivative against 0.30 ns of spread and 2.5 ns of insertion at slow, open after the first layout (0.761 and 2.502 ns).
   * - 45
     - The main region was smaller and denser than the base's (about 0.93 mm2 in two parts at 68 to 78%), and the plan fixed neither the block's place nor the region.
     - medium
     - The block stands against the north row with a 100 um channel, which makes the main region one piece of 1.12 mm2 of rows, given in the plan.
     - ``scripts/density.tcl`` on the derivative's floorplan and placement, and its global route with the congestion map in the run record.
   * - 46
     - The plan's claim that 16 units give release 1.3's netlists was loosely worded, and the 8-unit logic has to go into released files that the ECO patches also touch.
     - medium
     - The 8-unit logic is in generate branches that elaborate only at 8 units, the ECO patches still apply, and the netlists of both revisions and of the ECO copy are compared byte for byte with release 1.3's.
     - The netlists' checksums in ``runs/acs8.rst``, and the release run's rebuild of every released database.
   * - 47
     - The size and die figures left out the derivative's own additions: the holding register, the state hold and the reference selection.
     - low
     - The estimate counts them, and the die is given as about 2.9 mm2 before the freeze.
     - The derivative's synthesis count and its cell area after the clock tree.
   * - 48
     - The plan and the first floorplan script described different floorplans.
     - low
     - The plan gives the layout that the script builds.
     - The floorplan figures in ``runs/acs8.rst`` read against the plan.
   * - 49
     - Wording: the survivor write read as straight from the units, the interface named a correction loop that the derivative does not have, and the budgets and the opening left the derivative out.
     - low
     - The write comes from the decision registers a cycle later, as with 16 units. The interface names the carrier, timing and index loops only. The budgets table and the opening name the derivative.
     - Read in the documents.
   * - 50
     - The requirements describe two revisions in one outline, and the derivative is a third configuration with an outline of its own.
     - low
     - No change: the design plan names the derivative as a level of its own, and the requirements accept 8 ACS units.
     - Read in the documents.
   * - 51
     - The rule that registers move only with a pair, read literally, would hold the NCO's update until the next pair and make the carrier loop 13 cycles.
     - low
     - The loop registers take each update in the cycle it arrives, and only registers that carry a pair's value to the next pair move with the pair.
     - The carrier-loop latency test at 8 units (12 cycles, NCO offset ``j + 5``).
   * - 52
     - Inside an error event of the delayed decisions, the tentative paths of two steps can agree and win the vote (H-CPM at 14 dB, records 108 to 115 saturated, 154.4 units RMS against 144.8 without the vote).
     - low
     - The plan states it. The vote is kept, since three or four equal differences in a row, or the path of step ``m + 6``, read no better on average over 441 bursts at 14 dB (127.75, 127.91 and 127.49 units against 127.69, and 132.02 without the vote).
     - The model runs of the plan's figures (``runs/measurement.rst``).
   * - 53
     - A decision dropped only at the end of the burst is never taken out, because the last records have no later path (H-CPM at 10 dB, ``y[502]`` dropped, records 503 to 511 a third of a turn off).
     - low
     - No change: holding the last records to the final state's path would need its phases several steps back, a lookup for each step. The plan states the limit.
     - Read in the documents.
   * - 54
     - The vote's count had no stated start, and a start at 2 moves the first hold by two records from the model.
     - low
     - The candidate and the count are 0 at the start of pass 2.
     - ``record_reference`` and every case compared with the model record by record.
   * - 55
     - The plan said that the reference takes one wrong increment, where the wrong decision enters the increments of three branches.
     - low
     - The plan was rephrased.
     - Read in the documents.
