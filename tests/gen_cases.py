#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  Testbench stimulus and expected-result generator
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cpf_model import CpfModel, DEFAULT_CONFIG  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# =============================================================================
# Case file entries
# =============================================================================

# Every entry is 144 bits: a kind in bits 143:136 and its payload below.
KIND_HEADER = 0x01
KIND_WORD = 0x02
KIND_SEGMENT = 0x03
KIND_EVENT = 0x04
KIND_RECORD = 0x05
KIND_BEAT = 0x06
KIND_END = 0xFF

# Event codes, as decoded by the testbench
WAIT_WORDS = 1       # until the segment has accepted a0 words
WAIT_MORE = 2        # until a0 more words are accepted
WAIT_CORE = 3        # a0 core cycles
WAIT_NAV = 4         # a0 nav cycles, then a1 ps
WAIT_WORD0 = 5       # next word-0 transfer, then a0 nav edges and a1 ps
WAIT_BEAT = 6        # next sideband beat, then a0 core edges and a1 ps
ASSERT = 7           # a0: 1 core, 2 nav, 3 both
RELEASE = 8          # a0 as above
WAIT_NS = 9          # a0 ns, 0 for the minimum reset length
NAV_READY = 10       # a0 mode (0 high, 1 low, 2 random, 3 bursts), a1 parameter
WAIT_DRAIN = 11      # every word, record and beat of the segment done
MEASURE = 12         # update_cycles over epochs a0 to a1 of the segment
RATE = 13            # next a0 epochs at most a1 cycles apart on average
MARK_BEATS = 14
CHECK_BEATS = 15     # at least a0 beats since the mark
READY_HIGH = 16      # cor_ready high for the next a0 core cycles
WAIT_READY = 17      # until cor_ready is high
TEST_MODE = 18       # test_mode set to a0
QUIET = 19           # drained, so nav_valid stays low until the next epoch

CORE = 1
NAV = 2
BOTH = 3

READY_HIGH_MODE = 0
READY_LOW_MODE = 1
READY_RANDOM_MODE = 2
READY_BURST_MODE = 3

EPOCH_SECONDS = 1.0e-3
NOISE_SIGMA = 1500.0


# =============================================================================
# Configuration words
# =============================================================================

def config_word0(pinit=(32, 32, 32, 24), pmin=8, window=2):
    word = 0
    for j, e in enumerate(pinit):
        word |= (e & 0x3F) << (6 * j)
    return word | ((pmin & 0x3F) << 24) | ((window & 3) << 30)


def config_word1(q=(0, 0, 16, 12), s02=10, s12=2):
    word = 0
    for j, e in enumerate(q):
        word |= (e & 0x3F) << (6 * j)
    return word | ((s02 & 0xF) << 24) | ((s12 & 0xF) << 28)


def config_word2(rmin=(12, 12, 12), rinit=36, s23=2, smootha=1, smoothb=1):
    word = 0
    for j, e in enumerate(rmin):
        word |= (e & 0x3F) << (6 * j)
    return (word | ((rinit & 0x3F) << 18) | ((s23 & 0xF) << 24)
            | ((smootha & 3) << 28) | ((smoothb & 3) << 30))


def config_word3(rscale=(24, 24, 24), lockthr=70, lossthr=56):
    word = 0
    for j, e in enumerate(rscale):
        word |= (e & 0x3F) << (6 * j)
    return word | ((lockthr & 0x7F) << 18) | ((lossthr & 0x7F) << 25)


assert (config_word0(), config_word1(), config_word2(), config_word3()) == DEFAULT_CONFIG


# =============================================================================
# Correlator signal
# =============================================================================

def quantize(value):
    return max(-32768, min(32767, int(round(value))))


class Signal:
    """One tracked satellite as seen by the correlator of one channel."""

    def __init__(self, rng, cn0_dbhz=None, noise=True):
        self.rng = rng
        self.cn0_dbhz = rng.uniform(25.0, 50.0) if cn0_dbhz is None else cn0_dbhz
        self.noise = noise
        self.code_offset = rng.uniform(-0.3, 0.3)
        self.code_rate = rng.uniform(-0.004, 0.004)
        self.phase = rng.uniform(0.0, 2.0 * math.pi)
        self.frequency = rng.uniform(-40.0, 40.0)
        self.frequency_rate = rng.uniform(-30.0, 30.0)
        self.count = 0

    def amplitude(self):
        if self.cn0_dbhz <= 0:
            return 0.0
        snr = 10.0 ** (self.cn0_dbhz / 10.0) * EPOCH_SECONDS
        return math.sqrt(2.0 * snr) * NOISE_SIGMA

    def next(self):
        t = self.count * EPOCH_SECONDS
        self.count += 1

        # carrier at mid epoch, with the coherent loss of the offset
        frequency = self.frequency + self.frequency_rate * t
        phase = self.phase + 2.0 * math.pi * (self.frequency * (t + EPOCH_SECONDS / 2)
                                              + 0.5 * self.frequency_rate * t * t)
        x = math.pi * frequency * EPOCH_SECONDS
        loss = 1.0 if x == 0 else math.sin(x) / x
        amplitude = self.amplitude() * loss

        # early, prompt and late at half-chip spacing
        tau = self.code_offset + self.code_rate * self.count
        gains = [max(0.0, 1.0 - abs(tau + spacing)) for spacing in (-0.5, 0.0, 0.5)]

        # noise of neighbouring taps is correlated by the chip overlap
        noise = [[0.0, 0.0] for _ in range(3)]
        if self.noise:
            for part in range(2):
                prompt = self.rng.gauss(0.0, NOISE_SIGMA)
                noise[1][part] = prompt
                for tap in (0, 2):
                    noise[tap][part] = 0.5 * prompt + math.sqrt(0.75) * self.rng.gauss(0.0, NOISE_SIGMA)

        values = []
        for tap in range(3):
            values.append(quantize(amplitude * gains[tap] * math.cos(phase) + noise[tap][0]))
            values.append(quantize(amplitude * gains[tap] * math.sin(phase) + noise[tap][1]))
        return tuple(values)


