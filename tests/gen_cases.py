#!/usr/bin/env python3
"""Write the test cases in tests/cases/ from the reference model.

Most bursts are made by the model's floating-point CPM transmitter with the
impairments listed below and a fixed seed per case, some of them from given
symbols. A few bursts are built from given phase steps, and two that carry
no signal are given as samples. All are quantized to 24-bit I/Q and then
analyzed by the model for the base and the final revision. The output is
the same on every run. The script prints the symbol errors, loop estimates
and devm of every burst, and writes the true carrier offset and index error
of every burst to truth.txt. The held figures of the index_hold bursts go to
held.txt, and the script stops if the model reads those bursts off them.

--acs-units 8 writes the cases of the derivative with 8 ACS units,
--find-halves searches the frequency offsets of the exact-half bursts, and
--find-reference searches the seeds of the reference bursts, and
--accept-hold-change writes the cases even where index_hold is read off its
held figures.
"""

import argparse
import multiprocessing
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cases, fulmar, transmitter  # noqa: E402
from model.transmitter import Impairments  # noqa: E402

HCPM, GFSK, FSK4 = 0, 1, 2
PAIRS = 512


@dataclass
class Burst:
    modulation: int
    impairments: Impairments
    settings: dict = field(default_factory=dict)
    enable: int = 1
    pattern: object = None
    symbols: object = None
    samples: object = None
    seed: int = None


def noisy(**kwargs):
    return Impairments(snr_db=25.0, **kwargs)


# Constructed 4-FSK bursts
# A pattern gives the intended symbols and the phase step of every half
# symbol in 2^-12 turn. A nominal 4-FSK level L steps by 256 * L.
def from_steps(steps, impairments):
    phase = impairments.phase * 4096 + np.concatenate(([0.0], np.cumsum(np.ravel(steps))[:-1]))
    angle = 2.0 * np.pi * phase / 4096
    amplitude = impairments.amplitude * transmitter.FULL_SCALE
    i = np.rint(amplitude * np.cos(angle)).astype(np.int64)
    q = np.rint(amplitude * np.sin(angle)).astype(np.int64)
    return list(zip(i.tolist(), q.tolist()))


def index_lower(rng):
    """Deviation ramps to 2.04 times nominal over the first 300 symbols, so
    with kh = 7 hacc reaches its lower limit in pass 1 and holds it through
    pass 2. Pairs of opposite level keep the carrier phase in place, and from
    symbol 320 every eighth pair sits halfway between two levels, where the
    scaled metrics tie."""
    symbols, steps = [], []
    while len(symbols) < PAIRS:
        n = len(symbols)
        if n >= 320 and n % 8 == 0:
            symbols += [0, 2]
            steps += [(-1024, -1024), (1024, 1024)]
            continue
        symbol = int(rng.integers(4))
        step = 256 * (2 * symbol - 3) * (1.0 + 1.04 * min(1.0, n / 300))
        symbols += [symbol, 3 - symbol]
        steps += [(step, step), (-step, -step)]
    return symbols[:PAIRS], steps[:PAIRS]


def index_upper(rng):
    """Deviation is 0.48 of nominal, so with kh = 6 hacc climbs to its upper
    limit late in pass 1 and holds it through pass 2. One symbol in five is
    +3 or -3, which reads as +1 or -1 until hc has grown, so hacc also steps
    down on the way."""
    symbols, steps = [], []
    while len(symbols) < PAIRS:
        symbol = int(rng.choice((1, 2) if rng.random() < 0.8 else (0, 3)))
        step = 256 * (2 * symbol - 3) * 0.48
        symbols += [symbol, 3 - symbol]
        steps += [(step, step), (-step, -step)]
    return symbols[:PAIRS], steps[:PAIRS]


def ties(rng):
    """Two patterns among random symbols force ties. In (-3, +2, -1, +3) the
    +2 ends halfway between +1 and +3, so the upper candidates of state
    (+3, -1) nearly tie two steps later. The -3 before it falls 252 short,
    so the carrier phase is back in place after the +2, and the +2 keeps its
    first half at 0, so the timing error is negative and mu stays at 0. In
    (x, -1) the overrange x clamps every metric at 127, so the states of the
    -1 group tie in the search. Its halves add up to -3, so the carrier error
    stays 0, and its first half runs ahead, so the timing error is negative."""
    symbols, steps = [], []
    while len(symbols) < PAIRS:
        n = len(symbols)
        if n % 16 == 0 and n > 0:
            symbols += [0, 2, 1, 3]
            steps += [(-768, -1020), (0, 764), (-256, -256), (768, 768)]
        elif n % 16 == 8:
            symbols += [0, 1]
            steps += [(500, -2036), (-256, -256)]
        else:
            symbol = int(rng.integers(4))
            symbols.append(symbol)
            steps.append((256 * (2 * symbol - 3),) * 2)
    return symbols[:PAIRS], steps[:PAIRS]


