"""Bit-accurate model of the Fulmar-MFA analyzer."""

from dataclasses import dataclass, field

from . import tables

PAIRS = 512
SAMPLES = 2 * PAIRS
STATES = 16

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


@dataclass(frozen=True)
class LoopOffsets:
    """First pair (or BMU step for hc) that sees the loop update of step j is j + offset."""
    nco: int
    mu: int
    hc: int
    iq: int


# With 8 ACS units a pair comes every second cycle, so the same loop in
# cycles spans fewer pairs.
LOOP_OFFSETS = {
    16: LoopOffsets(nco=8, mu=7, hc=4, iq=13),
    8: LoopOffsets(nco=5, mu=5, hc=3, iq=8),
}

# offsets of the base and the final revision
NCO_OFFSET = LOOP_OFFSETS[16].nco
MU_OFFSET = LOOP_OFFSETS[16].mu
HC_OFFSET = LOOP_OFFSETS[16].hc
IQ_OFFSET = LOOP_OFFSETS[16].iq

DC_STEP = 64
REFERENCE_VOTES = 2
IQ_STEP = 64


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if x < low else high if x > high else x


def usat(x, bits):
    high = (1 << bits) - 1
    return 0 if x < 0 else high if x > high else x


def sgn(x):
    return (x > 0) - (x < 0)


def modulo_less(x, y):
    return wrap(x - y, 10) < 0


@dataclass
class Config:
    """Active configuration of one burst, with the register reset values."""
    enable: int = 0
    modulation: int = 0
    shift: int = 8
    mu_init: int = 64
    kt: int = 0
    kh: int = 3
    kp1: int = 3
    ki1: int = 10
    kp2: int = 4
    ki2: int = 10
    freq: int = 0

    @classmethod
    def from_registers(cls, mode, loop, freq):
        return cls(enable=mode & 1,
                   modulation=(mode >> 1) & 3,
                   shift=(mode >> 3) & 15,
                   mu_init=(mode >> 7) & 255,
                   kt=(mode >> 15) & 7,
                   kh=(mode >> 18) & 7,
                   kp1=loop & 15,
                   ki1=(loop >> 4) & 15,
                   kp2=(loop >> 8) & 15,
                   ki2=(loop >> 12) & 15,
                   freq=wrap(freq, 20))

    def registers(self):
        mode = (self.enable | self.modulation << 1 | self.shift << 3 | self.mu_init << 7
                | self.kt << 15 | self.kh << 18)
        loop = self.kp1 | self.ki1 << 4 | self.kp2 << 8 | self.ki2 << 12
        return mode, loop, self.freq & 0xFFFFF


def scale(value, shift):
    s = min(shift, 8)
    if s > 0:
        value += 1 << (s - 1)
    return sat(value >> s, 16)


def cordic(i, q):
    """Phase (12 bits, 2^-12 turn) and magnitude (12 bits) of a 16-bit vector."""
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = sat(-x, 16), sat(-y, 16), 32768
    for k, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
    z = wrap(z, 16)
    return wrap((z + 8) >> 4, 12), usat(x >> 5, 12)


@dataclass
class LoopRegisters:
    """Registers that the loops update; hacc, macc, f and the I/Q ones carry into pass 2."""
    ph: int = 0
    f: int = 0
    f_fraction: int = 0
    macc: int = 0
    hacc: int = 0
    dcacc_i: int = 0
    dcacc_q: int = 0
    pacc: int = 0
    gacc: int = 0

    @property
    def mu(self):
        return self.macc >> 8

    @property
    def hc(self):
        return self.hacc >> 6

    @property
    def dc_i(self):
        return self.dcacc_i >> 4

    @property
    def dc_q(self):
        return self.dcacc_q >> 4

    @property
    def p(self):
        return self.pacc >> 4

    @property
    def gc(self):
        return self.gacc >> 4

    @property
    def p_applied(self):
        return self.pacc >> 8

    @property
    def gc_applied(self):
        return self.gacc >> 8


@dataclass
class LoopUpdate:
    """What the loop stage of one step sends back."""
    e: int
    et: int
    eh_sign: int
    t_raw: int


@dataclass
class PassResult:
    words: list = field(default_factory=list)
    end_state: int = 0
    pairs: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    y: dict = field(default_factory=dict)


