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
after the ECO stage of closure round 5, build L (`runs/closure.rst`, flow
of commit bbec151, drawn by `make routed-images`);
`runs/route_congestion.png` is its global-route congestion map, and
`runs/route_iqc.png` and `runs/route_iqc_congestion.png` are those of the
final revision.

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

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Burst period | at most 1,200 cycles; derivative at most 2,300 | 1,062 base, 1,064 final (`bench_burst_cycles`); derivative 2,095 | 7fbd772, `runs/function.rst`; derivative 33b3505, build V's folder, `runs/acs8.rst` |
| Testbench | every run passes | every run passes on both revisions (bench 15 of 15 items) and on the derivative (15 of 15, with its cases from the model at 8 units) | dede00d, `make ci` on a clean clone; 3f35c1b, `runs/function.rst`; derivative 0e7de10, `make ci` on a clean clone |
| Coverage | 90% of lines and branches | 100% of lines and 99.8% of branches on both revisions, the unreachable second skid entry excluded by proof; derivative 99.8% and 99.3% | 7fbd772, `runs/function.rst`; derivative 33b3505, `runs/acs8.rst` |
| Mutants | 26 of 30, and 14 of 20 in control | base 93.3% and 100%; final 96.7% and 85%; derivative 86.7% and 80%; every survivor has a proof or a written reason | 3f35c1b, `runs/function.rst`; derivative 33b3505, `runs/acs8.rst` |
| Carrier loop | at most 12 cycles | 11 base, 12 final, 12 derivative (a final revision at 8 units, not a product, takes 13) | 7fbd772, `tests/loop_latency`; derivative 0e7de10 |
| Cells | about 31,000 (an estimate) | 52,188 base, 56,095 final, 46,177 derivative, synthesized without memories; the plan's section on size gives the count by unit | 191a138, `make synth` in build J; derivative 0e7de10 |
| Outline | about 1.5:1, 52% base and 56% final; derivative 52% in its own | die 2,223.36 x 1,493.10 um (3,319,699 um2), core 2,203.20 x 1,470.42 um (3,239,629 um2), 1.49:1; derivative die 2,148.00 x 1,440.18 um (3,093,507 um2), 1.49:1 | 2283f19, `runs/cts.rst`; derivative 01d1dd2, `runs/acs8.rst` |
| Utilization, cells over core less memories | 52% base, 56% final, 52% derivative | routed base 51.5% (992,058 um2; release 1.2: 992,092 um2), final revision 56.0% (1,078,480 um2), derivative 52.1% (887,929 um2) | 027cace, build M (base), bbec151, build L (final revision), `runs/signoff.csv`; derivative f83a4a3, build V's folder |
| Pin edges, layers, macros, chains | samples west, outputs east, ring north; Metal1 to Metal5 | every item passes; both revisions' floorplans identical | 2283f19, `make ci` |
| Global-route overflow | none | 0 in both revisions after repair | 2283f19, `runs/route.rst` |
| Core clock, setup | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV | +0.111 ns base, +0.041 ns final (met; release 1.2: +0.089 and +0.041 ns; release 1.1: +0.098 and +0.073 ns); derivative +0.054 ns, after a third ECO pass that clocks the loop stage's last registers later | 027cace, build M (base), bbec151, build L (final revision), `runs/signoff.csv`; derivative f83a4a3, `runs/acs8.rst` |
| Hold | met at fast | +0.055 ns base, +0.055 ns final, +0.065 ns derivative | 027cace, build M (base), bbec151, build L (final revision), `runs/signoff.csv`; derivative f83a4a3 |
| Scan shift mode | 40 ns, both clocks | setup met, +3.739 ns base and +3.768 ns final (ECO 1): the shift mode's worst setup check at slow, the recovery of the ring registers; hold met | a69bf8a, release 1.3 run, `runs/release.rst` |
| Slew, capacitance, fanout | Liberty's limits | no pin over its slew, capacitance or fanout limit in either revision or the derivative | bbec151, build L, `runs/closure.rst`; derivative f83a4a3 |
| Clock tree | skew at most 0.30 ns, insertion at most 2.5 ns at slow (plan) | base: every item of `make clock-report` passes, balanced registers 0.270 ns, insertion 2.116 ns at slow (release 1.2: 0.271 and 2.115 ns); final revision: 0.297 ns and 2.343 ns at slow (pass), one item 1 ps over, 0.301 ns of spread at fast (open, also in release 1.2); release 1.1 (build J): 0.541 and 0.447 ns, 2.843 and 3.037 ns; derivative: balanced registers 0.761 ns and insertion 2.502 ns at slow (open, first attempt) | 027cace, build M (base), bbec151, build L (final revision), `make clock-report`, `runs/closure.rst`, fifth and sixth rounds; derivative f83a4a3, `runs/acs8.rst` |
| Scan | full scan, 8 chains in `clk` and 1 in `ring_clk` | 9 chains of 530 to 560 flops in the base, 575 to 664 in the final revision and 531 to 560 in the derivative; the shift through every chain of the routed netlist passes in all three | 191a138, `make scan-shift`; derivative f83a4a3 |
| Static IR drop | at most 3% per rail | base 0.118%, final revision 0.122%, derivative 0.131% (worst rail) | bbec151, build L, sign-off's `ir` check; derivative f83a4a3 |
| Power | | 79.2 mW base, 85.9 mW final, 65.7 mW derivative, in the workload at typical | bbec151, build L, `runs/signoff.csv`; derivative f83a4a3 |
| Routing, LVS | clean | router markers 0 and LVS clean in both revisions and the derivative | bbec151, build L, `runs/closure.rst`; derivative f83a4a3 |
| DRC | clean | clean in both revisions and the derivative | bbec151, build L, `runs/closure.rst`; derivative f83a4a3 |
| Antennas | none | none in either revision or the derivative | bbec151, build L, `runs/closure.rst`; derivative f83a4a3 |
| RTL against the routed netlist | every register | equivalence, register matching, structure, crossings and the gate-level bench pass in both revisions and the derivative | bbec151, build L, `runs/closure.rst`; derivative f83a4a3 |
| ECO 1, sign-off | SIGNOFF PASS on both ECO configurations with the release bars, the frozen items kept | both pass, 32 checks each in `make signoff` and the release bars in `make release`; `frozen` 6 of 6 (ports, pins, pin order, outline, clock tree, placement); 93 and 95 cells added, none moved, 243 and 239 nets routed again (goals 100, 0, 300); setup +0.111 and +0.041 ns, hold +0.055 and +0.056 ns, as before the ECO; the frozen configurations pass too | a69bf8a, release 1.3 run, `runs/release.rst`, `runs/eco1.rst` |
| ECO 1, testbench | fails on the frozen RTL, passes on the ECO's netlists | fails on the frozen RTL on the rounding and on 0x05 (`make eco-bench-frozen`); passes on the patched RTL, its synthesis and both edited netlists (bench and gate simulation, 15 and 22 items) | 7778995, `make eco-bench-frozen`; 53af725, build V, `runs/eco1.rst` |
| Derivative, sign-off | SIGNOFF PASS with the release bars, and its own checks | SIGNOFF PASS in build V's folder (30 checks, LVS and DRC clean); own checks: scan shift, four-state, carrier loop and routed floorplan pass, the clock report fails; the release run and release 1.4 not made | f83a4a3, build V's folder, `runs/acs8.rst` |