# Accuracy of the measurements
# Clean transmitters at 5,120,000 (0.61 of full scale), sampled on the
# symbol instants, for the bench's accuracy checks
ACCURACY_AMPLITUDE = 5120000 / transmitter.FULL_SCALE
OFFSETS = (-0.2, 0.4, 250)
TRUTH_FILE = "truth.txt"


def clean(**kwargs):
    return Impairments(amplitude=ACCURACY_AMPLITUDE, **kwargs)


def nco_offset(units):
    """Carrier offset in NCO units (2^-20 turn per sample) as cycles per symbol."""
    return units * 2 / 2**20


def half_turns(rng):
    """Continuous +3 in H-CPM, a quarter turn between samples."""
    return [3] * PAIRS, [(1024, 1024)] * PAIRS


# Bursts with no GFSK signal
# Every metric of a step is then 127, so branches that hold symbol 0 or 3
# are decided as well, and r1 + r2 of the records reaches +-3,072.
def tone(rng):
    """A carrier turning 1,800 / 4,096 of a turn a sample, at the accuracy amplitude."""
    angle = 2.0 * np.pi * 1800 * np.arange(2 * PAIRS) / 4096
    i = np.rint(5120000 * np.cos(angle)).astype(np.int64)
    q = np.rint(5120000 * np.sin(angle)).astype(np.int64)
    return list(zip(i.tolist(), q.tolist()))


def full_scale_noise(rng):
    """Uniform random 24-bit I and Q."""
    words = rng.integers(-2**23, 2**23, size=(2 * PAIRS, 2))
    return [(int(i), int(q)) for i, q in words]


# Symbol indices for transmitter.transmit, history and tail included
def repeated(*runs):
    pattern = np.concatenate([np.full(length, symbol) for symbol, length in runs])
    return np.resize(pattern, transmitter.HISTORY + PAIRS + transmitter.FUTURE)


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
    # The seed gives the workload summaries that round off the floor with
    # either sign of freq, in both revisions and at 8 units.
    "mixed": (16, [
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
        # 1.2 times full scale after the shift, and FREQ set to the offset
        Burst(HCPM, noisy(amplitude=1.20 / 32, freq_offset=-0.004, h_error=0.02, timing=0.25, phase=0.6),
              {"shift": 3, "mu_init": 90, "freq": -2097}),
    ]),
    "iq": (17, [
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=0.002, h_error=0.01, timing=0.2, phase=0.45,
                          gain_imbalance=0.03, skew_deg=2.0, dc_i=0.02, dc_q=-0.015)),
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=-0.003, h_error=-0.01, timing=0.3, phase=0.05,
                          gain_imbalance=-0.03, skew_deg=-2.0, dc_i=-0.012, dc_q=0.02)),
    ]),
    "index": (19, [
        Burst(FSK4, Impairments(amplitude=0.8, phase=0.1),
              {"kh": 7, "mu_init": 0, "kp1": 8, "ki1": 14, "kp2": 9, "ki2": 15}, pattern=index_lower),
        Burst(FSK4, Impairments(amplitude=0.8, phase=0.1),
              {"kh": 6, "mu_init": 0, "kp1": 8, "ki1": 14, "kp2": 9, "ki2": 15}, pattern=index_upper),
    ]),
    "ties": (20, [
        Burst(FSK4, Impairments(amplitude=0.8, phase=0.1),
              {"kh": 0, "mu_init": 0, "kp1": 5, "ki1": 12, "kp2": 6, "ki2": 12}, pattern=ties),
    ]),
    "disabled": (18, [
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=0.004, h_error=0.02, timing=0.25, phase=0.5), enable=0),
        Burst(HCPM, noisy(amplitude=0.80, freq_offset=-0.004, h_error=-0.02, timing=0.35, phase=0.2)),
    ]),
    # Weak signals. Noise often leaves x[n-1] = -3 best with +1 ranked ahead
    # of -1 among the states of the same x[n], an order of metrics that no
    # 25 dB burst gives the best-state search.
    "weak": (21, [
        Burst(HCPM, Impairments(amplitude=0.80, snr_db=6.0, freq_offset=0.003, h_error=0.02, timing=0.2, phase=0.3)),
        Burst(HCPM, Impairments(amplitude=0.60, snr_db=4.0, freq_offset=-0.005, h_error=-0.03, timing=0.4, phase=0.7)),
    ]),
    "half_turns": (23, [
        Burst(HCPM, clean(phase=0.1), pattern=half_turns),
        Burst(HCPM, clean(phase=0.1), symbols=repeated((0, 1))),
        Burst(HCPM, clean(phase=0.1), symbols=repeated((3, 8), (0, 8))),
    ]),
    "offsets": (24, [
        Burst(modulation, clean(freq_offset=nco_offset(units)))
        for modulation in (HCPM, GFSK, FSK4) for units in OFFSETS for _ in range(2)
    ]),
    "index_errors": (25, [
        Burst(modulation, clean(h_error=error))
        for modulation in (HCPM, GFSK, FSK4) for error in (0.10, 0.10, 0.10, -0.05)
    ]),
    "no_signal": (26, [
        Burst(GFSK, Impairments(), samples=tone),
        Burst(GFSK, Impairments(), samples=full_scale_noise),
    ]),
}


