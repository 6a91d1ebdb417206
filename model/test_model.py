# -----------------------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# -----------------------------------------------------------------------------

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpf_model import (  # noqa: E402
    CpfModel, DEFAULT_CONFIG, MAXF, MINF, RECIP_TABLE, ZERO,
    decode_config, decode_record, discriminators, expf, fadd3, fixmul, fmul,
    fscale, fshift, ftoq14, initial_covariance, innovation_variance, is_normal,
    itof, less, lg, measurement_update, norm, pack, recip, short, short_value,
    signal_noise, smooth, time_update, unpack, value,
)

ONE = (32, 1 << 16)


def prompt_at(amplitude, phase):
    return round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))


def record(model, channel, ei=0, eq=0, pi=0, pq=0, li=0, lq=0):
    out = model.epoch(channel, ei, eq, pi, pq, li, lq)
    return decode_record(out["word0"], out["word1"])


# =============================================================================
# Float operations
# =============================================================================

class FloatTest(unittest.TestCase):
    def test_norm_zero(self):
        self.assertEqual(norm(0, 40), ZERO)

    def test_norm_overflow(self):
        self.assertEqual(norm(1 << 17, 63), MAXF)
        self.assertEqual(norm(1, 200), MAXF)
        self.assertEqual(norm(-(1 << 17), 64), MINF)
        self.assertEqual(norm(-5, 200), MINF)

    def test_norm_underflow(self):
        self.assertEqual(norm(1 << 16, -1), ZERO)
        self.assertEqual(norm(1, 15), ZERO)
        self.assertEqual(norm(-1, 16), ZERO)
        self.assertEqual(norm(-1, 17), (0, -(1 << 17)))
        self.assertEqual(norm(1, 16), (0, 1 << 16))

    def test_norm_negative_full_scale(self):
        self.assertEqual(norm(-(1 << 17), 48), (48, -(1 << 17)))
        self.assertEqual(norm(-(1 << 16), 48), (47, -(1 << 17)))
        self.assertEqual(norm(-(1 << 18), 48), (49, -(1 << 17)))
        self.assertEqual(norm(-(1 << 17) - 1, 48), (49, -(1 << 16) - 1))

    def test_norm_rounds_down(self):
        self.assertEqual(norm((1 << 18) + 3, 48), (50, 1 << 16))
        self.assertEqual(norm(-(1 << 18) - 1, 48), (50, -(1 << 16) - 1))
        self.assertEqual(norm(1 << 17, 48), (49, 1 << 16))

    def test_itof_exact(self):
        for n in (1, -1, 3, -3, 1000, -65536, 131071, -131072):
            self.assertEqual(value(itof(n)), n)
            self.assertTrue(is_normal(itof(n)[1]))

    def test_pack_roundtrip(self):
        for x in (ZERO, ONE, MAXF, MINF, (17, -70000), (0, 65536)):
            word = pack(x)
            self.assertLess(word, 1 << 24)
            self.assertEqual(unpack(word), x)

    def test_fmul(self):
        self.assertEqual(fmul(ONE, ONE), ONE)
        self.assertEqual(fmul(ONE, ZERO), ZERO)
        self.assertEqual(fmul(itof(-3), itof(5)), itof(-15))
        self.assertEqual(fmul(MINF, MINF), MAXF)

    def test_fadd3_cancellation(self):
        x = (37, -91234)
        self.assertEqual(fadd3(x, x, signs=(1, -1, 1)), ZERO)
        self.assertEqual(fadd3(x, ZERO, x, signs=(-1, 1, 1)), ZERO)
        self.assertEqual(fadd3(ZERO, ZERO, ZERO), ZERO)

    def test_fadd3_sums(self):
        self.assertEqual(fadd3(ONE, ONE), (33, 1 << 16))
        self.assertEqual(fadd3(ONE, ONE, ONE), norm(3, 48))
        self.assertEqual(fadd3(itof(7), itof(-3), itof(1)), itof(5))

    def test_fadd3_negation_after_alignment(self):
        big = (40, 1 << 16)
        tiny = (10, 1 << 16)
        self.assertEqual(fadd3(big, tiny, signs=(1, -1, 1)), big)
        self.assertEqual(fadd3(big, (10, -(1 << 16))), (39, (1 << 17) - 1))

    def test_fshift(self):
        self.assertEqual(fshift((20, 70000), 5), (15, 70000))
        self.assertEqual(fshift((4, 70000), 5), ZERO)
        self.assertEqual(fshift(ZERO, 0), ZERO)

    def test_fscale(self):
        self.assertEqual(fscale(ONE, 32), ONE)
        self.assertEqual(fscale(ONE, 24), (24, 1 << 16))
        self.assertEqual(fscale((60, 1 << 16), 40), MAXF)
        self.assertEqual(fscale((3, 1 << 16), 20), ZERO)

    def test_fixmul(self):
        self.assertEqual(fixmul(ONE, 100), 100)
        self.assertEqual(fixmul(ONE, -100), -100)
        self.assertEqual(fixmul(ZERO, 100), 0)
        self.assertEqual(fixmul((31, 1 << 16), -3), -2)
        self.assertEqual(fixmul((50, 1 << 16), 3), 3 << 18)
        self.assertEqual(fixmul(MAXF, 1000), (1 << 23) - 1)
        self.assertEqual(fixmul(MAXF, -1000), -(1 << 23))

    def test_ftoq14(self):
        self.assertEqual(ftoq14(ONE), 16384)
        self.assertEqual(ftoq14(itof(-1)), -16384)
        self.assertEqual(ftoq14(ZERO), 0)
        self.assertEqual(ftoq14((40, 1 << 16)), 32767)
        self.assertEqual(ftoq14((40, -(1 << 16) - 1)), -32768)
        self.assertEqual(ftoq14(MAXF), 32767)
        self.assertEqual(ftoq14(MINF), -32768)

    def test_less(self):
        self.assertTrue(less(itof(-1), ZERO))
        self.assertTrue(less(ZERO, (0, 1 << 16)))
        self.assertTrue(less((30, 1 << 16), (31, 1 << 16)))
        self.assertTrue(less((31, -(1 << 16) - 1), (30, -(1 << 17))))
        self.assertFalse(less(ONE, ONE))

    def test_short(self):
        self.assertEqual(short(ONE), 32 << 10)
        self.assertEqual(short_value(short(ONE)), 1.0)
        self.assertEqual(short((40, (1 << 17) - 1)), (40 << 10) | 0x3FF)

    def test_expf(self):
        self.assertEqual(value(expf(32)), 1.0)
        self.assertEqual(value(expf(36)), 16.0)
        self.assertEqual(value(expf(0)), 2.0 ** -32)


