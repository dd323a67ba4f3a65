"""Check the reference model's fixed-point arithmetic against float transforms."""

import os
import random
import sys
import unittest
from dataclasses import replace

try:
    import numpy
except ImportError:
    print("FAIL: numpy is needed for the float comparison")
    sys.exit(1)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import are_model as model
import gen_cases

# Each stage rounds once and halves the earlier errors, and the unit twiddle W[0] is 32767/32768,
# which costs up to 3.5 LSB at the DC bin of a full-scale intensity transform.
TRANSFORM_TOLERANCE = 4.0
TRANSFORM_RMS_TOLERANCE = 0.6
DRIFT_TOLERANCE = 4


def to_complex(values):
    return numpy.array([complex(real, imaginary) for real, imaginary in values])


def errors(fixed, reference):
    fixed = to_complex(fixed)
    return numpy.concatenate([numpy.abs(fixed.real - reference.real), numpy.abs(fixed.imag - reference.imag)])


def float_drift(config, block, rate):
    # Map drift in floating point, with the model's table phases so that only the arithmetic differs.
    cross = numpy.zeros(128, dtype=complex)
    for line in block[:config.lines]:
        # The bright-target rule decides on the model's own line sum
        if config.bright_exp and model.line_left_out(config.bright_exp,
                                                     model.process_line(line, rate, config.int_shift).line_sum):
            continue
        samples = to_complex(line)
        m = numpy.arange(256) - 128
        index = ((rate * m * m) % (1 << 32)) >> 22
        angle = 2 * numpy.pi * index / 1024
        dechirped = samples * numpy.exp(-1j * angle)
        looks = [numpy.fft.fft(dechirped[128 * look:128 * (look + 1)]) / 128 for look in (0, 1)]
        intensity = [numpy.abs(look) ** 2 / 2 ** config.int_shift for look in looks]
        spectra = [numpy.fft.fft(values) for values in intensity]
        cross += spectra[0] * numpy.conj(spectra[1])
    correlation = numpy.fft.ifft(cross).real
    lags = numpy.arange(-16, 16)
    lag = int(lags[numpy.argmax(correlation[lags % 128])])
    before, centre, after = correlation[(lag - 1) % 128], correlation[lag % 128], correlation[(lag + 1) % 128]
    return 256 * lag + 128 * (before - after) / (before - 2 * centre + after)


class TrigTable(unittest.TestCase):

    def test_table_rounds_the_float_values(self):
        angle = 2 * numpy.pi * numpy.arange(1024) / 1024
        self.assertLessEqual(numpy.max(numpy.abs(numpy.array(model.COSINE) - 32767 * numpy.cos(angle))), 0.5)
        self.assertLessEqual(numpy.max(numpy.abs(numpy.array(model.SINE) - 32767 * numpy.sin(angle))), 0.5)