# Bursts without index error and their held figures
# Clean transmitters at the accuracy amplitude with the reset configuration
# (LOOP 0xA4A3, FREQ 0). 4-FSK stays at timing offsets up to 0.15 sample,
# where it is decided. The bursts draw from one random stream in order, so a
# change to one burst changes the samples of every later one, and their held
# figures no longer apply.
HOLD_CASE = "index_hold"
HOLD_SEED = 27
HOLD_BURSTS = [
    # modulation, timing offset, carrier offset in NCO units, SNR in dB, phase
    (HCPM, 0.0, 0, None, 0.1),
    (HCPM, 0.1, 700, 25.0, 0.6),
    (HCPM, 0.15, -1200, 18.0, 0.3),
    (HCPM, 0.2, 1500, None, 0.85),
    (HCPM, 0.25, -400, 25.0, 0.45),
    (HCPM, 0.3, 300, 18.0, 0.7),
    (HCPM, 0.4, -1500, 25.0, 0.2),
    (HCPM, 0.5, 1000, None, 0.95),
    (GFSK, 0.0, -800, 25.0, 0.35),
    (GFSK, 0.15, 1200, None, 0.05),
    (GFSK, 0.2, -1500, 18.0, 0.55),
    (GFSK, 0.25, 500, 25.0, 0.8),
    (GFSK, 0.3, -200, None, 0.15),
    (GFSK, 0.4, 1500, 18.0, 0.65),
    (GFSK, 0.5, -1000, 25.0, 0.4),
    (FSK4, 0.0, 1500, 25.0, 0.5),
    (FSK4, 0.05, -600, None, 0.25),
    (FSK4, 0.1, 200, 18.0, 0.9),
    (FSK4, 0.15, -1500, 25.0, 0.75),
    (FSK4, 0.0, 900, 18.0, 0.15),
    (FSK4, 0.12, -100, None, 0.6),
]

