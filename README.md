# Fulmar-MFA

Fulmar-MFA is the modulation fidelity analyzer of a land-mobile radio test
set. It takes bursts of 1,024 complex samples from the instrument's
receiver, detects the H-CPM, GFSK or 4-FSK symbols with a 16-state Viterbi
detector, and measures how far the transmitter strays from its ideal phase
trajectory. Each burst is analyzed in two passes from stored samples, and
the block sends one 64-bit record per symbol, a burst summary and the
decided symbols. It is built flat in IHP SG13G2 at 117.5 MHz (8.51 ns) with
twelve SRAMs, in two revisions: the base (`fulmar_mfa`) and the final RTL
drop (`fulmar_mfa_iqc`), which adds I/Q imbalance and DC-offset correction
in the same floorplan. A derivative, `fulmar_mfa_acs8`, is the base with
8 ACS units at two cycles a trellis step, in a smaller outline of its own
(`runs/acs8.rst`).

<img src="runs/route.png" width="600" alt="Cells of the routed base revision: memories in rows along the north and south edges, the sample stores in the west column and the record pair at the east edge, the logic in the main region between them">

The picture shows the cells and memories of the routed base revision
after the ECO and notch stages of its layout of build AB
(`runs/record_reference.rst`, commit 276a5b8, drawn by `make
routed-images`); `runs/route_congestion.png` is its global-route
congestion map, and `runs/route_iqc.png` and
`runs/route_iqc_congestion.png` are those of the final revision in the
same build. `runs/acs8_route.png` and `runs/acs8_route_congestion.png`
show the derivative's layout of build AA (commit e8c7452), its last
finished one.

## Outline

| Item | Value |
|---|---|
| Die | 2,223.36 x 1,493.10 um, 3,319,699 um2 |
| Core | 2,203.20 x 1,470.42 um, 3,239,629 um2, at (10.08, 11.34) |
| Memories | 1,312,304 um2, 12 macros |
| Aspect ratio | 1.49:1, wider east-west |

The outline was sized at RTL freeze from 996,051 um2 of cells measured
after the clock tree and its repair, for 52% of the core less the memories
(`runs/cts.rst`). Both revisions use it. The derivative's outline is
2,148.00 x 1,440.18 um (3,093,507 um2, core 2,127.84 x 1,417.50 um,
1.49:1), sized alike from 881,147 um2 (`runs/acs8.rst`).

## Targets and measured results

