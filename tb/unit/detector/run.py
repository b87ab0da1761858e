#!/usr/bin/env python3
"""Detector unit test: replays the model's front-end outputs and compares every step.

Each pass of each analyzed burst is driven from the pairs of the model (ti_e,
ti_o, D1, D2, mag, mu, f), and the detector's hc, d1, d2, survivor word, best
state, ph[B], e, et, records, end states and sums are compared with the
model's values. The stress case drives random pairs with kh = 7, so that hc
moves by 2 in one update and d1 and d2 saturate, and a burst that holds hacc
at its lower limit. It takes its expected values from the model's branch
metric and best-state functions, stepped as in the model's pass. With
--acs-units 8 the detector of the derivative is driven with a pair every
second cycle and compared with the model at 8 units.
"""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import cases, fulmar, tables  # noqa: E402

BUILD = os.path.join(ROOT, "build", "detector")
SOURCES = ["mfa_detector", "mfa_bmu", "mfa_acs_array", "mfa_acs", "mfa_cpm_mod",
           "mfa_loops", "mfa_accum", "mfa_ref_table"]
CASES = ["clean", "hcpm", "gfsk", "fsk4", "stress"]
FIELDS = {"H": "hc", "D": "d1 d2", "S": "word", "B": "best ph[B]", "L": "e et",
          "R": "record", "P": "done", "T": "loop timing"}
# lp_* of step j come 4 cycles after the fe cycle of pair j + 1, and with
# 8 units, where a pair takes two cycles, 5 cycles after it
LOOP_DELAY = {16: 5, 8: 7}
PAIR_CYCLES = {16: 1, 8: 2}