# Figures that the model of 2cc5398 reads on these bursts, by ACS unit count
# and revision: RMS phase error in phase units, mean frequency error in NCO
# units, deviation ratio. They are typed in and not computed, so that a later
# model is held to them.
HOLD_FIGURES = {
    (16, "base"): (
        (1.833, 1.338, 1.00116),
        (30.425, 13.227, 0.98523),
        (61.747, 22.818, 0.97781),
        (29.012, 19.629, 0.96900),
        (41.754, -25.008, 0.96872),
        (62.033, -24.752, 0.95947),
        (44.027, 14.309, 0.95478),
        (41.376, 10.963, 0.95590),
        (25.802, -3.277, 0.99902),
        (27.405, 13.998, 0.94555),
        (60.730, 14.287, 0.92843),
        (44.603, -23.920, 0.92263),
        (38.635, -2.225, 0.91101),
        (63.197, 21.826, 0.89471),
        (49.582, 11.828, 0.88747),
        (27.104, 1.523, 1.00148),
        (28.159, -2.646, 0.95164),
        (77.337, -22.441, 0.90157),
        (75.097, -5.033, 0.87721),
        (60.994, 13.299, 0.99972),
        (65.613, -22.971, 0.88234),
    ),
    (16, "iqc"): (
        (2.040, 1.465, 1.00117),
        (30.036, 11.434, 0.98521),
        (63.143, 23.121, 0.97788),
        (28.925, 18.875, 0.96903),
        (41.783, -25.209, 0.96886),
        (61.952, -24.650, 0.95997),
        (43.879, 13.545, 0.95500),
        (41.264, 11.199, 0.95599),
        (26.061, -2.012, 0.99890),
        (27.004, 13.221, 0.94632),
        (60.809, 13.930, 0.92831),
        (44.580, -23.482, 0.92285),
        (38.697, -1.666, 0.91089),
        (63.252, 21.965, 0.89494),
        (49.714, 11.875, 0.88715),
        (27.212, 1.639, 1.00111),
        (28.265, -2.709, 0.95151),
        (77.237, -20.770, 0.90163),
        (75.153, -4.555, 0.87707),
        (60.798, 11.559, 0.99986),
        (65.704, -22.791, 0.88239),
    ),
    (8, "base"): (
        (1.601, 1.348, 1.00117),
        (29.590, 13.896, 0.98487),
        (60.635, 23.361, 0.97797),
        (28.418, 19.484, 0.96910),
        (40.326, -24.000, 0.96902),
        (60.868, -24.662, 0.95891),
        (43.923, 14.625, 0.95467),
        (41.095, 10.639, 0.95572),
        (25.665, -3.121, 0.99880),
        (26.433, 14.322, 0.94545),
        (59.810, 14.488, 0.92806),
        (43.259, -24.068, 0.92217),
        (38.464, -2.455, 0.91102),
        (62.542, 21.117, 0.89514),
        (49.584, 11.000, 0.88743),
        (26.873, 0.973, 1.00151),
        (28.109, -2.779, 0.95164),
        (76.660, -21.373, 0.90151),
        (75.176, -4.354, 0.87701),
        (60.303, 11.375, 0.99975),
        (64.359, -23.047, 0.88383),
    ),
    (8, "iqc"): (
        (1.791, 1.746, 1.00117),
        (29.425, 12.609, 0.98497),
        (60.731, 24.223, 0.97808),
        (28.349, 18.607, 0.96917),
        (40.279, -23.893, 0.96916),
        (61.530, -25.762, 0.95918),
        (43.766, 13.549, 0.95488),
        (41.041, 10.715, 0.95536),
        (25.945, -2.688, 0.99865),
        (26.280, 13.682, 0.94583),
        (59.642, 14.133, 0.92803),
        (43.155, 30.217, 0.92338),
        (38.550, -2.273, 0.91085),
        (62.605, 21.480, 0.89544),
        (49.705, 11.430, 0.88722),
        (27.007, 0.893, 1.00107),
        (28.260, -3.047, 0.95150),
        (76.659, -19.232, 0.90167),
        (75.189, -3.170, 0.87683),
        (60.235, 9.266, 0.99989),
        (64.415, -22.924, 0.88381),
    ),
}
HELD_FILE = "held.txt"

# The bench's bounds (test_index_accuracy), which these must match
HOLD_RMS_UNITS = 2.0
HOLD_RMS_FRACTION = 0.05
HOLD_FREQ_UNITS = 5.0
HOLD_RATIO_FRACTION = 0.002


