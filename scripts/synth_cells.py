"""Cell counts and area of a synthesized netlist, from Yosys's stat -json."""

import json
import sys

GROUPS = [
    ("memories", lambda name: name.startswith("RM_IHPSG13")),
    ("flops", lambda name: "dfrbp" in name),
    ("clock gates", lambda name: "lgcp" in name),
    ("tie cells", lambda name: name.startswith("sg13g2_tie")),
    ("buffers", lambda name: name.startswith(("sg13g2_buf", "sg13g2_dlygate"))),
    ("inverters", lambda name: name.startswith("sg13g2_inv")),
    ("logic", lambda name: True),
]


def main():
    stat = json.load(open(sys.argv[1]))
    module = next(iter(stat["modules"].values()))
    counts = {group: 0 for group, _ in GROUPS}
    for name, count in module["num_cells_by_type"].items():
        name = name.lstrip("\\")
        group = next(group for group, test in GROUPS if test(name))
        counts[group] += count
    for group, _ in GROUPS:
        print(f"{group:<12} {counts[group]:>8}")
    cells = sum(counts.values()) - counts["memories"]
    print(f"{'cells':<12} {cells:>8}  (without memories)")
    print(f"{'area':<12} {module['area']:>8.0f}  um2 of standard cells")


main()