# =============================================================================
# Runs
# =============================================================================

def epoch_data(values):
    data = 0
    for v in values:
        data = (data << 16) | (v & 0xFFFF)
    return data


class Run:
    def __init__(self, name, seed, comment):
        self.name = name
        self.seed = seed
        self.comment = comment
        self.rng = random.Random(seed)
        self.segments = [[]]
        self.events = []
        self.cycles = 0

    # -------------------------------------------------------------------------
    # Stimulus
    # -------------------------------------------------------------------------

    def epoch(self, channel, values, gap=0):
        self.segments[-1].append((gap, 0, channel, epoch_data(values)))

    def packet(self, channel, write=0, start=0, index=0, value=0, gap=0, junk=None):
        if junk is None:
            junk = self.rng.getrandbits(60)
        data = (junk << 36) | (write << 35) | (start << 34) | ((index & 3) << 32) | (value & 0xFFFFFFFF)
        self.segments[-1].append((gap, 1, channel, data))

    def configure(self, channel, words, start=1, rng=None):
        rng = self.rng if rng is None else rng
        for index, value in enumerate(words):
            if value is not None:
                self.packet(channel, write=1, index=index, value=value, junk=rng.getrandbits(60))
        if start:
            self.packet(channel, start=1, junk=rng.getrandbits(60))

    def new_segment(self):
        self.segments.append([])

    def event(self, code, a0=0, a1=0, a2=0):
        self.events.append((code, a0, a1, a2))

    def words(self):
        return len(self.segments[-1])

    def epochs(self):
        return sum(1 for w in self.segments[-1] if not w[1])

    # -------------------------------------------------------------------------
    # Expected results
    # -------------------------------------------------------------------------

    def expected(self):
        records = []
        beats = []
        for number, segment in enumerate(self.segments):
            model = CpfModel()
            model.reset_core()
            for gap, config, channel, data in segment:
                if config:
                    model.packet(channel, (data >> 35) & 1, (data >> 34) & 1,
                                 (data >> 32) & 3, data & 0xFFFFFFFF)
                    continue
                values = [((data >> (80 - 16 * k)) & 0xFFFF) for k in range(6)]
                values = [v - 0x10000 if v & 0x8000 else v for v in values]
                out = model.epoch(channel, *values)
                records.append((number, (out["word0"] << 64) | out["word1"]))
                beat = ((out["channel"] & 0x3F) << 10) | ((out["lock"] & 3) << 8) | (out["cn0"] & 0xFF)
                beats.append((number, beat))
        return records, beats

    # -------------------------------------------------------------------------
    # File
    # -------------------------------------------------------------------------

    def write(self):
        records, beats = self.expected()
        words = sum(len(s) for s in self.segments)
        limit = self.cycles + 48 * words + 2000 * len(self.segments) + 20000

        lines = []
        lines.append((KIND_HEADER << 136) | (limit << 96) | (self.seed << 64))
        for number, segment in enumerate(self.segments):
            if number:
                lines.append(KIND_SEGMENT << 136)
            for gap, config, channel, data in segment:
                lines.append((KIND_WORD << 136) | (gap << 120) | (config << 104)
                             | (channel << 96) | data)
        for code, a0, a1, a2 in self.events:
            lines.append((KIND_EVENT << 136) | (code << 128) | (a0 << 96) | (a1 << 64) | (a2 << 32))
        for number, record in records:
            lines.append((KIND_RECORD << 136) | (number << 128) | record)
        for number, beat in beats:
            lines.append((KIND_BEAT << 136) | (number << 128) | beat)
        lines.append(KIND_END << 136)
        assert len(lines) <= 8192, self.name

        path = os.path.join(CASES, self.name + ".mem")
        with open(path, "w") as f:
            f.write("// generated by tests/gen_cases.py: %s\n" % self.comment)
            for line in lines:
                f.write("%036x\n" % line)
        print("%-16s %5d words %5d records %3d segments %4d events"
              % (self.name, words, len(records), len(self.segments), len(self.events)))


# =============================================================================
# Traffic helpers
# =============================================================================

def round_robin(run, signals, rounds, channels=None, gaps=None):
    channels = list(range(len(signals))) if channels is None else channels
    for _ in range(rounds):
        for channel in channels:
            gap = gaps() if gaps else 0
            run.epoch(channel, signals[channel].next(), gap)


