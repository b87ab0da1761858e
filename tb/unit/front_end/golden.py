"""Front-end arithmetic of the design plan, pair by pair."""

ANGLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

DC_STEP = 64
IQ_STEP = 64

NCO_OFFSET = 8
MU_OFFSET = 7
IQ_OFFSET = 13
RESULT_OFFSET = 6


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sgn(value):
    return (value > 0) - (value < 0)


def split(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def cordic(i, q):
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = sat(-x, 16), sat(-y, 16), 32768
    for n, angle in enumerate(ANGLE):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
    return ((z + 8) >> 4) % 4096, usat(x >> 5, 12)


class Correction:
    def __init__(self):
        self.clear()

    def clear(self):
        self.dc_i_acc = 0
        self.dc_q_acc = 0
        self.p_acc = 0
        self.gc_acc = 0

    def coefficients(self):
        return self.dc_i_acc >> 4, self.dc_q_acc >> 4, self.p_acc >> 4, self.gc_acc >> 4

    def correct(self, word):
        dc_i, dc_q, _, _ = self.coefficients()
        pa = self.p_acc >> 8
        ga = self.gc_acc >> 8
        i, q = split(word)
        i2 = sat(i - dc_i, 16)
        q2 = sat((64 * (q - dc_q) + pa * (i >> 4) + ga * (q >> 4)) >> 6, 16)
        return i2, q2

    def update(self, e, t):
        s = sgn(e)
        ss = -1 if t & 0x800 else 1
        sc = -1 if (t + 1024) & 0x800 else 1
        ss2 = -1 if t & 0x400 else 1
        sc2 = -1 if (t + 512) & 0x400 else 1
        self.dc_i_acc = sat(self.dc_i_acc - DC_STEP * s * ss, 20)
        self.dc_q_acc = sat(self.dc_q_acc + DC_STEP * s * sc, 20)
        self.gc_acc = sat(self.gc_acc - IQ_STEP * s * ss2, 16)
        self.p_acc = sat(self.p_acc - IQ_STEP * s * sc2, 16)


class FrontEnd:
    """f, macc and the correction estimates carry from pass 1 into pass 2."""

    def __init__(self, iq_correction):
        self.iq_correction = iq_correction
        self.correction = Correction()
        self.ph = 0
        self.f = 0
        self.f_fraction = 0
        self.macc = 0

    def run_pass(self, pass_num, cfg, pairs, loop):
        """pairs: (even, odd) store words. loop: per step j, None or (e, et).

        Returns one dict per pair with the fe_* values and the live results
        seen next to them.
        """
        if pass_num == 0:
            self.f = cfg["freq"]
            self.f_fraction = 0
            self.macc = cfg["mu"] << 8
            self.correction.clear()
        self.ph = 0
        count = len(pairs)
        steps = len(loop)

        # history[n]: state after the updates of steps 0 .. n-1
        macc_history = [self.macc]
        for j in range(steps):
            if loop[j] is not None:
                self.macc = usat(self.macc + (loop[j][1] << cfg["kt"]), 16)
            macc_history.append(self.macc)

        iq_history = [self.correction.coefficients()]
        t_e = []
        t_o = []
        mag = []
        for k in range(count):
            if self.iq_correction:
                while len(iq_history) <= min(steps, max(0, k + 1 - IQ_OFFSET)):
                    j = len(iq_history) - 1
                    if loop[j] is not None:
                        self.correction.update(loop[j][0], t_e[j + 1])
                    iq_history.append(self.correction.coefficients())
                even = self.correction.correct(pairs[k][0])
                odd = self.correction.correct(pairs[k][1])
            else:
                even = split(pairs[k][0])
                odd = split(pairs[k][1])
            t = cordic(*even)
            t_e.append(t[0])
            mag.append(t[1])
            t_o.append(cordic(*odd)[0])
        if self.iq_correction:
            while len(iq_history) <= steps:
                j = len(iq_history) - 1
                if loop[j] is not None:
                    self.correction.update(loop[j][0], t_e[j + 1])
                iq_history.append(self.correction.coefficients())

        # derotation, with the NCO update of step j seen from pair j + 8
        freq = []
        td_e = []
        td_o = []
        ph = []
        for k in range(count):
            freq.append(self.f)
            ph.append(self.ph)
            td_e.append(wrap(t_e[k] - (self.ph >> 8), 12))
            td_o.append(wrap(t_o[k] - (((self.ph + self.f) % (1 << 20)) >> 8), 12))
            self.ph = (self.ph + 2 * self.f) % (1 << 20)
            self._nco_update(cfg, loop, k + 1 - NCO_OFFSET)
        for j in range(count + 1 - NCO_OFFSET, steps):
            self._nco_update(cfg, loop, j)

        # interpolation, with the timing update of step j seen from pair j + 7
        out = []
        for k in range(count):
            mu = macc_history[min(steps, max(0, k + 1 - MU_OFFSET))] >> 8
            de = 0 if k == 0 else wrap(td_e[k] - td_o[k - 1], 12)
            do = wrap(td_o[k] - td_e[k], 12)
            ti_e = wrap(td_e[k] - ((mu * de) >> 8), 12)
            ti_o = wrap(td_o[k] - ((mu * do) >> 8), 12)
            live = min(steps, max(0, k + 1 - RESULT_OFFSET))
            row = {
                "t_e": t_e[k], "t_o": t_o[k], "ph": ph[k], "td_e": td_e[k], "td_o": td_o[k],
                "ti_e": ti_e, "ti_o": ti_o, "mag": mag[k], "mu": mu, "freq": freq[k],
                "d1": wrap(ti_o - ti_e, 12),
                "d2": wrap(ti_e - out[k - 1]["ti_o"], 12) if k else None,
                "res_mu": macc_history[live] >> 8,
            }
            if self.iq_correction:
                row["res_iq"] = iq_history[live]
            else:
                row["res_iq"] = (0, 0, 0, 0)
            out.append(row)
        return out

    def _nco_update(self, cfg, loop, j):
        if j < 0 or j >= len(loop) or loop[j] is None:
            return
        e = loop[j][0]
        self.ph = (self.ph + ((e << 8) >> cfg["kp"])) % (1 << 20)
        full = sat((self.f << 8) + self.f_fraction + ((e << 16) >> cfg["ki"]), 28)
        self.f, self.f_fraction = full >> 8, full & 255