# =============================================================================
# Reciprocal
# =============================================================================

class ReciprocalTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(len(RECIP_TABLE), 64)
        self.assertEqual(RECIP_TABLE[0], 508)
        self.assertEqual(RECIP_TABLE[62], 259)
        self.assertEqual(RECIP_TABLE[63], 257)
        for i in range(64):
            self.assertEqual(RECIP_TABLE[i], math.floor(65536 / (129 + 2 * i) + 0.5))

    def test_one(self):
        self.assertEqual(recip(ONE), (31, 131064))

    def test_near_two(self):
        y = recip((32, (1 << 17) - 1))
        self.assertEqual(y, (30, 131070))
        self.assertAlmostEqual(value(y), 0.5, delta=2 ** -16)

    def test_zero_and_negative(self):
        self.assertEqual(recip(ZERO), MAXF)
        self.assertEqual(recip(itof(-1)), MAXF)
        self.assertEqual(recip(MINF), MAXF)

    def test_exponent_limits(self):
        self.assertEqual(recip((0, 1 << 16)), (63, 131064))
        self.assertEqual(recip((63, 1 << 16)), (0, 131064))
        self.assertEqual(recip((0, (1 << 17) - 1)), (62, 131070))

    def test_error_bound(self):
        worst = 0.0
        for m in range(1 << 16, 1 << 17):
            y = recip((32, m))
            self.assertLessEqual(value(y) * value((32, m)), 1.0)
            worst = max(worst, 1.0 - value(y) * value((32, m)))
        self.assertLess(worst, 2.0 ** -13)


