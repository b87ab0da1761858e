#!/usr/bin/env python3
"""Front-end unit test: builds the testbench, runs each case and compares every pair."""

import argparse
import math
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import golden  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "front_end")
SOURCES = [
    "rtl/mfa_front_end.sv",
    "rtl/mfa_iq_correct.sv",
    "rtl/mfa_cordic.sv",
    "rtl/mfa_nco.sv",
    "rtl/mfa_interpolator.sv",
    "tb/unit/front_end/tb_front_end.sv",
]
PAIRS = 512
STEPS = PAIRS - 1
CORDIC_LATENCY = 3
# the loop errors of step j arrive while pair j + 6 is derotated
LOOP_LAG = 6


def build(iq_correction):
    directory = os.path.join(BUILD, f"obj_iq{iq_correction}")
    command = [
        "verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal",
        f"-GIQ_CORRECTION={iq_correction}", "--top-module", "tb_front_end",
        "--Mdir", directory, "-o", "tb_front_end",
    ] + [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(directory, "tb_front_end")


def tone_pairs(rng, amplitude, frequency, noise, dc=(0, 0), gain=0.0, skew=0.0, corners=0.0):
    """Store words of a noisy tone with optional DC, gain and skew errors."""
    phase = rng.uniform(0, 2 * math.pi)
    words = []
    for n in range(2 * PAIRS):
        phase += 2 * math.pi * frequency + rng.gauss(0, 0.05)
        i = amplitude * math.cos(phase) + rng.gauss(0, noise) + dc[0]
        q = amplitude * (1 + gain) * math.sin(phase + skew) + rng.gauss(0, noise) + dc[1]
        if rng.random() < corners:
            i = rng.choice((-32768, -32767, -1, 0, 1, 32767))
            q = rng.choice((-32768, -32767, -1, 0, 1, 32767))
        i = golden.sat(int(round(i)), 16)
        q = golden.sat(int(round(q)), 16)
        words.append(((i & 0xffff) << 16) | (q & 0xffff))
    return [(words[2 * k], words[2 * k + 1]) for k in range(PAIRS)]


def random_loop(rng, error_sigma, timing_sigma, drop):
    loop = []
    for _ in range(STEPS):
        if rng.random() < drop:
            loop.append(None)
            continue
        if rng.random() < 0.02:
            e = rng.randint(-2048, 2047)
            et = rng.randint(-4096, 4095)
        else:
            e = golden.sat(int(rng.gauss(0, error_sigma)), 12)
            et = golden.sat(int(rng.gauss(0, timing_sigma)), 13)
        loop.append((e, et))
    return loop


def make_case(name, seed):
    rng = random.Random(seed)
    config = {
        "freq": rng.randint(-3000, 3000),
        "mu": rng.randint(0, 255),
        "kt": rng.randint(0, 7),
    }
    passes = []
    for pass_num in (0, 1):
        cfg = dict(config, kp=rng.randint(0, 15), ki=rng.randint(0, 15))
        if name == "tone":
            pairs = tone_pairs(rng, 12000, 0.01, 300)
        elif name == "corners":
            pairs = tone_pairs(rng, 40000, 0.13, 3000, corners=0.2)
        elif name == "small":
            pairs = tone_pairs(rng, 60, 0.003, 20)
        else:
            pairs = tone_pairs(rng, 9000, -0.02, 200, dc=(1500, -900), gain=0.08, skew=0.1)
        loop = random_loop(rng, 60, 300, 0.05)
        if name == "extremes":
            cfg["freq"] = rng.choice((-524288, 524287))
            loop = [(rng.choice((-2048, 2047, -1, 0, 1)), rng.choice((-4096, 4095, -1, 0))) for _ in range(STEPS)]
        passes.append((pass_num, cfg, pairs, loop))
    return passes


def schedule(passes, iq_correction, rng):
    """Cycle-by-cycle stimulus and the cycle at which each pair's results leave."""
    idle = {"rst_n": 1, "pass_start": 0, "pass_num": 0, "kp": 0, "ki": 0, "kt": 0, "freq": 0,
            "mu": 0, "in_valid": 0, "in_first": 0, "in_last": 0, "even": 0, "odd": 0,
            "lp_valid": 0, "lp_e": 0, "lp_et": 0}
    cycles = [dict(idle, rst_n=0) for _ in range(3)] + [dict(idle) for _ in range(3)]
    out_cycles = []
    for pass_num, cfg, pairs, loop in passes:
        start = len(cycles)
        first_pair = start + rng.randint(2, 6)
        last_loop = first_pair + STEPS - 1 + LOOP_LAG + CORDIC_LATENCY + iq_correction
        end = last_loop + rng.randint(1, 10)
        fields = {"pass_num": pass_num, "kp": cfg["kp"], "ki": cfg["ki"], "kt": cfg["kt"],
                  "freq": cfg["freq"], "mu": cfg["mu"]}
        cycles += [dict(idle, **fields) for _ in range(end - start + 1)]
        cycles[start]["pass_start"] = 1
        for k, (even, odd) in enumerate(pairs):
            cycles[first_pair + k].update(in_valid=1, in_first=int(k == 0),
                                          in_last=int(k == len(pairs) - 1), even=even, odd=odd)
        for j, update in enumerate(loop):
            if update is not None:
                cycle = cycles[first_pair + j + LOOP_LAG + CORDIC_LATENCY + iq_correction]
                cycle.update(lp_valid=1, lp_e=update[0], lp_et=update[1])
        out_cycles.append([first_pair + k + CORDIC_LATENCY + 2 + iq_correction for k in range(len(pairs))])
    cycles += [dict(idle) for _ in range(12)]
    return cycles, out_cycles


def write_stimulus(path, cycles):
    widths = {"kp": 4, "ki": 4, "kt": 3, "freq": 20, "mu": 8, "even": 32, "odd": 32, "lp_e": 12, "lp_et": 13}
    order = ["rst_n", "pass_start", "pass_num", "kp", "ki", "kt", "freq", "mu", "in_valid",
             "in_first", "in_last", "even", "odd", "lp_valid", "lp_e", "lp_et"]
    with open(path, "w") as handle:
        for cycle in cycles:
            handle.write(" ".join(format(cycle[key] & ((1 << widths.get(key, 1)) - 1), "x") for key in order))
            handle.write("\n")


def read_output(path):
    rows = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "end":
                ended = True
                continue
            values = [int(word) for word in words]
            rows[values[0]] = {
                "first": values[1], "last": values[2], "ti_e": values[3], "ti_o": values[4],
                "d1": values[5], "d2": values[6], "mag": values[7], "mu": values[8], "freq": values[9],
                "res_mu": values[10], "res_iq": tuple(values[11:15]),
            }
    if not ended:
        raise RuntimeError(f"{path}: simulation did not finish")
    return rows


def compare(expected, got_rows, out_cycles, limit=8):
    errors = []
    pairs = 0
    seen = set()
    for pass_index, (rows, cycles) in enumerate(zip(expected, out_cycles)):
        for k, (row, cycle) in enumerate(zip(rows, cycles)):
            got = got_rows.get(cycle)
            seen.add(cycle)
            pairs += 1
            if got is None:
                errors.append(f"pass {pass_index + 1} pair {k}: no fe_valid in cycle {cycle}")
                continue
            want = dict(row, first=int(k == 0), last=int(k == len(rows) - 1))
            for key in ("first", "last", "ti_e", "ti_o", "d1", "d2", "mag", "mu", "freq", "res_mu", "res_iq"):
                if key == "d2" and k == 0:
                    continue
                if got[key] != want[key]:
                    errors.append(f"pass {pass_index + 1} pair {k} {key}: rtl {got[key]} expected {want[key]}")
    for cycle in sorted(set(got_rows) - seen):
        errors.append(f"unexpected fe_valid in cycle {cycle}")
    return pairs, errors[:limit], len(errors)


def run_case(binary, name, seed, iq_correction):
    rng = random.Random(seed + 1000)
    passes = make_case(name, seed)
    front_end = golden.FrontEnd(iq_correction)
    expected = [front_end.run_pass(pass_num, cfg, pairs, loop) for pass_num, cfg, pairs, loop in passes]
    cycles, out_cycles = schedule(passes, iq_correction, rng)
    stem = os.path.join(BUILD, f"{name}_{seed}_iq{iq_correction}")
    write_stimulus(stem + ".stim", cycles)
    subprocess.run([binary, f"+stimulus={stem}.stim", f"+output={stem}.out"], check=True,
                   stdout=subprocess.DEVNULL)
    return compare(expected, read_output(stem + ".out"), out_cycles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--iq", type=int, choices=(0, 1), action="append")
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    failed = 0
    passed = 0
    for iq_correction in args.iq or (0, 1):
        binary = build(iq_correction)
        names = ["tone", "corners", "small", "extremes"] + (["imbalance"] if iq_correction else [])
        for name in names:
            for seed in range(args.seeds):
                pairs, errors, count = run_case(binary, name, seed, iq_correction)
                label = f"iq{iq_correction} {name} seed {seed}: {pairs} pairs"
                if count:
                    failed += 1
                    print(f"FAIL {label}, {count} mismatches")
                    for error in errors:
                        print("    " + error)
                else:
                    passed += 1
                    print(f"ok   {label}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