class Transforms(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(1)

    def check_errors(self, fixed, reference):
        error = errors(fixed, reference)
        self.assertLessEqual(error.max(), TRANSFORM_TOLERANCE)
        self.assertLessEqual(numpy.sqrt(numpy.mean(error ** 2)), TRANSFORM_RMS_TOLERANCE)

    def test_dechirp_tracks_complex_rotation(self):
        line = [(self.rng.randint(-20000, 20000), self.rng.randint(-20000, 20000)) for _ in range(256)]
        rate = 0x01234567
        m = numpy.arange(256) - 128
        angle = 2 * numpy.pi * (((rate * m * m) % (1 << 32)) >> 22) / 1024
        reference = to_complex(line) * numpy.exp(-1j * angle)
        error = errors(model.dechirp(line, rate), reference)
        self.assertLessEqual(error.max(), 2.0)

    def test_look_transform_tracks_fft(self):
        for _ in range(20):
            dechirped = [(self.rng.randint(-16000, 16000), self.rng.randint(-16000, 16000)) for _ in range(256)]
            for look in (0, 1):
                fixed = model.look_transform(model.first_stage(dechirped, look))
                reference = numpy.fft.fft(to_complex(dechirped[128 * look:128 * (look + 1)])) / 128
                self.check_errors(fixed, reference)

    def test_intensity_transform_tracks_fft(self):
        for _ in range(20):
            intensity0 = [self.rng.randint(0, 32767) for _ in range(128)]
            intensity1 = [self.rng.randint(0, 32767) for _ in range(128)]
            fixed = model.intensity_transform(model.intensity_array(intensity0, intensity1))
            reference = numpy.fft.fft(numpy.array(intensity0) + 1j * numpy.array(intensity1)) / 128
            self.check_errors(fixed, reference)

    def test_inverse_transform_tracks_ifft(self):
        for _ in range(20):
            spectrum = [(self.rng.randint(-32767, 32767), self.rng.randint(-32767, 32767)) for _ in range(128)]
            array = [None] * 128
            for k in range(128):
                array[model.bitrev7(k)] = spectrum[k]
            self.check_errors(model.inverse_transform(array), numpy.fft.ifft(to_complex(spectrum)))

    def test_cross_spectrum_separates_the_looks(self):
        intensity0 = [self.rng.randint(0, 32767) for _ in range(128)]
        intensity1 = [self.rng.randint(0, 32767) for _ in range(128)]
        spectrum = model.intensity_transform(model.intensity_array(intensity0, intensity1))
        terms = model.cross_spectrum_terms(spectrum)
        product = 4 * (numpy.fft.fft(intensity0) / 128) * numpy.conj(numpy.fft.fft(intensity1) / 128) / 256
        reference = [product[0].real, product[64].real]
        for k in range(1, 64):
            reference += [product[k].real, product[k].imag]
        scale = numpy.max(numpy.abs(reference))
        self.assertLessEqual(numpy.max(numpy.abs(numpy.array(terms) - reference)) / scale, 1e-3)


class Evaluation(unittest.TestCase):

    def test_interpolation_truncates_toward_zero(self):
        correlation = [(0, 0)] * 128
        correlation[126] = (10, 0)
        correlation[127] = (20, 0)
        correlation[0] = (15, 0)
        self.assertEqual(model.interpolate(correlation, -1), (True, -256 + 42))
        correlation[126] = (15, 0)
        correlation[0] = (10, 0)
        self.assertEqual(model.interpolate(correlation, -1), (True, -256 - 42))

    def test_flat_top_has_no_peak(self):
        correlation = [(5, 0)] * 128
        self.assertEqual(model.peak_lag(correlation), -16)
        self.assertEqual(model.interpolate(correlation, -16), (False, 0))

    def test_contrast_rules(self):
        self.assertFalse(model.contrast_above((10, 100), (10, 100)))
        self.assertTrue(model.contrast_above((10, 101), (10, 100)))
        self.assertFalse(model.contrast_above((0, 0), (10, 100)))
        self.assertTrue(model.contrast_above((10, 100), (0, 0)))

    def test_rate_update_wraps(self):
        self.assertEqual(model.update_rate(0x7FFFFFFF, 1 << 8, 1), -(1 << 31))
        self.assertEqual(model.update_rate(0, -(1 << 16), 3), -(3 << 8))

    def test_drift_tracks_float_map_drift(self):
        # The full-scale case saturates by design, so its float drift differs.
        for case in gen_cases.build_cases():
            if case.name == "full_scale":
                continue
            result = model.run(case.config, case.block)
            for iteration in [iteration for iteration in result.iterations if iteration.has_peak]:
                reference = float_drift(case.config, case.block, iteration.rate)
                self.assertLessEqual(abs(iteration.drift - reference), DRIFT_TOLERANCE,
                                     f"{case.name} iteration {iteration.number}")


class BrightRule(unittest.TestCase):

    def test_limit_is_strict_and_zero_is_off(self):
        for exponent in range(1, 64):
            self.assertFalse(model.line_left_out(exponent, 1 << exponent))
            self.assertTrue(model.line_left_out(exponent, (1 << exponent) + 1))
        for line_sum in (0, 1, 2, 1 << 23):
            self.assertFalse(model.line_left_out(0, line_sum))

    def test_line_left_out_still_counts_in_the_sums(self):
        # At INT_SHIFT = 8 every line of the bright_target scene adds cross-spectrum terms, and only line 3 is
        # above 2^16.
        case = next(case for case in gen_cases.build_cases() if case.name == "bright_target")
        config = replace(case.config, int_shift=8)
        rule_off = model.run_iteration(1, config, case.block, config.rate_init)
        rule_on = model.run_iteration(1, replace(config, bright_exp=16), case.block, config.rate_init)
        self.assertEqual(rule_on.excluded, [3])
        self.assertEqual(rule_off.excluded, [])
        self.assertEqual((rule_on.s1, rule_on.s2), (rule_off.s1, rule_off.s2))
        bank = [0] * 128
        for number, trace in enumerate(rule_off.lines):
            self.assertTrue(any(trace.terms))
            if number != 3:
                bank, _ = model.accumulate(bank, trace.terms)
        self.assertEqual(rule_on.bank, bank)
        self.assertNotEqual(rule_on.bank, rule_off.bank)

    def test_config_holds_the_exponent_range(self):
        config = model.Config(lines=1, rate_init=0, rate_gain=0, drift_thresh=0, int_shift=0, max_iter=1)
        self.assertEqual(config.bright_exp, 0)
        config.bright_exp = 63
        config.check()
        config.bright_exp = 64
        with self.assertRaises(AssertionError):
            config.check()


if __name__ == "__main__":
    unittest.main()