def make_signals(rng, count=64):
    return [Signal(rng) for _ in range(count)]


def segment_traffic(run, signals, epochs, start_channel):
    for k in range(epochs):
        channel = (start_channel + k) % 64
        run.epoch(channel, signals[channel].next())


# =============================================================================
# workload
# =============================================================================

def build_workload():
    run = Run("workload", 11, "64 channels back to back, nav_ready high")
    rng = run.rng
    signals = make_signals(rng)

    # four-epoch windows give every channel a window end
    for channel in range(64):
        run.packet(channel, write=1, index=0, value=config_word0(window=0))
    run.event(WAIT_WORDS, 64)
    round_robin(run, signals, 6)

    epochs = run.epochs()
    run.event(MEASURE, 16, epochs - 16)
    run.cycles = 40 * epochs
    return run


# =============================================================================
# idle
# =============================================================================

def build_idle():
    run = Run("idle", 12, "clocks running, no epochs")
    run.event(WAIT_READY)
    run.event(READY_HIGH, 4000)
    return run


# =============================================================================
# hazard
# =============================================================================

def build_hazard():
    run = Run("hazard", 13, "same channel, busy channel packets, starts")
    rng = run.rng
    signals = make_signals(rng)

    def sig(channel):
        return signals[channel].next()

    run.event(NAV_READY, READY_RANDOM_MODE, 200)

    # same channel back to back
    for _ in range(5):
        run.epoch(3, sig(3))
    run.epoch(4, sig(4))

    # two channels alternating
    for _ in range(4):
        run.epoch(7, sig(7))
        run.epoch(8, sig(8))

    # a busy head holds the stream behind it
    run.epoch(9, sig(9))
    run.epoch(9, sig(9))
    run.epoch(10, sig(10))
    run.epoch(11, sig(11))
    run.epoch(9, sig(9))

    # configuration to a busy channel applies after, not before
    run.epoch(12, sig(12))
    run.packet(12, write=1, index=0, value=config_word0(pinit=(40, 30, 20, 10), pmin=4, window=0))
    run.epoch(12, sig(12))
    run.packet(12, write=1, index=3, value=config_word3(rscale=(30, 20, 10), lockthr=40, lossthr=20))
    for _ in range(6):
        run.epoch(12, sig(12))
    run.packet(12, write=1, index=1, value=config_word1(q=(20, 20, 30, 30), s02=4, s12=1))
    run.epoch(12, sig(12))
    run.packet(12, write=1, index=2, value=config_word2(rmin=(20, 18, 16), rinit=40, s23=3, smootha=2, smoothb=0))
    for _ in range(4):
        run.epoch(12, sig(12))

    # start packets
    for _ in range(3):
        run.epoch(13, sig(13))
    run.packet(13, start=1)
    run.epoch(13, sig(13))
    run.packet(13, start=1)
    run.packet(13, start=1)
    run.epoch(13, sig(13))
    run.epoch(13, sig(13))

    # start while the channel is busy
    run.epoch(14, sig(14))
    run.packet(14, start=1)
    run.epoch(14, sig(14))
    run.epoch(14, sig(14))

    # start and write in one packet
    run.epoch(15, sig(15))
    run.epoch(15, sig(15))
    run.packet(15, write=1, start=1, index=0, value=config_word0(pinit=(44, 44, 36, 28), pmin=10, window=1))
    run.epoch(15, sig(15))
    run.epoch(15, sig(15))
    run.packet(15, write=1, start=1, index=2, value=config_word2(rinit=50))
    run.epoch(15, sig(15))

    # packet with neither bit, to a busy channel
    run.epoch(16, sig(16))
    run.packet(16, write=0, start=0, index=1, value=0xFFFFFFFF)
    run.epoch(16, sig(16))

    # packets back to back to one channel, then to others between epochs
    for index, value in enumerate((config_word0(window=0, pmin=2), config_word1(s02=15, s12=15),
                                   config_word2(s23=15, smootha=0, smoothb=3), config_word3(lockthr=0, lossthr=0))):
        run.packet(17, write=1, index=index, value=value)
    run.packet(17, start=1)
    for k in range(8):
        run.epoch(17, sig(17))
        run.packet(18 + (k % 3), write=1, index=k % 4, value=DEFAULT_CONFIG[k % 4])
        run.epoch(18 + (k % 3), sig(18 + (k % 3)))

    # gaps between back-to-back epochs of one channel
    for gap in (1, 2, 3, 5, 8, 13, 0, 0):
        run.epoch(21, sig(21), gap)
        run.epoch(21, sig(21), 0)

    # a start packet on a channel that never ran, and on one that did
    run.packet(40, start=1)
    run.epoch(40, sig(40))
    run.packet(3, start=1, write=1, index=3, value=config_word3(lockthr=90))
    run.epoch(3, sig(3))

    # a run of hazards under full backpressure
    run.event(WAIT_MORE, 60)
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 1200)
    run.event(NAV_READY, READY_HIGH_MODE)
    for k in range(12):
        run.epoch(22 + (k % 2), sig(22 + (k % 2)))
        run.epoch(22 + (k % 2), sig(22 + (k % 2)))

    run.cycles = 120 * run.epochs() + 1200
    return run


