"""Checks of the reference model. Run: python3 model/test_model.py [--long]"""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm
import scenario as sc
import scenarios

LONG = "--long" in sys.argv
CHAIN_TAPS = (1.0, 0.12 + 0.05j, -0.04)


# Scalar transform written from the text of the specification, point by
# point through the two bank sets, as a second implementation

def scalar_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


def scalar_sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def scalar_twiddle(exponent, coef_w):
    quarter = [scalar_sat(scalar_round(int(v), 16 - coef_w), coef_w)
               if coef_w < 16 else int(v) for v in fm.quarter_table()]
    exponent %= 256
    quadrant, rest = divmod(exponent, 64)
    cos_part, sin_part = quarter[rest], quarter[64 - rest]
    value = (cos_part, -sin_part)
    for _ in range(quadrant):
        value = (value[1], -value[0])
    return value


def scalar_mul(x, coef, coef_w):
    shift = coef_w - 2
    re_part = x[0] * coef[0] - x[1] * coef[1]
    im_part = x[0] * coef[1] + x[1] * coef[0]
    return (scalar_sat(scalar_round(re_part, shift), 14),
            scalar_sat(scalar_round(im_part, shift), 14))


def digits(point):
    return [(point >> (2 * d)) & 3 for d in range(4)]


def scalar_xform(values, inverse, scale_mask, coef_w, coef_a=None):
    banks = [[[None] * 64 for _ in range(4)] for _ in range(2)]
    for point in range(256):
        banks[0][sum(digits(point)) % 4][point % 64] = (
            int(values[0][point]), int(values[1][point]))
    for stage in range(4):
        source, target = banks[stage % 2], banks[(stage + 1) % 2]
        varying = stage if inverse else 3 - stage
        logical_digit = 3 - stage
        for butterfly in range(64):
            low = butterfly % (4 ** varying)
            high = butterfly // (4 ** varying)
            points = [high * 4 ** (varying + 1) + k * 4 ** varying + low
                      for k in range(4)]
            x = [source[sum(digits(p)) % 4][p % 64] for p in points]
            a = (x[0][0] + x[2][0], x[0][1] + x[2][1])
            b = (x[0][0] - x[2][0], x[0][1] - x[2][1])
            c = (x[1][0] + x[3][0], x[1][1] + x[3][1])
            d = (x[1][0] - x[3][0], x[1][1] - x[3][1])
            y = [(a[0] + c[0], a[1] + c[1]),
                 (b[0] + d[1], b[1] - d[0]),
                 (a[0] - c[0], a[1] - c[1]),
                 (b[0] - d[1], b[1] + d[0])]
            if inverse:
                y[1], y[3] = y[3], y[1]
            for k, point in enumerate(points):
                value = y[k]
                if (scale_mask >> stage) & 1:
                    value = (scalar_round(value[0], 1),
                             scalar_round(value[1], 1))
                value = (scalar_sat(value[0], 14), scalar_sat(value[1], 14))
                logical = int(fm.rev4(point)) if inverse else point
                below = logical % (4 ** logical_digit)
                twiddle = scalar_twiddle(k * below * 4 ** stage, coef_w)
                if inverse:
                    twiddle = (twiddle[0], scalar_sat(-twiddle[1], coef_w))
                value = scalar_mul(value, twiddle, coef_w)
                if stage == 3 and coef_a is not None:
                    value = scalar_mul(value, (int(coef_a[0][point]),
                                               int(coef_a[1][point])), coef_w)
                target[sum(digits(point)) % 4][point % 64] = value
    out = np.zeros((2, 256), dtype=np.int64)
    for point in range(256):
        out[:, point] = banks[0][sum(digits(point)) % 4][point % 64]
    return out


def random_working(rng, amplitude=8192):
    return fm.complex_int(rng.integers(-amplitude, amplitude, 256),
                          rng.integers(-amplitude, amplitude, 256))


def float_bins(points):
    return fm.to_complex(points)[fm.REV4]