def iq_correct(i, q, regs):
    # The products take the stored sample, so dc_q is the offset after the
    # matrix. q - dc_q is left unsaturated because the RTL sums it in 24 bits.
    i2 = sat(i - regs.dc_i, 16)
    q2 = sat((64 * (q - regs.dc_q) + regs.p_applied * (i >> 4) + regs.gc_applied * (q >> 4)) >> 6, 16)
    return i2, q2


def apply_nco(regs, update, kp, ki):
    """One derotation slot: advance by 2f and take the loop update of the same cycle."""
    uph = uf = 0
    if update is not None:
        uph = (update.e << 8) >> kp
        uf = (update.e << 16) >> ki
    regs.ph = (regs.ph + 2 * regs.f + uph) & 0xFFFFF
    integrate(regs, uf)


def integrate(regs, uf):
    full = sat((regs.f << 8) + regs.f_fraction + uf, 28)
    regs.f, regs.f_fraction = full >> 8, full & 255


def apply_mu(regs, update, kt):
    regs.macc = usat(regs.macc + (update.et << kt), 16)


def apply_hc(regs, update, kh):
    regs.hacc = sat(regs.hacc - (update.eh_sign << kh), 16)


def apply_iq(regs, update):
    t = update.t_raw & 0xFFF
    error_sign = sgn(update.e)
    ss = -1 if t & 0x800 else 1
    sc = -1 if (t + 1024) & 0x800 else 1
    ss2 = -1 if t & 0x400 else 1
    sc2 = -1 if (t + 512) & 0x400 else 1
    regs.dcacc_i = sat(regs.dcacc_i - DC_STEP * error_sign * ss, 20)
    regs.dcacc_q = sat(regs.dcacc_q + DC_STEP * error_sign * sc, 20)
    regs.gacc = sat(regs.gacc - IQ_STEP * error_sign * ss2, 16)
    regs.pacc = sat(regs.pacc - IQ_STEP * error_sign * sc2, 16)


def branch_metric(d1, d2, r1, r2, used, last=False):
    if not used:
        return 127
    first = abs(wrap(d1 - r1, 12))
    if last:
        return min(127, (2 * first) >> 3)
    return min(127, (first + abs(wrap(d2 - r2, 12))) >> 3)


def best_state(pm):
    index = list(range(STATES))
    while len(index) > 1:
        index = [right if modulo_less(pm[right], pm[left]) else left
                 for left, right in zip(index[0::2], index[1::2])]
    return index[0]