# =============================================================================
# Discriminators
# =============================================================================

class DiscriminatorTest(unittest.TestCase):
    def test_early_plus_late_zero(self):
        self.assertEqual(discriminators(0, 0, 500, 0, 0, 0, 0, 0)["z"][0], 0)

    def test_code(self):
        self.assertEqual(discriminators(300, 40, 500, 0, 300, 40, 0, 0)["z"][0], 0)
        self.assertEqual(discriminators(300, 0, 500, 0, 0, 0, 0, 0)["z"][0], 16383)
        self.assertEqual(discriminators(0, 0, 500, 0, 0, -300, 0, 0)["z"][0], -16384)

    def test_costas(self):
        self.assertEqual(discriminators(0, 0, 0, 0, 0, 0, 0, 0)["z"][1], 0)
        self.assertEqual(discriminators(0, 0, 1000, 1000, 0, 0, 0, 0)["z"][1], 8191)
        self.assertEqual(discriminators(0, 0, 1000, -1000, 0, 0, 0, 0)["z"][1], -8192)

    def test_frequency_turns(self):
        self.assertEqual(discriminators(0, 0, 0, 3000, 0, 0, 3000, 0)["z"][2], 16384)
        self.assertEqual(discriminators(0, 0, 0, -3000, 0, 0, 3000, 0)["z"][2], -16384)
        self.assertEqual(discriminators(0, 0, -3000, 0, 0, 0, 3000, 0)["z"][2], 0)
        self.assertEqual(discriminators(0, 0, 3000, 3000, 0, 0, 3000, 0)["z"][2], 16384)
        self.assertEqual(discriminators(0, 0, 3000, 0, 0, 0, 0, 0)["z"][2], 0)
        self.assertEqual(discriminators(0, 0, 1000, 100, 0, 0, 1000, 0)["z"][2], 1638)

    def test_turn_in_model(self):
        model = CpfModel()
        record(model, 9, pi=3000)
        self.assertEqual(model.trace["z"][2], 0)
        record(model, 9, pq=3000)
        self.assertEqual(model.trace["z"][2], 16384)
        record(model, 9, pi=-3000)
        self.assertEqual(model.trace["z"][2], 16384)
        record(model, 9, pq=-3000)
        self.assertEqual(model.trace["z"][2], 16384)
        record(model, 9, pi=-3000)
        self.assertEqual(model.trace["z"][2], -16384)


# =============================================================================
# Estimators
# =============================================================================