class TransformTest(unittest.TestCase):

    def test_matches_scalar_transform(self):
        rng = np.random.default_rng(1)
        cases = [(False, 0b1111, 14), (True, 0b1111, 14), (False, 0, 14),
                 (True, 0b1100, 14), (False, 0b1111, 12), (True, 0b0101, 16)]
        for inverse, mask, coef_w in cases:
            config = fm.Config(coef_w=coef_w)
            for amplitude in (600, 8192):
                x = random_working(rng, amplitude)
                expected = scalar_xform(x, inverse, mask, coef_w)
                _, got = fm.xform(x, inverse, mask, config=config)
                np.testing.assert_array_equal(got, expected,
                                              (inverse, mask, coef_w))

    def test_products_match_scalar(self):
        rng = np.random.default_rng(2)
        config = fm.Config(coef_w=14)
        x = random_working(rng, 3000)
        coef = fm.complex_int(rng.integers(-8192, 8192, 256),
                              rng.integers(-8192, 8192, 256))
        expected = scalar_xform(x, False, 0b1111, 14, coef)
        _, got = fm.xform(x, False, 0b1111, coef_a=coef, config=config)
        np.testing.assert_array_equal(got, expected)

    def test_forward_is_scaled_dft(self):
        rng = np.random.default_rng(3)
        for _ in range(10):
            x = random_working(rng, 1000)
            pre, _ = fm.xform(x, config=fm.Config())
            error = float_bins(pre) - np.fft.fft(fm.to_complex(x)) / 16
            self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)), 2.0)
            unscaled, _ = fm.xform(x // 64, scale_mask=0, config=fm.Config())
            error = float_bins(unscaled) - np.fft.fft(fm.to_complex(x // 64))
            self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)), 5.0)

    def test_inverse_order_and_scale(self):
        rng = np.random.default_rng(4)
        x = random_working(rng, 1000)
        spectrum, _ = fm.xform(x, config=fm.Config())
        _, back = fm.xform(spectrum, inverse=True, config=fm.Config())
        error = fm.to_complex(back) - fm.to_complex(x)
        self.assertLess(np.sqrt(np.mean(np.abs(error[64:]) ** 2)), 2.0)
        self.assertLess(np.abs(error[64:]).max(), 8.0)

    def test_trivial_products_return_operand(self):
        config = fm.Config()
        one = config.coef_one
        x = fm.complex_int([8191, -8192, 5, -7], [-8192, 8191, -3, 2])
        for coef, expect in [((one, 0), x),
                             ((0, -one), fm.complex_int(x[1], fm.sat(-x[0], 14)))]:
            c = fm.complex_int(np.full(4, coef[0]), np.full(4, coef[1]))
            np.testing.assert_array_equal(fm.cmul(x, c, config), expect)

    def test_butterflies_conflict_free(self):
        for varying in range(4):
            for butterfly in range(64):
                low = butterfly % (4 ** varying)
                high = butterfly // (4 ** varying)
                points = [high * 4 ** (varying + 1) + k * 4 ** varying + low
                          for k in range(4)]
                self.assertEqual(len({int(fm.bank_of(p)) for p in points}), 4)
        self.assertTrue(np.all(fm.bank_of(fm.REV4) == fm.bank_of(np.arange(256))))

    def test_twiddle_table(self):
        table = fm.twiddle_table(fm.Config(coef_w=14))
        exact = np.exp(-2j * np.pi * np.arange(256) / 256) * 4096
        error = fm.to_complex(table) - exact
        self.assertLessEqual(np.abs(error.real).max(), 0.625)
        self.assertLessEqual(np.abs(error.imag).max(), 0.625)
        self.assertEqual(tuple(table[:, 64]), (0, -4096))


