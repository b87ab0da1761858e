#!/usr/bin/env python3
"""Write the test cases in tests/cases/ from the reference model.

Every burst is made by the model's floating-point CPM transmitter with the
impairments listed below and a fixed seed per case, quantized to 24-bit I/Q,
and then analyzed by the model for the base and the final revision. The
output is the same on every run. The script prints the symbol errors and
loop estimates of every burst.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cases, fulmar, transmitter  # noqa: E402
from model.transmitter import Impairments  # noqa: E402

HCPM, GFSK, FSK4 = 0, 1, 2


@dataclass
class Burst:
    modulation: int
    impairments: Impairments
    settings: dict = field(default_factory=dict)
    enable: int = 1


def noisy(**kwargs):
    return Impairments(snr_db=25.0, **kwargs)


CASES = {
    "clean": (11, [
        Burst(HCPM, Impairments(amplitude=0.95), {"shift": 8}),
    ]),
    "hcpm": (12, [
        Burst(HCPM, noisy(amplitude=0.90, freq_offset=0.006, h_error=0.03, timing=0.15, phase=0.3)),
        Burst(HCPM, noisy(amplitude=0.50, freq_offset=-0.009, h_error=-0.045, timing=0.45, phase=0.7)),
        Burst(HCPM, noisy(amplitude=0.70, freq_offset=0.002, h_error=0.05, timing=0.6, phase=0.1)),
        Burst(HCPM, noisy(amplitude=0.35, freq_offset=-0.004, h_error=-0.02, timing=0.3, phase=0.9)),
    ]),
    "gfsk": (13, [
        Burst(GFSK, noisy(amplitude=0.80, freq_offset=0.007, h_error=-0.03, timing=0.2, phase=0.4)),
        Burst(GFSK, noisy(amplitude=0.45, freq_offset=-0.01, h_error=0.05, timing=0.5, phase=0.6)),
    ]),
    "fsk4": (14, [
        Burst(FSK4, noisy(amplitude=0.85, freq_offset=-0.005, h_error=0.04, timing=0.1, phase=0.2)),
        Burst(FSK4, noisy(amplitude=0.60, freq_offset=0.008, h_error=-0.05, timing=0.15, phase=0.8)),
    ]),
    "mixed": (15, [
        Burst(HCPM, noisy(amplitude=0.75, freq_offset=0.004, h_error=0.02, timing=0.2, phase=0.15)),
        Burst(GFSK, noisy(amplitude=0.65, freq_offset=-0.006, h_error=-0.04, timing=0.35, phase=0.55)),
        Burst(FSK4, noisy(amplitude=0.90, freq_offset=0.003, h_error=0.03, timing=0.15, phase=0.85)),
        Burst(HCPM, noisy(amplitude=0.55, freq_offset=-0.008, h_error=-0.03, timing=0.4, phase=0.35)),
        Burst(GFSK, noisy(amplitude=0.85, freq_offset=0.009, h_error=0.02, timing=0.1, phase=0.65)),
        Burst(FSK4, noisy(amplitude=0.40, freq_offset=-0.002, h_error=-0.02, timing=0.12, phase=0.05)),
    ]),
    "shift": (16, [
        Burst(HCPM, noisy(amplitude=0.90, freq_offset=0.003, h_error=0.01, timing=0.2, phase=0.25), {"shift": 8}),
        Burst(HCPM, noisy(amplitude=0.90 / 16, freq_offset=-0.003, h_error=-0.01, timing=0.35, phase=0.75), {"shift": 4}),
    ]),
    "iq": (17, [
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=0.002, h_error=0.01, timing=0.2, phase=0.45,
                          gain_imbalance=0.03, skew_deg=2.0, dc_i=0.02, dc_q=-0.015)),
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=-0.003, h_error=-0.01, timing=0.3, phase=0.05,
                          gain_imbalance=-0.03, skew_deg=-2.0, dc_i=-0.012, dc_q=0.02)),
    ]),
    "disabled": (18, [
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=0.004, h_error=0.02, timing=0.25, phase=0.5), enable=0),
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=-0.004, h_error=-0.02, timing=0.35, phase=0.2)),
    ]),
}


def make_bursts(seed, specs):
    rng = np.random.default_rng(seed)
    bursts, symbols = [], []
    for spec in specs:
        sent, samples = transmitter.transmit(rng, spec.modulation, spec.impairments)
        cfg = fulmar.Config(enable=spec.enable, modulation=spec.modulation, **spec.settings)
        bursts.append((cfg, spec.enable, samples))
        symbols.append(sent)
    return bursts, symbols


def main():
    lines = []
    for name, (seed, specs) in CASES.items():
        bursts, symbols = make_bursts(seed, specs)
        outcome = cases.write_case(name, bursts)
        analyzed = sum(spec.enable for spec in specs)
        lines.append("%s %d %d\n" % (name, len(specs), analyzed))
        for index, spec in enumerate(specs):
            for revision, results in outcome.items():
                result = results[index]
                if result is None:
                    print("%-8s %d %-4s discarded" % (name, index, revision))
                    continue
                errors = sum(a != b for a, b in zip(result.symbols, symbols[index]))
                regs = result.regs
                print("%-8s %d %-4s mod %d errors %3d (pass 1 %3d) hc %4d mu %3d f %7d dc %6d %6d p %5d gc %5d"
                      % (name, index, revision, spec.modulation, errors,
                         sum(a != b for a, b in zip(result.decided[0], symbols[index])),
                         regs.hc, regs.mu, regs.f, regs.dc_i, regs.dc_q, regs.p, regs.gc))
    with open(cases.CASE_DIR / "cases.txt", "w") as text:
        text.writelines(lines)


if __name__ == "__main__":
    main()