The base and the final revision were laid out from synthesis in one
clean clone at commit 276a5b8, whose RTL holds the record reference's
hold to the best path (build AB, `runs/record_reference.rst`), and
signed off there with the sign-off runs and own checks of `make
signoff`. The derivative's layout of that RTL did not finish (its final
global route left 16 edges over capacity, `signoff/pending`), so its
figures below are those of its last finished layout, build AA (commit
e8c7452, `runs/measurement.rst`), whose RTL is that of build Z, before
the record reference's mend. A second attempt with changed global-route
reserves for the derivative alone (2d6999d) routed globally without
overflow, and its detailed route was stopped unfinished. Figures of the RTL alone (bench, model, loop latency) are of the
present RTL in all three.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Burst period | at most 1,200 cycles; derivative at most 2,300 | 1,062 base, 1,064 final, 2,095 derivative (`bench_burst_cycles`) | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative 94d7ec8, `signoff run --only design,bench,coverage,mutants` |
| Testbench | every run passes | 16 of 16 bench items on base, final revision and derivative; the accuracy run holds the half-turn deviation, the mean frequency error, the GFSK bursts without signal and the records of ten H-CPM bursts at 18 dB (`record_reference`) | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative 94d7ec8 |
| Measurement accuracy | a transmitter without error reads a deviation ratio of 1 and an unbiased mean frequency; one with an index error `e` reads 1 + `e` and about no frequency error; records follow the decided symbols | continuous +3 H-CPM reads 1.0000; 18 ideal bursts read a mean frequency error of -1.10 units (4-FSK +0.15); H-CPM bursts at 18 dB with a dropped delayed decision read 64.8 to 73.3 units RMS in the bench (269.2 to 508.4 before the record reference's hold), against 58 from the noise; at +10% index error the ratio reads 0.982 to 1.073, the frequency up to 17,495 units off and `mu` up to 153 (open) | 276a5b8, bench; `make bench-index-accuracy`; `runs/record_reference.rst`, `runs/measurement.rst` |
| Coverage | 90% of lines and branches | base 100% of lines and 99.8% of branches, final 100.0% and 99.8%, the unreachable second skid entry excluded by proof; derivative 99.8% and 99.4% | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative 94d7ec8 |
| Mutants | 26 of 30, and 14 of 20 in control | base 96.7% and 100%; final 93.3% and 85%; derivative 90% and 80%; every survivor has a proof or a written reason | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative 94d7ec8 |
| Carrier loop | at most 12 cycles | 11 base, 12 final, 12 derivative (a final revision at 8 units, not a product, takes 13) | 46837c0, the loop-latency parts of `make signoff` in build AB's clone |
| Cells | about 31,000 (an estimate) | 53,574 base, 57,584 final, 47,001 derivative, synthesized without memories; the plan's section on size gives the count by unit | 276a5b8, `make synth` in build AB |
| Outline | about 1.5:1, 52% base and 56% final; derivative 52% in its own | die 2,223.36 x 1,493.10 um (3,319,699 um2), core 2,203.20 x 1,470.42 um (3,239,629 um2), 1.49:1; derivative die 2,148.00 x 1,440.18 um (3,093,507 um2, within its goal of 3,094,000), 1.49:1 | 2283f19, `runs/cts.rst`; derivative 01d1dd2, `runs/acs8.rst` |
| Utilization, cells over core less memories | 52% base, 56% final, 52% derivative | routed base 52.4% (1,010,690 um2), final revision 56.6% (1,091,146 um2); derivative 52.4% after the clock tree in build AB, whose route did not finish (52.5% routed in build AA) | 94d7ec8 (base) and 0038381 (final), build AB; derivative e8c7452, build AA |
| Pin gaps, layers, macros, chains | samples west, outputs east, ring north, each group in the gap the plan names; Metal1 to Metal5 | every item passes on the placed and routed databases of both revisions and on the placed derivative (its clock, reset and scan pins in the gap between S0 and bank 0, x 427.20 to 746.88 um); both revisions' floorplans identical | df85fd1, `make ci` on a clean clone; 94d7ec8 (base) and 0038381 (final), the routed floorplan checks of build AB |
| Global-route overflow | none | 0 in both revisions; derivative 16 edges one track over in build AB (open, `acs8_layout`), 0 with the reserves of 2d6999d (not finished), 0 in build Z | 276a5b8, build AB; derivative 2d6999d, trial; 43b3aec, build Z |
| Core clock, setup | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV | +0.083 ns base, +0.133 ns final revision (met); derivative +0.046 ns in build AA | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative e8c7452, build AA |
| Hold | met at fast | +0.043 ns base, +0.058 ns final; derivative +0.053 ns in build AA | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative e8c7452, build AA |
| Scan shift mode | 40 ns, both clocks | setup met, +6.315 ns base, +6.136 ns final and +4.007 ns derivative (build AA) at slow; hold met | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative e8c7452 |
| Slew, capacitance, fanout | Liberty's limits | no pin over its slew, capacitance or fanout limit in either revision (sign-off's `electrical`); the derivative's build AA alike | 94d7ec8 (base) and 0038381 (final), build AB sign-off |
| Clock tree | skew at most 0.30 ns, insertion at most 2.5 ns at slow (plan) | every item of `make clock-report` passes in both revisions: balanced registers 0.202 ns and 0.192 ns at slow in the base and the final revision, largest insertion 2.276 and 2.368 ns, and every useful-skew group within its window (the correction group 0.554 ns late, the launch group -0.350 ns); derivative 0.263 ns and 2.240 ns in build AA | 94d7ec8 (base) and 0038381 (final), build AB, `make clock-report`; derivative e8c7452 |
| Scan | full scan, 8 chains in `clk` and 1 in `ring_clk` | 9 chains of 547 to 562 flops in the base and 591 to 666 in the final revision; the shift through every chain of the routed netlist passes in both; derivative 532 to 562 in build AA | 94d7ec8 (base) and 0038381 (final), build AB; `make scan-shift` |
| Static IR drop | at most 3% per rail | base 0.115%, final revision 0.100% (worst rail); derivative 0.100% in build AA | 94d7ec8 (base) and 0038381 (final), build AB; sign-off's `ir` check |
| Power | | 82.3 mW base, 84.5 mW final, in the workload at typical; derivative 66.8 mW in build AA | 94d7ec8 (base) and 0038381 (final), build AB; sign-off |
| Routing, LVS | clean | router markers 0 and LVS clean in both revisions; derivative clean in build AA | 94d7ec8 (base) and 0038381 (final), build AB; sign-off |
| DRC | clean | clean in both revisions (the notch stage found no jog to patch); derivative clean in build AA | 94d7ec8 (base) and 0038381 (final), build AB; sign-off |
| Antennas | none | none in either revision; derivative none in build AA | 94d7ec8 (base) and 0038381 (final), build AB; sign-off |
| RTL against the routed netlist | every register | equivalence, register matching, structure, crossings and the gate-level bench pass in both revisions; the derivative alike in build AA | 94d7ec8 (base) and 0038381 (final), build AB sign-off; derivative e8c7452 |
| Sign-off | SIGNOFF PASS with the release bars, and the own checks | SIGNOFF PASS on the base and on the final revision (29 checks each, recorded; the lock check, which CI runs, had no locked folder beside the clone); the derivative is not signed off at this RTL (its layout did not finish, `acs8_layout`), and its build AA read SIGNOFF PASS on the RTL before the record reference's mend; every own check of `make signoff` on the two revisions passes but the index-error bench; the release bars are not run yet; releases made: 1.3 (a69bf8a); release 1.4 not made | 94d7ec8 (base) and 0038381 (final), build AB; derivative e8c7452, build AA; `runs/record_reference.rst` |

