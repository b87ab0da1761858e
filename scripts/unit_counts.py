"""Cells by unit from scripts/synth_units.tcl's stat -json, for the plan's size table."""

import json
import sys

# Instance path prefixes of each row, longest first within a unit
ROWS = [
    ("Sample input", ["u_sample_in"]),
    ("Front end, all parts", ["u_front_end"]),
    ("  I/Q and DC correction", ["u_front_end.g_iq_correct.u_iq_correct"]),
    ("  CORDIC, two copies", ["u_front_end.u_cordic_even", "u_front_end.u_cordic_odd"]),
    ("  Interpolation", ["u_front_end.u_interpolator"]),
    ("  NCO and derotation", ["u_front_end.u_nco"]),
    ("Detector, all parts", ["u_detector"]),
    ("  Branch metrics", ["u_detector.u_bmu"]),
    ("  ACS array and units", ["u_detector.u_acs_array"]),
    ("  Best state and records", ["u_detector.u_cpm_mod"]),
    ("  Loops and accumulators", ["u_detector.u_loops", "u_detector.u_accum"]),
    ("Traceback", ["u_traceback"]),
    ("Record output", ["u_record_out"]),
    ("Symbol output", ["u_symbol_out"]),
    ("Sequencer", ["u_sequencer"]),
    ("Control ring", ["u_ring"]),
    ("Memory wrappers", ["u_sample_0", "u_sample_1", "u_sample_2", "u_sample_3", "u_survivor_0", "u_survivor_1",
                         "u_survivor_2", "u_survivor_3", "u_record_0", "u_record_1", "u_symbol_0", "u_symbol_1"]),
]


def leaf_cells(module):
    return sum(count for name, count in module["num_cells_by_type"].items()
               if name.lstrip("\\").startswith("sg13g2_"))


def main():
    stat = json.load(open(sys.argv[1]))
    prefix = sys.argv[2] if len(sys.argv) > 2 else ""
    cells = {}
    for name, module in stat["modules"].items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1] if "$" in name else ""
        # the path starts with the top's name
        path = path.split(".", 1)[1] if "." in path else ""
        if prefix and path.startswith(prefix):
            path = path[len(prefix):]
        cells[path] = leaf_cells(module)
    total = sum(cells.values())
    counted = set()
    for row, prefixes in ROWS:
        inside = [path for path in cells if any(path == p or path.startswith(p + ".") for p in prefixes)]
        if not row.startswith("  "):
            counted.update(inside)
        print(f"{row:<28} {sum(cells[path] for path in inside):>8,}")
    rest = sum(count for path, count in cells.items() if path not in counted)
    print(f"{'Top level and the rest':<28} {rest:>8,}")
    print(f"{'Sum of the units':<28} {total:>8,}")


main()