def run_pass(samples, cfg, regs, pass_num, iq_correction, acs_units=16):
    """One pass over the 512 pairs of a burst. samples: 1024 scaled (I, Q)."""
    offsets = LOOP_OFFSETS[acs_units]
    kp, ki = (cfg.kp1, cfg.ki1) if pass_num == 0 else (cfg.kp2, cfg.ki2)
    r1t, r2t, wmt, wet, usedt = tables.table(cfg.modulation)
    result = PassResult()
    updates = {}

    regs.ph = 0
    pm = [0] * STATES
    sph = [0] * STATES
    rex = [0] * STATES
    pairs = result.pairs
    steps = result.steps

    for m in range(PAIRS + 1):
        # front end, pair m
        if m < PAIRS:
            if iq_correction and m - offsets.iq in updates:
                apply_iq(regs, updates[m - offsets.iq])
            if m > 0:
                apply_nco(regs, updates.get(m - offsets.nco), kp, ki)
            if m - offsets.mu in updates:
                apply_mu(regs, updates[m - offsets.mu], cfg.kt)

            pair = {"m": m}
            (ie, qe), (io, qo) = samples[2 * m], samples[2 * m + 1]
            if iq_correction:
                pair.update(dc_i=regs.dc_i, dc_q=regs.dc_q, p=regs.p, gc=regs.gc)
                ie, qe = iq_correct(ie, qe, regs)
                io, qo = iq_correct(io, qo, regs)
            pair.update(i_e=ie, q_e=qe, i_o=io, q_o=qo)
            t_e, mag = cordic(ie, qe)
            t_o, _ = cordic(io, qo)
            td_e = wrap(t_e - (regs.ph >> 8), 12)
            td_o = wrap(t_o - (((regs.ph + regs.f) & 0xFFFFF) >> 8), 12)
            mu = regs.mu
            de = wrap(td_e - pairs[m - 1]["td_o"], 12) if m > 0 else 0
            do = wrap(td_o - td_e, 12)
            ti_e = wrap(td_e - ((mu * de) >> 8), 12)
            ti_o = wrap(td_o - ((mu * do) >> 8), 12)
            pair.update(t_e=t_e, t_o=t_o, mag=mag, ph=regs.ph, f=regs.f,
                        td_e=td_e, td_o=td_o, mu=mu, ti_e=ti_e, ti_o=ti_o,
                        D1=wrap(ti_o - ti_e, 12))
            pairs.append(pair)
            if m == 0:
                sph = [ti_e] * STATES
                continue
            pairs[m - 1]["D2"] = wrap(ti_e - pairs[m - 1]["ti_o"], 12)
        else:
            pairs[PAIRS - 1]["D2"] = pairs[PAIRS - 1]["D1"]

        # detector, step n
        n = m - 1
        if n - offsets.hc in updates:
            apply_hc(regs, updates[n - offsets.hc], cfg.kh)
        hc = regs.hc
        D1, D2 = pairs[n]["D1"], pairs[n]["D2"]
        d1 = sat(D1 + ((D1 * hc) >> 10), 12)
        d2 = sat(D2 + ((D2 * hc) >> 10), 12)

        new_pm = [0] * STATES
        new_sph = [0] * STATES
        new_rex = [0] * STATES
        decision = [0] * STATES
        word = 0
        for state in range(STATES):
            c, a = state >> 2, state & 3
            base = 16 * c + 4 * a
            cand = [(pm[4 * a + b] + branch_metric(d1, d2, r1t[base + b], r2t[base + b], usedt[base + b], n == PAIRS - 1)) & 1023
                    for b in range(4)]
            w01 = 1 if modulo_less(cand[1], cand[0]) else 0
            w23 = 3 if modulo_less(cand[3], cand[2]) else 2
            d = w23 if modulo_less(cand[w23], cand[w01]) else w01
            decision[state] = d
            new_pm[state] = cand[d]
            new_sph[state] = wrap(sph[4 * a + d] + r1t[base + d] + r2t[base + d], 12)
            new_rex[state] = ((rex[4 * a + d] & 0x3FF) << 2) | d
            word |= d << (2 * state)
        pm, sph, rex = new_pm, new_sph, new_rex

        best = best_state(pm)
        branch = 16 * (best >> 2) + 4 * (best & 3) + decision[best]
        r1, r2 = r1t[branch], r2t[branch]
        step = {"n": n, "hc": hc, "d1": d1, "d2": d2, "word": word, "best": best,
                "ph_best": sph[best], "r1": r1, "r2": r2,
                "path_phase": wrap(sph[best] - r1 - r2, 12),
                "y_delayed": rex[best] >> 10}
        if n >= 5:
            result.y[n - 7] = rex[best] >> 10

        # loop stage
        if n < PAIRS - 1:
            e = wrap(pairs[n + 1]["ti_e"] - sph[best], 12)
            eo = wrap(pairs[n]["ti_o"] - (sph[best] - r2), 12)
            eh = (d1 + d2) - (r1 + r2)
            et = wrap(eo * wmt[branch] + e * wet[branch], 13)
            updates[n] = LoopUpdate(e=e, et=et, eh_sign=sgn(eh) * sgn(r1 + r2),
                                    t_raw=pairs[n + 1]["t_e"])
            step.update(e=e, eo=eo, eh=eh, et=et)
        steps.append(step)
        result.words.append(word)

    # updates still in flight at the end of the pass
    last = PAIRS - 1
    for j in range(last - offsets.nco + 1, last):
        integrate(regs, (updates[j].e << 16) >> ki)
    for j in range(last - offsets.mu + 1, last):
        apply_mu(regs, updates[j], cfg.kt)
    for j in range(last - offsets.hc + 1, last):
        apply_hc(regs, updates[j], cfg.kh)
    if iq_correction:
        for j in range(last - offsets.iq + 1, last):
            apply_iq(regs, updates[j])

    best = steps[-1]["best"]
    result.end_state = best
    tail = rex[best]
    result.y[last] = best >> 2
    result.y[last - 1] = best & 3
    for i in range(5):
        result.y[last - 2 - i] = (tail >> (2 * i)) & 3
    return result


def traceback(words, end_state):
    symbols = [0] * PAIRS
    state = end_state
    for n in range(PAIRS - 1, -1, -1):
        c, a = state >> 2, state & 3
        symbols[n] = c
        state = 4 * a + ((words[n] >> (2 * state)) & 3)
    return symbols


@dataclass
class BurstResult:
    records: list
    summary: int
    symbols: list
    symbol_words: list
    results: list
    passes: list
    record_fields: list
    decided: list
    regs: LoopRegisters