## Open items

| Row of `signoff/pending` | Figure |
|---|---|
| `index_error_accuracy` | a transmitter with a +10% index error reads deviation ratios of 0.982 to 1.073, frequency errors up to 17,495 units and a final `mu` up to 153 (`make bench-index-accuracy`), against 1.10 within 2%, 50 units and about 0; six attempts are recorded in `runs/measurement.rst`, the plan's section Loops gives the accuracy the design reaches; the fifth, a walk correction with an index estimate of its own, met the targets in the model and RTL (ebd40ff) but adds about 84,000 um2, some 6 points of utilization against the outline's 2 of margin, and was taken out (ba040cf); the sixth, a model study of a smaller walk with an estimate from the long-run phase, still lost lock on 9 of 48 H-CPM bursts at +10% and was estimated at 15,000 to 18,000 um2, more than the derivative's outline leaves |
| `acs8_layout` | the derivative's layout of the present RTL did not finish: its final global route left 16 edges one track over (Metal3 4, Metal5 12) in the channel between its symbol and record memory rows; with the reserves of 2d6999d a trial routed globally without overflow (setup -0.441 ns on the estimate), and its detailed route was stopped unfinished, so the derivative's last finished and signed-off layout is build AA (e8c7452), whose RTL precedes the record reference's mend (`runs/record_reference.rst`) |

Release 1.3 is commit a69bf8a, with ECO 1 (the summary's rounded mean
frequency and the `ECO` register) made on the routed databases of both
revisions; its release run is in `runs/release.rst` and its notes in
`doc/release.rst`. ECO 1's patches, netlist edit, make rules and
configurations are kept in `eco/` as they ran from that tree. The RTL now
holds ECO 1's change itself, together with the mends of the deviation sum
and of the carrier loop's integral (`runs/measurement.rst`), so every
configuration is laid out anew from synthesis in the same outlines.
Release 1.4, the first with the derivative, is not made. In build AB
the base and the final revision read SIGNOFF PASS, and the derivative's
layout of the same RTL is open; the release run (`make signoff`, then
`make release`, from one clean clone) has not been run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan (specification), the interface specification, the integration notes, the design review |
| `model/` | the bit-accurate reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench; `tb/unit/` holds the unit tests of the RTL blocks |
| `tests/` | the case generator and its cases, the carrier-loop latency test, the four-state reset simulation, the scan shift |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement with scan stitching, clock tree, global and detailed route, GDS and hand-off views |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `*.limits.toml` are the locked targets |
| `runs/` | run records, the table of runs, the pictures and `signoff.csv` |
| `views/` | the abstract, timing models and constraints of each configuration, written by `make handoff`: those of the base and the final revision from their layouts of build AB, those of the derivative from its layout of build AA, and under `views/eco1/` those of ECO 1 (release 1.3, build V); sign-off compares each with the ones it rebuilds |
| `eco/` | ECO 1 of release 1.3 as it ran from the tree of commit a69bf8a: its patches to the RTL, the model and the testbench, the netlist edit (`eco1.tcl`), its make rules (`eco1.mk`) and its design and sign-off configurations; the RTL holds its change since, so the build and CI no longer use them |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, OpenSTA and KLayout; the tests use Verilator 5,
Icarus Verilog and Python 3 with NumPy; and the IHP SG13G2 kit is read
from `$PDK_ROOT`, the flow scripts' platform files from `$FLOW_HOME`.

