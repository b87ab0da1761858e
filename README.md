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
after the ECO stage of its layout from the mended RTL, build W
(`runs/measurement.rst`, RTL and flow of commit 6d82c9e, drawn by
`make routed-images`);
`runs/route_congestion.png` is its global-route congestion map, and
`runs/route_iqc.png` and `runs/route_iqc_congestion.png` are those of the
final revision's layout of build Y.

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

All three configurations were laid out from synthesis after the
deviation and frequency mends and the folding of ECO 1 into the RTL (RTL
of 6d82c9e, `runs/measurement.rst`). The base's figures come from its
layout of build W (flow of 6d82c9e), the final revision's from its
layout of build Y (flow of 60e874e) and the derivative's from its layout
of build X (flow of 284a00c), with its clock, reset and scan pins in the
planned gap. Since build W, the flow's ECO puts the buffer of a memory
input that lies more than 200 um from its driver beside the pin
(284a00c); the base has not been laid out with that flow.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Burst period | at most 1,200 cycles; derivative at most 2,300 | 1,062 base, 1,064 final, 2,095 derivative (`bench_burst_cycles`) | 6d82c9e, build W sign-off (base); build Y (final revision) and build X (derivative) sign-off |
| Testbench | every run passes | 16 of 16 bench items on base, final revision and derivative, with `+test=accuracy` (half-turn deviation, mean frequency error) | 178eec5, bench on all three; build W sign-off |
| Measurement accuracy | a transmitter without error reads a deviation ratio of 1 and an unbiased mean frequency; one with an index error `e` reads 1 + `e` and about no frequency error | continuous +3 H-CPM reads 1.0000 (was -0.899); 18 ideal bursts read a mean frequency error of -1.10 units (4-FSK +0.15, was -14.0 and -13.2); at +10% index error the ratio reads 0.982 to 1.073, the frequency up to 17,495 units off and `mu` up to 153 (open) | 178eec5, `+test=accuracy`, `make bench-index-accuracy`; `runs/measurement.rst` |
| Coverage | 90% of lines and branches | 100% of lines and 99.8% of branches on both revisions, the unreachable second skid entry excluded by proof; derivative 99.8% and 99.3% | 6d82c9e, build W sign-off; derivative build X sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | base 96.7% and 100%; final 93.3% and 85%; derivative 86.7% and 80%; every survivor has a proof or a written reason | 6d82c9e, build W sign-off; derivative build X sign-off |
| Carrier loop | at most 12 cycles | 11 base, 12 final, 12 derivative (a final revision at 8 units, not a product, takes 13) | e252e95, `make ci` on a clean clone (`tests/loop_latency`) |
| Cells | about 31,000 (an estimate) | 52,502 base, 56,645 final, 46,068 derivative, synthesized without memories; the plan's section on size gives the count by unit | 6d82c9e, `make synth` in build W |
| Outline | about 1.5:1, 52% base and 56% final; derivative 52% in its own | die 2,223.36 x 1,493.10 um (3,319,699 um2), core 2,203.20 x 1,470.42 um (3,239,629 um2), 1.49:1; derivative die 2,148.00 x 1,440.18 um (3,093,507 um2, within its goal of 3,094,000), 1.49:1 | 2283f19, `runs/cts.rst`; derivative 01d1dd2, `runs/acs8.rst` |
| Utilization, cells over core less memories | 52% base, 56% final, 52% derivative | routed base 51.6% (994,567 um2), final revision 56.5% (1,088,172 um2); derivative 53.3% (908,958 um2), over the 52% its outline was sized for, by its tree's five branch roots and the repairs | 6d82c9e, build W (base); 60e874e, build Y (final revision); 284a00c, build X (derivative) |
| Pin gaps, layers, macros, chains | samples west, outputs east, ring north, each group in the gap the plan names; Metal1 to Metal5 | every item passes on the placed and routed databases of both revisions and the derivative (its clock, reset and scan pins in the gap between S0 and bank 0, x 427.20 to 746.88 um); both revisions' floorplans identical | 100c280, `make ci` and the routed floorplan check of build W; derivative 284a00c, build X |
| Global-route overflow | none | 0 in both revisions and in the derivative (with a 5% reserve on its upper layers) | 6d82c9e, build W; derivative 8440d06, builds W and X |
| Core clock, setup | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV | +0.087 ns base, +0.029 ns final revision, +0.138 ns derivative (all met) | 6d82c9e, build W (base); 60e874e, build Y (final revision); 284a00c, build X (derivative); sign-off, `runs/measurement.rst` |
| Hold | met at fast | +0.053 ns base, +0.059 ns final, +0.056 ns derivative | 6d82c9e, build W; 60e874e, build Y; 284a00c, build X |
| Scan shift mode | 40 ns, both clocks | setup met, +3.038 ns base, +3.280 ns final and +4.166 ns derivative at slow; hold met | build W, Y and X sign-off |
| Slew, capacitance, fanout | Liberty's limits | no pin over its slew, capacitance or fanout limit in either revision or the derivative (sign-off's `electrical`); the derivative's memory clocks came within the limit once the ECO put their buffers beside the far pins | 6d82c9e, build W (base); 60e874e, build Y; 284a00c, build X |
| Clock tree | skew at most 0.30 ns, insertion at most 2.5 ns at slow (plan) | base: every item of `make clock-report` passes, balanced registers 0.197 ns at slow and 0.233 ns at fast; final revision: balanced spread 0.333 ns and largest insertion 2.591 ns at slow (open), the correction's registers clocked 0.70 ns late for setup; typical, fast and every group offset pass (its layout of build X, with the correction 0.55 ns late, passed every item and missed setup); derivative: balanced spread 0.301 ns at slow (open), 0.274 ns at typical and 0.241 ns at fast, largest insertion 2.352 ns at slow, every other item passes | 6d82c9e, build W (base); 60e874e, build Y; 284a00c, build X; `make clock-report` |
| Scan | full scan, 8 chains in `clk` and 1 in `ring_clk` | 9 chains of 532 to 562 flops in the base, 576 to 666 in the final revision and 532 to 562 in the derivative; the shift through every chain of the routed netlist passes in all three | build W (base), build Y (final revision), build X (derivative); `make scan-shift` |
| Static IR drop | at most 3% per rail | base 0.131%, final revision 0.120%, derivative 0.106% (worst rail) | builds W, Y and X; sign-off's `ir` check |
| Power | | 81.2 mW base, 88.3 mW final, 71.4 mW derivative, in the workload at typical | builds W, Y and X; sign-off |
| Routing, LVS | clean | router markers 0 and LVS clean in both revisions and the derivative | builds W, Y and X; sign-off |
| DRC | clean | clean in both revisions and the derivative | builds W, Y and X; sign-off |
| Antennas | none | none in either revision or the derivative | builds W, Y and X; sign-off |
| RTL against the routed netlist | every register | equivalence, register matching, structure, crossings and the gate-level bench pass in both revisions and the derivative | builds W, Y and X; sign-off |
| Sign-off | SIGNOFF PASS with the release bars, and the own checks | SIGNOFF PASS (30 checks, recorded) on all three: base (build W), final revision (build Y) and derivative (build X); the own checks pass on each routed database but the clock report of the final revision (spread and insertion at slow) and of the derivative (spread at slow); the release bars are not run yet; releases made: 1.3 (a69bf8a); release 1.4 not made | 6d82c9e, build W (base); 60e874e, build Y; 284a00c, build X; `runs/measurement.rst` |