# Exact halves of the summary rounding. The pass 2 freq of each burst is 256
# (an exact half) or 255 modulo 512 in the revision named first, so that a
# rounding constant of 255 or of 257 in place of 256 moves the summary. The
# offsets hold for one ACS unit count only and come from --find-halves.
HALVES_SEED = 22
HALF_BURSTS = [
    ("base", 256, HCPM, dict(amplitude=0.80, h_error=0.02, timing=0.25, phase=0.4)),
    ("base", 256, HCPM, dict(amplitude=0.60, h_error=-0.03, timing=0.35, phase=0.8)),
    ("base", 255, GFSK, dict(amplitude=0.70, h_error=0.03, timing=0.2, phase=0.15)),
    ("base", 255, HCPM, dict(amplitude=0.85, h_error=-0.02, timing=0.3, phase=0.65)),
    ("iqc", 256, HCPM, dict(amplitude=0.75, h_error=0.01, timing=0.2, phase=0.5,
                            gain_imbalance=0.02, skew_deg=1.5, dc_i=-0.01, dc_q=0.015)),
    ("iqc", 256, GFSK, dict(amplitude=0.65, h_error=-0.02, timing=0.3, phase=0.25)),
    ("iqc", 255, HCPM, dict(amplitude=0.90, h_error=0.02, timing=0.15, phase=0.9,
                            gain_imbalance=-0.02, skew_deg=-1.0, dc_i=0.015, dc_q=0.01)),
    ("iqc", 255, HCPM, dict(amplitude=0.55, h_error=-0.01, timing=0.4, phase=0.35)),
]
HALF_STARTS = (0.005, -0.005, 0.006, -0.004, 0.003, -0.003, 0.004, -0.006)
HALF_OFFSETS = {
    16: (0.006342, -0.005471, 0.006206, -0.004229, 0.003943, -0.003598, 0.004048, -0.006283),
    8: (0.005026, -0.005892, 0.006272, -0.004337, 0.003943, -0.003598, 0.004048, -0.006283),
}
# The derivative has no final revision, so its final-revision bursts keep the
# offsets found at 16 units.
HALF_REVISIONS = {16: ("base", "iqc"), 8: ("base",)}
SEARCH_STEP = 1e-6
SEARCH_LIMIT = 5000


def half_bursts(offsets):
    return [Burst(modulation, noisy(freq_offset=offset, **impairments))
            for (_, _, modulation, impairments), offset in zip(HALF_BURSTS, offsets)]


# Reference phase of the records
# H-CPM bursts at 18 dB on the reset configuration with the analysis enabled.
# A burst takes its symbols and noise from its seed, and its timing offset
# (0 to 0.1 sample late) and starting phase from a second stream of that seed.
# The seeds come from --find-reference 1 1700, and every burst is decided
# right in the base and the final revision at 16 units and in the base at 8.
# With records that follow the delayed decisions alone, seed 830 (a wrong
# y[-2]) and seed 1183 fail the bench's check at both unit counts, and seed
# 1639 at 8 units only. The other seven are the first that pass everywhere.
REFERENCE_CASE = "reference"
REFERENCE_SEEDS = (830, 1183, 1639, 3, 4, 8, 10, 12, 20, 21)
REFERENCE_SNR_DB = 18.0
REFERENCE_TIMING = 0.1
SENT_SUFFIX = ".sent.hex"

# Bounds of the bench's record reference check, which gives their reasons
REFERENCE_NOISE = 58.0
REFERENCE_RMS_LIMIT = 1.4 * REFERENCE_NOISE
WINDOW = 64
WINDOW_MIN_RECORDS = 32
WINDOW_MEAN_LIMIT = 134.0
SATURATED_RUN_LIMIT = 3
PE_LIMITS = (-512, 511)


def reference_burst(seed):
    draws = np.random.default_rng([seed, 1])
    impairments = Impairments(amplitude=ACCURACY_AMPLITUDE, snr_db=REFERENCE_SNR_DB,
                              timing=REFERENCE_TIMING * draws.random(), phase=draws.random())
    return Burst(HCPM, impairments, seed=seed)


def spoiled_records(y, sent):
    """Records whose branch holds a delayed decision other than the symbol sent.
    Records 0 and 1 always count, because y[-2] and y[-1] are in no record."""
    spoiled = [m < 2 for m in range(PAIRS)]
    for m in range(PAIRS):
        if y[m] != sent[m]:
            for k in range(m, min(m + 3, PAIRS)):
                spoiled[k] = True
    return spoiled


