"""Generate the testbench cases in tests/cases from the reference model, or compare them with --check."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import are_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_PATH = os.path.join(ROOT, "tests", "cases")

TRUE_RATE = 1 << 22
RATE_ERROR = 1 << 20
HALF_GAIN = -(1 << 16)
CASE_FILES = ("config.hex", "samples.hex", "expect.hex", "looks.hex", "lines.hex", "xspec.hex")


# Scene synthesis, in integers so that every machine writes the same files

def rotate(value, index):
    c = model.COSINE[index]
    s = model.SINE[index]
    return ((value[0] * c - value[1] * s + (1 << 14)) >> 15,
            (value[0] * s + value[1] * c + (1 << 14)) >> 15)


def chirp_line(rng, rate, amplitudes, noise):
    targets = [(rng.randint(-100, 100), rng.randint(0, 1023) << 22, amplitude) for amplitude in amplitudes]
    line = []
    for n in range(model.LINE_LENGTH):
        m = n - 128
        real = rng.randint(-noise, noise)
        imaginary = rng.randint(-noise, noise)
        for centre, offset, amplitude in targets:
            index = ((rate * (m - centre) ** 2 + offset) % (1 << 32)) >> 22
            real += (amplitude * model.COSINE[index] + (1 << 14)) >> 15
            imaginary += (amplitude * model.SINE[index] + (1 << 14)) >> 15
        line.append((model.sat16(real), model.sat16(imaginary)))
    return line


def point_scene(seed, lines, rate, strong=None):
    rng = random.Random(seed)
    block = []
    for number in range(lines):
        amplitudes = [rng.randint(1500, 4000) for _ in range(rng.randint(1, 3))]
        if strong is not None:
            amplitudes = [strong[1]] if number == strong[0] else [rng.randint(800, 1400)]
        block.append(chirp_line(rng, rate, amplitudes, 40))
    return block


def band_line(rng, rate, first_bins, amplitude):
    # Look L gets a flat spectrum over 64 bins from first_bins[L], then the chirp of the given rate.
    phases = [[rng.randint(0, 1023) for _ in range(64)] for _ in (0, 1)]
    line = []
    for n in range(model.LINE_LENGTH):
        look = n // model.LOOK_LENGTH
        r = n % model.LOOK_LENGTH
        real = 0
        imaginary = 0
        for bin_offset in range(64):
            q = first_bins[look] + bin_offset
            index = 8 * q * r + phases[look][bin_offset]
            real += (amplitude * model.COSINE[index % 1024] + (1 << 14)) >> 15
            imaginary += (amplitude * model.SINE[index % 1024] + (1 << 14)) >> 15
        m = n - 128
        chirp_index = ((rate * m * m) % (1 << 32)) >> 22
        line.append(tuple(model.sat16(part) for part in rotate((real, imaginary), chirp_index)))
    return line


def single_sample_line(rng):
    # One sample at r = 0 of each look spreads to the same value in every bin, so intensities are flat.
    line = [(0, 0)] * model.LINE_LENGTH
    line[0] = (rng.randint(12000, 20000), rng.randint(-8000, 8000))
    line[128] = (rng.randint(-20000, -12000), rng.randint(-8000, 8000))
    return line


def full_scale_line(rng):
    levels = (-32768, 32767)
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(model.LINE_LENGTH)]


def square_tone_line(rng, rate):
    # A full-scale square wave in each part, aligned with one bin, reaches 1.27 x 32767 in that bin.
    line = []
    for look in (0, 1):
        tone = rng.randint(0, 127)
        offset = rng.randint(0, 1023)
        for r in range(model.LOOK_LENGTH):
            index = (8 * tone * r + offset) % 1024
            square = (32767 if model.COSINE[index] >= 0 else -32768, 32767 if model.SINE[index] >= 0 else -32768)
            m = model.LOOK_LENGTH * look + r - 128
            chirp_index = ((rate * m * m) % (1 << 32)) >> 22
            line.append(tuple(model.sat16(part) for part in rotate(square, chirp_index)))
    return line


def strong_tone_line(rng, rate):
    # One strong and one weak tone per look, with the chirp applied, so that the look outputs reach bit 14
    line = []
    for look in (0, 1):
        tones = [(rng.randint(0, 127), rng.randint(0, 1023), rng.randint(20000, 31000)),
                 (rng.randint(0, 127), rng.randint(0, 1023), rng.randint(300, 1500))]
        for r in range(model.LOOK_LENGTH):
            real = 0
            imaginary = 0
            for tone, offset, amplitude in tones:
                index = (8 * tone * r + offset) % 1024
                real += (amplitude * model.COSINE[index] + (1 << 14)) >> 15
                imaginary += (amplitude * model.SINE[index] + (1 << 14)) >> 15
            m = model.LOOK_LENGTH * look + r - 128
            chirp_index = ((rate * m * m) % (1 << 32)) >> 22
            line.append(tuple(model.sat16(part) for part in rotate((real, imaginary), chirp_index)))
    return line


# Dechirp products sit exactly on a rounding step or one below it, so that the last bit of every product counts
ROUNDING_STEP = 1 << 15


def on_rounding_edge(product):
    return (product + (1 << 14)) % ROUNDING_STEP in (0, ROUNDING_STEP - 1)


def nearest_lift(value):
    value %= ROUNDING_STEP
    return value if value <= ROUNDING_STEP // 2 else value - ROUNDING_STEP


def rounding_edge_line(rng, rate):
    # Solves both products modulo 2^15 where C^2 + S^2 is odd, else the imaginary one where C is odd.
    line = []
    for n in range(model.LINE_LENGTH):
        index = ((rate * (n - 128) ** 2) % (1 << 32)) >> 22
        c = model.COSINE[index]
        s = model.SINE[index]
        target_re = rng.choice((0, ROUNDING_STEP - 1)) - (1 << 14)
        target_im = rng.choice((0, ROUNDING_STEP - 1)) - (1 << 14)
        determinant = c * c + s * s
        if determinant % 2 == 1:
            inverse = pow(determinant, -1, ROUNDING_STEP)
            real = nearest_lift((c * target_re - s * target_im) * inverse)
            imaginary = nearest_lift((s * target_re + c * target_im) * inverse)
        elif c % 2 == 1:
            real = rng.randint(-16384, 16384)
            imaginary = nearest_lift((target_im + real * s) * pow(c, -1, ROUNDING_STEP))
        else:
            real = rng.randint(-16384, 16384)
            imaginary = rng.randint(-16384, 16384)
        line.append((real, imaginary))
    return line


# Lines whose look 0 is zero give I0 = 0, so every cross-spectrum term of theirs is zero. They move S1 and S2 and
# leave the drift alone.
EXACT_SUM = 1 << 27
INTENSITY_LIMIT = 32767


def look_one_line(rate, amplitude, cancelled=()):
    # An impulse at n = 128, where the chirp phase is zero, gives every look-1 bin the same value (x / 128). A
    # tone of level 256, chirped for the rate, takes each cancelled bin of a full-scale impulse to zero.
    line = [(0, 0)] * model.LINE_LENGTH
    for r in range(model.LOOK_LENGTH):
        real, imaginary = amplitude if r == 0 else (0, 0)
        for k in cancelled:
            index = (8 * k * r) % 1024
            real -= (256 * model.COSINE[index] + (1 << 14)) >> 15
            imaginary -= (256 * model.SINE[index] + (1 << 14)) >> 15
        chirp_index = ((rate * r * r) % (1 << 32)) >> 22
        line[model.LOOK_LENGTH + r] = tuple(model.sat16(part) for part in rotate((real, imaginary), chirp_index))
    return line


def square_pair(value):
    for x in range(math.isqrt(value), -1, -1):
        y = math.isqrt(value - x * x)
        if x * x + y * y == value:
            return x, y
    return None


def square_pairs(total):
    # Every total is a sum of four squares, so two flat lines of intensity x^2 + y^2 each reach it.
    for first in range(total, -1, -1):
        pairs = (square_pair(first), square_pair(total - first))
        if None not in pairs:
            return [pair for pair in pairs if pair != (0, 0)]
    return []


def exact_sum_block(config, base):
    # Tops up S1 of iteration 2 to exactly 2^27 with lines that have look 0 zero, at INT_SHIFT = 0. They leave
    # the drift of iteration 1 as it is, and with it the rate of iteration 2, so their sums at that rate add up.
    assert config.int_shift == 0
    probe = replace(config, lines=len(base), max_iter=1)
    drift = model.run_iteration(1, probe, base, config.rate_init).drift
    rate = model.update_rate(config.rate_init, config.rate_gain, drift)
    remaining = EXACT_SUM - sum(model.process_line(line, rate, config.int_shift).line_sum for line in base)

    # With c bins cancelled the line sum is (128 - c) x 32767, which is c modulo 128, plus the intensity that
    # rounding leaves in the cancelled bins. The first run of bins whose sum has the residue we need is taken.
    runs = [(first, count) for first in range(1, model.LOOK_LENGTH)
            for count in range(model.LOOK_LENGTH - first + 1)]
    for first, count in runs:
        tuning = look_one_line(rate, (INTENSITY_LIMIT, 0), range(first, first + count))
        tuning_sum = model.process_line(tuning, rate, config.int_shift).line_sum
        if (remaining - tuning_sum) % model.LOOK_LENGTH == 0:
            break

    saturated, rest = divmod((remaining - tuning_sum) // model.LOOK_LENGTH, INTENSITY_LIMIT)
    fill = [look_one_line(rate, (INTENSITY_LIMIT, 0))] * saturated + [tuning]
    fill += [look_one_line(rate, (128 * x, 128 * y)) for x, y in square_pairs(rest)]
    return base + fill


# Cases

@dataclass
class Case:
    name: str
    description: str
    config: model.Config
    block: list
    stop: int
    iterations: int
    reported: int
    chirp_rate: int = None


def build_cases():
    cases = []
    scene = point_scene(11, 6, TRUE_RATE)

    cases.append(Case(
        "point_positive",
        "point targets, rate error +2^20, half gain, converges at iteration 3",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=600,
                     int_shift=9, max_iter=8),
        scene,
        model.STOP_CONVERGED, 3, 3, TRUE_RATE))

    cases.append(Case(
        "point_negative",
        "point targets, rate error -2^20, half gain, converges at iteration 6",
        model.Config(lines=5, rate_init=3 * TRUE_RATE // 2 - RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=100,
                     int_shift=10, max_iter=8),
        point_scene(12, 5, 3 * TRUE_RATE // 2),
        model.STOP_CONVERGED, 6, 6, 3 * TRUE_RATE // 2))

    cases.append(Case(
        "contrast_fall",
        "the point_positive scene with a lower threshold, contrast falls at iteration 4",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=100,
                     int_shift=9, max_iter=8),
        scene,
        model.STOP_CONTRAST, 4, 3, TRUE_RATE))

    bright = Case(
        "bright_target",
        "one bright target among weaker ones (LS of line 3 above 2^15, of the others below 2^10), "
        "rate error +2^20, converges at iteration 3",
        model.Config(lines=7, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=600,
                     int_shift=12, max_iter=8),
        point_scene(13, 7, TRUE_RATE, strong=(3, 10000)),
        model.STOP_CONVERGED, 3, 3, TRUE_RATE)
    cases.append(bright)

    cases.append(Case(
        "bright_limit",
        "the bright_target scene with e = 15, which leaves line 3 out of the cross-spectrum sum, and the other "
        "lines add no term, so no peak at iteration 1",
        replace(bright.config, bright_exp=15),
        bright.block,
        model.STOP_NO_PEAK, 1, 1))

    cases.append(Case(
        "bright_rule",
        "the bright_target scene at INT_SHIFT = 8, where every line adds cross-spectrum terms, with e = 16, "
        "which leaves line 3 out in every iteration and changes the correlation map, converges at iteration 3",
        replace(bright.config, int_shift=8, bright_exp=16),
        bright.block,
        model.STOP_CONVERGED, 3, 3, TRUE_RATE))

    cases.append(Case(
        "zero_block",
        "all-zero block, no peak at iteration 1",
        model.Config(lines=4, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=100, int_shift=9, max_iter=8),
        [[(0, 0)] * model.LINE_LENGTH for _ in range(4)],
        model.STOP_NO_PEAK, 1, 1))

    rng = random.Random(14)
    cases.append(Case(
        "flat_correlation",
        "one sample per look gives flat intensities and a flat correlation, no peak",
        model.Config(lines=4, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=100, int_shift=0, max_iter=8),
        [single_sample_line(rng) for _ in range(4)],
        model.STOP_NO_PEAK, 1, 1))

    cases.append(Case(
        "equal_contrast",
        "RATE_GAIN = 0 repeats iteration 1, equal contrast stops at iteration 2",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=0, drift_thresh=100, int_shift=9,
                     max_iter=8),
        scene,
        model.STOP_CONTRAST, 2, 1, TRUE_RATE))

    probe = model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=0, drift_thresh=0, int_shift=9,
                         max_iter=1)
    first_drift = abs(model.run_iteration(1, probe, scene, probe.rate_init).drift)
    cases.append(Case(
        "threshold_equal",
        f"DRIFT_THRESH = |drift| of iteration 1 ({first_drift}), goes on and converges at iteration 2",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=first_drift,
                     int_shift=9, max_iter=8),
        scene,
        model.STOP_CONVERGED, 2, 2, TRUE_RATE))

    cases.append(Case(
        "threshold_above",
        f"DRIFT_THRESH = |drift| of iteration 1 + 1 ({first_drift + 1}), converges at iteration 1",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=first_drift + 1,
                     int_shift=9, max_iter=8),
        scene,
        model.STOP_CONVERGED, 1, 1, TRUE_RATE))

    cases.append(Case(
        "iteration_limit",
        "MAX_ITER = 3 ends the converging run at iteration 3",
        model.Config(lines=6, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=100,
                     int_shift=9, max_iter=3),
        scene,
        model.STOP_LIMIT, 3, 3, TRUE_RATE))

    rng = random.Random(15)
    cases.append(Case(
        "full_scale",
        "full-scale samples and square tones saturate the dechirp, the first stage, the butterflies and the "
        "intensities",
        model.Config(lines=4, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=100, int_shift=9, max_iter=2),
        [full_scale_line(rng), square_tone_line(rng, TRUE_RATE), full_scale_line(rng),
         square_tone_line(rng, TRUE_RATE)],
        model.STOP_CONTRAST, 2, 1))

    rng = random.Random(17)
    cases.append(Case(
        "rounding_edges",
        "dechirp products on a rounding step or one below it, so that one step of the last bit of any product "
        "moves S1, MAX_ITER = 1",
        model.Config(lines=4, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=0, int_shift=8, max_iter=1),
        [rounding_edge_line(rng, TRUE_RATE) for _ in range(4)],
        model.STOP_LIMIT, 1, 1))

    rng = random.Random(18)
    cases.append(Case(
        "strong_tones",
        "one strong tone per look takes the look outputs above 2^14, INT_SHIFT = 15 keeps the intensities "
        "below the clamp, MAX_ITER = 1",
        model.Config(lines=12, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=0, int_shift=15, max_iter=1),
        [strong_tone_line(rng, TRUE_RATE) for _ in range(12)],
        model.STOP_LIMIT, 1, 1))

    exact = model.Config(lines=64, rate_init=TRUE_RATE + RATE_ERROR, rate_gain=HALF_GAIN, drift_thresh=0,
                         int_shift=0, max_iter=2)
    # Faint targets keep the first eight lines under the intensity clamp at INT_SHIFT = 0, so that their drift
    # still follows the float transform
    rng = random.Random(19)
    faint = [chirp_line(rng, TRUE_RATE, [rng.randint(60, 170) for _ in range(rng.randint(1, 3))], 4)
             for _ in range(8)]
    block = exact_sum_block(exact, faint)
    cases.append(Case(
        "single_bit_sum",
        f"8 lines of faint point targets and {len(block) - 8} with look 0 zero, S1 of iteration 2 exactly 2^27, "
        "contrast rises, MAX_ITER = 2",
        replace(exact, lines=len(block)),
        block,
        model.STOP_LIMIT, 2, 2, TRUE_RATE))

    rng = random.Random(16)
    cases.append(Case(
        "full_block",
        "64 lines, half of each look bright (look 1 three bins higher), MAX_ITER = 1, sustained workload",
        model.Config(lines=64, rate_init=TRUE_RATE, rate_gain=HALF_GAIN, drift_thresh=0, int_shift=0, max_iter=1),
        [band_line(rng, TRUE_RATE, (0, 3), 181) for _ in range(64)],
        model.STOP_LIMIT, 1, 1))

    return cases


# Checks that each case does what its name says

def out_of_range(value):
    return value < -32768 or value > 32767


def saturation_counts(case):
    # Recomputes the unclamped values of iteration 1, to show that each clamp of the datapath is reached.
    counts = {"dechirp": 0, "first stage": 0, "butterfly": 0, "intensity": 0}
    rate = case.config.rate_init
    for line in case.block[:case.config.lines]:
        for n, (x_re, x_im) in enumerate(line):
            index = ((rate * (n - 128) ** 2) % (1 << 32)) >> 22
            c = model.COSINE[index]
            s = model.SINE[index]
            counts["dechirp"] += out_of_range((x_re * c + x_im * s + (1 << 14)) >> 15)
            counts["dechirp"] += out_of_range((x_im * c - x_re * s + (1 << 14)) >> 15)
        dechirped = model.dechirp(line, rate)
        for look in (0, 1):
            samples = dechirped[128 * look:128 * (look + 1)]
            for j in range(64):
                a = samples[model.bitrev7(2 * j)]
                b = samples[model.bitrev7(2 * j) + 64]
                counts["first stage"] += sum(out_of_range((a[part] - b[part] + 1) >> 1) for part in (0, 1))
            array = model.first_stage(dechirped, look)
            for span in (2, 4, 8, 16, 32, 64):
                for p in range(128):
                    if p & span:
                        continue
                    a = array[p]
                    b = array[p + span]
                    w = model.twiddle((p % span) * 64 // span, inverse=False)
                    t = (b[0] * w[0] - b[1] * w[1], b[0] * w[1] + b[1] * w[0])
                    for part in (0, 1):
                        counts["butterfly"] += out_of_range((a[part] * (1 << 15) + t[part] + (1 << 15)) >> 16)
                        counts["butterfly"] += out_of_range((a[part] * (1 << 15) - t[part] + (1 << 15)) >> 16)
                array = model.butterfly_stage(array, span, inverse=False)
            counts["intensity"] += sum((re * re + im * im) >> case.config.int_shift > 32767 for re, im in array)
    return counts


def dechirp_products(line, rate):
    products = []
    for n, (x_re, x_im) in enumerate(line):
        index = ((rate * (n - 128) ** 2) % (1 << 32)) >> 22
        c = model.COSINE[index]
        s = model.SINE[index]
        products.append((x_re * c + x_im * s, x_im * c - x_re * s))
    return products


def stepped_s1(case, half, part, step):
    # S1 of iteration 1 with one step added to product part of every sample in half 0 or 1 of each look
    config = case.config
    total = 0
    for line in case.block[:config.lines]:
        dechirped = []
        for n, product in enumerate(dechirp_products(line, config.rate_init)):
            moved = list(product)
            if (n % model.LOOK_LENGTH) // 64 == half:
                moved[part] += step
            dechirped.append(tuple(model.sat16((value + (1 << 14)) >> 15) for value in moved))
        spectra = [model.look_transform(model.first_stage(dechirped, look)) for look in (0, 1)]
        total += model.line_sum(*(model.intensities(spectrum, config.int_shift) for spectrum in spectra))
    return total


def check_bright_line(case, result, failures):
    # Line 3 alone is left out in every iteration, and it still counts in S1 and S2 at the rate used
    rule_off_config = replace(case.config, bright_exp=0)
    for iteration in result.iterations:
        if iteration.excluded != [3]:
            failures.append(f"iteration {iteration.number} leaves out lines {iteration.excluded}, not line 3 "
                            "alone")
        kept = model.run_iteration(iteration.number, rule_off_config, case.block, iteration.rate)
        if (iteration.s1, iteration.s2) != (kept.s1, kept.s2):
            failures.append(f"iteration {iteration.number}: the line left out is missing from S1 or S2")
    rule_off = model.run(rule_off_config, case.block)
    if expect_words(result) == expect_words(rule_off):
        failures.append("the result is the same as with the rule off")
    return rule_off


def check_case(case, result):
    notes = []
    failures = []
    if result.stop != case.stop:
        failures.append(f"stop {result.stop}, expected {case.stop}")
    if result.iterations_run != case.iterations:
        failures.append(f"{result.iterations_run} iterations, expected {case.iterations}")
    if result.reported.number != case.reported:
        failures.append(f"reports iteration {result.reported.number}, expected {case.reported}")
    if any(iteration.saturated for iteration in result.iterations):
        failures.append("a cross-spectrum sum saturated")

    if case.chirp_rate is not None:
        first = result.iterations[0]
        error = case.config.rate_init - case.chirp_rate
        if first.drift * error <= 0:
            failures.append(f"first drift {first.drift} does not follow the sign of the rate error")
    if case.name == "bright_target":
        for iteration in result.iterations:
            line_sums = [trace.line_sum for trace in iteration.lines]
            others = max(value for number, value in enumerate(line_sums) if number != 3)
            if line_sums[3] <= 1 << 15 or others >= 1 << 10:
                failures.append(f"line sums {line_sums} in iteration {iteration.number} do not single out line 3")
        notes.append(f"LS of line 3 {line_sums[3]}, of the others at most {others} (last iteration)")
    if case.name == "bright_limit":
        exponent = case.config.bright_exp
        rule_off = check_bright_line(case, result, failures)

        # The testbench runs the scene with these exponents too and expects the result with the rule off
        for other in (exponent + 1, 63):
            kept = model.run(replace(case.config, bright_exp=other), case.block)
            left_out = [iteration.excluded for iteration in kept.iterations if iteration.excluded]
            if expect_words(kept) != expect_words(rule_off) or left_out:
                failures.append(f"e = {other} does not keep every line")
        notes.append(f"LS of line 3 {result.iterations[0].lines[3].line_sum} is above 2^{exponent}, "
                     f"e = {exponent + 1} and 63 keep every line")
    if case.name == "bright_rule":
        rule_off = check_bright_line(case, result, failures)

        # Blocking every accumulate write must change the result, so every kept line adds a term
        first = result.iterations[0]
        terms = [sum(term != 0 for term in trace.terms) for trace in first.lines]
        silent = [number for number, count in enumerate(terms) if number != 3 and count == 0]
        if silent:
            failures.append(f"lines {silent} add no cross-spectrum term in iteration 1")
        changed = sum(word != word_off for iteration, iteration_off in zip(result.iterations, rule_off.iterations)
                      for word, word_off in zip(iteration.map_words, iteration_off.map_words))
        notes.append(f"LS {[trace.line_sum for trace in first.lines]}, non-zero terms {terms} (iteration 1)")
        notes.append(f"{changed} map words differ from the run with the rule off, "
                     f"drifts {[iteration.drift for iteration in rule_off.iterations]} with it off")
    if case.name == "flat_correlation":
        first = result.iterations[0]
        if any(len(set(trace.z_array)) != 1 for trace in first.lines):
            failures.append("intensities are not flat")
        values = {first.correlation[lag % 128][0] for lag in range(-17, 17)}
        if len(values) != 1:
            failures.append("correlation is not flat")
    if case.name == "zero_block" and result.reported.s1 != 0:
        failures.append("intensity sum is not zero")
    if case.name == "equal_contrast":
        first, second = result.iterations
        if (first.s1, first.s2, first.rate) != (second.s1, second.s2, second.rate):
            failures.append("iteration 2 differs from iteration 1")
    if case.name == "threshold_equal" and abs(result.iterations[0].drift) != case.config.drift_thresh:
        failures.append("iteration 1 drift is not at the threshold")
    if case.name == "threshold_above" and abs(result.iterations[0].drift) + 1 != case.config.drift_thresh:
        failures.append("iteration 1 drift is not just under the threshold")
    if case.name == "full_scale":
        counts = saturation_counts(case)
        if min(counts.values()) == 0:
            failures.append(f"a clamp is not reached: {counts}")
        notes.append("clamps in iteration 1: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if case.name == "rounding_edges":
        products = [product for line in case.block[:case.config.lines]
                    for product in dechirp_products(line, case.config.rate_init)]
        edges = [sum(on_rounding_edge(product[part]) for product in products) for part in (0, 1)]
        if edges[0] < len(products) // 2 or edges[1] < 3 * len(products) // 4:
            failures.append(f"only {edges} of {len(products)} products are on a rounding edge")
        unmoved = [(half, part, step) for half in (0, 1) for part in (0, 1) for step in (-1, 1, 2)
                   if stepped_s1(case, half, part, step) == result.iterations[0].s1]
        if unmoved:
            failures.append(f"steps (half, part, step) {unmoved} leave S1 unchanged")
        notes.append(f"products on a rounding edge: {edges[0]} real and {edges[1]} imaginary of {len(products)}")
    if case.name == "strong_tones":
        parts = []
        clamped = 0
        for line in case.block[:case.config.lines]:
            dechirped = model.dechirp(line, case.config.rate_init)
            for look in (0, 1):
                spectrum = model.look_transform(model.first_stage(dechirped, look))
                parts += [abs(part) for value in spectrum for part in value]
                clamped += sum((re * re + im * im) >> case.config.int_shift > 32767 for re, im in spectrum)
        high = sum(part >= 1 << 14 for part in parts)
        if high == 0 or clamped:
            failures.append(f"{high} look output parts at 2^14 or above, {clamped} clamped intensities")
        notes.append(f"look output parts at 2^14 or above: {high}, clamped intensities: {clamped}")
    if case.name == "single_bit_sum":
        first, second = result.iterations[:2]
        if second.s1 != EXACT_SUM:
            failures.append(f"S1 of iteration 2 is {second.s1}, not 2^27")
        if not model.contrast_above((second.s1, second.s2), (first.s1, first.s2)):
            failures.append("the contrast of iteration 2 does not rise")
        notes.append(f"S1 {first.s1} and {second.s1:#x}, S2 {first.s2} and {second.s2}")
    if case.name == "full_block":
        largest = max(iteration.largest_sum for iteration in result.iterations)
        if largest >= (1 << 31) // 2:
            failures.append("cross-spectrum sums come within a factor of two of 2^31")
        notes.append(f"largest cross-spectrum sum {largest} = 2^31 / {(1 << 31) / largest:.1f}")
    return failures, notes


# Files

def hex_words(words):
    return "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def config_words(case, result):
    config = case.config
    return [config.lines, config.rate_init, config.rate_gain, config.drift_thresh, config.int_shift,
            config.max_iter, result.iterations_run, config.bright_exp]


def expect_words(result):
    reported = result.reported
    words = [result.iterations_run, result.stop, reported.rate, reported.drift, reported.s1,
             reported.s2 & 0xFFFFFFFF, reported.s2 >> 32, reported.number] + [0] * 8
    for number in range(1, model.MAX_ITERATIONS + 1):
        if number > result.iterations_run:
            words += [0] * 40
            continue
        iteration = result.iterations[number - 1]
        words += [iteration.rate, iteration.drift, int(iteration.has_peak), iteration.s1,
                  iteration.s2 & 0xFFFFFFFF, iteration.s2 >> 32, iteration.lag, 0]
        words += iteration.map_words
    assert len(words) == 336
    return words


def write_case(folder, case, result):
    os.makedirs(folder, exist_ok=True)
    first = result.iterations[0]
    contents = {
        "config.hex": config_words(case, result),
        "samples.hex": [model.pack_complex(sample) for line in case.block[:case.config.lines] for sample in line],
        "expect.hex": expect_words(result),
        "looks.hex": [model.pack_complex(value) for trace in first.lines for look in trace.looks for value in look],
        "lines.hex": [word for trace in first.lines for word in
                      [model.pack_complex(value) for value in trace.z_array]
                      + [model.pack_complex(value) for value in trace.f_array]
                      + [trace.line_sum]],
        "xspec.hex": [word for number in range(1, model.MAX_ITERATIONS + 1) for word in
                      (result.iterations[number - 1].bank if number <= result.iterations_run else [0] * 128)],
    }
    for name in CASE_FILES:
        with open(os.path.join(folder, name), "w") as output:
            output.write(hex_words(contents[name]))


README = """\
Test cases of the ARE testbench
===============================