class BeamTest(unittest.TestCase):

    def test_unity_weights_pass_input(self):
        rng = np.random.default_rng(5)
        block = sc.make_input("qam16", rng, 256)
        y16, spectrum = fm.beam_block(block, fm.unity_field())
        error = fm.to_complex(y16) - fm.to_complex(block[:, 64:])
        snr = 10 * np.log10(np.mean(np.abs(fm.to_complex(block)) ** 2)
                            / np.mean(np.abs(error) ** 2))
        self.assertGreater(snr, 58)
        x14 = fm.beam_input(block)
        error = float_bins(spectrum) - np.fft.fft(fm.to_complex(x14)) / 16
        self.assertLess(np.sqrt(np.mean(np.abs(error) ** 2)), 2.0)

    def test_overlap_save_is_linear_convolution(self):
        rng = np.random.default_rng(6)
        config = fm.Config()
        taps = np.zeros(65, complex)
        taps[0], taps[1], taps[64] = 0.8, 0.1 - 0.2j, 0.05j
        weights = fm.from_complex(np.fft.fft(taps, 256) * config.coef_one,
                                  config.coef_w)
        field = fm.coef_to_field(fm.bins_to_points(weights), config)
        x16 = sc.make_input("qam16", rng, 192 * 6)
        beam = fm.Beam(config)
        beam.write_weights(field)
        out = np.concatenate([beam.run_block(x16[:, 192 * k:192 * (k + 1)])[0]
                              for k in range(6)], axis=1)
        expected = np.convolve(fm.to_complex(x16), taps)[:192 * 6]
        error = fm.to_complex(out) - expected
        snr = 10 * np.log10(np.mean(np.abs(expected) ** 2)
                            / np.mean(np.abs(error[64:]) ** 2))
        self.assertGreater(snr, 55)

    def test_ring_blocks(self):
        rng = np.random.default_rng(7)
        x16 = sc.make_input("qam16", rng, 192 * 4)
        beam = fm.Beam()
        padded = np.concatenate([np.zeros((2, 64), np.int64), x16], axis=1)
        for k in range(4):
            y16, spectrum = beam.run_block(x16[:, 192 * k:192 * (k + 1)])
            ey16, espectrum = fm.beam_block(padded[:, 192 * k:192 * k + 256],
                                            fm.unity_field())
            np.testing.assert_array_equal(y16, ey16)
            np.testing.assert_array_equal(spectrum, espectrum)


class UpdateTest(unittest.TestCase):

    def test_gradient_against_float(self):
        rng = np.random.default_rng(8)
        config = fm.Config()
        block = sc.make_input("qam16", rng, 256)
        error16 = sc.make_input("gauss", rng, 192, -30.0)
        _, spectrum = fm.beam_block(block, fm.unity_field(), config)
        acc0 = fm.unity_taps()
        step = 4096
        acc, _, trace = fm.adapt_update(error16, spectrum, fm.unity_field(),
                                        acc0, step, config)
        e14 = np.zeros(256, complex)
        e14[64:] = fm.to_complex(error16) / 4
        x14 = fm.to_complex(fm.beam_input(block))
        scaled = bin(config.grad_scale).count("1")
        correlation = np.fft.ifft(np.fft.fft(e14) * np.conj(np.fft.fft(x14)))
        expected = correlation * 256 / 256 / 2 ** (12 + scaled)
        got = fm.to_complex(trace.gradient)
        self.assertLess(np.abs(got[:65] - expected[:65]).max(),
                        0.02 * np.abs(expected[:65]).max() + 3)
        exact = trace.gradient[:, :65] * step / 2 ** config.step_frac
        difference = (acc - acc0) - exact
        self.assertTrue(np.all((difference > -0.5) & (difference <= 0.5)))

    def test_taps_stay_in_window(self):
        rng = np.random.default_rng(9)
        acc = fm.from_complex((rng.standard_normal(65) + 1j * rng.standard_normal(65))
                              * 800, fm.ACC_W)
        acc[0, 0] = 30000
        taps14, weights14, field = fm.taps_to_weights(acc)
        self.assertTrue(np.all(taps14[:, 65:] == 0))
        response = np.fft.ifft(float_bins(weights14)) / 2 ** 12
        inside = np.sum(np.abs(response[:65]) ** 2)
        outside = np.sum(np.abs(response[65:]) ** 2)
        self.assertLess(outside / inside, 1e-6)

    def test_zero_error_keeps_weights(self):
        rng = np.random.default_rng(10)
        block = sc.make_input("qam16", rng, 256)
        _, spectrum = fm.beam_block(block, fm.unity_field())
        acc, field, _ = fm.adapt_update(np.zeros((2, 192), np.int64), spectrum,
                                        fm.unity_field(), fm.unity_taps(),
                                        65535)
        np.testing.assert_array_equal(acc, fm.unity_taps())
        np.testing.assert_array_equal(field, fm.unity_field())

    def test_accumulator_saturates(self):
        rng = np.random.default_rng(11)
        block = sc.make_input("qam16", rng, 256, -6.0)
        _, spectrum = fm.beam_block(block, fm.unity_field())
        acc = fm.unity_taps()
        for _ in range(4):
            acc, _, _ = fm.adapt_update(-block[:, 64:], spectrum,
                                        fm.unity_field(), acc, 65535)
        self.assertEqual(acc.max(), (1 << 16) - 1)
        self.assertEqual(acc.min(), -(1 << 16))


