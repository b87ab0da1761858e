"""Self-checks of the reference model: python3 -m model.test_model [--tables FILE]."""

import argparse
import sys
from pathlib import Path

import numpy as np

from . import cases, fulmar, tables, transmitter as tx

ROOT = Path(__file__).resolve().parents[1]
NCO_UNITS_PER_CYCLE_PER_SYMBOL = (1 << 20) / 2
IQ_SCALE = (1 << 23) / 256


def burst(mod, seed, iq_correction=False, amplitude=0.7, acs_units=16, **impairments):
    rng = np.random.default_rng(seed)
    imp = tx.Impairments(amplitude=amplitude, phase=rng.random(), **impairments)
    sent, samples = tx.transmit(rng, mod, imp)
    result = fulmar.analyze(samples, fulmar.Config(enable=1, modulation=mod), iq_correction,
                            acs_units=acs_units)
    return imp, sent, result


def symbol_errors(result, sent, last=511):
    return sum(a != b for a, b in zip(result.symbols[:last], sent[:last]))


def check_tables(verilog_path):
    with open(verilog_path) as text:
        assert text.read() == tables.verilog(), "%s differs from the table generator" % verilog_path
    r1, r2, wm, we, used = tables.table(0)
    assert r1[63] == r2[63] == 1024 and r1[0] == r2[0] == -1024
    assert tables.table(3) == tables.table(0)
    r1, r2, wm, we, used = tables.table(2)
    assert all(r1[b] == r2[b] == 256 * tables.LEVEL[b >> 4] for b in range(64))
    assert not any(we) and all(wm[b] == (1 if b >> 4 >= 2 else -1) for b in range(64))
    for mod in range(3):
        hn, hd, _, symbols = tables.MODULATIONS[mod]
        r1, r2, _, _, used = tables.table(mod)
        for x in symbols:
            b = 21 * x
            assert abs(r1[b] + r2[b] - 2048 * hn * tables.LEVEL[x] / hd) <= 1, (mod, x)
        assert sum(used) == len(symbols) ** 3


def check_clean():
    for mod in range(3):
        for seed in (1, 2):
            for iq_correction in (False, True):
                _, sent, result = burst(mod, seed, iq_correction, amplitude=0.95)
                # Symbol 511 is left out in H-CPM and GFSK, because the last step has only
                # the first half of its symbol to go on.
                last = 512 if mod == 2 else 511
                assert symbol_errors(result, sent, last) == 0, (mod, seed, iq_correction)
                assert all(result.passes[1].y[n] == sent[n] for n in range(last))
                assert result.results[0] < 1024 * 8 ** 2, "clean phase error above 8 units rms"


def check_acquisition():
    for mod, offset, timing in ((0, 0.008, 0.3), (1, -0.009, 0.3), (2, 0.007, 0.1)):
        for seed in (31, 32):
            imp, sent, result = burst(mod, seed, snr_db=25.0, freq_offset=offset, timing=timing)
            regs = result.regs
            assert symbol_errors(result, sent) == 0, (mod, seed)
            assert abs(regs.f - offset * NCO_UNITS_PER_CYCLE_PER_SYMBOL) <= 200, (mod, seed, regs.f)
            assert abs(regs.mu - 256 * timing) <= 10, (mod, seed, regs.mu)


def check_index():
    for mod in range(3):
        for error in (0.04, -0.04):
            imp, sent, result = burst(mod, 31, snr_db=30.0, h_error=error)
            target = 1024 / (1 + error) - 1024
            assert symbol_errors(result, sent) == 0, (mod, error)
            assert abs(result.regs.hc - target) <= 32, (mod, error, result.regs.hc)


def check_drift():
    for seed in (31, 32):
        imp, sent, result = burst(0, seed, snr_db=25.0, freq_offset=0.004, freq_drift=0.004, timing=0.1)
        final = (imp.freq_offset + imp.freq_drift) * NCO_UNITS_PER_CYCLE_PER_SYMBOL
        assert symbol_errors(result, sent) == 0
        assert max(abs(step["e"]) for step in result.passes[1].steps[:8]) <= 300
        assert abs(result.regs.f - final) <= 400


def lasting_error_after_corrections(result, sent):
    """Worst mean carrier error over steps 8 to 40 after a corrected tentative decision."""
    steps = result.passes[1].steps
    errors = np.array([step.get("e", 0) for step in steps])
    events = [step["n"] for step in steps
              if step["n"] < 470 and step["best"] >> 2 != sent[step["n"]] and result.symbols[step["n"]] == sent[step["n"]]]
    worst = max((abs(np.mean(errors[n + 8:n + 40])) for n in events), default=0.0)
    return len(events), worst


def check_corrected_decisions():
    # A tentative decision that a later step corrects must not leave a lasting
    # reference error: in 3RC at h = 1/3 a symbol off by two would leave about
    # 24 degrees (273 units) if the reference followed tentative decisions.
    for seed in (40, 41, 42):
        imp, sent, result = burst(0, seed, snr_db=18.0, freq_offset=0.003, timing=0.2)
        events, worst = lasting_error_after_corrections(result, sent)
        assert symbol_errors(result, sent) == 0, seed
        assert events >= 5, (seed, events)
        assert worst < 100, (seed, worst)