def build(threads, build_dir, acs_units):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal",
               "-GACS_UNITS=%d" % acs_units, "--top-module", "tb_detector", "-Mdir", os.path.join(build_dir, "obj"),
               os.path.join(HERE, "tb_detector.sv")]
    command += [os.path.join(ROOT, "rtl", name + ".sv") for name in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def expected_passes(result, cfg, tag, acs_units):
    """Stimulus and expected values of both passes of one burst of the model."""
    passes = []
    for number, run in enumerate(result.passes):
        steps = run.steps
        expect = {
            "H": [s["hc"] for s in steps],
            "D": [(s["d1"], s["d2"]) for s in steps],
            "S": [s["word"] for s in steps],
            "B": [(s["best"], s["ph_best"] & 0xFFF) for s in steps],
            "L": [(s["e"], s["et"]) for s in steps if "e" in s],
            "R": [],
            "P": [(run.end_state,)],
            "T": [LOOP_DELAY[acs_units]] * 511,
        }
        if number == 1:
            expect["R"] = result.records
            sums = [signed(v, 32) for v in result.results[:4]]
            expect["P"] = [(run.end_state, sums[0] & 0xFFFFFFFF, sums[2], sums[3], sums[1],
                            result.regs.hc)]
        passes.append({"config": number << 9 | cfg.modulation << 7 | cfg.kh << 4 | tag,
                       "pairs": run.pairs, "expect": expect})
    return passes


def model_passes(case, acs_units):
    bursts = cases.read_case(case)
    results = cases.run_case(bursts, cases.REVISIONS["base"], acs_units)
    passes = []
    tag = 0
    for (cfg, _, _), result in zip(bursts, results):
        if result is not None:
            passes += expected_passes(result, cfg, tag % 16, acs_units)
            tag += 1
    return passes


def detector_pass(pairs, modulation, kh, hacc, number, tag, acs_units):
    """Expected values of one pass, stepped as in the model's pass."""
    r1t, r2t, wmt, wet, usedt = tables.table(modulation)
    delay = fulmar.LOOP_OFFSETS[acs_units].hc
    pm = [0] * 16
    phase = [pairs[0]["ti_e"]] * 16
    exchange = [0] * 16
    start, history = hacc, []
    expect = {key: [] for key in FIELDS}
    y = {}
    for n in range(512):
        hc = (history[n - delay] if n >= delay else start) >> 6
        d1 = fulmar.sat(pairs[n]["D1"] + ((pairs[n]["D1"] * hc) >> 10), 12)
        d2 = fulmar.sat(pairs[n]["D2"] + ((pairs[n]["D2"] * hc) >> 10), 12)
        metric, new_phase, new_exchange, decision = [0] * 16, [0] * 16, [0] * 16, [0] * 16
        for state in range(16):
            base = 4 * state
            cand = [(pm[4 * (state & 3) + b] + fulmar.branch_metric(
                d1, d2, r1t[base + b], r2t[base + b], usedt[base + b], n == 511)) & 1023 for b in range(4)]
            w01 = 1 if fulmar.modulo_less(cand[1], cand[0]) else 0
            w23 = 3 if fulmar.modulo_less(cand[3], cand[2]) else 2
            d = w23 if fulmar.modulo_less(cand[w23], cand[w01]) else w01
            previous = 4 * (state & 3) + d
            metric[state], decision[state] = cand[d], d
            new_phase[state] = fulmar.wrap(phase[previous] + r1t[base + d] + r2t[base + d], 12)
            new_exchange[state] = (exchange[previous] & 0x3FF) << 2 | d
        pm, phase, exchange = metric, new_phase, new_exchange
        best = fulmar.best_state(pm)
        branch = 4 * best + decision[best]
        r1, r2 = r1t[branch], r2t[branch]
        expect["H"].append(hc)
        expect["D"].append((d1, d2))
        expect["S"].append(sum(d << 2 * i for i, d in enumerate(decision)))
        expect["B"].append((best, phase[best] & 0xFFF))
        y[n - 7] = exchange[best] >> 10
        if n < 511:
            e = fulmar.wrap(pairs[n + 1]["ti_e"] - phase[best], 12)
            eo = fulmar.wrap(pairs[n]["ti_o"] - (phase[best] - r2), 12)
            expect["L"].append((e, eo * wmt[branch] + e * wet[branch]))
            eh = d1 + d2 - r1 - r2
            hacc = fulmar.sat(hacc - (fulmar.sgn(eh) * fulmar.sgn(r1 + r2) << kh), 16)
            history.append(hacc)
    y.update({511: best >> 2, 510: best & 3})
    y.update({509 - i: exchange[best] >> 2 * i & 3 for i in range(5)})
    expect["P"] = [(best,)]
    expect["T"] = [LOOP_DELAY[acs_units]] * 511
    if number == 1:
        reference = pairs[0]["ti_e"]
        sq = devm = devr = 0
        for m in range(512):
            branch = 16 * y[m] + 4 * y[m - 1] + y[m - 2]
            r1, r2 = r1t[branch], r2t[branch]
            pe_e = fulmar.sat(fulmar.wrap(pairs[m]["ti_e"] - reference, 12), 10)
            pe_o = fulmar.sat(fulmar.wrap(pairs[m]["ti_o"] - reference - r1, 12), 10)
            dsum = fulmar.wrap(pairs[m]["D1"] + pairs[m]["D2"], 12)
            reference = fulmar.wrap(reference + r1 + r2, 12)
            sq += pe_e * pe_e + pe_o * pe_o
            devm += fulmar.sgn(r1 + r2) * (r1 + r2 + fulmar.wrap(dsum - r1 - r2, 12))
            devr += abs(r1 + r2)
            expect["R"].append(tag << 60 | m << 51 | y[m] << 49 | (pe_e & 0x3FF) << 39 | (pe_o & 0x3FF) << 29
                               | (dsum & 0xFFF) << 17 | pairs[m]["mag"] >> 3 << 8 | pairs[m]["mu"])
        expect["P"] = [(best, sq, devm, devr, sum(p["f"] for p in pairs), hacc >> 6)]
    return expect, hacc


def stress_passes(acs_units, seed=1):
    """Random pairs with kh = 7, then a 4-FSK burst of +3 symbols with kh = 6
    whose increments grow as hc falls, so that hacc reaches its lower limit."""
    generator = random.Random(seed)
    passes = []
    for burst, modulation in enumerate((0, 1, 2, 0, 2)):
        kh = 7 if burst < 4 else 6
        hacc = 0
        for number in (0, 1):
            if burst < 4:
                ti_e = [generator.randrange(-2048, 2048) for _ in range(513)]
                ti_o = [generator.randrange(-2048, 2048) for _ in range(512)]
            else:
                ti_e, ti_o = [0], []
                for n in range(512):
                    hc = max(-512, (hacc >> 6) - max(0, n - fulmar.LOOP_OFFSETS[acs_units].hc))
                    target = min(2047, 868 * 1024 // (1024 + hc))
                    ti_o.append(fulmar.wrap(ti_e[-1] + target + generator.randrange(-8, 9), 12))
                    ti_e.append(fulmar.wrap(ti_o[-1] + target + generator.randrange(-8, 9), 12))
            pairs = [{"ti_e": ti_e[k], "ti_o": ti_o[k], "D1": fulmar.wrap(ti_o[k] - ti_e[k], 12),
                      "D2": fulmar.wrap(ti_e[k + 1] - ti_o[k], 12), "mag": generator.randrange(4096),
                      "mu": generator.randrange(256), "f": generator.randrange(-(1 << 19), 1 << 19)}
                     for k in range(512)]
            pairs[511]["D2"] = pairs[511]["D1"]
            expect, hacc = detector_pass(pairs, modulation, kh, hacc, number, burst, acs_units)
            passes.append({"config": number << 9 | modulation << 7 | kh << 4 | burst,
                           "pairs": pairs, "expect": expect})
    return passes


def write_stimulus(passes, directory, corrupt):
    with open(os.path.join(directory, "config.hex"), "w") as config, \
         open(os.path.join(directory, "pairs.hex"), "w") as pairs:
        for entry in passes:
            config.write("%03x\n" % entry["config"])
            for k, pair in enumerate(entry["pairs"]):
                d2 = entry["pairs"][k - 1]["D2"] if k else 0
                d1 = pair["D1"] + (corrupt if k == 100 else 0)
                word = 0
                for value, bits in ((pair["ti_e"], 12), (pair["ti_o"], 12), (d1, 12), (d2, 12),
                                    (pair["mag"], 12), (pair["mu"], 8), (pair["f"], 20)):
                    word = word << bits | (value & ((1 << bits) - 1))
                pairs.write("%022x\n" % word)


def read_log(path, pair_cycles):
    passes = []
    for line in open(path):
        field = line.split()
        if field[0] == "G":
            passes.append({key: [] for key in FIELDS})
        elif field[0] == "F":
            first = int(field[1])
        elif field[0] == "L":
            passes[-1]["L"].append((int(field[1]), int(field[2])))
            passes[-1]["T"].append(int(field[3]) - first - pair_cycles * len(passes[-1]["T"]))
        elif field[0] in ("H", "D", "B"):
            values = tuple(int(v) for v in field[1:])
            passes[-1][field[0]].append(values[0] if field[0] == "H" else values)
        elif field[0] in ("S", "R"):
            entries = passes[-1][field[0]]
            if int(field[1]) != len(entries):
                entries.append(None)
            entries.append(int(field[2], 16))
        elif field[0] == "P":
            values = tuple(int(v) for v in field[2:])
            passes[-1]["P"].append(values[:1] if not passes[-1]["R"] else values)
    return passes


def compare(name, expect, got):
    failures = []
    for key in FIELDS:
        want, have = expect[key], got[key]
        if want == have:
            continue
        index = next((i for i in range(min(len(want), len(have))) if want[i] != have[i]),
                     min(len(want), len(have)))
        failures.append("%s %s: %d expected, %d seen, first difference at %d: %s against %s" % (
            name, FIELDS[key], len(want), len(have), index,
            want[index] if index < len(want) else "-", have[index] if index < len(have) else "-"))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--acs-units", type=int, choices=(16, 8), default=16)
    parser.add_argument("--build", default=BUILD, help="build and log folder")
    parser.add_argument("--corrupt", type=int, default=0,
                        help="add this to D1 of pair 100 of every pass, to see the checks fail")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    build(args.threads, args.build, args.acs_units)

    passed = failed = 0
    for case in args.cases:
        passes = stress_passes(args.acs_units) if case == "stress" else model_passes(case, args.acs_units)
        directory = os.path.join(args.build, case)
        os.makedirs(directory, exist_ok=True)
        write_stimulus(passes, directory, args.corrupt)
        log = os.path.join(directory, "log.txt")
        subprocess.run([os.path.join(args.build, "obj", "Vtb_detector"), "+passes=%d" % len(passes),
                        "+config=" + os.path.join(directory, "config.hex"),
                        "+pairs=" + os.path.join(directory, "pairs.hex"), "+log=" + log],
                       check=True, stdout=subprocess.DEVNULL)
        seen = read_log(log, PAIR_CYCLES[args.acs_units])
        if len(seen) != len(passes):
            print("FAIL %s: %d passes driven, %d logged" % (case, len(passes), len(seen)))
            failed += 1
            continue
        for index, (entry, got) in enumerate(zip(passes, seen)):
            name = "%s burst %d pass %d" % (case, index // 2, index % 2 + 1)
            failures = compare(name, entry["expect"], got)
            for failure in failures:
                print("FAIL " + failure)
            if failures:
                failed += 1
            else:
                passed += 1
                print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