def reference_figures(result, sent):
    """The bench's figures of one burst, from the model's records."""
    fields = result.record_fields
    spoiled = spoiled_records([f["y"] for f in fields], sent)
    kept = [f for f, bad in zip(fields, spoiled) if not bad]
    means, fewest = [], WINDOW
    for w in range(0, PAIRS, WINDOW):
        window = [f for f, bad in zip(fields[w:w + WINDOW], spoiled[w:w + WINDOW]) if not bad]
        fewest = min(fewest, len(window))
        if window:
            means.append(abs(sum(f["pe_e"] + f["pe_o"] for f in window) / (2 * len(window))))
    run = longest = 0
    for f, bad in zip(fields, spoiled):
        saturated = f["pe_e"] in PE_LIMITS or f["pe_o"] in PE_LIMITS
        run = run + 1 if saturated and not bad else 0
        longest = max(longest, run)
    squares = sum(f["pe_e"] ** 2 + f["pe_o"] ** 2 for f in kept)
    figures = {
        "decided": sum(a != b for a, b in zip(result.symbols, sent)),
        "wrong_y": sum(f["y"] != x for f, x in zip(fields, sent)),
        "spoiled": sum(spoiled),
        "sq": float(np.sqrt(result.results[0] / (2 * PAIRS))),
        "rms": float(np.sqrt(squares / (2 * len(kept)))) if kept else 0.0,
        "mean": max(means, default=0.0),
        "fewest": fewest,
        "run": longest,
    }
    figures["pass"] = (figures["decided"] == 0 and fewest >= WINDOW_MIN_RECORDS
                       and figures["rms"] <= REFERENCE_RMS_LIMIT and figures["mean"] <= WINDOW_MEAN_LIMIT
                       and longest <= SATURATED_RUN_LIMIT)
    return figures


def figure_text(figures):
    return ("decided errors %d, y wrong %d, spoiled %d, sq RMS %.1f, kept RMS %.1f, worst window mean %.1f "
            "(fewest records %d), longest saturated run %d, %s"
            % (figures["decided"], figures["wrong_y"], figures["spoiled"], figures["sq"], figures["rms"],
               figures["mean"], figures["fewest"], figures["run"], "pass" if figures["pass"] else "FAIL"))


# Decided symbols must be right in every configuration that runs the case.
REFERENCE_RUNS = (("base", 16), ("iqc", 16), ("base", 8))


def reference_trial(seed):
    (burst,), (sent,) = make_bursts(None, [reference_burst(seed)])
    cfg, _, samples = burst
    runs = {}
    for run in REFERENCE_RUNS:
        runs[run] = reference_figures(analyze(samples, cfg, *run), sent)
        if runs[run]["decided"]:
            break
    return seed, runs


def find_reference(first, count, jobs):
    """Print the seeds from first on whose bursts are decided right in every run,
    and which of those fail the reference check in a run."""
    faults = {run: 0 for run in REFERENCE_RUNS}
    clean = []
    with multiprocessing.Pool(jobs) as pool:
        for seed, runs in pool.imap(reference_trial, range(first, first + count), chunksize=4):
            if any(figures["decided"] for figures in runs.values()):
                continue
            if all(figures["pass"] for figures in runs.values()):
                clean.append(seed)
                continue
            print("reference seed %d" % seed)
            for (revision, units), figures in runs.items():
                faults[revision, units] += not figures["pass"]
                print("    %-4s %2d units: %s" % (revision, units, figure_text(figures)), flush=True)
    print("reference: %d clean seeds, the first %s" % (len(clean), " ".join(map(str, clean[:12]))))
    for (revision, units), found in faults.items():
        print("reference: %d of %d seeds fail in %s at %d units" % (found, count, revision, units))


# The unit count is passed only when it is not 16, so that the script
# also runs with the model of release 1.2, which has no such option.
def unit_option(acs_units):
    return {} if acs_units == 16 else {"acs_units": acs_units}


def analyze(samples, cfg, revision, acs_units):
    return fulmar.analyze(samples, cfg, cases.REVISIONS[revision], **unit_option(acs_units))


def pass2_freq(result):
    return fulmar.wrap(result.results[1], 32)


def find_half(index, acs_units):
    """Scan freq_offset away from zero from its start, in steps of 1e-6, until
    the pass 2 freq of burst index of the halves case has its residue."""
    revision, residue, modulation, impairments = HALF_BURSTS[index]
    # A burst takes the same draws whatever its offset, so the bursts ahead
    # of this one are replayed at their start offsets.
    rng = np.random.default_rng(HALVES_SEED)
    for earlier in range(index):
        transmitter.transmit(rng, HALF_BURSTS[earlier][2], noisy(freq_offset=HALF_STARTS[earlier],
                                                                 **HALF_BURSTS[earlier][3]))
    state = rng.bit_generator.state
    start = HALF_STARTS[index]
    cfg = fulmar.Config(enable=1, modulation=modulation)
    for step in range(SEARCH_LIMIT):
        offset = round(start + np.sign(start) * step * SEARCH_STEP, 7)
        rng.bit_generator.state = state
        sent, samples = transmitter.transmit(rng, modulation, noisy(freq_offset=offset, **impairments))
        result = analyze(samples, cfg, revision, acs_units)
        freq = pass2_freq(result)
        if freq % 512 == residue:
            errors = sum(a != b for a, b in zip(result.symbols, sent))
            print("halves %d %-4s residue %d: freq_offset %.7f freq %d errors %d after %d trials"
                  % (index, revision, residue, offset, freq, errors, step + 1), flush=True)
            return offset
    raise SystemExit("halves %d: no freq_offset found in %d trials" % (index, SEARCH_LIMIT))


