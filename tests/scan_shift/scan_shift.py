#!/usr/bin/env python3
# Usage: scan_shift.py NETLIST [--out DIR]   (make scan-shift)
import argparse
from pathlib import Path
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CHAINS = 9
CLOCKS = ["clk"] * 8 + ["ring_clk"]
MARGIN = 64

# Liberty leaves out the clock gate, so it is modelled here
CLOCK_GATE = """
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def parse_netlist(path):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^(){}]*?)\s*\)", re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.strip()] = (cell, {p: n.strip() for p, n in pin.findall(body)})
    return instances


def model_ports(path):
    ports = {}
    module = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            ports[module] = {}
        found = re.match(r"\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*;", line)
        if found and module:
            ports[module][found.group(3)] = (found.group(1), found.group(2) or "")
    return ports


def write_models(instances, out):
    cells_raw = f"{out}/cells_raw.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells_raw}"],
                   check=True)
    ports = model_ports(cells_raw)
    extra = [CLOCK_GATE]
    ports["sg13g2_slgcp_1"] = {"GATE": ("input", ""), "SCE": ("input", ""), "CLK": ("input", ""), "GCLK": ("output", "")}

    # SRAMs as black boxes, outputs low
    for macro in sorted({cell for cell, _ in instances.values() if cell.startswith("RM_IHPSG13")}):
        macro_ports = model_ports(f"{SRAM_MODELS}/{macro}.v")[macro]
        ports[macro] = macro_ports
        lines = [f"module {macro}({', '.join(macro_ports)});"]
        for name, (direction, width) in macro_ports.items():
            lines.append(f"  {direction} {width} {name};")
            if direction == "output":
                lines.append(f"  assign {name} = '0;")
        extra.append("\n".join(lines + ["endmodule", ""]))
    with open(f"{out}/cells_extra.v", "w") as file:
        file.write("\n".join(extra))

    missing = {cell for cell, _ in instances.values()} - set(ports)
    if missing:
        sys.exit(f"no model for {', '.join(sorted(missing))}")
    return ports


def trace(instances, ports):
    loads = {}
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if ports[cell].get(pin_name, ("input",))[0] == "output":
                driver[net] = (name, pin_name)
            else:
                loads.setdefault(net, []).append((name, pin_name))
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}

    # Hold repair puts delay cells on the shift paths, so they count as
    # buffers here.
    def is_buffer(name):
        return re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", instances[name][0])

    def fanout(net):
        flops, outputs, seen, todo = [], [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out\[\d+\]$", net):
                outputs.append(int(net[9:-1]))
            for name, pin_name in loads.get(net, []):
                if pin_name == "SCD" and name in scan_flops:
                    flops.append(name)
                elif pin_name == "A" and is_buffer(name):
                    todo.append(instances[name][1]["X"])
        return flops, outputs

    def clock_root(net):
        while net in driver:
            name, _ = driver[net]
            cell, pins = instances[name]
            if is_buffer(name):
                net = pins["A"]
            elif cell == "sg13g2_slgcp_1":
                net = pins["CLK"]
            else:
                break
        return net

    chains = []
    placed = set()
    for index in range(CHAINS):
        chain, errors, net = [], [], f"scan_in[{index}]"
        while True:
            flops, outputs = fanout(net)
            if len(flops) + len(outputs) > 1:
                errors.append(f"forks after {len(chain)} flops into {flops + [f'scan_out[{i}]' for i in outputs]}")
                break
            if outputs:
                if outputs[0] != index:
                    errors.append(f"ends at scan_out[{outputs[0]}]")
                break
            if not flops:
                errors.append(f"stops after {len(chain)} flops at net {net}")
                break
            if flops[0] in placed:
                errors.append(f"reaches {flops[0]} a second time after {len(chain)} flops")
                break
            placed.add(flops[0])
            chain.append(flops[0])
            net = instances[flops[0]][1]["Q"]
        roots = sorted({clock_root(instances[flop][1]["CLK"]) for flop in chain})
        if roots != [CLOCKS[index]]:
            errors.append(f"clocked by {', '.join(roots)} instead of {CLOCKS[index]}")
        chains.append((chain, errors))

    stray = sorted(scan_flops - placed)
    return chains, stray


def simulate(netlist, out, cycles, patterns):
    for domain, chains in (("core", range(8)), ("ring", [8])):
        with open(f"{out}/patterns.{domain}.mem", "w") as file:
            for t in range(cycles):
                file.write("%x\n" % sum(patterns[i][t] << bit for bit, i in enumerate(chains)))

    # Verilator warns about the whole kit and netlist; only errors stop the build
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--build-jobs", "4", "--Mdir", f"{out}/obj", "--top-module", "scan_shift_tb",
             f"+define+SCAN_TOP={Path(netlist).stem}", f"-GCYCLES={cycles}", f'-GPATTERNS="{out}/patterns"', f'-GRESPONSE="{out}/response.txt"',
             f"{HERE}/scan_shift_tb.sv", netlist, f"{out}/cells_raw.v", f"{out}/cells_extra.v"]
    with open(f"{out}/verilator.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"Verilator build failed, see {out}/verilator.log")
        if subprocess.run([f"{out}/obj/Vscan_shift_tb"], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"simulation failed, see {out}/verilator.log")

    response = [[None] * cycles for _ in range(CHAINS)]
    for line in open(f"{out}/response.txt"):
        domain, t, value = line.split()
        value = int(value, 16)
        if domain == "core":
            for i in range(8):
                response[i][int(t)] = value >> i & 1
        else:
            response[8][int(t)] = value
    return response


def delays(sent, seen):
    # Delays at which the output repeats the input for at least MARGIN cycles
    cycles = len(sent)
    return [d for d in range(cycles - MARGIN + 1) if all(seen[t] == sent[t - d] for t in range(d, cycles))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan_shift/good")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    out = os.path.abspath(args.out)

    instances = parse_netlist(netlist)
    ports = write_models(instances, out)
    chains, stray = trace(instances, ports)
    longest = max([len(chain) for chain, _ in chains] + [600])
    cycles = 2 * longest + MARGIN
    generator = random.Random(2024)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    response = simulate(netlist, out, cycles, patterns)

    passed = failed = 0
    for index, (chain, errors) in enumerate(chains):
        found = delays(patterns[index], response[index])
        if not found:
            others = [i for i in range(CHAINS) if i != index and delays(patterns[i], response[index])]
            shown = "none of the patterns" if not others else "the pattern of chain " + ", ".join(map(str, others))
            errors.append(f"scan_out[{index}] shows {shown}")
        elif found[0] != len(chain):
            errors.append(f"shifts through {found[0]} flops in simulation")
        simulated = found[0] if found else "-"
        result = "FAIL" if errors else "PASS"
        print(f"{result}  chain {index}  {CLOCKS[index]:8}  traced {len(chain):4}  simulated {simulated:>4}  {'; '.join(errors)}")
        if errors:
            failed += 1
        else:
            passed += 1

    # Flops left out are not a chain of their own, so they fail the run but not the count
    if stray:
        print(f"FAIL  {len(stray)} scan flops on no chain, such as {', '.join(stray[:4])}")
    print(f"{cycles} shift cycles, {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or stray else 0


if __name__ == "__main__":
    sys.exit(main())
