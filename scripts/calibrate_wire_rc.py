# Wire RC for the estimates, fitted to the routed extraction: openroad -python -exit scripts/calibrate_wire_rc.py
import argparse
import os
import re
import sys
import time

import numpy as np
import odb

revisions = ["fulmar_mfa", "fulmar_mfa_iqc"]
default_pairs = [(f"build/{name}/final.odb", f"build/{name}/final.spef") for name in revisions]
default_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms/ihp-sg13g2/setRC.tcl")
wire_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
cut_layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
flow_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class CalibrationError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Routed wire per net
# Lengths run along the centre line between the points of each path, in
# um. Every via counts once, at its cut layer.
def read_routes(odb_path):
    db = odb.read_db(odb.dbDatabase.create(), odb_path)
    if db is None or db.getChip() is None:
        raise CalibrationError(f"{odb_path}: no block")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder
    via_cuts = {}

    def cut_of(via):
        name = via.getName()
        if name not in via_cuts:
            cuts = {box.getTechLayer().getName() for box in via.getBoxes()
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"}
            if len(cuts) != 1:
                raise CalibrationError(f"{odb_path}: via {name} has cut layers {sorted(cuts)}")
            via_cuts[name] = cuts.pop()
        return via_cuts[name]

    routes = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(wire_layers, 0.0)
        vias = dict.fromkeys(cut_layers, 0)
        walker = decoder()
        walker.begin(wire)
        layer = None
        previous = None
        while True:
            opcode = walker.next()
            if opcode == decoder.END_DECODE:
                break
            if opcode == decoder.PATH:
                layer = walker.getLayer().getName()
                previous = None
            elif opcode in (decoder.POINT, decoder.POINT_EXT):
                point = walker.getPoint()
                if previous is not None:
                    length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif opcode in (decoder.VIA, decoder.TECH_VIA):
                via = walker.getVia() if opcode == decoder.VIA else walker.getTechVia()
                vias[cut_of(via)] += 1
                layer = walker.getLayer().getName()
            elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                # Junctions and shorts are not decoded. A wire that has them
                # stops the fit rather than being undercounted.
                raise CalibrationError(f"{odb_path}: net {net.getName()} has opcode {opcode}, not decoded")
        for key in length:
            length[key] /= scale
        routes[unescape(net.getName())] = (length, vias, net.getSigType() == "CLOCK")
    return block.getName(), routes


# Extracted capacitance and resistance per net
# The total of each D_NET is the net's wire capacitance in pF, because the
# file carries no pin capacitance. The resistance is the sum of the *RES
# entries in ohm.
def read_spef(spef_path):
    design = None
    units = {}
    names = {}
    nets = {}
    section = None
    current = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*DESIGN":
                    design = words[1].strip('"')
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    units[keyword] = " ".join(words[1:])
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    name = unescape(names.get(words[1], words[1]))
                    current = [float(words[2]), 0.0]
                    nets[name] = current
                    section = None
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CAP", "*CONN", "*END", "*PORTS"):
                    section = None
                elif section == "map":
                    names[keyword] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3])
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        raise CalibrationError(f"{spef_path}: units {units}, expected C_UNIT 1 PF and R_UNIT 1 OHM")
    if not nets:
        raise CalibrationError(f"{spef_path}: no D_NET")
    return design, nets