def check_halves(outcome, revisions):
    for index, (revision, residue, _, _) in enumerate(HALF_BURSTS):
        if revision not in revisions:
            continue
        freq = pass2_freq(outcome[revision][index])
        if freq % 512 != residue:
            raise SystemExit("halves %d: freq %d is %d modulo 512 in %s, %d expected; run --find-halves"
                             % (index, freq, freq % 512, revision, residue))
        print("halves   %d %-4s freq %d, %d modulo 512" % (index, revision, freq, residue))


def hold_bursts():
    return [Burst(modulation, clean(freq_offset=nco_offset(units), timing=timing, snr_db=snr, phase=phase))
            for modulation, timing, units, snr, phase in HOLD_BURSTS]


def hold_figures(result, units):
    """RMS phase error, mean frequency error less the true offset, deviation ratio."""
    sq = result.results[0]
    freq, devm, devr = (fulmar.wrap(word, 32) for word in result.results[1:4])
    return np.sqrt(sq / 1024), freq / 512 - units, devm / devr


def hold_misses(read, held):
    rms, freq_error, ratio = read
    held_rms, held_freq_error, held_ratio = held
    misses = []
    if abs(rms - held_rms) > max(HOLD_RMS_UNITS, HOLD_RMS_FRACTION * held_rms):
        misses.append("RMS")
    if abs(freq_error - held_freq_error) > HOLD_FREQ_UNITS:
        misses.append("frequency error")
    if abs(ratio - held_ratio) > HOLD_RATIO_FRACTION * held_ratio:
        misses.append("deviation ratio")
    return misses


def check_hold(outcome, acs_units, accept):
    failed = []
    for revision, results in outcome.items():
        if (acs_units, revision) not in HOLD_FIGURES:
            raise SystemExit("%s: no held figures for %s at %d ACS units" % (HOLD_CASE, revision, acs_units))
        held = HOLD_FIGURES[acs_units, revision]
        if len(held) != len(HOLD_BURSTS):
            raise SystemExit("%s: %d held figures for %s at %d ACS units, %d bursts"
                             % (HOLD_CASE, len(held), revision, acs_units, len(HOLD_BURSTS)))
        for index, (result, (_, _, units, _, _)) in enumerate(zip(results, HOLD_BURSTS)):
            read = hold_figures(result, units)
            misses = hold_misses(read, held[index])
            print("hold     %2d %-4s rms %7.3f held %7.3f, freq error %8.3f held %8.3f, ratio %.5f held %.5f%s"
                  % (index, revision, read[0], held[index][0], read[1], held[index][1], read[2], held[index][2],
                     ", off in " + ", ".join(misses) if misses else ""))
            if misses:
                failed.append("%s %d %s: %s" % (HOLD_CASE, index, revision, ", ".join(misses)))
    if failed and not accept:
        raise SystemExit("%s: the model reads these bursts off their held figures:\n  %s\n"
                         "The held figures stand. Mend the change, or pass --accept-hold-change "
                         "if the move is meant, and the bench will fail them."
                         % (HOLD_CASE, "\n  ".join(failed)))
    for line in failed:
        print("held figures missed, accepted: %s" % line)


def write_held(acs_units):
    lines = ["# Written by tests/gen_cases.py: revision, case, burst, RMS phase error, "
             "mean frequency error, deviation ratio\n"]
    for revision in cases.REVISIONS:
        for index, (rms, freq_error, ratio) in enumerate(HOLD_FIGURES[acs_units, revision]):
            lines.append("%s %s %d %.3f %.3f %.5f\n" % (revision, HOLD_CASE, index, rms, freq_error, ratio))
    with open(cases.CASE_DIR / HELD_FILE, "w") as text:
        text.writelines(lines)



