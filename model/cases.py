"""Reading and writing the test case files."""

from pathlib import Path

from . import fulmar

CASE_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
REVISIONS = {"base": False, "iqc": True}


def _read_words(path):
    with open(path) as text:
        return [int(line, 16) for line in text if line.strip()]


def _write_words(path, words, digits):
    with open(path, "w") as text:
        for word in words:
            text.write("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)))


def pack_sample(i, q):
    return (i & 0xFFFFFF) << 24 | (q & 0xFFFFFF)


def unpack_sample(word):
    return fulmar.wrap(word >> 24, 24), fulmar.wrap(word & 0xFFFFFF, 24)


def read_case(name, directory=CASE_DIR):
    """Return a list of (config, analyzed flag, 1024 (I, Q) samples) per burst."""
    cfg_words = _read_words(Path(directory) / ("%s.cfg.hex" % name))
    smp_words = _read_words(Path(directory) / ("%s.smp.hex" % name))
    bursts = []
    for index in range(len(cfg_words) // 4):
        mode, loop, freq, flag = cfg_words[4 * index:4 * index + 4]
        samples = [unpack_sample(w) for w in smp_words[1024 * index:1024 * (index + 1)]]
        bursts.append((fulmar.Config.from_registers(mode, loop, freq), flag & 1, samples))
    return bursts


def run_case(bursts, iq_correction, acs_units=16):
    """Analyze the bursts of a case as after a core reset; None for a discarded burst."""
    results = []
    analyzed = 0
    for cfg, _, samples in bursts:
        if not cfg.enable:
            results.append(None)
            continue
        results.append(fulmar.analyze(samples, cfg, iq_correction, tag=analyzed % 16,
                                      analyzed_count=analyzed + 1, acs_units=acs_units))
        analyzed += 1
    return results


def write_case(name, bursts, directory=CASE_DIR, acs_units=16):
    """Write the inputs and the expected outputs of both revisions. Returns the results."""
    directory = Path(directory)
    cfg_words = []
    smp_words = []
    for cfg, _, samples in bursts:
        cfg_words += list(cfg.registers()) + [cfg.enable]
        smp_words += [pack_sample(i, q) for i, q in samples]
    _write_words(directory / ("%s.cfg.hex" % name), cfg_words, 8)
    _write_words(directory / ("%s.smp.hex" % name), smp_words, 12)
    outcome = {}
    for revision, iq_correction in REVISIONS.items():
        results = run_case(bursts, iq_correction, acs_units)
        rec, sym, res = [], [], []
        for result in results:
            if result is None:
                continue
            rec += result.records + [result.summary]
            sym += result.symbol_words
            res += result.results
        _write_words(directory / ("%s.%s.rec.hex" % (name, revision)), rec, 16)
        _write_words(directory / ("%s.%s.sym.hex" % (name, revision)), sym, 4)
        _write_words(directory / ("%s.%s.res.hex" % (name, revision)), res, 8)
        outcome[revision] = results
    return outcome
