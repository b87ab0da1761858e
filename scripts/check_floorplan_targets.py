# Usage: openroad -python -exit scripts/check_floorplan_targets.py DESIGN.odb|DESIGN.def [options]

import argparse
import glob
import os
import re
import sys

import odb

UTILIZATION_TARGETS = {"fulmar_mfa": 52.0, "fulmar_mfa_iqc": 56.0, "fulmar_mfa_acs8": 52.0}
FROZEN_TOLERANCE = 2.0
EARLY_TOLERANCE = 8.0
ASPECT = (1.4, 1.6)
HALO_UM = 20.0
CHANNEL_UM = 60.0
MACROS = 12
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
TOP_SIGNAL_LAYER = "Metal5"
BARRED_LAYERS = {"TopMetal1", "TopMetal2"}
CHAINS = 9
PIN_EDGES = [("ring_", "north"), ("smp_", "west"), ("rec_", "east"), ("sym_", "east"),
             ("clk", "south"), ("rst", "south"), ("scan_", "south")]
PIN_GAPS = {
    "fulmar_mfa": {"west": ("u_sample_1", "u_sample_2"), "east": ("u_record_0", "u_record_1"),
                   "north": ("u_survivor_2", "u_survivor_3"), "south": ("u_survivor_0", "u_survivor_1")},
    "fulmar_mfa_iqc": {"west": ("u_sample_1", "u_sample_2"), "east": ("u_record_0", "u_record_1"),
                       "north": ("u_survivor_2", "u_survivor_3"), "south": ("u_survivor_0", "u_survivor_1")},
    "fulmar_mfa_acs8": {"west": ("u_sample_1", "u_sample_2"), "east": ("u_record_0", "u_record_1"),
                        "north": ("u_sample_3", "u_survivor_2"), "south": ("u_sample_0", "u_survivor_0")},
}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
SCAN_DATA_PIN = "SCD"


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def open(self, name, text):
        print(f"OPEN  {name:<22} {text}")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
        for lef in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))):
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"{path}: no block")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def overlap(one, two):
    width = min(one.xMax(), two.xMax()) - max(one.xMin(), two.xMin())
    height = min(one.yMax(), two.yMax()) - max(one.yMin(), two.yMin())
    return odb.Rect(0, 0, width, height) if width > 0 and height > 0 else None


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def is_fill(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def pin_edge(block, inst):
    """The macro edge that its signal pins lie on, after orientation."""
    box = box_of(inst)
    gaps = {"south": [], "north": [], "west": [], "east": []}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        gaps["south"].append(y - box.yMin())
        gaps["north"].append(box.yMax() - y)
        gaps["west"].append(x - box.xMin())
        gaps["east"].append(box.xMax() - x)
    if not gaps["south"]:
        return None
    return min(gaps, key=lambda edge: sum(gaps[edge]) / len(gaps[edge]))


def grown(box, edges, distance):
    return odb.Rect(box.xMin() - distance * ("west" in edges), box.yMin() - distance * ("south" in edges),
                    box.xMax() + distance * ("east" in edges), box.yMax() + distance * ("north" in edges))


def check_utilization(block, report, name, frozen):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(area(block, clipped) for inst in macros if (clipped := overlap(box_of(inst), core)))
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst.getMaster())]
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight()) for inst in cells)
    free = area(block, core) - macro_area
    if free <= 0:
        return report.item("utilization", False, f"the macros cover the core ({area(block, core):.0f} um2)")
    figure = 100 * cell_area / free
    text = f"{figure:.1f}% ({cell_area:.0f} um2 of cells in {free:.0f} um2 of core less macros)"
    target = UTILIZATION_TARGETS.get(name)
    if target is None:
        return report.item("utilization", False, f"{text}; no target for {name}")
    tolerance = FROZEN_TOLERANCE if frozen else EARLY_TOLERANCE
    report.item("utilization", abs(figure - target) <= tolerance,
                f"{text}, target {target:g} +- {tolerance:g}" + ("" if frozen else " before the clock tree and its repair"))


def check_outline(block, report):
    die = block.getDieArea()
    ratio = die.dx() / die.dy() if die.dy() else 0
    report.item("aspect", ASPECT[0] <= ratio <= ASPECT[1],
                f"{ratio:.2f}:1 ({microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, "
                f"east-west {ASPECT[0]:g} to {ASPECT[1]:g})")