Every case folder and this file are generated by model/gen_cases.py from the reference model in
model/are_model.py. Do not edit them; change the generator and run it again. The loose files beside the folders
(``*.tcl``, ``*.v``, ``*.sdc``, ``*.py``) are written by hand: each is a bad input, or a script that writes one,
that one of the project's own checks must reject, and the make target named in its first line shows that it does.

Each case folder holds one block and the run that the model predicts for it. Words are 32-bit hexadecimal,
eight digits and one word a line. Complex words carry the real part in bits 31 to 16 and the imaginary part
in bits 15 to 0. Signed values are in two's complement, sign-extended to 32 bits where they are narrower.

Files
-----

``config.hex`` (8 words)
    LINES, RATE_INIT, RATE_GAIN, DRIFT_THRESH, INT_SHIFT, MAX_ITER, the number of iterations the run takes
    (the replays the testbench sends), and the bright-target exponent e for ``CTRL`` bits 21 to 16 (0 turns
    the rule off).

``samples.hex`` (LINES x 256 words)
    The block, line by line, sample 0 first, each word {I, Q}. It is replayed unchanged in every iteration.

``expect.hex`` (336 words)
    Words 0 to 7 are the result: iterations run, stop code (1 converged, 2 contrast, 3 limit, 4 no peak,
    5 framing), rate, drift, S1, S2 bits 31 to 0, S2 bits 47 to 32, and the reported iteration. Words 8 to 15
    are 0. Iteration i (1 to 8) then has a record of 40 words at word 16 + 40 (i - 1): rate used, drift,
    1 if it had a peak, S1, S2 bits 31 to 0, S2 bits 47 to 32, the peak lag, 0, and the 32 correlation map
    words of lags -16 to 15. Records of iterations that the run does not reach are zero.