class EstimatorTest(unittest.TestCase):
    def test_lg(self):
        self.assertEqual(lg(1), 0)
        self.assertEqual(lg(2), 16)
        self.assertEqual(lg(3), 25)
        self.assertEqual(lg(255), 127)

    def test_noise_free_moments(self):
        for p in (1, 100, 1000, 65535):
            signal, noise = signal_noise(p, (p * p) >> 16)
            self.assertGreaterEqual(signal, p)
            self.assertEqual(noise, 1)

    def test_negative_moment(self):
        self.assertEqual(signal_noise(1000, 40000), (0, 1000))

    def test_smallest_window_noise_free(self):
        model = CpfModel()
        model.packet(4, 1, 0, 0, DEFAULT_CONFIG[0] & 0x3FFFFFFF)
        self.assertEqual(model.config(4)["window"], 0)
        for n in range(3):
            self.assertEqual(record(model, 4, pi=8000, pq=-2000)["window_end"], 0)
        fields = record(model, 4, pi=8000, pq=-2000)
        self.assertEqual(fields["window_end"], 1)
        self.assertEqual(model.trace["noise"], 1)
        self.assertGreater(model.trace["signal"], 0)
        self.assertEqual(model.trace["signal"], 2086)
        self.assertEqual(fields["cn0"], 120 + ((3 * 176) >> 2))
        self.assertEqual(fields["lock"], 0)
        for r in model.variances(4):
            self.assertFalse(less(r, expf(12)))
        for n in range(8):
            fields = record(model, 4, pi=8000, pq=-2000)
        self.assertEqual(fields["window_end"], 1)
        self.assertEqual(fields["lock"], 1)

    def test_noise_only_window(self):
        model = CpfModel()
        prompts = [(0, 0)] * 15 + [(20000, 5000)]
        for pi, pq in prompts:
            fields = record(model, 2, pi=pi, pq=pq)
        self.assertEqual(fields["window_end"], 1)
        self.assertEqual(model.trace["signal"], 0)
        self.assertEqual(fields["cn0"], 0)
        self.assertEqual(fields["lock"], 2)
        self.assertEqual(model.variances(2), [fscale(MAXF, 24)] * 3)
        word = model.read_word("est1", 2, 3)
        self.assertEqual(word, 1 << 13)

    def test_window_shortened_mid_window(self):
        model = CpfModel()
        for n in range(6):
            self.assertEqual(record(model, 12, pi=900)["window_end"], 0)
        model.packet(12, 1, 0, 0, DEFAULT_CONFIG[0] & 0x3FFFFFFF)
        self.assertEqual(record(model, 12, pi=900)["window_end"], 1)
        self.assertEqual(model.estimator(12)["count"], 0)

    def test_smoothing(self):
        self.assertEqual(smooth(100, 99, 1, 1), 98)
        self.assertEqual(smooth(100, 116, 1, 1), 106)
        self.assertEqual(smooth(100, 116, 1, 0), 104)
        self.assertEqual(smooth(250, 255, 0, 0), 252)
        self.assertEqual(smooth(2, 0, 0, 0), 1)

    def test_rinit_held_from_start(self):
        model = CpfModel()
        record(model, 13, pi=900)
        model.packet(13, 1, 0, 2, (DEFAULT_CONFIG[2] & ~(0x3F << 18)) | (20 << 18))
        record(model, 13, pi=900)
        self.assertEqual(model.variances(13), [expf(36)] * 3)
        self.assertEqual(model.trace["R"], [expf(36)] * 3)

    def test_moment_words(self):
        model = CpfModel()
        record(model, 7, pi=1000, pq=1000)
        record(model, 7, pi=1000, pq=1000)
        p = (2 * 1000 * 1000) >> 15
        self.assertEqual(model.read_word("est0", 7, 0), 2 * p)
        self.assertEqual(model.read_word("est0", 7, 1), 2 * ((p * p) >> 16))
        self.assertEqual(model.read_word("est0", 7, 2), (2 << 8) | 2)

    def test_prompt_clamp(self):
        model = CpfModel()
        record(model, 7, pi=-32768, pq=-32768)
        self.assertEqual(model.read_word("est0", 7, 0), 65535)


# =============================================================================
# Kalman passes
# =============================================================================