class FramerTest(unittest.TestCase):

    def stream(self, cycles, valid_cycles):
        valid = np.zeros(cycles, bool)
        valid[list(valid_cycles)] = True
        data = fm.complex_int(np.arange(cycles), -np.arange(cycles))
        return valid, data

    def test_lock_and_phase(self):
        valid, data = self.stream(64, range(6, 64, 4))
        framer = fm.Framer()
        slots, missing, dropped = framer.run(valid, data)
        self.assertEqual(list(slots[0, :4]), [0, 0, 6, 10])
        self.assertFalse(missing.any() or dropped.any())
        self.assertFalse(framer.status_phase or framer.status_missing)

    def test_slot_edges(self):
        valid, data = self.stream(16, [0, 4, 5])
        slots, missing, dropped = fm.Framer().run(valid, data)
        self.assertEqual(list(slots[0]), [0, 4, 0, 0])
        self.assertEqual(list(missing), [False, False, True, True])
        self.assertEqual(list(dropped), [False, False, True, False])

    def test_drop_missing_and_relock(self):
        cycles = list(range(2, 40, 4)) + [41] + list(range(46, 60, 4)) \
            + list(range(73, 100, 4))
        valid, data = self.stream(100, cycles)
        framer = fm.Framer()
        slots, missing, dropped = framer.run(valid, data)
        self.assertTrue(framer.status_phase and framer.status_missing)
        self.assertEqual(list(slots[0, 10:16]), [38, 0, 46, 50, 54, 58])
        self.assertEqual(list(np.flatnonzero(missing)),
                         [11, 16, 17, 18, 19, 20, 21])
        self.assertEqual(list(np.flatnonzero(dropped)), [11, 19, 20, 21])
        self.assertEqual(list(slots[0, 21:25]), [0, 85, 89, 93])
        self.assertTrue(framer.status_relock and framer.phase == 1)

    def test_other_phase_restarts_count(self):
        cycles = list(range(2, 20, 4)) + [21, 25, 28, 33, 37, 41, 45]
        valid, data = self.stream(52, cycles)
        framer = fm.Framer()
        slots, _, dropped = framer.run(valid, data)
        self.assertEqual(framer.phase, 1)
        self.assertEqual(list(np.flatnonzero(dropped)), [6, 7, 9, 10, 11])
        self.assertEqual(slots[0, 12], 45)


