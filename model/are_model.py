"""Bit-exact reference model of the ARE azimuth rate estimator."""

import math
from dataclasses import dataclass, field

LINE_LENGTH = 256
LOOK_LENGTH = 128
MAP_LAGS = range(-16, 16)
MAX_ITERATIONS = 8

STOP_CONVERGED = 1
STOP_CONTRAST = 2
STOP_LIMIT = 3
STOP_NO_PEAK = 4
STOP_FRAMING = 5


# Integer helpers

def sat16(value):
    return max(-32768, min(32767, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def bitrev7(index):
    result = 0
    for bit in range(7):
        result |= ((index >> bit) & 1) << (6 - bit)
    return result


def pack_complex(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


# Trigonometric table

def round_half_up(value):
    # A value this close to a rounding boundary would depend on the float library.
    fraction = value + 0.5 - math.floor(value + 0.5)
    assert 1e-6 < fraction < 1 - 1e-6, f"table value {value} too close to a rounding boundary"
    return math.floor(value + 0.5)


def trig_table():
    cosine = []
    sine = []
    for index in range(1024):
        angle = 2.0 * math.pi * index / 1024.0
        cosine.append(round_half_up(32767.0 * math.cos(angle)))
        sine.append(round_half_up(32767.0 * math.sin(angle)))
    return cosine, sine


COSINE, SINE = trig_table()


def twiddle(k, inverse):
    if inverse:
        return (COSINE[8 * k], SINE[8 * k])
    return (COSINE[8 * k], -SINE[8 * k])


# Dechirp

def dechirp(line, rate):
    output = []
    for n, (x_re, x_im) in enumerate(line):
        m = n - 128
        phase = (rate * m * m) % (1 << 32)
        index = phase >> 22
        c = COSINE[index]
        s = SINE[index]
        y_re = sat16((x_re * c + x_im * s + (1 << 14)) >> 15)
        y_im = sat16((x_im * c - x_re * s + (1 << 14)) >> 15)
        output.append((y_re, y_im))
    return output


# First radix-2 stage

def first_stage(dechirped, look):
    samples = dechirped[LOOK_LENGTH * look:LOOK_LENGTH * (look + 1)]
    array = [None] * LOOK_LENGTH
    for j in range(64):
        a = samples[bitrev7(2 * j)]
        b = samples[bitrev7(2 * j) + 64]
        # The difference can reach 32768 (a = 32767, b = -32768), so it saturates like the butterfly.
        array[2 * j] = (sat16((a[0] + b[0] + 1) >> 1), sat16((a[1] + b[1] + 1) >> 1))
        array[2 * j + 1] = (sat16((a[0] - b[0] + 1) >> 1), sat16((a[1] - b[1] + 1) >> 1))
    return array


# Butterfly

def butterfly(a, b, w):
    t_re = b[0] * w[0] - b[1] * w[1]
    t_im = b[0] * w[1] + b[1] * w[0]
    top = (sat16((a[0] * (1 << 15) + t_re + (1 << 15)) >> 16),
           sat16((a[1] * (1 << 15) + t_im + (1 << 15)) >> 16))
    bottom = (sat16((a[0] * (1 << 15) - t_re + (1 << 15)) >> 16),
              sat16((a[1] * (1 << 15) - t_im + (1 << 15)) >> 16))
    return top, bottom


def butterfly_stage(array, span, inverse):
    output = list(array)
    for p in range(LOOK_LENGTH):
        if p & span:
            continue
        k = (p % span) * 64 // span
        output[p], output[p + span] = butterfly(array[p], array[p + span], twiddle(k, inverse))
    return output


def transform_stages(array, spans, inverse):
    for span in spans:
        array = butterfly_stage(array, span, inverse)
    return array


# Look transforms

def look_transform(first_stage_array):
    return transform_stages(first_stage_array, (2, 4, 8, 16, 32, 64), inverse=False)


# Intensities and the line sums

def intensities(spectrum, int_shift):
    output = []
    for real, imaginary in spectrum:
        output.append(min(32767, (real * real + imaginary * imaginary) >> int_shift))
    return output


def line_sum(intensity0, intensity1):
    return sum(intensity0) + sum(intensity1)


def square_sum(intensity0, intensity1):
    return sum(value * value for value in intensity0) + sum(value * value for value in intensity1)


def intensity_array(intensity0, intensity1):
    array = [None] * LOOK_LENGTH
    for q in range(LOOK_LENGTH):
        array[bitrev7(q)] = (intensity0[q], intensity1[q])
    return array


# Intensity transform

def intensity_transform(array):
    return transform_stages(array, (1, 2, 4, 8, 16, 32, 64), inverse=False)


# Cross-spectrum

def bank_word_part(word):
    if word == 0:
        return 0, 0
    if word == 1:
        return 64, 0
    return word >> 1, word & 1


def cross_spectrum_terms(spectrum):
    products = []
    for k in range(65):
        a = spectrum[k]
        b = spectrum[(128 - k) % 128]
        u0 = (a[0] + b[0], a[1] - b[1])
        u1 = (a[1] + b[1], b[0] - a[0])
        p_re = u0[0] * u1[0] + u0[1] * u1[1]
        p_im = u0[1] * u1[0] - u0[0] * u1[1]
        products.append((p_re, p_im))
    terms = []
    for word in range(128):
        k, part = bank_word_part(word)
        terms.append((products[k][part] + (1 << 7)) >> 8)
    return terms


def accumulate(bank, terms):
    unclamped = [total + term for total, term in zip(bank, terms)]
    clamped = [sat32(total) for total in unclamped]
    saturated = clamped != unclamped
    return clamped, saturated


# Bright-target rule

def line_left_out(bright_exp, line_sum):
    # The exponent 0 turns the rule off, so that software written for the base keeps every line.
    return bright_exp != 0 and line_sum > (1 << bright_exp)


# One line

@dataclass
class LineTrace:
    looks: list
    z_array: list
    f_array: list
    line_sum: int
    square_sum: int
    terms: list


def process_line(line, rate, int_shift):
    dechirped = dechirp(line, rate)
    looks = [first_stage(dechirped, look) for look in (0, 1)]
    spectra = [look_transform(array) for array in looks]
    intensity0 = intensities(spectra[0], int_shift)
    intensity1 = intensities(spectra[1], int_shift)
    z_array = intensity_array(intensity0, intensity1)
    f_array = intensity_transform(z_array)
    return LineTrace(
        looks=looks,
        z_array=z_array,
        f_array=f_array,
        line_sum=line_sum(intensity0, intensity1),
        square_sum=square_sum(intensity0, intensity1),
        terms=cross_spectrum_terms(f_array),
    )


# Evaluation: normalization

def normalize(bank):
    largest = max(abs(value) for value in bank)
    shift = max(0, largest.bit_length() - 15)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return [sat16((value + rounding) >> shift) for value in bank]


# Evaluation: spectrum

def spectrum_array(normalized):
    natural = [None] * LOOK_LENGTH
    natural[0] = (normalized[0], 0)
    natural[64] = (normalized[1], 0)
    for k in range(1, 64):
        natural[k] = (normalized[2 * k], normalized[2 * k + 1])
        # Negating -32768 cannot be held in 16 bits, so the conjugate saturates.
        natural[128 - k] = (normalized[2 * k], sat16(-normalized[2 * k + 1]))
    array = [None] * LOOK_LENGTH
    for k in range(LOOK_LENGTH):
        array[bitrev7(k)] = natural[k]
    return array


# Evaluation: inverse transform

def inverse_transform(array):
    return transform_stages(array, (1, 2, 4, 8, 16, 32, 64), inverse=True)


# Evaluation: correlation map

def correlation_map(correlation):
    return [pack_complex(correlation[lag % 128]) for lag in MAP_LAGS]


# Evaluation: peak and interpolation

def peak_lag(correlation):
    best_lag = MAP_LAGS[0]
    for lag in MAP_LAGS:
        if correlation[lag % 128][0] > correlation[best_lag % 128][0]:
            best_lag = lag
    return best_lag


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def interpolate(correlation, lag):
    before = correlation[(lag - 1) % 128][0]
    centre = correlation[lag % 128][0]
    after = correlation[(lag + 1) % 128][0]
    if not (centre > before and centre > after):
        return False, 0
    numerator = before - after
    denominator = before - 2 * centre + after
    fraction = divide_toward_zero(128 * numerator, denominator)
    return True, 256 * lag + fraction


# Evaluation: contrast

def contrast_above(sums, best_sums):
    s1, s2 = sums
    best_s1, best_s2 = best_sums
    # The zero rule comes first, because cross-multiplication alone would rank every contrast equal to a zero one.
    if s1 == 0:
        return False
    if best_s1 == 0:
        return s2 > 0
    return s2 * best_s1 * best_s1 > best_s2 * s1 * s1


# Evaluation: rate update

def update_rate(rate, gain, drift):
    return signed32(rate + ((gain * drift) >> 8))


# One iteration

@dataclass
class Config:
    lines: int
    rate_init: int
    rate_gain: int
    drift_thresh: int
    int_shift: int
    max_iter: int
    bright_exp: int = 0

    def check(self):
        assert 1 <= self.lines <= 64
        assert -(1 << 31) <= self.rate_init < (1 << 31)
        assert -(1 << 31) <= self.rate_gain < (1 << 31)
        assert 0 <= self.drift_thresh < (1 << 16)
        assert 0 <= self.int_shift < 32
        assert 1 <= self.max_iter <= MAX_ITERATIONS
        assert 0 <= self.bright_exp < 64


@dataclass
class Iteration:
    number: int
    rate: int
    s1: int
    s2: int
    bank: list
    correlation: list
    map_words: list
    lag: int
    has_peak: bool
    drift: int
    largest_sum: int
    saturated: bool
    excluded: list
    lines: list = field(repr=False)


def run_iteration(number, config, block, rate):
    bank = [0] * 128
    s1 = 0
    s2 = 0
    largest_sum = 0
    saturated = False
    excluded = []
    traces = []
    for line_index, line in enumerate(block[:config.lines]):
        trace = process_line(line, rate, config.int_shift)
        s1 += trace.line_sum
        s2 += trace.square_sum
        if line_left_out(config.bright_exp, trace.line_sum):
            excluded.append(line_index)
        else:
            bank, line_saturated = accumulate(bank, trace.terms)
            saturated = saturated or line_saturated
        largest_sum = max(largest_sum, max(abs(value) for value in bank))
        traces.append(trace)
    assert s1 < (1 << 32) and s2 < (1 << 48)
    correlation = inverse_transform(spectrum_array(normalize(bank)))
    lag = peak_lag(correlation)
    has_peak, drift = interpolate(correlation, lag)
    return Iteration(
        number=number,
        rate=rate,
        s1=s1,
        s2=s2,
        bank=bank,
        correlation=correlation,
        map_words=correlation_map(correlation),
        lag=lag,
        has_peak=has_peak,
        drift=drift,
        largest_sum=largest_sum,
        saturated=saturated,
        excluded=excluded,
        lines=traces,
    )


# Run

@dataclass
class Result:
    stop: int
    iterations: list
    reported: Iteration

    @property
    def iterations_run(self):
        return len(self.iterations)


def run(config, block):
    config.check()
    assert len(block) >= config.lines and all(len(line) == LINE_LENGTH for line in block)
    rate = config.rate_init
    best = None
    iterations = []
    for number in range(1, config.max_iter + 1):
        current = run_iteration(number, config, block, rate)
        iterations.append(current)

        # Decision, in the specification's order
        if not current.has_peak:
            return Result(STOP_NO_PEAK, iterations, current)
        if abs(current.drift) < config.drift_thresh:
            return Result(STOP_CONVERGED, iterations, current)
        if best is not None and not contrast_above((current.s1, current.s2), (best.s1, best.s2)):
            return Result(STOP_CONTRAST, iterations, best)
        best = current
        if number == config.max_iter:
            return Result(STOP_LIMIT, iterations, best)
        rate = update_rate(rate, config.rate_gain, current.drift)
    raise AssertionError("the iteration limit always stops the run")