def check_macros(block, report):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        return report.item("macros", False, "no macro is placed")
    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report.item("macros", len(macros) == MACROS and not unplaced,
                f"{len(macros)} macros (plan {MACROS}), unplaced: {', '.join(unplaced) or 'none'}")

    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    report.item("macros/orientation", not turned, ", ".join(turned) or f"all in {'/'.join(sorted(ORIENTATIONS))}")

    core = block.getCoreArea()
    outside = [inst.getName() for inst in macros if not contains(core, box_of(inst))]
    report.item("macros/inside", not outside, ", ".join(outside) or "all inside the core")

    edges = {inst.getName(): pin_edge(block, inst) for inst in macros}
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    channel = int(CHANNEL_UM * block.getDbUnitsPerMicron())
    crowded, narrow = [], []
    for inst in macros:
        box = box_of(inst)
        pinless = {"south", "north", "west", "east"} - {edges[inst.getName()]}
        zone = grown(box, pinless, halo)
        for other in macros:
            if other is not inst and overlap(zone, box_of(other)):
                crowded.append(f"{inst.getName()} and {other.getName()}")
        if edges[inst.getName()] is None:
            narrow.append(f"{inst.getName()} has no signal pins")
            continue
        front = grown(box, {edges[inst.getName()]}, channel)
        blocked = [other.getName() for other in macros if other is not inst and overlap(front, box_of(other))]
        if blocked or not contains(core, front):
            narrow.append(f"{inst.getName()} ({edges[inst.getName()]}) faces {', '.join(blocked) or 'the core edge'}")
    report.item("macros/spacing", not crowded, "; ".join(sorted(set(crowded))[:6]) or f"{HALO_UM:g} um between macros on edges without pins")
    report.item("macros/channels", not narrow, "; ".join(narrow[:6]) or f"{CHANNEL_UM:g} um clear in front of every pin edge")

    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_fill(inst.getMaster()) or not inst.isPlaced():
            continue
        box = box_of(inst)
        for macro in macros:
            pinless = {"south", "north", "west", "east"} - {edges[macro.getName()]}
            if overlap(grown(box_of(macro), pinless, halo), box):
                intruders.append(f"{inst.getName()} near {macro.getName()}")
                break
    report.item("macros/halo", not intruders,
                f"{len(intruders)} cells within {HALO_UM:g} um of an edge without pins" + (f": {', '.join(intruders[:4])}" if intruders else ""))


def port_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west"
            if box.xMax() >= die.xMax():
                return "east"
            if box.yMin() <= die.yMin():
                return "south"
            if box.yMax() >= die.yMax():
                return "north"
            return "inside"
    return None


def planned_edge(name):
    return next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)


def check_pins(block, report):
    wrong = []
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in ports:
        name = bterm.getName()
        wanted = planned_edge(name)
        found = port_edge(block, bterm)
        if wanted is None:
            wrong.append(f"{name} has no planned edge")
        elif found != wanted:
            wrong.append(f"{name} {found or 'unplaced'} (plan {wanted})")
    report.item("pins", bool(ports) and not wrong, f"{len(wrong)} of {len(ports)} ports off their edge" + (f": {', '.join(wrong[:6])}" if wrong else ""))


def memories_named(block, name):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock() and name in re.split(r"[./\\]", inst.getName())]


def span(block, box, axis):
    if axis == "x":
        return microns(block, box.xMin()), microns(block, box.xMax())
    return microns(block, box.yMin()), microns(block, box.yMax())


def check_pin_gaps(block, report, name):
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for edge in ("west", "east", "north", "south"):
        item = f"pins/{edge}"
        axis = "x" if edge in ("north", "south") else "y"
        group = sorted((bterm for bterm in ports if planned_edge(bterm.getName()) == edge), key=lambda bterm: bterm.getName())
        problems = [] if group else [f"no port of {', '.join(prefix + '*' for prefix, wanted in PIN_EDGES if wanted == edge)}"]
        if name not in PIN_GAPS:
            report.item(item, False, "; ".join(problems + [f"no pin gaps for {name}"]))
            continue

        bounds = []
        for memory in PIN_GAPS[name][edge]:
            found = memories_named(block, memory)
            if len(found) != 1:
                problems.append(f"{memory} {'missing' if not found else f'found {len(found)} times'}")
            elif not found[0].isPlaced():
                problems.append(f"{memory} unplaced")
            else:
                bounds.append(span(block, box_of(found[0]), axis))
        first, second = PIN_GAPS[name][edge]
        if len(bounds) == 2:
            bounds.sort()
            low, high = bounds[0][1], bounds[1][0]
            if high <= low:
                problems.append(f"no gap along {axis} between {first} and {second}")
        if problems:
            report.item(item, False, "; ".join(problems))
            continue

        # Each port is held by its centre, as place_pins holds it to the
        # region. A pin at the end of the gap can overhang the memory by
        # part of its width.
        outside, centres = [], []
        for bterm in group:
            found = port_edge(block, bterm)
            if found != edge:
                outside.append(f"{bterm.getName()} {found or 'unplaced'}")
                continue
            start, end = span(block, bterm.getBBox(), axis)
            centre = (start + end) / 2
            centres.append(centre)
            if not low <= centre <= high:
                outside.append(f"{bterm.getName()} at {axis} {centre:.2f}")
        where = f"{axis} {min(centres):.2f} to {max(centres):.2f} um" if centres else "no pin on this edge"
        gap = f"the gap between {first} and {second} ({axis} {low:.2f} to {high:.2f} um)"
        if outside:
            report.item(item, False, f"{len(outside)} of {len(group)} ports outside {gap}, ports at {where}: {', '.join(outside[:6])}")
        else:
            report.item(item, True, f"{len(group)} ports at {where}, in {gap}")


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                        odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
                layers.add(decoder.getLayer().getName())
            elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
            else:
                layers.add(box.getTechLayer().getName())
    return layers