class ControlTest(unittest.TestCase):

    @staticmethod
    def enabled(value, relock_stop=True):
        control = fm.Control()
        control.cycle(ctrl_write=value | (fm.CTRL_RELOCK_STOP if relock_stop else 0))
        return control

    def test_reset_values(self):
        control = fm.Control()
        self.assertEqual(control.ctrl, fm.CTRL_RESET)
        self.assertEqual(fm.CTRL_RESET, 0x10)
        self.assertFalse(control.adapt_stop)

    def test_relock_with_adaptation_on(self):
        control = self.enabled(0xF)
        self.assertEqual(control.cycle(relock=True), 0xF)
        self.assertEqual(control.ctrl, 0x10)
        self.assertTrue(control.adapt_stop)
        self.assertEqual(control.cycle(), 0)

    def test_relock_with_every_enable_off(self):
        control = fm.Control()
        self.assertEqual(control.cycle(relock=True), 0)
        self.assertEqual(control.ctrl, 0x10)
        self.assertFalse(control.adapt_stop)

    def test_relock_stop_off_is_release_2_2(self):
        control = self.enabled(0x9, relock_stop=False)
        self.assertEqual(control.cycle(relock=True), 0)
        self.assertEqual(control.ctrl, 0x9)
        self.assertFalse(control.adapt_stop)
        self.assertEqual(control.cycle(ctrl_write=0x3), 0xA)

    def test_clear_is_a_write_of_zero(self):
        for value in (0x1, 0x5, 0xA, 0xF):
            relock = self.enabled(value)
            write = self.enabled(value)
            self.assertEqual(relock.cycle(relock=True), write.cycle(ctrl_write=0x10))
            self.assertEqual(relock.adapt_en, write.adapt_en)
            self.assertEqual(relock.change, value)

    def test_write_in_the_relock_cycle_loses(self):
        # A bit that was 0 and is written 1 stays 0 and gets no change pulse,
        # and ADAPT_STOP is set by the written value
        control = fm.Control()
        self.assertEqual(control.cycle(ctrl_write=0x12, relock=True), 0)
        self.assertEqual(control.ctrl, 0x10)
        self.assertTrue(control.adapt_stop)

        # Bits that were 1 change whatever the write gives them
        for old, new in ((0x1, 0x13), (0x1, 0x12), (0x6, 0x1F), (0x3, 0x13)):
            control = self.enabled(old)
            self.assertEqual(control.cycle(ctrl_write=new, relock=True), old)
            self.assertEqual(control.adapt_en, 0)
            self.assertTrue(control.adapt_stop)

    def test_adapt_stop_needs_an_enable_after_the_cycle(self):
        control = self.enabled(0x3)
        self.assertEqual(control.cycle(ctrl_write=0x10, relock=True), 0x3)
        self.assertFalse(control.adapt_stop)
        control = fm.Control()
        control.cycle(ctrl_write=0x10, relock=True)
        self.assertFalse(control.adapt_stop)

    def test_relock_judged_by_relock_stop_before_the_write(self):
        control = fm.Control()
        self.assertEqual(control.cycle(ctrl_write=0x04, relock=True), 0)
        self.assertEqual(control.ctrl, 0x00)
        self.assertTrue(control.adapt_stop)
        control.cycle(ctrl_write=0x04)
        self.assertEqual(control.cycle(relock=True), 0)
        self.assertEqual(control.ctrl, 0x04)

        control = self.enabled(0x0, relock_stop=False)
        self.assertEqual(control.cycle(ctrl_write=0x14, relock=True), 0x4)
        self.assertEqual(control.ctrl, 0x14)
        self.assertFalse(control.adapt_stop)
        self.assertEqual(control.cycle(relock=True), 0x4)
        self.assertEqual(control.ctrl, 0x10)

    def test_adapt_stop_write_one_to_clear(self):
        control = self.enabled(0x1)
        control.cycle(relock=True)
        control.cycle(status_write=~fm.STATUS_ADAPT_STOP & 0xFFFFFFFF)
        self.assertTrue(control.adapt_stop)
        control.cycle(status_write=fm.STATUS_ADAPT_STOP)
        self.assertFalse(control.adapt_stop)

    def test_adapt_stop_clear_and_set_in_one_cycle(self):
        control = self.enabled(0x1)
        control.cycle(relock=True)
        control.cycle(ctrl_write=0x11)
        control.cycle(status_write=fm.STATUS_ADAPT_STOP, relock=True)
        self.assertTrue(control.adapt_stop)
        control = self.enabled(0x2)
        control.cycle(status_write=fm.STATUS_ADAPT_STOP, relock=True)
        self.assertTrue(control.adapt_stop)

    def test_resets(self):
        # rst_n clears both new bits; hresetn reaches no sample-domain
        # register, so idle cycles stand for it
        control = self.enabled(0x5)
        control.cycle(relock=True)
        control.cycle(ctrl_write=0x0)
        for _ in range(4):
            control.cycle()
        self.assertEqual(control.ctrl, 0x00)
        self.assertTrue(control.adapt_stop)
        control.reset()
        self.assertEqual(control.ctrl, 0x10)
        self.assertFalse(control.adapt_stop)

    def test_only_loop_back_relocks_stop(self):
        # Beam relocks, off-phase and missing loop-back valids reach the
        # register file as other status bits, and only a loop-back relock
        # clears the enables: the framer flags relock exactly on a relock
        cycles = list(range(2, 40, 4)) + [41] + list(range(46, 60, 4)) \
            + list(range(73, 100, 4))
        valid = np.zeros(100, dtype=bool)
        valid[cycles] = True
        data = np.zeros((2, 100), dtype=np.int64)
        slots, missing, phase, relock, _ = scenarios.frame(valid, data, 25)
        self.assertTrue(missing.any() and phase.any())
        self.assertEqual(list(np.flatnonzero(relock)), [22])
        control = self.enabled(0xF)
        for slot in range(25):
            control.cycle(relock=bool(relock[slot]))
            self.assertEqual(control.adapt_en, 0xF if slot < 22 else 0)