class KalmanTest(unittest.TestCase):
    def test_first_epoch_skips_m3(self):
        model = CpfModel()
        config = model.config(3)
        fields = record(model, 3, ei=400, pi=2000, pq=700, li=100)
        self.assertEqual(fields["first"], 1)
        self.assertEqual(fields["sequence"], 0)
        self.assertEqual(model.trace["passes"][2]["K"], [ZERO] * 4)

        p = initial_covariance(config)
        x = [0] * 4
        r = [expf(config["rinit"])] * 3
        z = model.trace["z"]
        for i in range(2):
            p, x, _ = measurement_update(p, x, i, r[i], z[i], config["pmin"])
        shifts = (config["s02"], config["s12"], config["s23"])
        p, x = time_update(p, x, shifts, config["q"], config["pmin"])
        self.assertEqual(model.covariance(3), p)
        self.assertEqual(model.state(3), x)

        fields = record(model, 3, ei=400, pi=2000, pq=900, li=100)
        self.assertEqual(fields["first"], 0)
        self.assertEqual(fields["sequence"], 1)
        self.assertNotEqual(model.trace["passes"][2]["K"], [ZERO] * 4)

    def test_correlated_covariance_floor(self):
        a = (40, 127533)
        b = (39, 97499)
        c = (40, -78849)
        self.assertGreaterEqual(a[1] * (b[1] << 39) * (1 << 40), (c[1] << 40) ** 2)
        p = [[a, c, ZERO, ZERO], [c, b, ZERO, ZERO],
             [ZERO, ZERO, ONE, ZERO], [ZERO, ZERO, ZERO, ONE]]
        rmin = expf(12)
        pmin = 8

        gain = fmul(c, recip(innovation_variance(a, rmin)))
        raw = fadd3(b, fmul(gain, c), signs=(1, -1, 1))
        self.assertLess(raw[1], 0)

        updated, _, _ = measurement_update(p, [0] * 4, 0, rmin, 0, pmin)
        self.assertEqual(updated[1][1], expf(pmin))
        s = innovation_variance(updated[1][1], rmin)
        self.assertFalse(less(s, rmin))
        self.assertGreater(s[1], 0)

        # through the block, with the stored words
        model = CpfModel()
        record(model, 11)
        model.set_covariance(11, p)
        for i in range(3):
            model.write_word("est1", 11, i, pack(rmin))
        fields = record(model, 11, pi=100)
        self.assertEqual(model.trace["passes"][0]["S"], a)
        s1 = model.trace["passes"][1]["S"]
        self.assertFalse(less(s1, rmin))
        self.assertEqual(fields["var"][1], short(s1))
        for j in range(4):
            self.assertFalse(less(model.covariance(11)[j][j], expf(pmin)))

    def test_negative_innovation_variance(self):
        r = expf(10)
        self.assertEqual(innovation_variance(itof(-5), r), r)

    def test_time_update_no_coupling(self):
        p = [[ONE if j == k else ZERO for k in range(4)] for j in range(4)]
        updated, x = time_update(p, [0, 0, -1, -1], (15, 15, 15), [0] * 4, 8)
        self.assertEqual(x, [0, 0, -1, -1])
        self.assertEqual(updated, p)
        updated, x = time_update(p, [0, 0, -1, -1], (10, 2, 2), [0] * 4, 8)
        self.assertEqual(x, [-1, -1, -2, -1])
        self.assertEqual(updated[0][2], (22, 1 << 16))
        self.assertEqual(updated[2][0], (22, 1 << 16))

    def test_time_update_noise_and_floor(self):
        p = [[ZERO] * 4 for _ in range(4)]
        updated, _ = time_update(p, [0] * 4, (15, 15, 15), [0, 0, 16, 12], 8)
        self.assertEqual([updated[j][j] for j in range(4)],
                         [expf(8), expf(8), expf(16), expf(12)])

    def test_state_saturation(self):
        p = [[ONE if j == k else ZERO for k in range(4)] for j in range(4)]
        _, x = time_update(p, [(1 << 23) - 1, 0, 1 << 20, 0], (0, 15, 15), [0] * 4, 8)
        self.assertEqual(x[0], (1 << 23) - 1)


# =============================================================================
# Block
# =============================================================================

