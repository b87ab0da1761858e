#!/usr/bin/env python3
"""Front-end unit test: builds the testbench, runs each case and compares every pair.

Random cases are checked against the plan's equations in golden.py, and the
model's test cases against the model's per-pair trace, with the loop errors
taken from the model and driven at the offsets of the detector.
"""

import argparse
import math
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import golden  # noqa: E402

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
# cycles from in_* to fe_*, base and final revision; the derotating stage is two earlier
LATENCY = (5, 6)
# the loop errors of step j arrive while pair j + 7 is derotated
LOOP_LAG = 7
MODEL_CASES = ("clean", "hcpm", "iq", "gfsk", "fsk4", "mixed", "shift", "disabled")

WIDTHS = {"t_e": 12, "t_o": 12, "ph": 20, "td_e": 12, "td_o": 12, "ti_e": 12, "ti_o": 12,
          "d1": 12, "d2": 12, "mag": 12, "mu": 8, "freq": 20, "res_mu": 8}
RESULT_WIDTHS = (16, 16, 12, 12)


def build(iq_correction):
    directory = os.path.join(BUILD, f"obj_iq{iq_correction}")
    command = [
        "verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal",
        f"-GIQ_CORRECTION={iq_correction}", "--top-module", "tb_front_end",
        "--Mdir", directory, "-o", "tb_front_end",
    ] + [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(directory, "tb_front_end")


def word(i, q):
    return ((i & 0xffff) << 16) | (q & 0xffff)


# random cases against the plan's equations

def tone_pairs(rng, amplitude, frequency, noise, dc=(0, 0), gain=0.0, skew=0.0, corners=0.0):
    """Store words of a noisy tone with optional DC, gain and skew errors."""
    phase = rng.uniform(0, 2 * math.pi)
    words = []
    for _ in range(2 * PAIRS):
        phase += 2 * math.pi * frequency + rng.gauss(0, 0.05)
        i = amplitude * math.cos(phase) + rng.gauss(0, noise) + dc[0]
        q = amplitude * (1 + gain) * math.sin(phase + skew) + rng.gauss(0, noise) + dc[1]
        if rng.random() < corners:
            i = rng.choice((-32768, -32767, -1, 0, 1, 32767))
            q = rng.choice((-32768, -32767, -1, 0, 1, 32767))
        words.append(word(golden.sat(int(round(i)), 16), golden.sat(int(round(q)), 16)))
    return [(words[2 * k], words[2 * k + 1]) for k in range(PAIRS)]


def random_loop(rng, error_sigma, timing_sigma, drop):
    loop = []
    for _ in range(STEPS):
        if rng.random() < drop:
            loop.append(None)
        elif rng.random() < 0.02:
            loop.append((rng.randint(-2048, 2047), rng.randint(-4096, 4095)))
        else:
            loop.append((golden.sat(int(rng.gauss(0, error_sigma)), 12),
                         golden.sat(int(rng.gauss(0, timing_sigma)), 13)))
    return loop


def golden_case(name, seed, iq_correction):
    rng = random.Random(seed)
    config = {"freq": rng.randint(-3000, 3000), "mu": rng.randint(0, 255), "kt": rng.randint(0, 7)}
    front_end = golden.FrontEnd(iq_correction)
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
        expected = front_end.run_pass(pass_num, cfg, pairs, loop)
        passes.append((pass_num, cfg, pairs, loop, expected))
    return passes


# model cases against the model's trace

def model_case(name, iq_correction):
    from model import cases, fulmar

    bursts = cases.read_case(name)
    results = cases.run_case(bursts, iq_correction)
    passes = []
    for (cfg, _, samples), result in zip(bursts, results):
        if result is None:
            continue
        scaled = [(fulmar.scale(i, cfg.shift), fulmar.scale(q, cfg.shift)) for i, q in samples]
        store = [(word(*scaled[2 * k]), word(*scaled[2 * k + 1])) for k in range(PAIRS)]
        for pass_num, run in enumerate(result.passes):
            kp, ki = (cfg.kp1, cfg.ki1) if pass_num == 0 else (cfg.kp2, cfg.ki2)
            settings = {"kp": kp, "ki": ki, "kt": cfg.kt, "freq": cfg.freq, "mu": cfg.mu_init}
            loop = [(step["e"], step["et"]) for step in run.steps[:STEPS]]
            pairs = run.pairs
            expected = []
            for k, pair in enumerate(pairs):
                row = {"t_e": pair["t_e"], "t_o": pair["t_o"], "ph": pair["ph"], "td_e": pair["td_e"],
                       "td_o": pair["td_o"], "ti_e": pair["ti_e"], "ti_o": pair["ti_o"],
                       "d1": pair["D1"], "d2": pairs[k - 1]["D2"] if k else None,
                       "mag": pair["mag"], "mu": pair["mu"], "freq": pair["f"],
                       "res_mu": pairs[k + 1]["mu"] if k + 1 < PAIRS else None}
                # the live estimates next to pair k are the ones pair k + 7 enters the correction with
                if not iq_correction:
                    row["res_iq"] = (0, 0, 0, 0)
                elif k + 7 < PAIRS:
                    later = pairs[k + 7]
                    row["res_iq"] = (later["dc_i"], later["dc_q"], later["p"], later["gc"])
                else:
                    row["res_iq"] = None
                expected.append(row)
            passes.append((pass_num, settings, store, loop, expected))
    return passes


# CORDIC widths over every input

def cordic_widths():
    """The y width of every iteration but the last, as y_width() in the RTL returns it."""
    path = os.path.join(ROOT, "rtl", "mfa_cordic.sv")
    with open(path) as source:
        text = source.read()
    iterations = re.search(r"localparam\s+int\s+ITERATIONS\s*=\s*(\d+)\s*;", text)
    body = re.search(r"function\s+automatic\s+int\s+y_width\b(.*?)endfunction", text, re.S)
    if not iterations or not body:
        raise RuntimeError(f"{path}: ITERATIONS or the function y_width() not found")
    arms = {int(i): int(width) for i, width in re.findall(r"\b(\d+)\s*:\s*return\s+(\d+)\s*;", body.group(1))}
    default = re.search(r"default\s*:\s*return\s+(\d+)\s*;", body.group(1))
    widths = []
    for i in range(int(iterations.group(1)) - 1):
        if i in arms:
            widths.append(arms[i])
        elif default:
            widths.append(int(default.group(1)))
        else:
            raise RuntimeError(f"{path}: y_width() has no width for iteration {i}")
    return widths


def exhaustive_cordic():
    """Compile the exhaustive check and run it on the y widths that the RTL declares."""
    widths = cordic_widths()
    binary = os.path.join(BUILD, "cordic_exhaustive")
    subprocess.run(["gcc", "-O2", "-fopenmp", "-o", binary, os.path.join(HERE, "cordic_exhaustive.c")], check=True)
    result = subprocess.run([binary, ",".join(map(str, widths))], capture_output=True, text=True,
                            env=dict(os.environ, OMP_NUM_THREADS="3"))
    return result.returncode == 0, result.stdout.strip() or result.stderr.strip()


# simulation

def schedule(passes, iq_correction, rng):
    """Cycle-by-cycle stimulus and the entry cycle of each pass's first pair."""
    idle = {"rst_n": 1, "pass_start": 0, "pass_num": 0, "kp": 0, "ki": 0, "kt": 0, "freq": 0,
            "mu": 0, "in_valid": 0, "in_first": 0, "in_last": 0, "even": 0, "odd": 0,
            "lp_valid": 0, "lp_e": 0, "lp_et": 0}
    cycles = [dict(idle, rst_n=0) for _ in range(3)] + [dict(idle) for _ in range(3)]
    entries = []
    lag = LOOP_LAG + LATENCY[iq_correction] - 2
    for pass_num, cfg, pairs, loop, _ in passes:
        start = len(cycles)
        first_pair = start + rng.randint(2, 6)
        end = first_pair + STEPS - 1 + lag + rng.randint(1, 10)
        fields = {"pass_num": pass_num, "kp": cfg["kp"], "ki": cfg["ki"], "kt": cfg["kt"],
                  "freq": cfg["freq"], "mu": cfg["mu"]}
        cycles += [dict(idle, **fields) for _ in range(end - start + 1)]
        cycles[start]["pass_start"] = 1
        for k, (even, odd) in enumerate(pairs):
            cycles[first_pair + k].update(in_valid=1, in_first=int(k == 0),
                                          in_last=int(k == len(pairs) - 1), even=even, odd=odd)
        for j, update in enumerate(loop):
            if update is not None:
                cycles[first_pair + j + lag].update(lp_valid=1, lp_e=update[0], lp_et=update[1])
        entries.append(first_pair)
    cycles += [dict(idle) for _ in range(12)]
    return cycles, entries


def write_stimulus(path, cycles):
    widths = {"kp": 4, "ki": 4, "kt": 3, "freq": 20, "mu": 8, "even": 32, "odd": 32, "lp_e": 12, "lp_et": 13}
    order = ["rst_n", "pass_start", "pass_num", "kp", "ki", "kt", "freq", "mu", "in_valid",
             "in_first", "in_last", "even", "odd", "lp_valid", "lp_e", "lp_et"]
    with open(path, "w") as handle:
        for cycle in cycles:
            handle.write(" ".join(format(cycle[key] & ((1 << widths.get(key, 1)) - 1), "x") for key in order))
            handle.write("\n")


def read_output(path):
    lines = {"T": {}, "D": {}, "F": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "end":
                ended = True
                continue
            values = [int(value) for value in words[1:]]
            cycle = values[0]
            if words[0] == "T":
                lines["T"][cycle] = {"t_e": values[1], "t_o": values[2], "ph": values[3]}
            elif words[0] == "D":
                lines["D"][cycle] = {"td_e": values[1], "td_o": values[2]}
            else:
                lines["F"][cycle] = {
                    "first": values[1], "last": values[2], "ti_e": values[3], "ti_o": values[4],
                    "d1": values[5], "d2": values[6], "mag": values[7], "mu": values[8], "freq": values[9],
                    "res_mu": values[10], "res_iq": tuple(values[11:15]),
                }
    if not ended:
        raise RuntimeError(f"{path}: simulation did not finish")
    return lines


def same(key, got, want):
    if key == "res_iq":
        return all((g - w) % (1 << n) == 0 for g, w, n in zip(got, want, RESULT_WIDTHS))
    if key in ("first", "last"):
        return got == want
    return (got - want) % (1 << WIDTHS[key]) == 0


def compare(passes, lines, entries, iq_correction, limit=8):
    errors = []
    compared = 0
    seen = {kind: set() for kind in lines}
    latency = LATENCY[iq_correction]
    stage = {"T": latency - 2, "D": latency - 1, "F": latency}
    for pass_index, ((_, _, _, _, expected), entry) in enumerate(zip(passes, entries)):
        for k, row in enumerate(expected):
            want = dict(row, first=int(k == 0), last=int(k == len(expected) - 1))
            compared += 1
            for kind, offset in stage.items():
                cycle = entry + k + offset
                got = lines[kind].get(cycle)
                seen[kind].add(cycle)
                if got is None:
                    errors.append(f"pass {pass_index + 1} pair {k}: no {kind} line in cycle {cycle}")
                    continue
                for key, value in got.items():
                    if want.get(key) is not None and not same(key, value, want[key]):
                        errors.append(f"pass {pass_index + 1} pair {k} {key}: rtl {value} expected {want[key]}")
    for kind in lines:
        for cycle in sorted(set(lines[kind]) - seen[kind]):
            errors.append(f"unexpected {kind} line in cycle {cycle}")
    return compared, errors[:limit], len(errors)


def run(binary, label, passes, iq_correction, seed):
    cycles, entries = schedule(passes, iq_correction, random.Random(seed))
    stem = os.path.join(BUILD, label.replace(" ", "_"))
    write_stimulus(stem + ".stim", cycles)
    subprocess.run([binary, f"+stimulus={stem}.stim", f"+output={stem}.out"], check=True,
                   stdout=subprocess.DEVNULL)
    return compare(passes, read_output(stem + ".out"), entries, iq_correction)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3, help="random cases per kind")
    parser.add_argument("--iq", type=int, choices=(0, 1), action="append", help="revision (default both)")
    parser.add_argument("--case", action="append", help="model cases (default all)")
    parser.add_argument("--no-model", action="store_true", help="skip the model cases")
    parser.add_argument("--exhaustive", action="store_true",
                        help="also check the CORDIC y widths over all 2^32 inputs (about two minutes)")
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    failed = passed = total_pairs = 0
    if args.exhaustive:
        try:
            ok, message = exhaustive_cordic()
        except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
            ok, message = False, repr(error)
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} CORDIC widths: {message}")
    for iq_correction in args.iq or (0, 1):
        binary = build(iq_correction)
        jobs = []
        names = ["tone", "corners", "small", "extremes"] + (["imbalance"] if iq_correction else [])
        for name in names:
            for seed in range(args.seeds):
                jobs.append((f"iq{iq_correction} {name} seed {seed}", "golden",
                             lambda name=name, seed=seed: golden_case(name, seed, iq_correction)))
        if not args.no_model:
            for name in args.case or MODEL_CASES:
                jobs.append((f"iq{iq_correction} model {name}", "model",
                             lambda name=name: model_case(name, iq_correction)))
        for label, _, make in jobs:
            try:
                passes = make()
                pairs, errors, count = run(binary, label, passes, iq_correction, len(label))
            except Exception as error:  # a case that cannot run counts as failed
                failed += 1
                print(f"FAIL {label}: {error!r}")
                continue
            total_pairs += pairs
            if count:
                failed += 1
                print(f"FAIL {label}: {pairs} pairs, {count} mismatches")
                for error in errors:
                    print("    " + error)
            else:
                passed += 1
                print(f"ok   {label}: {pairs} pairs")
    print(f"{total_pairs} pairs compared")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
