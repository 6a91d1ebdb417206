# -----------------------------------------------------------------------------
# cpf_model.py  Bit-exact reference model of Risley-CPF
# -----------------------------------------------------------------------------

import math

CHANNELS = 64
WORDS = 256
BANKS = ("cov0", "cov1", "cov2", "cov3", "state", "config", "est0", "est1")

MANT_BITS = 18
MANT_MIN = -(1 << 17)
MANT_MAX = (1 << 17) - 1
NORM_LOW = 1 << 16
EXP_MAX = 63

ZERO = (0, 0)
MAXF = (EXP_MAX, MANT_MAX)
MINF = (EXP_MAX, MANT_MIN)

Q14_ONE = 16384

DEFAULT_CONFIG = (0x88620820, 0x2A310000, 0x5290C30C, 0x71198618)


# =============================================================================
# Integers
# =============================================================================

def sat(number, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, number))


def signed(number, bits):
    number &= (1 << bits) - 1
    if number >> (bits - 1):
        number -= 1 << bits
    return number


def clamp(number, low, high):
    return max(low, min(high, number))


# =============================================================================
# Covariance float
# =============================================================================

def is_normal(m):
    return NORM_LOW <= m <= MANT_MAX or MANT_MIN <= m < -NORM_LOW


def norm(t, e):
    if t == 0:
        return ZERO

    # bring inside the 18-bit range
    shift = 0
    while not (MANT_MIN <= (t >> shift) <= MANT_MAX):
        shift += 1
    t >>= shift
    e += shift

    # left justify
    while not is_normal(t):
        t *= 2
        e -= 1

    # exponent range
    if e < 0:
        return ZERO
    if e > EXP_MAX:
        return MAXF if t > 0 else MINF
    return (e, t)


def pack(x):
    e, m = x
    return ((e & 0x3F) << 18) | (m & 0x3FFFF)


def unpack(word):
    return ((word >> 18) & 0x3F, signed(word, MANT_BITS))


def is_zero(x):
    return x[1] == 0


def expf(field):
    return (field & 0x3F, NORM_LOW)


def itof(n):
    return norm(n, 48)