class EnergyTest(unittest.TestCase):

    @staticmethod
    def block_with_sum(total):
        """192 error samples whose squares add up to total exactly."""
        error = np.zeros((2, fm.NEW_SAMPLES), dtype=np.int64)
        flat = error.reshape(-1)
        for index in range(flat.size):
            flat[index] = min(int(np.sqrt(total)), 32767)
            while flat[index] ** 2 > total:
                flat[index] -= 1
            total -= int(flat[index]) ** 2
        assert total == 0
        return error

    def test_shift_rounds_down(self):
        for total in (0, 63, 64, 127, 64 * 1000 + 63):
            block = self.block_with_sum(total)
            self.assertEqual(fm.error_energy(block), (total, total >> 6))

    def test_saturation_at_the_bound(self):
        top = 1 << 38
        self.assertEqual(fm.error_energy(self.block_with_sum(top - 65))[1], (1 << 32) - 2)
        self.assertEqual(fm.error_energy(self.block_with_sum(top - 1))[1], (1 << 32) - 1)
        self.assertEqual(fm.error_energy(self.block_with_sum(top))[1], (1 << 32) - 1)
        self.assertEqual(fm.error_energy(self.block_with_sum(top + 64 * 5))[1], (1 << 32) - 1)

    def test_full_scale_window(self):
        block = np.full((2, fm.NEW_SAMPLES), -32768, dtype=np.int64)
        total, value = fm.error_energy(block)
        self.assertEqual(total, fm.NEW_SAMPLES << 31)
        self.assertLess(total, 1 << 39)
        self.assertEqual(value, (1 << 32) - 1)

    def test_error_saturates_before_squaring(self):
        reference = np.full((2, fm.NEW_SAMPLES), 32767, dtype=np.int64)
        loopback = np.full((2, fm.NEW_SAMPLES), -32768, dtype=np.int64)
        error = fm.error_sample(reference, loopback)
        self.assertEqual(fm.error_energy(error)[0], 2 * fm.NEW_SAMPLES * 32767 ** 2)

    def test_invalid_window_keeps_value(self):
        registers = fm.ErrorEnergy()
        first = self.block_with_sum(64 * 777)
        second = self.block_with_sum(64 * 5)
        self.assertEqual(registers.window(2, first, True), 777)
        self.assertEqual(registers.window(2, second, False), 777)
        self.assertEqual(registers.window(1, second, True), 5)
        self.assertEqual(registers.value, [0, 5, 777, 0])


class AdaptationTest(unittest.TestCase):

    def run_loop(self, step, blocks, response=None, noise_db=None, seed=12):
        rng = np.random.default_rng(seed)
        x16 = sc.make_input("qam16", rng, 192 * blocks)
        chain = sc.Chain(taps=CHAIN_TAPS, gain=0.9, delay=5, noise_db=noise_db,
                         seed=seed)
        channel = sc.channel_field(chain.response() if response else
                                   np.ones(256))
        return sc.run_block_lms(x16, chain, channel, step)

    def test_default_step_converges(self):
        for response in (False, True):
            run = self.run_loop(1024, 200, response)
            self.assertGreater(run.error_db[0], -17)
            self.assertLess(np.mean(run.error_db[150:]), -57)

    def test_largest_recommended_step(self):
        run = self.run_loop(8192, 200)
        self.assertLess(np.mean(run.error_db[20:40]), -50)
        self.assertLess(np.mean(run.error_db[150:]), -52)

    @unittest.skipUnless(LONG, "long run")
    def test_long_run_keeps_taps(self):
        config = fm.Config()
        run = self.run_loop(1024, 10000, noise_db=-72.0, seed=13)
        weights = fm.to_complex(fm.field_to_coef(run.weight_field, config))
        response = np.fft.ifft(weights[fm.REV4]) / config.coef_one
        inside = np.sum(np.abs(response[:65]) ** 2)
        outside = np.sum(np.abs(response[65:]) ** 2)
        self.assertLess(outside / inside, 1e-6)
        self.assertLess(np.mean(run.error_db[-500:]), -55)


if __name__ == "__main__":
    unittest.main(argv=[arg for arg in sys.argv if arg != "--long"])