# =============================================================================
# limits
# =============================================================================

class Constant:
    def __init__(self, values):
        self.values = values

    def next(self):
        return self.values


class Turning:
    """Prompt of constant power turning by a fixed angle each epoch."""

    def __init__(self, amplitude, step, phase=0.0):
        self.amplitude = amplitude
        self.step = step
        self.phase = phase

    def next(self):
        pi = quantize(self.amplitude * math.cos(self.phase))
        pq = quantize(self.amplitude * math.sin(self.phase))
        self.phase += self.step
        return (pi // 2, pq // 2, pi, pq, pi // 2, pq // 2)


class Sequence:
    def __init__(self, values):
        self.values = values
        self.count = 0

    def next(self):
        value = self.values[self.count % len(self.values)]
        self.count += 1
        return value


class Switched:
    """Strong signal that fades to noise after a number of epochs."""

    def __init__(self, rng, strong, after):
        self.strong = Signal(rng, cn0_dbhz=strong)
        self.after = after
        self.count = 0

    def next(self):
        self.count += 1
        if self.count > self.after:
            self.strong.cn0_dbhz = 0.0
        return self.strong.next()


def build_limits():
    run = Run("limits", 14, "smallest window, noise-free, noise only, prompt turns, correlated covariance")
    rng = run.rng
    sources = {}
    configs = {}

    # smallest window and shortest smoothing
    sources[0] = Signal(rng, cn0_dbhz=46.0)
    configs[0] = (config_word0(window=0), None, config_word2(smootha=0, smoothb=0), None)

    # noise-free inputs
    sources[1] = Constant((8000, 0, 16000, 0, 8000, 0))
    configs[1] = (config_word0(window=0), None, None, None)
    sources[2] = Constant((9000, 3000, 12000, 5000, 4000, 1500))
    configs[2] = (config_word0(window=0), None, None, config_word3(lockthr=60, lossthr=40))

    # noise only
    sources[3] = Signal(rng, cn0_dbhz=0.0)
    configs[3] = (config_word0(window=0), None, None, None)
    sources[4] = Signal(rng, cn0_dbhz=0.0)
    configs[4] = (config_word0(window=1), None, config_word2(smootha=3, smoothb=3), None)

    # prompt turns of 90 and 180 degrees, and exactly 45
    sources[5] = Turning(20000, math.pi / 2)
    configs[5] = (config_word0(window=0), None, None, None)
    sources[6] = Turning(18000, -math.pi / 2, 0.3)
    sources[7] = Sequence([(0, 0, 10000, 0, 0, 0), (0, 0, -10000, 0, 0, 0),
                           (0, 0, 7000, 7000, 0, 0), (0, 0, 0, 14000, 0, 0),
                           (0, 0, 10000, 10000, 0, 0), (0, 0, 10000, 0, 0, 0)])

    # early and late both zero, and an all-zero epoch
    sources[8] = Sequence([(0, 0, 12000, -3000, 0, 0), (0, 0, 11000, -4000, 0, 0)])
    sources[9] = Constant((0, 0, 0, 0, 0, 0))
    configs[9] = (config_word0(window=0), None, None, None)

    # full-scale accumulations
    sources[10] = Sequence([(-32768, -32768, -32768, -32768, -32768, -32768),
                            (32767, 32767, 32767, -32768, -32768, 32767),
                            (-32768, 0, 32767, 0, 0, -32768),
                            (32767, -32768, -32768, 32767, 32767, -32768)])
    configs[10] = (config_word0(window=0), None, None, None)

    # strongly correlated covariance: unit couplings, large process noise,
    # small measurement variance and no diagonal floor
    sources[11] = Signal(rng, cn0_dbhz=50.0)
    configs[11] = (config_word0(pinit=(56, 56, 56, 56), pmin=0, window=0),
                   config_word1(q=(0, 0, 44, 52), s02=0, s12=0),
                   config_word2(rmin=(0, 0, 0), rinit=20, s23=0),
                   config_word3(rscale=(4, 4, 4)))
    sources[12] = Signal(rng, cn0_dbhz=44.0)
    configs[12] = (config_word0(pinit=(63, 63, 63, 63), pmin=0, window=0),
                   config_word1(q=(63, 63, 63, 63), s02=0, s12=0),
                   config_word2(rmin=(0, 0, 0), rinit=0, s23=0),
                   config_word3(rscale=(0, 0, 0)))

    # every exponent at the other end
    sources[13] = Signal(rng, cn0_dbhz=38.0)
    configs[13] = (config_word0(pinit=(0, 0, 0, 0), pmin=63, window=3),
                   config_word1(q=(1, 1, 1, 1), s02=14, s12=14),
                   config_word2(rmin=(63, 63, 63), rinit=63, s23=14, smootha=3, smoothb=3),
                   config_word3(rscale=(63, 63, 63), lockthr=127, lossthr=127))

    # lock, then loss of lock
    sources[14] = Switched(rng, 50.0, 18)
    configs[14] = (config_word0(window=0), None, None, config_word3(lockthr=80, lossthr=60))

    # saturating residuals: the state against a far measurement
    sources[15] = Sequence([(30000, 0, 100, 0, -30000, 0), (-30000, 0, 100, 30000, 30000, 0)])
    configs[15] = (config_word0(pinit=(60, 60, 60, 60), window=0),
                   config_word1(s02=0, s12=0), config_word2(rmin=(0, 0, 0), rinit=0, s23=0),
                   config_word3(rscale=(0, 0, 0)))

    # Both cases below use fixed inputs and their own junk bits, so that the
    # noise drawn for the channels above stays as it was.
    quiet = random.Random(141)

    # small integers ahead of every conversion: E - L, E + L, P, PI x PQ,
    # cross and dot between 32 and 63 in magnitude
    sources[16] = Sequence([(7, 0, 6, 7, 3, 0), (5, 5, 5, 7, 1, 2), (3, 0, 7, 5, 7, 0),
                            (4, 4, 4, 3, 6, 3), (0, 6, 6, 6, 6, 0), (2, 5, -7, 4, -3, -6)])
    configs[16] = (config_word0(window=0), None, None, None)

    # a code variance far below R(0), so every gain K(0) underflows to zero
    sources[17] = Sequence([(12000, 0, 16000, 0, 8000, 0), (8000, 0, 16000, 0, 12000, 0),
                            (11000, 0, 16000, 0, 9000, 0), (6000, 0, 16000, 0, 13000, 0)])
    configs[17] = (config_word0(pinit=(20, 32, 32, 24), pmin=0, window=0),
                   config_word1(q=(0, 0, 16, 12), s02=15),
                   config_word2(rmin=(63, 12, 12), rinit=63), None)

    for channel in sorted(configs):
        run.configure(channel, configs[channel], rng=quiet if channel >= 16 else None)

    channels = sorted(sources)
    for _ in range(20):
        for channel in channels:
            run.epoch(channel, sources[channel].next())

    run.cycles = 40 * run.epochs()
    return run


# =============================================================================
# cancellation
# =============================================================================

# P(i,i) far above R(i), so lane 3 forms P(3,k) - K(3) P(i,k) with many of
# its bits cancelled. Short couplings carry a changed lane 3 result through
# x(3) into x(2) and res2. Columns: pinit, pmin, window, q, s02, s12, rmin,
# rinit, s23, rscale and the C/N0 in dB-Hz.
CANCELLATION = (
    ((57, 40, 41, 56), 12, 0, (0, 0, 23, 0),      2,  1, (2, 11, 7),    8, 5, (11, 3, 2),   47.9),
    ((45, 45, 59, 41), 13, 2, (0, 0, 0, 56),      0,  6, (6, 13, 6),   15, 3, (16, 15, 0),  41.9),
    ((41, 39, 50, 56),  7, 0, (0, 0, 0, 0),       2,  8, (1, 12, 13),   5, 3, (3, 3, 0),    40.2),
    ((47, 41, 53, 40),  0, 0, (0, 28, 0, 62),     1,  1, (3, 10, 16),   7, 8, (14, 7, 12),  48.5),
    ((62, 39, 36, 48),  6, 3, (0, 0, 0, 0),       3,  1, (6, 2, 11),    0, 0, (10, 14, 8),  48.5),
    ((45, 52, 40, 61),  0, 3, (0, 0, 61, 0),      0,  3, (15, 10, 3),  16, 0, (4, 13, 7),   47.0),
    ((54, 45, 53, 62),  0, 1, (0, 0, 0, 0),       3,  3, (9, 7, 5),    22, 0, (16, 15, 10), 46.8),
    ((47, 50, 61, 59),  0, 0, (0, 34, 32, 33),    3,  0, (6, 15, 5),   13, 0, (14, 12, 2),  46.7),
    ((58, 54, 41, 61),  4, 0, (25, 0, 60, 0),     3,  1, (10, 0, 0),   23, 1, (20, 9, 0),   38.5),
    ((49, 62, 37, 63),  0, 0, (23, 0, 26, 0),     3,  2, (13, 10, 16), 16, 1, (19, 1, 6),   45.7),
    ((42, 36, 44, 63),  0, 1, (31, 0, 0, 33),     0,  9, (2, 2, 6),    18, 0, (11, 19, 14), 39.5),
    ((54, 51, 62, 54),  0, 1, (0, 0, 0, 0),       3,  2, (3, 3, 1),    16, 1, (8, 13, 19),  43.9),
    ((63, 38, 49, 61),  0, 2, (0, 0, 53, 0),      3,  2, (12, 6, 9),    4, 8, (13, 17, 3),  44.0),
    ((63, 40, 43, 59),  0, 2, (58, 0, 0, 0),      0,  0, (13, 4, 6),   12, 0, (18, 11, 11), 39.4),
    ((44, 45, 57, 57),  5, 1, (0, 0, 0, 0),       0,  0, (4, 2, 8),    14, 1, (11, 7, 15),  48.8),
    ((48, 51, 48, 44),  0, 3, (0, 0, 54, 37),     1,  1, (13, 8, 4),   14, 1, (15, 6, 0),   44.9),
)


def build_cancellation():
    run = Run("cancellation", 19, "P(i,i) far above R(i), near-cancelling lane 3 updates")
    rng = run.rng
    sources = []
    for channel, (pinit, pmin, window, q, s02, s12, rmin, rinit, s23, rscale, cn0) in enumerate(CANCELLATION):
        words = (config_word0(pinit=pinit, pmin=pmin, window=window),
                 config_word1(q=q, s02=s02, s12=s12),
                 config_word2(rmin=rmin, rinit=rinit, s23=s23),
                 config_word3(rscale=rscale))
        run.configure(channel, words)
        sources.append(Signal(rng, cn0_dbhz=cn0))

    round_robin(run, sources, 24)
    run.cycles = 40 * run.epochs()
    return run


# =============================================================================
# backpressure
# =============================================================================

def build_backpressure():
    run = Run("backpressure", 15, "nav_ready random and held low")
    rng = run.rng
    signals = make_signals(rng)
    for channel in range(0, 64, 4):
        run.packet(channel, write=1, index=0, value=config_word0(window=0))
    round_robin(run, signals, 5)

    run.event(NAV_READY, READY_RANDOM_MODE, 128)
    run.event(WAIT_MORE, 80)
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 2500)
    run.event(NAV_READY, READY_HIGH_MODE)
    run.event(WAIT_MORE, 30)
    run.event(NAV_READY, READY_BURST_MODE, 150)
    run.event(WAIT_MORE, 80)
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 1500)
    run.event(NAV_READY, READY_RANDOM_MODE, 40)
    run.event(WAIT_MORE, 40)
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_NAV, 3)
    run.event(NAV_READY, READY_RANDOM_MODE, 230)
    run.event(WAIT_MORE, 20)
    run.event(NAV_READY, READY_HIGH_MODE)
    run.cycles = 60 * run.epochs() + 4000
    return run


