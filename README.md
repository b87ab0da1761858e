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
in the same floorplan.

<img src="runs/place.png" width="600" alt="Placed base revision: memories in rows along the north and south edges, the sample stores in the west column and the record pair at the east edge">

The picture is the placed base revision (`runs/place.rst`, commit 6490371).

The design is **not signed off**. It has been taken through global route
of both revisions. The clock tree, detailed routing, GDS and a full
sign-off run are the next work, and every miss known so far is listed in
`signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Burst period | at most 1,200 cycles | 1,062 base, 1,066 final (`bench_burst_cycles`) | 92e27fc, `runs/function.rst` |
| Testbench | every run passes | 11 of 11 runs, both revisions | 92e27fc, `runs/function.rst` |
| Coverage | 90% of lines and branches | 99.4% and 99.1% (base) | b660d3a, `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 in control | base 96.7% and 100%; final 96.7% and 85% | b660d3a, `runs/function.rst` |
| Carrier loop | at most 12 cycles | 11 base, 13 final (open) | 4a220bc, `tests/loop_latency` |
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV | placed WNS -0.283 ns base, -0.208 ns final; global route -1.28 ns base and -1.86 ns final before repair; ideal clocks | 6490371, `runs/place.rst`, `runs/groute.rst`, `runs/fulmar_mfa_iqc.rst` |
| Hold at the fast corner | met | not run yet | |
| Cells | about 31,000 | 53,834 base, 58,007 final, synthesized without memories | `runs/synth.rst` |
| Utilization, cells over core less memories | 52% base, 56% final at RTL freeze | 51.6% base and 55.5% final placed, outline from 920,000 um2 of cells (RTL not frozen) | 6490371, `runs/place.rst`, `runs/fulmar_mfa_iqc.rst` |
| Aspect ratio, pin edges, layers | 1.5:1; samples west, outputs east, ring north; Metal1 to Metal5 | 1.49:1; all pin and layer items pass; both revisions' floorplans identical | 6490371, `runs/floorplan.rst` |
| Global-route overflow | none | 0 in both revisions | 6490371, `runs/groute.rst` |
| Scan | full scan, 8 chains in `clk` and 1 in `ring_clk` | 9 chains of 530 to 560 flops; a shift through every chain passes (`make scan-shift`) | 4df8675 |
| Static IR drop | at most 3% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |

The count of 53,834 cells for the base is 1.7 times the requirements'
estimate, with the 16 ACS units as planned. The detector alone is about
32,000 cells, most of it the 64 branch metrics and the ACS array.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan (specification), the interface specification, the design review |
| `model/` | the bit-accurate reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench; `tb/unit/` holds the unit tests of the RTL blocks |
| `tests/` | the case generator and its cases, the carrier-loop latency test, the four-state reset simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement with scan stitching, global route |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations; `*.limits.toml` are the locked targets |
| `runs/` | run records, the table of runs and the pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, OpenSTA and KLayout; the tests use Verilator 5,
Icarus Verilog and Python 3 with NumPy; and the IHP SG13G2 kit is read
from `$PDK_ROOT`. `make synth`, `make floorplan`, `make place` and
`make groute` build the stages of one design (`DESIGN=fulmar_mfa` or
`DESIGN=fulmar_mfa_iqc`) under `build/`, and each stage is redone only
when the content of its inputs changes.

## Testing

The whole test runs from the repository's root with one command:

    make ci

It runs the testbench of both revisions with coverage and mutants, runs
the flow of `fulmar_mfa` through global placement, reads the SDCs of both
revisions on their netlists, and holds the placed design to the floorplan
and scan targets. Each part prints its time, and the last line counts the
parts that passed and failed. The sign-off results are kept in
`build/signoff-cfg/`, and items that are not met yet are listed in
`signoff/pending`.