# Kit figures from the tech LEF, for comparison and for unused vias
def read_lef(lef_path):
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            line = line.split("#")[0].strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            # Vias name their layers with a closing semicolon
            if words[0] == "LAYER" and len(words) == 2 and not line.endswith(";"):
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and name is not None and words[1:] == [name]:
                name = None
            elif name is not None:
                if words[0] == "TYPE":
                    layers[name]["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layers[name]["width"] = float(words[1])
                elif words[0] == "RESISTANCE":
                    layers[name]["resistance"] = float(words[-1])
                elif words[0] == "CAPACITANCE":
                    layers[name]["area"] = float(words[-1])
                elif words[0] == "EDGECAPACITANCE":
                    layers[name]["edge"] = float(words[-1])
    figures = {}
    for layer in wire_layers:
        values = layers[layer]
        figures[layer] = (values["resistance"] / values["width"] * 1e-3,
                          values["area"] * values["width"] + 2 * values["edge"])
    for layer in cut_layers:
        figures[layer] = (layers[layer]["resistance"] * 1e-3, 0.0)
    return figures


def read_platform(path):
    figures = {}
    with open(path) as setrc:
        for line in setrc:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
            if match:
                figures[match.group(2)] = (float(match.group(3)), float(match.group(4) or 0.0))
            match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return figures


# Non-negative least squares (Lawson and Hanson), on columns scaled to
# unit norm so that lengths and via counts weigh alike
def nnls(matrix, target, tolerance=1e-10):
    norms = np.linalg.norm(matrix, axis=0)
    norms[norms == 0] = 1.0
    scaled = matrix / norms
    columns = scaled.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = scaled.T @ (target - scaled @ solution)
    for _ in range(10 * columns):
        if not (~passive).any() or gradient[~passive].max() <= tolerance * np.abs(gradient).max():
            break
        index = np.where(~passive, gradient, -np.inf).argmax()
        passive[index] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
        gradient = scaled.T @ (target - scaled @ solution)
    return solution / norms


def quality(predicted, measured):
    residual = measured - predicted
    r2 = 1.0 - (residual ** 2).sum() / ((measured - measured.mean()) ** 2).sum()
    relative = np.abs(residual) / np.maximum(measured, 1e-30)
    return r2, np.median(relative), np.percentile(relative, 90)


def quality_line(label, predicted, measured):
    r2, median, p90 = quality(predicted, measured)
    return f"  {label:<34} R2 {r2:7.4f}   median {100 * median:5.1f} %   p90 {100 * p90:6.1f} %"


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to routed extraction")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("ODB", "SPEF"),
                        help="routed database and its nominal extraction (repeatable)")
    parser.add_argument("--output", default="flow/wire_parasitics.tcl")
    parser.add_argument("--lef", default=default_lef)
    parser.add_argument("--platform", default=default_platform)
    parser.add_argument("--min-r2", type=float, default=0.95)
    parser.add_argument("--clock-tree", action="store_true",
                        help="write only the clock tree's average wire RC, over the clock nets of at least "
                             "--clock-tree-min-length um, to --clock-tree-output")
    parser.add_argument("--clock-tree-output", default="flow/clock_tree_parasitics.tcl")
    parser.add_argument("--clock-tree-min-length", type=float, default=100.0)
    parser.add_argument("--source-note", default="",
                        help="words on the databases' origin for the generated file's header")
    parser.add_argument("--max-missing", type=float, default=0.0,
                        help="fraction of nets allowed in only one of database and SPEF")
    arguments = parser.parse_args(sys.argv[1:])
    pairs = arguments.pair or default_pairs
    start = time.time()

    # Nets of every revision
    rows = []
    for odb_path, spef_path in pairs:
        for path in (odb_path, spef_path):
            if not os.path.isfile(path):
                raise CalibrationError(f"{path}: not found")
        block_name, routes = read_routes(odb_path)
        design, extracted = read_spef(spef_path)
        if design != block_name:
            raise CalibrationError(f"{spef_path}: design {design}, database block {block_name}")
        only_routed = routes.keys() - extracted.keys()
        only_extracted = extracted.keys() - routes.keys()
        missing = len(only_routed) + len(only_extracted)
        print(f"{odb_path}: {len(routes)} routed nets, {spef_path}: {len(extracted)} nets, "
              f"{len(only_routed)} only routed, {len(only_extracted)} only extracted")
        if missing > arguments.max_missing * max(len(routes), 1):
            examples = sorted(only_routed)[:3] + sorted(only_extracted)[:3]
            raise CalibrationError(f"{spef_path} does not match {odb_path}: {missing} nets differ, e.g. {examples}")
        for name, (length, vias, clock) in routes.items():
            if name not in extracted:
                continue
            capacitance, resistance = extracted[name]
            rows.append(([length[layer] for layer in wire_layers], [vias[layer] for layer in cut_layers],
                         clock, capacitance, resistance, odb_path))
    print(f"read in {time.time() - start:.0f} s")

    lengths = np.array([row[0] for row in rows])
    vias = np.array([row[1] for row in rows], dtype=float)
    clock = np.array([row[2] for row in rows])
    capacitance = np.array([row[3] for row in rows])
    resistance = np.array([row[4] for row in rows]) * 1e-3
    source = np.array([row[5] for row in rows])
    keep = lengths.sum(axis=1) > 0
    lengths, vias, clock, capacitance, resistance, source = (
        lengths[keep], vias[keep], clock[keep], capacitance[keep], resistance[keep], source[keep])
    if (capacitance <= 0).any():
        raise CalibrationError(f"{int((capacitance <= 0).sum())} routed nets without extracted capacitance")
    used_wires = [index for index, layer in enumerate(wire_layers) if lengths[:, index].sum() > 0]
    used_cuts = [index for index, layer in enumerate(cut_layers) if vias[:, index].sum() > 0]
    total = lengths.sum(axis=0)
    print(f"{len(capacitance)} nets with wire, {int(clock.sum())} of them clock")
    print("routed length (um): " + ", ".join(f"{wire_layers[i]} {total[i]:.0f}" for i in used_wires))
    print("vias: " + ", ".join(f"{cut_layers[i]} {int(vias[:, i].sum())}" for i in used_cuts))

    # Fits
    # Capacitance against length per layer, resistance against length per
    # layer and vias per cut layer. Layers that carry no wire keep the
    # kit's figures.
    wire_cap = np.zeros(len(wire_layers))
    wire_cap[used_wires] = nnls(lengths[:, used_wires], capacitance)
    resistance_matrix = np.hstack([lengths[:, used_wires], vias[:, used_cuts]])
    fitted = nnls(resistance_matrix, resistance)
    wire_res = np.zeros(len(wire_layers))
    wire_res[used_wires] = fitted[:len(used_wires)]
    via_res = np.zeros(len(cut_layers))
    via_res[used_cuts] = fitted[len(used_wires):]
    with_constant = nnls(np.hstack([lengths[:, used_wires], np.ones((len(capacitance), 1))]), capacitance)

    kit = read_lef(arguments.lef)
    platform = read_platform(arguments.platform)
    for index, layer in enumerate(wire_layers):
        if index not in used_wires:
            wire_res[index], wire_cap[index] = kit[layer]
    for index, layer in enumerate(cut_layers):
        if index not in used_cuts:
            via_res[index] = kit[layer][0]
    for index in used_wires:
        if (wire_cap[index] == 0 or wire_res[index] == 0) and total[index] > 0.01 * total.sum():
            raise CalibrationError(f"{wire_layers[index]}: fit gave zero for {total[index]:.0f} um of wire")

    print()
    print(f"{'layer':<10} {'length':>8} {'R fit':>10} {'platform':>10} {'kit LEF':>10}"
          f" {'C fit':>10} {'platform':>10} {'kit LEF':>10}")
    print(f"{'':<10} {'%':>8} {'kohm/um':>10} {'':>10} {'':>10} {'pF/um':>10}")
    for index, layer in enumerate(wire_layers):
        share = 100 * total[index] / total.sum()
        old = platform.get(layer, (float("nan"), float("nan")))
        print(f"{layer:<10} {share:8.2f} {wire_res[index]:10.3e} {old[0]:10.3e} {kit[layer][0]:10.3e}"
              f" {wire_cap[index]:10.3e} {old[1]:10.3e} {kit[layer][1]:10.3e}")
    for index, layer in enumerate(cut_layers):
        count = int(vias[:, index].sum())
        old = platform.get(layer, (float("nan"), 0.0))
        print(f"{layer:<10} {count:8d} {via_res[index]:10.3e} {old[0]:10.3e} {kit[layer][0]:10.3e}   kohm per via")
    print(f"per-net constant, if fitted: {1e3 * with_constant[-1]:.2f} fF, layers then "
          + " ".join(f"{with_constant[i]:.3e}" for i in range(len(used_wires))))

    # Fit quality
    old_cap = np.array([platform.get(layer, (0.0, 0.0))[1] for layer in wire_layers])
    old_res = np.array([platform.get(layer, (0.0, 0.0))[0] for layer in wire_layers])
    old_via = np.array([platform.get(layer, (0.0, 0.0))[0] for layer in cut_layers])
    predicted_cap = lengths @ wire_cap
    predicted_res = lengths @ wire_res + vias @ via_res
    print()
    print("per-net fit quality")
    print(quality_line("capacitance, fit", predicted_cap, capacitance))
    print(quality_line("capacitance, fit with constant",
                       np.hstack([lengths[:, used_wires], np.ones((len(capacitance), 1))]) @ with_constant, capacitance))
    print(quality_line("capacitance, platform", lengths @ old_cap, capacitance))
    print(quality_line("resistance, fit", predicted_res, resistance))
    print(quality_line("resistance, platform", lengths @ old_res + vias @ old_via, resistance))
    long_nets = lengths.sum(axis=1) >= 50
    print(quality_line("capacitance, fit, nets >= 50 um", predicted_cap[long_nets], capacitance[long_nets]))
    print(quality_line("resistance, fit, nets >= 50 um", predicted_res[long_nets], resistance[long_nets]))
    for path in dict.fromkeys(source):
        rows_of = source == path
        print(quality_line(f"capacitance, {os.path.basename(os.path.dirname(path))}",
                           predicted_cap[rows_of], capacitance[rows_of]))
    cap_r2 = quality(predicted_cap, capacitance)[0]
    res_r2 = quality(predicted_res, resistance)[0]

    # Averages for set_wire_rc, over the routed length of each kind of net
    # The placement estimate has no vias, so the via resistance is spread
    # over the length. Without it the estimate came out far too optimistic
    # (worst setup slack -0.21 ns against -0.94 ns extracted, on the final
    # database of the base revision).
    averages = {}
    print()
    for kind, rows_of in (("signal", ~clock), ("clock", clock)):
        layer_total = lengths[rows_of].sum(axis=0)
        via_total = vias[rows_of].sum(axis=0)
        wire_only = layer_total @ wire_res / layer_total.sum()
        averages[kind] = ((layer_total @ wire_res + via_total @ via_res) / layer_total.sum(),
                          layer_total @ wire_cap / layer_total.sum())
        old = platform.get(kind, (float("nan"), float("nan")))
        print(f"{kind:<7} average  R {averages[kind][0]:.3e} with vias, {wire_only:.3e} without"
              f" (platform {old[0]:.3e})   C {averages[kind][1]:.3e} (platform {old[1]:.3e})")

    if cap_r2 < arguments.min_r2 or res_r2 < arguments.min_r2:
        raise CalibrationError(f"fit R2 {cap_r2:.4f} (capacitance), {res_r2:.4f} (resistance), "
                               f"below {arguments.min_r2}")
    sources = ", ".join(odb_path for odb_path, _ in pairs)
    extent = "both revisions" if len(pairs) == 2 else f"{len(pairs)} databases"
    note = f" {arguments.source_note}" if arguments.source_note else ""

    # Clock tree nets
    # The tree builder and the balance of the tree stage time the clock
    # nets on the estimate. The clock average above is set by the many leaf
    # nets, whose vias weigh on a few tens of um, and it gave the long nets
    # between the tree's buffers about twice their extracted resistance. An
    # average over the long clock nets alone serves the tree stage.
    if arguments.clock_tree:
        long_clock = clock & (lengths.sum(axis=1) >= arguments.clock_tree_min_length)
        if long_clock.sum() < 20:
            raise CalibrationError(f"{int(long_clock.sum())} clock nets of at least "
                                   f"{arguments.clock_tree_min_length:.0f} um, too few to average")
        layer_total = lengths[long_clock].sum(axis=0)
        via_total = vias[long_clock].sum(axis=0)
        tree = ((layer_total @ wire_res + via_total @ via_res) / layer_total.sum(),
                layer_total @ wire_cap / layer_total.sum())
        measured = (resistance[long_clock].sum() / layer_total.sum(), capacitance[long_clock].sum() / layer_total.sum())
        print(f"clock tree nets >= {arguments.clock_tree_min_length:.0f} um: {int(long_clock.sum())} nets, "
              f"R {tree[0]:.3e} (extracted {measured[0]:.3e})   C {tree[1]:.3e} (extracted {measured[1]:.3e})")
        lines = [
            f"# Generated by scripts/calibrate_wire_rc.py --clock-tree from the routed extraction of {extent}",
            f"# ({sources}){note}",
            f"# Average over the {int(long_clock.sum())} clock nets of {arguments.clock_tree_min_length:.0f} um "
            "and more: resistance in kohm per um with the vias spread over",
            "# the length, capacitance in pF per um, nominal. Read by the tree stage only.",
            "set clock_tree_parasitics {%.5e %.5e}" % tree,
        ]
        with open(arguments.clock_tree_output, "w") as fragment:
            fragment.write("\n".join(lines) + "\n")
        print(f"\nwrote {arguments.clock_tree_output} in {time.time() - start:.0f} s")
        return

    # Tcl fragment
    unfitted = [wire_layers[index] for index in range(len(wire_layers))
                if index not in used_wires and wire_layers[index] in flow_layers]
    unfitted += [cut_layers[index] for index in range(len(cut_layers)) if index not in used_cuts]
    lines = [
        f"# Generated by scripts/calibrate_wire_rc.py from the routed extraction of {extent}",
        f"# ({sources})",
        "# Resistance in kohm per um and per via, capacitance in pF per um, nominal.",
        "# The signal and clock resistance include the vias, spread over the length.",
    ]
    if unfitted:
        lines.append(f"# {' '.join(unfitted)} are not used by the routes and keep the kit's LEF figures.")
    lines.append("set layer_parasitics {")
    for index, layer in enumerate(wire_layers):
        if index in used_wires or layer in flow_layers:
            lines.append(f"  {layer} {wire_res[index]:.5e} {wire_cap[index]:.5e}")
    lines.append("}")
    lines.append("set via_resistance {" + " ".join(f"{layer} {via_res[index]:.5e}"
                                                    for index, layer in enumerate(cut_layers)) + "}")
    lines.append("set signal_parasitics {%.5e %.5e}" % averages["signal"])
    lines.append("set clock_parasitics {%.5e %.5e}" % averages["clock"])
    with open(arguments.output, "w") as fragment:
        fragment.write("\n".join(lines) + "\n")
    print(f"\nwrote {arguments.output} in {time.time() - start:.0f} s")


try:
    main()
except CalibrationError as error:
    print(f"error: {error}", file=sys.stderr)
    sys.exit(1)