Rows that name bbec151 come from closure round 5, build L, which the
release run of release 1.2 rebuilt byte for byte, and rows that name
027cace give the base of closure round 6, build M, whose final revision
is build L's. Rows that name 191a138 come from build J (release 1.1),
with which build L shares synthesis, floorplan and placement.

The count of 52,188 cells for the base is 1.7 times the requirements'
estimate, with the 16 ACS units as planned. The detector alone is about
32,000 cells, most of it the 64 branch metrics and the ACS array.

## Open items

| Row of `signoff/pending` | Figure |
|---|---|
| `clock_tree_skew` | the final revision's balanced registers spread 0.301 ns at the fast corner, 1 ps over the plan's 0.30 ns (every other item of `make clock-report` passes on both revisions) |
| `clock_tree_acs8` | the derivative's balanced registers spread 0.761 ns at slow (0.458 ns at fast) and the largest insertion is 2.502 ns, against 0.30 and 2.5 ns, after the first attempt at its tree |

Release 1.3 is commit a69bf8a, with ECO 1 (the summary's rounded mean
frequency and the `ECO` register) on both revisions; its release run is
in `runs/release.rst` and its notes in `doc/release.rst`. The
clock-tree row holds for the ECO's final revision too (0.300 ns at
fast), since the ECO leaves the clock tree as it was.

The derivative is laid out once (build V's folder, flow of commit f83a4a3)
and reads SIGNOFF PASS, but its clock tree misses the plan's spread and
insertion (an own check), and its release run is not made, so release
1.4 is not made yet. With 16 units
the RTL synthesizes byte for byte to release 1.3's netlists, and the
changed floorplan and tree scripts rebuild the base's floorplan and tree
stages byte for byte.

The flow on main differs from release 1.2's only in that the ECO passes
read the constraints after the extraction (commit 027cace), and build M's
base, built with it, signs off at +0.111 ns of setup but is not released.
Each release is described in the release notes.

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
| `views/` | the abstract, timing models and constraints of each revision, written by `make handoff` from the routed databases of closure round 6, build M (the final revision's equal build L's), under `views/eco1/` those of ECO 1 (build V), and under `views/fulmar_mfa_acs8/` those of the derivative's first layout (not signed off), each compared by sign-off with the ones it rebuilds |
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
views, and runs the `signoff` command on all three configurations, then
the project's own checks on the routed databases:
the scan shift through every chain, the four-state reset simulation, the
carrier-loop latency, the model's self-checks, the clock-tree report and
the floorplan targets. The three layouts run side by side at 7 threads
each, and the three sign-off runs side by side. It takes hours and runs
outside CI. `make release` then runs the sign-off command with the
release bars on the three configurations.