# =============================================================================
# resets
# =============================================================================

def post_reset_segment(run, signals, epochs, channel):
    """A segment whose first word, an epoch, waits through the reset and sweep."""
    run.new_segment()
    segment_traffic(run, signals, epochs, channel)


def build_reset_core():
    run = Run("reset_core", 16, "core reset alone, minimum and longer, swept over transfers")
    rng = run.rng
    signals = make_signals(rng)

    # segment 0 leaves a changed configuration on channel 5 for the reset to clear
    run.packet(5, write=1, index=0, value=config_word0(pinit=(20, 20, 20, 20), window=0))
    run.packet(5, write=1, index=3, value=config_word3(lockthr=10, lossthr=5), start=1)
    segment_traffic(run, signals, 24, 0)
    run.event(WAIT_WORDS, 12)

    # minimum length, swept over the cycles of a word transfer
    steps = [(WAIT_WORD0, d, (3000 + 5300 * d) % 19000) for d in range(8)]
    steps += [(WAIT_BEAT, d, 4100) for d in (0, 1, 2, 3, 5, 8, 13)]
    channel = 0
    for code, delay, offset in steps:
        run.event(code, delay, offset)
        run.event(ASSERT, CORE)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, CORE)
        channel = (channel + 7) % 64
        post_reset_segment(run, signals, 20, channel)
        run.event(WAIT_WORDS, 10)

    # nav_ready low and the FIFO full when the reset comes
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 900)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)
    run.event(WAIT_CORE, 150)
    run.event(NAV_READY, READY_HIGH_MODE)
    post_reset_segment(run, signals, 20, 9)
    run.event(WAIT_WORDS, 10)

    # longer resets, one in random backpressure
    run.event(NAV_READY, READY_RANDOM_MODE, 100)
    run.event(WAIT_BEAT, 2, 700)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 2000)
    run.event(RELEASE, CORE)
    post_reset_segment(run, signals, 20, 30)
    run.event(WAIT_WORDS, 10)
    run.event(NAV_READY, READY_HIGH_MODE)
    run.event(WAIT_WORD0, 1, 9000)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 1000)
    run.event(RELEASE, CORE)

    # a second reset during the sweep, then one before any record
    post_reset_segment(run, signals, 6, 40)
    run.event(WAIT_CORE, 120)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)
    post_reset_segment(run, signals, 16, 50)
    run.event(WAIT_WORDS, 3)
    run.event(WAIT_CORE, 7)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)

    # channel 5 runs on its defaults after the reset
    run.new_segment()
    run.epoch(5, signals[5].next())
    segment_traffic(run, signals, 30, 6)
    run.event(WAIT_WORDS, 20)

    # test mode bypasses the synchronizer, so the reset acts at once
    run.event(TEST_MODE, 1)
    run.event(WAIT_CORE, 40)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)
    post_reset_segment(run, signals, 20, 60)
    run.event(WAIT_DRAIN)
    run.event(TEST_MODE, 0)

    # A lone epoch of channel 7 is taken at the first edge of cor_ready
    # (edge a). Its record is written to the FIFO at a + 103 and side_valid
    # is high at a + 105. The reset falls between edges a + n and a + n + 1
    # for n from 95 to 110, and the record and its beat must both be
    # delivered or both be lost.
    for delay in range(95, 111):
        run.event(ASSERT, CORE)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, CORE)
        run.new_segment()
        run.epoch(7, signals[7].next())
        run.event(WAIT_WORDS, 1)
        run.event(WAIT_CORE, delay)
        run.event(WAIT_NS, 6)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)
    post_reset_segment(run, signals, 12, 7)
    run.cycles = 60 * 20 * len(run.segments)
    return run


