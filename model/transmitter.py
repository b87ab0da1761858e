"""Floating-point CPM transmitter with receiver impairments, quantized to 24-bit I/Q."""

from dataclasses import dataclass

import numpy as np

from . import tables

FULL_SCALE = (1 << 23) - 1
HISTORY = 8
FUTURE = 4


@dataclass
class Impairments:
    amplitude: float = 0.95          # fraction of 24-bit full scale
    freq_offset: float = 0.0         # cycles per symbol
    freq_drift: float = 0.0          # change of the offset over 512 symbols
    h_error: float = 0.0             # relative modulation-index error
    timing: float = 0.0              # samples, positive is late
    phase: float = 0.0               # turns
    snr_db: float = None             # None for no noise
    gain_imbalance: float = 0.0      # relative gain of Q against I
    skew_deg: float = 0.0            # phase skew of Q
    dc_i: float = 0.0                # fraction of full scale
    dc_q: float = 0.0


def random_symbols(rng, modulation, count):
    _, _, _, used = tables.MODULATIONS[tables.modulation_code(modulation)]
    return rng.choice(np.array(used), size=count)


def phase_trajectory(symbols, modulation, times, h_error=0.0):
    """Phase in turns at times (in symbols); symbols[k + HISTORY] is x[k]."""
    hn, hd, pulse, _ = tables.MODULATIONS[tables.modulation_code(modulation)]
    h = hn / hd * (1.0 + h_error)
    q = np.vectorize(lambda t: tables.phase_pulse(pulse, t))
    levels = np.array(tables.LEVEL)[symbols]
    phase = np.zeros_like(times)
    for index, level in enumerate(levels):
        k = index - HISTORY
        phase += level * q(times - k)
    return h * phase


def transmit(rng, modulation, impairments, symbols=None):
    """Return (symbols x[0..511], list of 1024 (I, Q) 24-bit integers)."""
    if symbols is None:
        symbols = random_symbols(rng, modulation, HISTORY + 512 + FUTURE)
    imp = impairments
    sample = np.arange(1024, dtype=float)
    times = (sample + imp.timing) / 2.0
    phase = phase_trajectory(symbols, modulation, times, imp.h_error)
    drift = 0.5 * imp.freq_drift / 512.0 * times * times
    phase = 2.0 * np.pi * (phase + imp.freq_offset * times + drift + imp.phase)
    amplitude = imp.amplitude * FULL_SCALE
    skew = np.deg2rad(imp.skew_deg)
    i = amplitude * np.cos(phase)
    q = amplitude * (1.0 + imp.gain_imbalance) * np.sin(phase + skew)
    if imp.snr_db is not None:
        sigma = amplitude / np.sqrt(2.0 * 10.0 ** (imp.snr_db / 10.0))
        i = i + rng.normal(0.0, sigma, i.shape)
        q = q + rng.normal(0.0, sigma, q.shape)
    i = i + imp.dc_i * FULL_SCALE
    q = q + imp.dc_q * FULL_SCALE
    i = np.clip(np.rint(i), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q = np.clip(np.rint(q), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return [int(x) for x in symbols[HISTORY:HISTORY + 512]], list(zip(i.tolist(), q.tolist()))