class BlockTest(unittest.TestCase):
    def test_reset_contents(self):
        model = CpfModel()
        default = decode_config(DEFAULT_CONFIG)
        self.assertEqual(default["pinit"], [32, 32, 32, 24])
        self.assertEqual(default["lockthr"], 70)
        self.assertEqual(default["lossthr"], 56)
        for channel in (0, 63):
            self.assertEqual(model.config_words(channel), list(DEFAULT_CONFIG))
            self.assertEqual(model.read_word("cov3", channel, 3), pack((24, 1 << 16)))
            self.assertEqual(model.read_word("cov0", channel, 1), 0)
            self.assertEqual(model.read_word("est1", channel, 0), pack((36, 1 << 16)))
            self.assertTrue(model.start_pending(channel))

    def test_record_fields(self):
        model = CpfModel()
        out = model.epoch(45, 0, 0, 2000, 700, 0, 0)
        self.assertEqual(out["channel"], 45)
        self.assertEqual(out["word0"] >> 58, 45)
        self.assertEqual((out["word1"] >> 50) & 0x3F, 0)
        fields = decode_record(out["word0"], out["word1"])
        self.assertEqual(fields["res"][1], model.trace["passes"][1]["r"])
        self.assertEqual(fields["var"][0], short(model.trace["passes"][0]["S"]))
        self.assertEqual(short_value(fields["var"][0]), 17.0)

    def test_previous_prompt(self):
        model = CpfModel()
        record(model, 1, pi=-2, pq=-32768)
        self.assertEqual(model.previous_prompt(1), (-2, -32768))
        self.assertEqual(model.read_word("state", 1, 0) >> 24, 0xFF)
        self.assertEqual(model.read_word("state", 1, 2) >> 24, 0x80)

    def test_start_and_write(self):
        model = CpfModel()
        for n in range(5):
            record(model, 6, pi=1000 + n, pq=300)
        self.assertFalse(model.start_pending(6))
        word0 = (DEFAULT_CONFIG[0] & ~0x3F) | 20
        model.packet(6, 1, 1, 0, word0)
        model.packet(6, 0, 1, 0, 0)
        self.assertTrue(model.start_pending(6))
        fields = record(model, 6, pi=1000, pq=300)
        self.assertEqual(fields["first"], 1)
        self.assertEqual(fields["sequence"], 0)
        self.assertEqual(short(model.trace["passes"][0]["S"]),
                         short(fadd3(expf(20), expf(36))))
        self.assertEqual(model.read_word("est0", 6, 2), 1 << 8 | 1)

    def test_empty_packet(self):
        model = CpfModel()
        record(model, 8, pi=50)
        before = {bank: list(words) for bank, words in model.memory.items()}
        model.packet(8, 0, 0, 2, 0x12345678)
        self.assertEqual(model.memory, before)
        self.assertFalse(model.start_pending(8))

    def test_sequence_wraps(self):
        model = CpfModel()
        for n in range(258):
            fields = record(model, 0, pi=100)
        self.assertEqual(fields["sequence"], 1)

    def test_channels_independent(self):
        model = CpfModel()
        record(model, 1, pi=5000, pq=100, ei=20)
        record(model, 2, pi=-300, pq=4000, li=7)
        single = CpfModel()
        record(single, 2, pi=-300, pq=4000, li=7)
        for bank in ("cov0", "state", "est0", "est1"):
            for k in range(4):
                self.assertEqual(model.read_word(bank, 2, k), single.read_word(bank, 2, k))

    def test_constant_signal_converges(self):
        model = CpfModel()
        pi, pq = prompt_at(6000, 0.3)
        early_i, early_q = prompt_at(3000, 0.3)
        history = [record(model, 5, early_i, early_q, pi, pq, early_i, early_q)
                   for n in range(80)]
        self.assertGreater(history[0]["res"][1], 4000)
        for fields in history[30:]:
            for residual in fields["res"]:
                self.assertLessEqual(abs(residual), 8)
        self.assertEqual([h["lock"] for h in history[:47]], [0] * 47)
        self.assertEqual([h["lock"] for h in history[47:]], [1] * 33)
        self.assertEqual([h["window_end"] for h in history[:16]], [0] * 15 + [1])

    def test_noisy_signal_locks(self):
        model = CpfModel()
        rng = random.Random(5)
        pi, pq = prompt_at(6000, 0.3)
        early_i, early_q = prompt_at(3000, 0.3)

        def jitter(v):
            return v + rng.randint(-20, 20)

        history = [record(model, 5, jitter(early_i), jitter(early_q), jitter(pi),
                          jitter(pq), jitter(early_i), jitter(early_q))
                   for n in range(80)]
        self.assertEqual(history[-1]["lock"], 1)
        self.assertGreaterEqual(history[-1]["cn0"], 2 * 70)
        for k in range(3):
            mean = sum(h["res"][k] for h in history[50:]) / 30
            self.assertLess(abs(mean), 64)


# =============================================================================
# Runner
# =============================================================================

if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    passed = result.testsRun - failed - len(result.skipped)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not result.testsRun else 0)