``looks.hex`` (LINES x 256 words, iteration 1)
    For each line, look 0 and then look 1 after the first radix-2 stage, 128 words each in position order.
    This is what the load writes into the working banks.

``lines.hex`` (LINES x 257 words, iteration 1)
    For each line, Z in position order (128 words, {I0, I1} of the look bin stored there), then F in natural
    order (128 words), then the line intensity sum LS.

``xspec.hex`` (8 x 128 words)
    The current cross-spectrum bank after the last line of iteration i, at word 128 (i - 1), in bank word
    order. Iterations that the run does not reach are zero.

Cases
-----

The rate error of a case is RATE_INIT less the rate of its chirps. A positive error gives a positive drift,
and RATE_GAIN = -2^17 corrects it in about one iteration. The converging cases use -2^16 (half gain), so the
error halves in each iteration.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Content
     - Stop, iterations, reported
"""

STOP_NAMES = {
    model.STOP_CONVERGED: "converged",
    model.STOP_CONTRAST: "contrast",
    model.STOP_LIMIT: "limit",
    model.STOP_NO_PEAK: "no peak",
    model.STOP_FRAMING: "framing",
}


def readme_text(cases, results):
    rows = []
    for case, result in zip(cases, results):
        rows.append(f"   * - ``{case.name}``\n"
                    f"     - {case.config.lines}\n"
                    f"     - {case.description}\n"
                    f"     - {STOP_NAMES[result.stop]}, {result.iterations_run}, {result.reported.number}\n")
    return README + "".join(rows)


def generate(folder):
    cases = build_cases()
    results = []
    failed = 0
    for case in cases:
        result = model.run(case.config, case.block)
        results.append(result)
        failures, notes = check_case(case, result)
        reported = result.reported
        summary = (f"{case.name:18s} lines {case.config.lines:2d}  stop {STOP_NAMES[result.stop]:9s} "
                   f"iterations {result.iterations_run}  reported {reported.number}  "
                   f"rate {reported.rate:#010x}  drift {reported.drift:6d}  "
                   f"drifts {[iteration.drift for iteration in result.iterations]}")
        print(summary + "".join(f"\n    {note}" for note in notes))
        for failure in failures:
            print(f"    FAIL: {failure}")
        failed += bool(failures)
        write_case(os.path.join(folder, case.name), case, result)
    with open(os.path.join(folder, "README.rst"), "w") as readme:
        readme.write(readme_text(cases, results))
    return failed


def compare(generated, committed):
    differences = []
    for root, _, names in os.walk(generated):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), generated)
            target = os.path.join(committed, relative)
            if not os.path.exists(target) or not filecmp.cmp(os.path.join(root, name), target, shallow=False):
                differences.append(relative)
    for root, _, names in os.walk(committed):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), committed)
            hand_written = os.sep not in relative and name != "README.rst"
            if not hand_written and not os.path.exists(os.path.join(generated, relative)):
                differences.append(relative)
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES_PATH, help="folder to write the cases into")
    arguments = parser.parse_args()
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        failed = generate(arguments.out)
        if failed:
            print(f"FAIL: {failed} cases do not exercise what their names say")
        return 1 if failed else 0
    with tempfile.TemporaryDirectory() as folder:
        failed = generate(folder)
        differences = compare(folder, arguments.out)
    for relative in differences:
        print(f"FAIL: {relative} differs from the generator's output")
    if failed:
        print(f"FAIL: {failed} cases do not exercise what their names say")
    if failed or differences:
        return 1
    print("PASS: tests/cases matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