def build_reset_nav():
    run = Run("reset_nav", 17, "nav reset alone, minimum and long, under full traffic")
    rng = run.rng
    signals = make_signals(rng)
    round_robin(run, signals, 8)
    run.event(WAIT_MORE, 60)

    # minimum length, swept over the cycles of a word transfer
    for delay in range(8):
        run.event(WAIT_WORD0, delay, (2500 + 6100 * delay) % 19000)
        run.event(ASSERT, NAV)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, NAV)
        run.event(WAIT_MORE, 10)

    # reset while a word waits for nav_ready, and with the FIFO full
    run.event(NAV_READY, READY_RANDOM_MODE, 64)
    for delay in range(3):
        run.event(WAIT_WORD0, delay, 7000)
        run.event(ASSERT, NAV)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, NAV)
        run.event(WAIT_MORE, 8)
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 1200)
    run.event(ASSERT, NAV)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, NAV)
    run.event(NAV_READY, READY_HIGH_MODE)
    run.event(WAIT_MORE, 12)

    # a long reset under full traffic: the core goes on, then delivery and
    # throughput recover
    run.event(ASSERT, NAV)
    run.event(WAIT_NS, 600)
    run.event(MARK_BEATS)
    run.event(WAIT_NS, 3400)
    run.event(CHECK_BEATS, 6)
    run.event(RELEASE, NAV)
    run.event(WAIT_MORE, 6)
    run.event(RATE, 49, 32)

    # Release swept over the FIFO write of a lone epoch's record. The epoch is
    # taken at edge a into an empty block and its record is written 103 or
    # 104 edges later, so releasing at a + d edges + x ns places the write
    # about (104 - d) x 12.219 - x ns after the release. Delivery is due from
    # 3 x 20 + 3 x 12.219 = 96.7 ns, and d = 95 places the write 97 to 109 ns
    # after the release. Each swept epoch is followed by a second one,
    # delivered before the next reset, so that a lost record is judged
    # against its own release and not excused by the next one.
    run.event(WAIT_WORDS, run.words())
    run.event(WAIT_CORE, 500)
    steps = [(95, x) for x in (1, 3, 5, 7, 9, 11, 12, 13)]
    steps += [(93, 4), (94, 8), (96, 2), (96, 6), (96, 10), (97, 5), (99, 7), (101, 3), (104, 2),
              (105, 6)]
    steps += [(95, x) for x in (13, 12, 11, 10, 13, 12)]
    for number, (delay, offset) in enumerate(steps):
        swept = (3 + 2 * number) % 64
        follower = (swept + 1) % 64
        run.epoch(swept, signals[swept].next(), 900 if number == 0 else 260)
        run.epoch(follower, signals[follower].next(), 120)
        run.event(ASSERT, NAV)
        run.event(WAIT_MORE, 1)
        run.event(WAIT_CORE, delay)
        run.event(WAIT_NS, offset)
        run.event(RELEASE, NAV)
        run.event(WAIT_MORE, 1)
        run.event(WAIT_CORE, 200)
    run.cycles = 40 * run.epochs() + 400 * len(steps)
    return run