def analyze(iq24, cfg, iq_correction=False, tag=0, analyzed_count=1, dropped_count=0, acs_units=16):
    """Analyze one burst. iq24: 1024 (I, Q) pairs of 24-bit integers. acs_units: 16 or 8."""
    if acs_units not in LOOP_OFFSETS:
        raise ValueError("acs_units must be one of %s" % sorted(LOOP_OFFSETS))
    samples = [(scale(i, cfg.shift), scale(q, cfg.shift)) for i, q in iq24]
    regs = LoopRegisters(f=cfg.freq, macc=cfg.mu_init << 8)
    first = run_pass(samples, cfg, regs, 0, iq_correction, acs_units)
    second = run_pass(samples, cfg, regs, 1, iq_correction, acs_units)

    r1t, r2t, _, _, _ = tables.table(cfg.modulation)
    pairs = second.pairs
    steps = second.steps
    y = second.y
    ref = pairs[0]["ti_e"]
    vote_difference = 0
    votes = 0
    sq = devm = devr = freq = 0
    records = []
    fields = []
    for m in range(PAIRS):
        branch = 16 * y[m] + 4 * y[m - 1] + y[m - 2]
        r1, r2 = r1t[branch], r2t[branch]
        pair = pairs[m]
        pe_e = sat(wrap(pair["ti_e"] - ref, 12), 10)
        pe_o = sat(wrap(pair["ti_o"] - ref - r1, 12), 10)
        dsum = wrap(pair["D1"] + pair["D2"], 12)
        fields.append({"m": m, "y": y[m], "ref": ref, "pe_e": pe_e, "pe_o": pe_o, "dsum": dsum})

        # A delayed decision that the survivors drop later leaves ref off
        # their path by a constant, so ref is held to the best path of step
        # m + 1 once the same difference wins the vote twice.
        ref = wrap(ref + r1 + r2, 12)
        if m + 1 < PAIRS:
            path_phase = steps[m + 1]["path_phase"]
            difference = wrap(path_phase - ref, 12)
            if difference == vote_difference:
                if votes >= REFERENCE_VOTES - 1:
                    ref = path_phase
                votes = min(votes + 1, REFERENCE_VOTES)
            elif votes > 0:
                votes -= 1
            else:
                vote_difference, votes = difference, 1
        sq = usat(sq + pe_e * pe_e + pe_o * pe_o, 32)
        devm += sgn(r1 + r2) * (r1 + r2 + wrap(dsum - r1 - r2, 12))
        devr += abs(r1 + r2)
        freq += pair["f"]
        word = ((tag & 15) << 60 | m << 51 | y[m] << 49 | (pe_e & 0x3FF) << 39
                | (pe_o & 0x3FF) << 29 | (dsum & 0xFFF) << 17 | (pair["mag"] >> 3) << 8 | pair["mu"])
        records.append(word)
        fields[-1]["record"] = word

    decided_1 = traceback(first.words, first.end_state)
    decided_2 = traceback(second.words, second.end_state)
    differ = [int(a != b) for a, b in zip(decided_1, decided_2)]
    count = sum(differ)
    summary = ((tag & 15) << 60 | (regs.hc & 0x3FF) << 50 | (((freq + 256) >> 9) & 0xFFFFF) << 30
               | min(sq, (1 << 30) - 1))
    symbol_words = [(tag & 15) << 12 | differ[n] << 11 | n << 2 | decided_2[n] for n in range(PAIRS)]

    if iq_correction:
        res_dc = (regs.dc_i & 0xFFFF) | (regs.dc_q & 0xFFFF) << 16
        res_iq = (regs.p & 0xFFF) | (regs.gc & 0xFFF) << 12
    else:
        res_dc = res_iq = 0
    results = [
        sq & 0xFFFFFFFF,
        freq & 0xFFFFFFFF,
        devm & 0xFFFFFFFF,
        devr & 0xFFFFFFFF,
        (regs.hc & 0x3FF) | regs.mu << 10 | count << 18 | (tag & 15) << 28,
        (analyzed_count & 0xFFFF) | (dropped_count & 0xFFFF) << 16,
        res_dc,
        res_iq,
    ]
    return BurstResult(records=records, summary=summary, symbols=decided_2,
                       symbol_words=symbol_words, results=results,
                       passes=[first, second], record_fields=fields,
                       decided=[decided_1, decided_2], regs=regs)