def check_record_reference():
    # H-CPM at 18 dB with one delayed decision that the survivors drop later
    # (records 52 and 384 of these two). The records of the branches that
    # hold a wrong y[m] may be spoiled, and the others must come back to the
    # noise, 58 units RMS, instead of keeping the reference error.
    noise = 4096 / (2 * np.pi) / np.sqrt(2 * 10 ** 1.8)
    for seed in (1529, 1920):
        rng = np.random.default_rng(seed)
        imp = tx.Impairments(amplitude=5120000 / 8388607, phase=rng.random(), timing=0.1 * rng.random(), snr_db=18.0)
        sent, samples = tx.transmit(rng, 0, imp)
        result = fulmar.analyze(samples, fulmar.Config(enable=1, modulation=0))
        fields = result.record_fields
        spoiled = {0, 1}
        for m in range(512):
            if fields[m]["y"] != sent[m]:
                spoiled |= {m, m + 1, m + 2}
        kept = [fields[m] for m in range(512) if m not in spoiled]
        rms = np.sqrt(np.mean([f["pe_e"] ** 2 + f["pe_o"] ** 2 for f in kept]) / 2)
        assert symbol_errors(result, sent, 512) == 0, seed
        assert rms <= 1.4 * noise, (seed, rms)


def check_iq():
    imp, sent, result = burst(0, 7, True, amplitude=0.8, dc_i=-0.02, dc_q=0.02, gain_imbalance=-0.03, skew_deg=-2.0)
    regs = result.regs
    g = 1 / (1 + imp.gain_imbalance)
    p = -np.deg2rad(imp.skew_deg) * g

    # dc_q is the offset of Q after the matrix
    targets = {
        "dc_i": imp.dc_i * IQ_SCALE,
        "dc_q": (g * imp.dc_q + p * imp.dc_i) * IQ_SCALE,
        "p": p * 16384,
        "gc": (g - 1) * 16384,
    }
    for name, target in targets.items():
        value = getattr(regs, name)
        assert abs(value - target) <= 0.15 * abs(target), (name, value, target)
    assert symbol_errors(result, sent) == 0
    _, _, base = burst(0, 7, False, amplitude=0.8, dc_i=-0.02, dc_q=0.02, gain_imbalance=-0.03, skew_deg=-2.0)
    assert base.results[6] == base.results[7] == 0


def check_eight_units():
    # The loops close after fewer pairs with 8 ACS units, so the derivative
    # must acquire as the base does, though its outputs differ.
    for mod, offset, timing in ((0, 0.008, 0.3), (1, -0.009, 0.3), (2, 0.007, 0.1)):
        for iq_correction in (False, True):
            imp, sent, result = burst(mod, 31, iq_correction, snr_db=25.0, freq_offset=offset, timing=timing,
                                      acs_units=8)
            regs = result.regs
            assert symbol_errors(result, sent) == 0, (mod, iq_correction)
            assert abs(regs.f - offset * NCO_UNITS_PER_CYCLE_PER_SYMBOL) <= 200, (mod, iq_correction, regs.f)
            assert abs(regs.mu - 256 * timing) <= 10, (mod, iq_correction, regs.mu)
    _, _, base = burst(0, 31, snr_db=25.0, freq_offset=0.008, timing=0.3)
    _, _, derivative = burst(0, 31, snr_db=25.0, freq_offset=0.008, timing=0.3, acs_units=8)
    assert base.records != derivative.records, "the unit count changes no record"
    try:
        burst(0, 31, acs_units=12)
    except ValueError:
        pass
    else:
        raise AssertionError("12 ACS units accepted")


def check_committed_cases():
    with open(cases.CASE_DIR / "cases.txt") as text:
        listed = [line.split() for line in text if line.strip()]
    assert listed, "no cases listed"
    for name, count, analyzed in listed:
        bursts = cases.read_case(name)
        assert len(bursts) == int(count) and sum(flag for _, flag, _ in bursts) == int(analyzed), name
        for revision, iq_correction in cases.REVISIONS.items():
            expected = {}
            for kind in ("rec", "sym", "res"):
                with open(cases.CASE_DIR / ("%s.%s.%s.hex" % (name, revision, kind))) as text:
                    expected[kind] = [int(line, 16) for line in text if line.strip()]
            rec, sym, res = [], [], []
            for result in cases.run_case(bursts, iq_correction):
                if result is not None:
                    rec += result.records + [result.summary]
                    sym += result.symbol_words
                    res += result.results
            assert (rec, sym, res) == (expected["rec"], expected["sym"], expected["res"]), (name, revision)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", default=str(ROOT / "rtl" / "mfa_ref_table.sv"))
    args = parser.parse_args()
    checks = [
        ("tables", lambda: check_tables(args.tables)),
        ("clean bursts", check_clean),
        ("carrier and timing acquisition", check_acquisition),
        ("modulation index", check_index),
        ("frequency drift", check_drift),
        ("corrected tentative decisions", check_corrected_decisions),
        ("record reference after a dropped decision", check_record_reference),
        ("I/Q and DC correction", check_iq),
        ("8 ACS units", check_eight_units),
        ("committed cases", check_committed_cases),
    ]
    failed = 0
    for name, check in checks:
        try:
            check()
            print("PASS %s" % name)
        except Exception as error:  # every failure is reported, also a crash
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