## Open items

| Row of `signoff/pending` | Figure |
|---|---|
| `clock_tree_skew` | the final revision's balanced registers spread 0.333 ns and the largest insertion is 2.591 ns at slow (build Y), against 0.30 and 2.5 ns: the latest registers are the correction's, clocked 0.70 ns late so that setup is met; typical and fast pass; its layout of build X passed every item and missed setup by 0.208 ns; the base passes every item |
| `clock_tree_acs8` | the derivative's balanced registers spread 0.301 ns at slow against 0.30 ns (build X); every other item of the clock report passes, the largest insertion 2.352 ns; its first layout, with its pins in the wrong gap, read 0.761 and 2.502 ns |
| `index_error_accuracy` | a transmitter with a +10% index error reads deviation ratios of 0.982 to 1.073, frequency errors up to 17,495 units and a final `mu` up to 153 (`make bench-index-accuracy`), against 1.10 within 2%, 50 units and about 0; four attempts at the loops are recorded in `runs/measurement.rst`, and the plan's section Loops gives the accuracy the design reaches |

Release 1.3 is commit a69bf8a, with ECO 1 (the summary's rounded mean
frequency and the `ECO` register) made on the routed databases of both
revisions; its release run is in `runs/release.rst` and its notes in
`doc/release.rst`. ECO 1's patches, netlist edit, make rules and
configurations are kept in `eco/` as they ran from that tree. The RTL now
holds ECO 1's change itself, together with the mends of the deviation sum
and of the carrier loop's integral (`runs/measurement.rst`), so every
configuration is laid out anew from synthesis in the same outlines.
Release 1.4, the first with the derivative, is not made: all three
configurations now read SIGNOFF PASS on the mended RTL, but the release
run from a clean clone (`make signoff`, then
`make release`) is still to be made.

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
| `views/` | the abstract, timing models and constraints of each configuration, written by `make handoff`: the base's from its layout of build W, the final revision's from its layout of build Y, under `views/eco1/` those of ECO 1 (release 1.3, build V), and under `views/fulmar_mfa_acs8/` those of the derivative's layout of build X; sign-off compares each with the ones it rebuilds |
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
`final.odb`. `make gds` streams `build/DESIGN/final.gds`, and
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
from `tests/cases/truth.txt`, which the case generator writes. Bursts with
a modulation-index error alone are judged by `+test=index_accuracy`, which
the present loops do not pass (the plan, section Loops, gives the accuracy
they reach). It is therefore not among the design's bench
runs and is run outside CI by `make bench-index-accuracy` (`INDEX_DESIGN`
selects the configuration, `fulmar_mfa` by default).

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