def flow_top_layer(flow_dir):
    """The top signal layer that the flow's scripts give set_routing_layers."""
    found = set()
    for path in sorted(glob.glob(os.path.join(flow_dir, "**", "*"), recursive=True)):
        if os.path.isfile(path) and path.endswith((".tcl", ".mk", ".sdc")):
            with open(path, errors="replace") as text:
                found |= set(re.findall(r"set_routing_layers\b[^\n]*-signal\s+\S+?-(\w+)", text.read()))
                text.seek(0)
                found |= set(re.findall(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\w+)", text.read(), re.M))
    return found


def check_layers(db, block, report, flow_dir):
    tech = db.getTech()
    level = block.getMaxRoutingLayer()
    if level > 0:
        settings = {tech.findRoutingLayer(level).getName()}
        source = "the database"
    else:
        settings = flow_top_layer(flow_dir)
        source = f"the flow scripts in {flow_dir}"
    report.item("layers/top", settings == {TOP_SIGNAL_LAYER},
                f"top signal layer {', '.join(sorted(settings)) or 'not set'} in {source} (plan {TOP_SIGNAL_LAYER})")

    misplaced = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if barred := wire_layers(net) & BARRED_LAYERS:
            misplaced.append(f"net {net.getName()} on {'/'.join(sorted(barred))}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in BARRED_LAYERS:
                    misplaced.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    report.item("layers/signals", not misplaced, f"{len(misplaced)} signals on {'/'.join(sorted(BARRED_LAYERS))}"
                + (f": {', '.join(misplaced[:4])}" if misplaced else ""))


def next_stages(net, seen):
    """Scan data pins and scan outputs that a net reaches, through buffers and inverters."""
    flops, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if iterm.getMTerm().getName() == SCAN_DATA_PIN:
            flops.append(inst)
        elif PASS_THROUGH.match(inst.getMaster().getName()):
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    more_flops, more_ports = next_stages(out.getNet(), seen)
                    flops += more_flops
                    ports += more_ports
    return flops, ports


def is_stitched(inst):
    net = inst.findITerm(SCAN_DATA_PIN).getNet()
    if net is None:
        return False
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return True
    return any(iterm.isOutputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_tie") for iterm in net.getITerms())


def follow(bterm):
    """The scan output that a chain from this input reaches, and its length; no output for a broken chain."""
    net, length, seen = bterm.getNet(), 0, set()
    while net is not None:
        flops, ports = next_stages(net, seen)
        if ports:
            return ports[0], length
        if len(flops) != 1:
            return None, length
        flop = flops[0]
        seen.add(flop.getName())
        length += 1
        outputs = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        net = next((one for one in outputs if any(stages for stages in next_stages(one, set(seen)))), None)
    return None, length


def check_chains(block, report, unstitched_ok):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm(SCAN_DATA_PIN)]
    stitched = [inst for inst in scan_flops if is_stitched(inst)]
    if not stitched:
        text = f"{len(scan_flops)} scan flops, none stitched yet"
        return report.open("chains", text) if unstitched_ok else report.item("chains", False, text)

    chains, broken = [], []
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=lambda bterm: bterm.getName())
    for bterm in inputs:
        end, length = follow(bterm)
        if end:
            chains.append(f"{bterm.getName()} to {end}: {length}")
        elif length:
            broken.append(f"{bterm.getName()} after {length} flops")
    report.item("chains", len(chains) == CHAINS and not broken,
                f"{len(chains)} chains (plan {CHAINS}), {len(stitched)} of {len(scan_flops)} scan flops stitched"
                + (f"; broken: {', '.join(broken[:4])}" if broken else "") + (f"; {', '.join(chains)}" if chains else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed .odb, or a .def on the kit's LEFs")
    parser.add_argument("--design", help="top name, for the utilization target (default: the block's name)")
    parser.add_argument("--frozen", action="store_true", help="a routed database with the RTL frozen: hold utilization to its target")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts, read for the top routing layer")
    parser.add_argument("--unstitched-ok", action="store_true", help="report chains as open while no scan flop is stitched")
    args = parser.parse_args()

    db, block = load(args.database)
    name = args.design or block.getName()
    print(f"{name}: {args.database}")
    report = Report()
    check_utilization(block, report, name, args.frozen)
    check_outline(block, report)
    check_macros(block, report)
    check_pins(block, report)
    check_pin_gaps(block, report, name)
    check_layers(db, block, report, args.flow)
    check_chains(block, report, args.unstitched_ok)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