# A burst with a seed of its own draws from it alone, and leaves the case's
# generator where it was.
def make_bursts(seed, specs):
    rng = np.random.default_rng(seed)
    bursts, symbols = [], []
    for spec in specs:
        draw = rng if spec.seed is None else np.random.default_rng(spec.seed)
        if spec.samples is not None:
            sent, samples = None, spec.samples(draw)
        elif spec.pattern is not None:
            sent, steps = spec.pattern(draw)
            samples = from_steps(steps, spec.impairments)
        else:
            sent, samples = transmitter.transmit(draw, spec.modulation, spec.impairments, symbols=spec.symbols)
        cfg = fulmar.Config(enable=spec.enable, modulation=spec.modulation, **spec.settings)
        bursts.append((cfg, spec.enable, samples))
        symbols.append(sent)
    return bursts, symbols


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--acs-units", type=int, choices=(8, 16), default=16)
    parser.add_argument("--find-halves", type=int, nargs="*", metavar="BURST")
    parser.add_argument("--find-reference", type=int, nargs=2, metavar=("FIRST", "COUNT"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--accept-hold-change", action="store_true",
                        help="write the cases even where the model reads the %s bursts off their held "
                             "figures, for a loop change meant to move them. The figures typed into this "
                             "script are never changed to pass, so the bench then fails those bursts."
                             % HOLD_CASE)
    args = parser.parse_args()

    if args.find_halves is not None:
        for index in args.find_halves or range(len(HALF_BURSTS)):
            find_half(index, args.acs_units)
        return

    if args.find_reference is not None:
        find_reference(*args.find_reference, args.jobs)
        return

    if args.acs_units not in HALF_OFFSETS:
        raise SystemExit("no exact-half offsets for %d ACS units; run --find-halves" % args.acs_units)
    all_cases = dict(CASES, **{REFERENCE_CASE: (None, [reference_burst(seed) for seed in REFERENCE_SEEDS])},
                     halves=(HALVES_SEED, half_bursts(HALF_OFFSETS[args.acs_units])))
    all_cases[HOLD_CASE] = (HOLD_SEED, hold_bursts())

    lines = []
    truth = ["# Written by tests/gen_cases.py: case, burst, carrier offset in NCO units, index error\n"]
    for name, (seed, specs) in all_cases.items():
        bursts, symbols = make_bursts(seed, specs)
        outcome = cases.write_case(name, bursts, **unit_option(args.acs_units))
        if name == "halves":
            check_halves(outcome, HALF_REVISIONS[args.acs_units])
        if name == REFERENCE_CASE:
            with open(cases.CASE_DIR / (name + SENT_SUFFIX), "w") as text:
                text.writelines("%x\n" % symbol for sent in symbols for symbol in sent)
            for index, sent in enumerate(symbols):
                for revision, results in outcome.items():
                    print("%s %d %-4s %s" % (name, index, revision,
                                             figure_text(reference_figures(results[index], sent))))
        if name == HOLD_CASE:
            check_hold(outcome, args.acs_units, args.accept_hold_change)
        analyzed = sum(spec.enable for spec in specs)
        lines.append("%s %d %d\n" % (name, len(specs), analyzed))
        for index, spec in enumerate(specs):
            offset = spec.impairments.freq_offset * 2**20 / 2
            truth.append("%s %d %.9g %.9g\n" % (name, index, offset, spec.impairments.h_error))
        for index, spec in enumerate(specs):
            for revision, results in outcome.items():
                result = results[index]
                if result is None:
                    print("%-8s %d %-4s discarded" % (name, index, revision))
                    continue
                regs = result.regs
                if symbols[index] is None:
                    errors = "none sent"
                else:
                    errors = "%3d (pass 1 %3d)" % (
                        sum(a != b for a, b in zip(result.symbols, symbols[index])),
                        sum(a != b for a, b in zip(result.decided[0], symbols[index])))
                print("%-8s %d %-4s mod %d errors %s hc %4d mu %3d f %7d dc %6d %6d p %5d gc %5d devm %08x"
                      % (name, index, revision, spec.modulation, errors,
                         regs.hc, regs.mu, regs.f, regs.dc_i, regs.dc_q, regs.p, regs.gc, result.results[2]))
    with open(cases.CASE_DIR / "cases.txt", "w") as text:
        text.writelines(lines)
    with open(cases.CASE_DIR / TRUTH_FILE, "w") as text:
        text.writelines(truth)
    write_held(args.acs_units)


if __name__ == "__main__":
    main()