def build_reset_both():
    run = Run("reset_both", 18, "both resets together, swept over transfers")
    rng = run.rng
    signals = make_signals(rng)
    segment_traffic(run, signals, 24, 0)
    run.event(WAIT_WORDS, 12)

    # minimum length, asserted together, swept over a word transfer
    channel = 3
    for delay in range(8):
        run.event(WAIT_WORD0, delay, (1700 + 4700 * delay) % 19000)
        run.event(ASSERT, BOTH)
        run.event(WAIT_NS, 0)
        if delay % 2:
            run.event(RELEASE, NAV)
            run.event(WAIT_NS, 37 * delay)
            run.event(RELEASE, CORE)
        else:
            run.event(RELEASE, BOTH)
        channel = (channel + 11) % 64
        post_reset_segment(run, signals, 20, channel)
        run.event(WAIT_WORDS, 10)

    # staggered assertion, overlapping for the minimum
    run.event(WAIT_BEAT, 3, 2000)
    run.event(ASSERT, CORE)
    run.event(WAIT_NS, 90)
    run.event(ASSERT, NAV)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, CORE)
    run.event(WAIT_NS, 60)
    run.event(RELEASE, NAV)
    post_reset_segment(run, signals, 20, 20)
    run.event(WAIT_WORDS, 10)

    # the FIFO full when both come
    run.event(NAV_READY, READY_LOW_MODE)
    run.event(WAIT_CORE, 900)
    run.event(ASSERT, BOTH)
    run.event(WAIT_NS, 0)
    run.event(RELEASE, BOTH)
    run.event(NAV_READY, READY_HIGH_MODE)
    post_reset_segment(run, signals, 20, 33)
    run.event(WAIT_WORDS, 10)

    # a long one
    run.event(WAIT_WORD0, 2, 5000)
    run.event(ASSERT, BOTH)
    run.event(WAIT_NS, 3000)
    run.event(RELEASE, BOTH)
    post_reset_segment(run, signals, 24, 45)
    run.cycles = 60 * 20 * len(run.segments)
    return run