`make synth`, `floorplan`, `place`, `cts`, `grt`, `drt` and `route`
build the stages of one design (`DESIGN=fulmar_mfa` or `DESIGN=fulmar_mfa_iqc`)
under `build/`, and each stage is redone only when the content of its
inputs changes. `route` ends in the ECO stage (`flow/eco.tcl`), which
repairs the detailed-routed database on extracted parasitics and writes
`eco3.odb`, and the notch stage (`flow/notch.py`, KLayout's Python module
in OpenROAD's Python), which patches same-net notches of the kit's Mn.b
rule that the router leaves and writes `final.odb`. `make gds` streams `build/DESIGN/final.gds`, and
`make handoff` writes the netlists, abstract, timing models, parasitics
and constraints for the chip (`doc/integration.rst`). `make check-views`
compares the timing models with the routed block at every port, latest
and earliest arcs within 5 ps, and `make check-abstract` routes a top
around the abstract to pins of every edge. OpenROAD's router reaches an
edge pin even through an abstract without pin cut-outs, so that check
tells the two apart only by its geometric items (pins under an
obstruction, wires closer to one than the layer's spacing).
`make watched-paths` prints the watched paths (memory reads and writes
by type, ACS recursion, branch metrics and their paths into the ACS
state, carrier loop, first CORDIC stage, correction, port groups) on
sign-off's parasitics.

## Testing

The whole test runs from the repository's root with one command:

    make ci

It runs the testbench of both revisions with coverage and mutants, runs
the flow of `fulmar_mfa` through global placement, reads the SDCs of both
revisions on their netlists, holds the placed design to the floorplan
and scan targets, compares the two revisions' floorplans, pins, memories
and grid (`floorplan-match`, with a selftest), and runs the proofs of
`tests/formal` (`make formal`,
with `make formal-selftest` outside CI). SymbiYosys and Yices are needed
for the proofs. For the derivative it runs the lock, design and bench
checks on its copy under `build/acs8`, its flow through global placement
with the flow's checks, `signoff run --early` and the floorplan targets
on the placed design, its carrier-loop and four-state tests, a short
bench of the final revision at 8 units, and the checks that the bench
fails with the holding register bypassed and with the summary's rounding
offset off by one (`make bench-rounding-offsets`), and it runs the unit
test of the register ring. Each part prints its time, and the last line counts the
parts that passed and failed. The sign-off results are kept in
`build/signoff-cfg/`, and items that are not met yet are listed in
`signoff/pending`.

The bench's accuracy run (`+test=accuracy`) holds the measurements to the
requirements on clean transmitters: the deviation ratio of H-CPM bursts of
half-turn symbols, and the mean frequency error over carrier offsets in
every modulation. It takes the true offset and index error of each burst
from `tests/cases/truth.txt`, which the case generator writes. The same
run holds the records of ten H-CPM bursts at 18 dB (case `reference`) one
by one against the symbols sent (`+test=record_reference`), so that a
reference error that lasts after a dropped decision fails; `make
bench-record-reference` runs that test alone. Bursts with
a modulation-index error alone are judged by `+test=index_accuracy`, which
the present loops do not pass (the plan, section Loops, gives the accuracy
they reach). It is therefore not among the design's bench
runs and is run outside CI by `make bench-index-accuracy` (`INDEX_DESIGN`
selects the configuration, `fulmar_mfa` by default). The same run holds 21
bursts without index error (case `index_hold`) to the figures that the loops
of 2cc5398 read on them, which are typed into the case generator, so that a
change of the loops that mends the index error is also judged on
transmitters without one.

`make signoff` rebuilds both revisions and the derivative to GDS and
views, and runs the `signoff` command on all three configurations, whose
figures it records in `runs/signoff.csv`, then
the project's own checks on the routed databases:
the scan shift through every chain, the four-state reset simulation, the
carrier-loop latency, the model's self-checks, the clock-tree report and
the floorplan targets. The three layouts run side by side at 7 threads
each, and the three sign-off runs side by side. It takes hours and runs
outside CI. `make release` then runs the sign-off command with the
release bars on the three configurations.