def fmul(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    return norm((a[1] * b[1]) >> 17, a[0] + b[0] - 31)


def fadd3(a, b=ZERO, c=ZERO, signs=(1, 1, 1)):
    operands = [(x, s) for x, s in zip((a, b, c), signs) if not is_zero(x)]
    if not operands:
        return ZERO
    emax = max(x[0] for x, _ in operands)

    # sign applied after the alignment shift
    total = 0
    for x, s in operands:
        aligned = (4 * x[1]) >> (emax - x[0])
        total += aligned if s > 0 else -aligned
    return norm(total, emax - 2)


def fshift(x, s):
    if is_zero(x) or x[0] - s < 0:
        return ZERO
    return (x[0] - s, x[1])


def fscale(x, field):
    if is_zero(x):
        return ZERO
    return norm(x[1], x[0] + field - 32)


def fixmul(k, r):
    if is_zero(k):
        return 0
    if k[0] <= 48:
        return sat((k[1] * r) >> (48 - k[0]), 24)
    return sat((k[1] * r) << (k[0] - 48), 24)


def ftoq14(x):
    if x[0] <= 34:
        return sat(x[1] >> (34 - x[0]), 16)
    return sat(x[1] << (x[0] - 34), 16)


def less(a, b):
    low = min(a[0], b[0])
    return (a[1] << (a[0] - low)) < (b[1] << (b[0] - low))


def short(x):
    return ((x[0] & 0x3F) << 10) | ((x[1] >> 6) & 0x3FF)


def value(x):
    return math.ldexp(x[1], x[0] - 48)


# =============================================================================
# Reciprocal
# =============================================================================

RECIP_TABLE = tuple((131072 + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64))


def recip(x):
    if x[1] <= 0:
        return MAXF
    e, m = x
    seed = RECIP_TABLE[(m >> 10) & 0x3F]
    product = m * seed
    residue = (1 << 26) - product
    y1 = seed * residue
    return norm(y1 >> 17, 63 - e)


# =============================================================================
# Configuration
# =============================================================================

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_config(words):
    w0, w1, w2, w3 = words
    return {
        "pinit":   [field(w0, 6 * j, 6) for j in range(4)],
        "pmin":    field(w0, 24, 6),
        "window":  field(w0, 30, 2),
        "q":       [field(w1, 6 * j, 6) for j in range(4)],
        "s02":     field(w1, 24, 4),
        "s12":     field(w1, 28, 4),
        "rmin":    [field(w2, 6 * j, 6) for j in range(3)],
        "rinit":   field(w2, 18, 6),
        "s23":     field(w2, 24, 4),
        "smootha": field(w2, 28, 2),
        "smoothb": field(w2, 30, 2),
        "rscale":  [field(w3, 6 * j, 6) for j in range(3)],
        "lockthr": field(w3, 18, 7),
        "lossthr": field(w3, 25, 7),
    }


def initial_covariance(config):
    return [[expf(config["pinit"][j]) if j == k else ZERO for k in range(4)]
            for j in range(4)]


# =============================================================================
# Discriminators
# =============================================================================

def discriminators(ei, eq, pi, pq, li, lq, pi_prev, pq_prev):
    early = ei * ei + eq * eq
    late = li * li + lq * lq
    prompt = pi * pi + pq * pq
    cross = pi_prev * pq - pq_prev * pi
    dot = pi_prev * pi + pq_prev * pq

    # code
    if early + late == 0:
        z0 = 0
    else:
        z0 = ftoq14(fmul(itof(early - late), recip(itof(early + late))))

    # carrier phase
    if prompt == 0:
        z1 = 0
    else:
        z1 = ftoq14(fmul(itof(pi * pq), recip(itof(prompt))))

    # frequency
    if cross == 0 and dot <= 0:
        z2 = 0
    elif dot <= 0 or abs(cross) >= dot:
        z2 = Q14_ONE if cross >= 0 else -Q14_ONE
    else:
        z2 = ftoq14(fmul(itof(cross), recip(itof(dot))))

    return {"E": early, "L": late, "P": prompt, "cross": cross, "dot": dot,
            "z": [z0, z1, z2]}


# =============================================================================
# Estimators
# =============================================================================

LOG4 = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


def moment_sample(prompt):
    p = min(prompt >> 15, 65535)
    return p, (p * p) >> 16


def signal_noise(m2, m4):
    moment = max(0, 2 * m2 * m2 - m4 * 65536)
    signal = math.isqrt(moment)
    noise = max(1, m2 - signal)
    return signal, noise


def lg(x):
    k = x.bit_length() - 1
    return 16 * k + LOG4[((16 * x) >> k) - 16]


def cn0_estimate(signal, noise):
    if signal == 0:
        return 0
    return clamp(120 + ((3 * (lg(signal) - lg(noise))) >> 2), 0, 255)


def smooth(current, cn0, smootha, smoothb):
    a = smootha + 1
    d = cn0 - current
    step = d >> a
    if smoothb:
        step += d >> (a + smoothb)
    return clamp(current + step, 0, 255)


def variance_update(signal, noise, rscale, rmin):
    ratio = fmul(itof(noise), recip(itof(signal)))
    result = []
    for i in range(3):
        r = fscale(ratio, rscale[i])
        floor = expf(rmin[i])
        result.append(floor if less(r, floor) else r)
    return result


# =============================================================================
# Kalman passes
# =============================================================================

def floor_diagonal(p, pmin):
    floor = expf(pmin)
    for j in range(4):
        if less(p[j][j], floor):
            p[j][j] = floor


def innovation_variance(p_ii, r_i):
    s = fadd3(p_ii, r_i)
    return r_i if less(s, r_i) else s


def measurement_update(p, x, i, r_i, z_i, pmin, skip=False):
    s = innovation_variance(p[i][i], r_i)
    y = recip(s)
    residual = sat(z_i - x[i], 24)
    if skip:
        gain = [ZERO] * 4
        return [list(row) for row in p], list(x), {"S": s, "y": y, "K": gain, "r": residual}
    gain = [fmul(p[j][i], y) for j in range(4)]

    # covariance from the row that was read
    row = list(p[i])
    updated = [[fadd3(p[j][k], fmul(gain[j], row[k]), signs=(1, -1, 1))
                for k in range(4)] for j in range(4)]
    floor_diagonal(updated, pmin)

    # state
    state = [sat(x[j] + fixmul(gain[j], residual), 24) for j in range(4)]
    return updated, state, {"S": s, "y": y, "K": gain, "r": residual}


COUPLED = (2, 2, 3)
NO_COUPLING = 15


def time_update(p, x, shifts, q, pmin):
    def coupled(entry, shift):
        return ZERO if shift == NO_COUPLING else fshift(entry, shift)

    noise = [expf(q[j]) if q[j] else ZERO for j in range(4)]

    # F P
    g = [list(row) for row in p]
    for j in range(3):
        for k in range(4):
            g[j][k] = fadd3(p[j][k], coupled(p[COUPLED[j]][k], shifts[j]))

    # (F P) F' + Q
    updated = [[ZERO] * 4 for _ in range(4)]
    for j in range(4):
        for k in range(4):
            diagonal = noise[j] if j == k else ZERO
            if k < 3:
                updated[j][k] = fadd3(g[j][k], coupled(g[j][COUPLED[k]], shifts[k]), diagonal)
            else:
                updated[j][k] = fadd3(g[j][k], diagonal)
    floor_diagonal(updated, pmin)

    # state from the old x
    state = list(x)
    for j in range(3):
        if shifts[j] != NO_COUPLING:
            state[j] = sat(x[j] + (x[COUPLED[j]] >> shifts[j]), 24)
    return updated, state


# =============================================================================
# Block model
# =============================================================================

class CpfModel:
    def __init__(self):
        self.reset_core()

    # -------------------------------------------------------------------------
    # Memories
    # -------------------------------------------------------------------------

    def read_word(self, bank, channel, index):
        return self.memory[bank][(channel << 2) | index]

    def write_word(self, bank, channel, index, word):
        self.memory[bank][(channel << 2) | index] = word & 0xFFFFFFFF

    def config_words(self, channel):
        return [self.read_word("config", channel, k) for k in range(4)]

    def config(self, channel):
        return decode_config(self.config_words(channel))

    def covariance(self, channel):
        return [[unpack(self.read_word("cov%d" % j, channel, k)) for k in range(4)]
                for j in range(4)]

    def set_covariance(self, channel, p):
        for j in range(4):
            for k in range(4):
                self.write_word("cov%d" % j, channel, k, pack(p[j][k]))

    def state(self, channel):
        return [signed(self.read_word("state", channel, j), 24) for j in range(4)]

    def previous_prompt(self, channel):
        b = [self.read_word("state", channel, j) >> 24 for j in range(4)]
        return signed((b[0] << 8) | b[1], 16), signed((b[2] << 8) | b[3], 16)

    def variances(self, channel):
        return [unpack(self.read_word("est1", channel, i)) for i in range(3)]

    def estimator(self, channel):
        est0 = [self.read_word("est0", channel, k) for k in range(3)]
        word = self.read_word("est1", channel, 3)
        return {"sum2": est0[0], "sum4": est0[1], "count": est0[2] & 0x3F,
                "sequence": (est0[2] >> 8) & 0xFF, "cn0": word & 0xFF,
                "counter": (word >> 8) & 0xF, "locked": (word >> 12) & 1,
                "seen": (word >> 13) & 1}

    def start_pending(self, channel):
        return self.start[channel]

    def _write_initial(self, channel, config):
        self.set_covariance(channel, initial_covariance(config))
        for j in range(4):
            self.write_word("state", channel, j, 0)
            self.write_word("est0", channel, j, 0)
        for i in range(3):
            self.write_word("est1", channel, i, pack(expf(config["rinit"])))
        self.write_word("est1", channel, 3, 0)

    # -------------------------------------------------------------------------
    # Reset and configuration
    # -------------------------------------------------------------------------

    def reset_core(self):
        self.memory = {bank: [0] * WORDS for bank in BANKS}
        self.start = [True] * CHANNELS
        default = decode_config(DEFAULT_CONFIG)
        for channel in range(CHANNELS):
            for k in range(4):
                self.write_word("config", channel, k, DEFAULT_CONFIG[k])
            self._write_initial(channel, default)
        self.trace = None

    def packet(self, channel, write, start, index, value):
        if write:
            self.write_word("config", channel, index & 3, value)
        if start:
            self.start[channel] = True

    # -------------------------------------------------------------------------
    # Epoch
    # -------------------------------------------------------------------------

    def epoch(self, channel, ei, eq, pi, pq, li, lq):
        config = self.config(channel)

        # start takes initial values
        first = self.start[channel]
        if first:
            self._write_initial(channel, config)
            self.start[channel] = False

        p = self.covariance(channel)
        x = self.state(channel)
        pi_prev, pq_prev = self.previous_prompt(channel)
        est0 = [self.read_word("est0", channel, k) for k in range(4)]
        est1 = [self.read_word("est1", channel, k) for k in range(4)]

        disc = discriminators(ei, eq, pi, pq, li, lq, pi_prev, pq_prev)
        z = disc["z"]

        # moments
        p_sample, p_square = moment_sample(disc["P"])
        sum2 = est0[0] + p_sample
        sum4 = est0[1] + p_square
        count = (est0[2] & 0x3F) + 1
        sequence = (est0[2] >> 8) & 0xFF

        cn0 = est1[3] & 0xFF
        counter = (est1[3] >> 8) & 0xF
        locked = (est1[3] >> 12) & 1
        seen = (est1[3] >> 13) & 1
        r = [unpack(est1[i]) for i in range(3)]
        loss = 0

        # window end
        window_shift = config["window"] + 2
        window_end = count >= (1 << window_shift)
        signal = noise = None
        if window_end:
            m2 = sum2 >> window_shift
            m4 = sum4 >> window_shift
            sum2 = sum4 = count = 0
            signal, noise = signal_noise(m2, m4)
            estimate = cn0_estimate(signal, noise)
            cn0 = smooth(cn0, estimate, config["smootha"], config["smoothb"]) if seen else estimate
            seen = 1

            if signal == 0 or cn0 < 2 * config["lossthr"]:
                counter = 0
                locked = 0
                loss = 1
            elif cn0 >= 2 * config["lockthr"]:
                counter = min(counter + 1, 15)
                if counter >= 3:
                    locked = 1

            r = variance_update(signal, noise, config["rscale"], config["rmin"])

        # measurement updates M1 to M3
        passes = []
        for i in range(3):
            skip = first and i == 2
            p, x, detail = measurement_update(p, x, i, r[i], z[i], config["pmin"], skip)
            passes.append(detail)

        # time update
        shifts = (config["s02"], config["s12"], config["s23"])
        p, x = time_update(p, x, shifts, config["q"], config["pmin"])

        # write-back
        self.set_covariance(channel, p)
        prompt_bytes = ((pi >> 8) & 0xFF, pi & 0xFF, (pq >> 8) & 0xFF, pq & 0xFF)
        for j in range(4):
            self.write_word("state", channel, j, (prompt_bytes[j] << 24) | (x[j] & 0xFFFFFF))
        self.write_word("est0", channel, 0, sum2)
        self.write_word("est0", channel, 1, sum4)
        self.write_word("est0", channel, 2, (((sequence + 1) & 0xFF) << 8) | count)
        self.write_word("est0", channel, 3, 0)
        for i in range(3):
            self.write_word("est1", channel, i, pack(r[i]))
        self.write_word("est1", channel, 3, (seen << 13) | (locked << 12) | (counter << 8) | cn0)

        # record
        lock = (loss << 1) | locked
        residual = [sat(passes[i]["r"], 16) & 0xFFFF for i in range(3)]
        variance = [short(passes[i]["S"]) for i in range(3)]
        word0 = ((channel & 0x3F) << 58) | (lock << 56) | (cn0 << 48) \
            | (residual[0] << 32) | (residual[1] << 16) | residual[2]
        word1 = (sequence << 56) | (int(window_end) << 49) | (int(first) << 48) \
            | (variance[0] << 32) | (variance[1] << 16) | variance[2]

        self.trace = {"z": z, "disc": disc, "passes": passes, "first": first,
                      "window_end": window_end, "signal": signal, "noise": noise,
                      "R": r, "P": p, "x": x}
        return {"word0": word0, "word1": word1,
                "channel": channel, "cn0": cn0, "lock": lock}


# =============================================================================
# Record fields
# =============================================================================

def decode_record(word0, word1):
    return {
        "channel":    (word0 >> 58) & 0x3F,
        "lock":       (word0 >> 56) & 3,
        "cn0":        (word0 >> 48) & 0xFF,
        "res":        [signed(word0 >> s, 16) for s in (32, 16, 0)],
        "sequence":   (word1 >> 56) & 0xFF,
        "window_end": (word1 >> 49) & 1,
        "first":      (word1 >> 48) & 1,
        "var":        [(word1 >> s) & 0xFFFF for s in (32, 16, 0)],
    }


def short_value(code):
    return math.ldexp(1024 + (code & 0x3FF), (code >> 10) - 42)