def build_reset_adjacent():
    run = Run("reset_adjacent", 20, "nav and core resets back to back, each alone")
    rng = run.rng
    signals = make_signals(rng)

    # The first epoch after the resets waits this many core cycles from the
    # core reset acting, which leaves about 160 idle cycles after the sweep.
    idle_gap = 450

    # Nav reset first, the core reset falling d ns after its release, at
    # three points of the nav cycle. Each segment sends 1 to 7 epochs, so
    # both FIFO pointers stand at a different nonzero count when the nav
    # reset comes.
    steps = [(NAV, phase, delay) for phase in (0, 7300, 14600)
             for delay in (1, 5, 9, 13, 17, 21, 25, 29, 33, 40)]

    # core reset first, released d ns before the nav reset falls
    steps += [(CORE, 3100, delay) for delay in (1, 4, 8, 12, 16, 20)]

    channel = 0
    for number, (first, phase, delay) in enumerate(steps):
        for k in range(1 + (3 * number) % 7):
            run.epoch(channel, signals[channel].next(), idle_gap if number and k == 0 else 0)
            channel = (channel + 5) % 64
        run.event(WAIT_DRAIN)
        run.event(QUIET)
        run.event(WAIT_NAV, 1, phase)
        second = CORE if first == NAV else NAV
        run.event(ASSERT, first)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, first)
        run.event(WAIT_NS, delay)
        run.event(ASSERT, second)
        run.event(WAIT_NS, 0)
        run.event(RELEASE, second)
        run.new_segment()

    # traffic after the last pair
    for k in range(24):
        run.epoch(channel, signals[channel].next(), idle_gap if k == 0 else 0)
        channel = (channel + 5) % 64
    run.event(NAV_READY, READY_RANDOM_MODE, 160)
    run.event(WAIT_WORDS, 24)
    run.event(NAV_READY, READY_HIGH_MODE)
    run.cycles = 1000 * len(run.segments)
    return run


# =============================================================================
# random
# =============================================================================

def random_config(rng, index):
    if rng.random() < 0.3:
        return rng.getrandbits(32)
    if index == 0:
        return config_word0(pinit=[rng.randint(16, 48) for _ in range(4)],
                            pmin=rng.randint(0, 20), window=rng.randint(0, 3))
    if index == 1:
        return config_word1(q=[rng.choice((0, rng.randint(1, 40))) for _ in range(4)],
                            s02=rng.randint(0, 15), s12=rng.randint(0, 15))
    if index == 2:
        return config_word2(rmin=[rng.randint(0, 30) for _ in range(3)], rinit=rng.randint(20, 50),
                            s23=rng.randint(0, 15), smootha=rng.randint(0, 3), smoothb=rng.randint(0, 3))
    return config_word3(rscale=[rng.randint(10, 40) for _ in range(3)],
                        lockthr=rng.randint(40, 110), lossthr=rng.randint(20, 80))


def build_random(seed):
    run = Run("random_%d" % seed, 100 + seed, "mixed traffic, seed %d" % seed)
    rng = run.rng
    signals = make_signals(rng)
    pool = rng.sample(range(64), 12)

    def gap():
        roll = rng.random()
        if roll < 0.65:
            return 0
        if roll < 0.9:
            return rng.randint(1, 3)
        return rng.randint(4, 40)

    for _ in range(520):
        channel = rng.choice(pool)
        roll = rng.random()
        if roll < 0.86:
            if rng.random() < 0.05:
                values = tuple(rng.randint(-32768, 32767) for _ in range(6))
            else:
                values = signals[channel].next()
            run.epoch(channel, values, gap())
        elif roll < 0.94:
            index = rng.randint(0, 3)
            run.packet(channel, write=1, start=int(rng.random() < 0.3), index=index,
                       value=random_config(rng, index), gap=gap())
        elif roll < 0.98:
            run.packet(channel, start=1, gap=gap())
        else:
            run.packet(channel, index=rng.randint(0, 3), value=rng.getrandbits(32), gap=gap())

    # nav_ready changes at random points
    modes = [(READY_HIGH_MODE, 0), (READY_RANDOM_MODE, 200), (READY_RANDOM_MODE, 60),
             (READY_BURST_MODE, 120), (READY_LOW_MODE, 0)]
    for _ in range(12):
        mode, parameter = rng.choice(modes)
        run.event(NAV_READY, mode, parameter)
        if mode == READY_LOW_MODE:
            run.event(WAIT_CORE, rng.randint(50, 1500))
        else:
            run.event(WAIT_MORE, rng.randint(10, 50))
    run.event(NAV_READY, READY_HIGH_MODE)
    run.cycles = 80 * run.epochs()
    return run


# =============================================================================
# Main
# =============================================================================

def main():
    os.makedirs(CASES, exist_ok=True)
    builders = [build_workload, build_idle, build_hazard, build_limits, build_backpressure,
                build_reset_core, build_reset_nav, build_reset_both, build_reset_adjacent, build_cancellation,
                lambda: build_random(1), lambda: build_random(2)]
    for builder in builders:
        builder().write()


if __name__ == "__main__":
    main()
