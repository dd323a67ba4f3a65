"""Write the vectors of the line-path unit tests from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import are_model as model

DECHIRP_LINES = 12
CORR_LINES = 6
CORR_ITERATIONS = 2


def word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def write_words(path, values):
    with open(path, "w") as out:
        for value in values:
            out.write(word(value) + "\n")


# Dechirp lines

def extreme_part(value, largest):
    if largest:
        return 32767 if value >= 0 else -32768
    return -32768 if value >= 0 else 32767


def dechirp_line(rng, kind, rate):
    if kind == "full_scale":
        levels = (-32768, 32767)
        return [(rng.choice(levels), rng.choice(levels)) for _ in range(model.LINE_LENGTH)]
    if kind == "extreme_pairs":
        # Sample a of each pair dechirps to +32767 and sample b to -32768, so the odd output saturates
        line = []
        for n in range(model.LINE_LENGTH):
            m = n - 128
            index = ((rate * m * m) % (1 << 32)) >> 22
            largest = (n % 128) < 64
            line.append((extreme_part(model.COSINE[index], largest), extreme_part(model.SINE[index], largest)))
        return line
    if kind == "small":
        return [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(model.LINE_LENGTH)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.LINE_LENGTH)]


def dechirp_rates(rng):
    rates = [0, 1 << 22, -(1 << 22), 0x7FFFFFFF, -(1 << 31), 1, 0x12345]
    while len(rates) < DECHIRP_LINES:
        rates.append(rng.randint(-(1 << 31), (1 << 31) - 1))
    return rates


def write_dechirp(folder, rng):
    kinds = ["random", "full_scale", "extreme_pairs", "small"]
    rates = dechirp_rates(rng)
    samples = []
    looks = []
    for number, rate in enumerate(rates):
        line = dechirp_line(rng, kinds[number % len(kinds)], rate)
        dechirped = model.dechirp(line, rate)
        samples += [model.pack_complex(value) for value in line]
        for look in (0, 1):
            looks += [model.pack_complex(value) for value in model.first_stage(dechirped, look)]
    write_words(os.path.join(folder, "dechirp_rates.hex"), rates)
    write_words(os.path.join(folder, "dechirp_samples.hex"), samples)
    write_words(os.path.join(folder, "dechirp_looks.hex"), looks)


# Correlate lines

def spectrum(rng, kind):
    if kind == "full_scale":
        levels = (-32768, 32767)
        return [(rng.choice(levels), rng.choice(levels)) for _ in range(model.LOOK_LENGTH)]
    if kind == "small":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(model.LOOK_LENGTH)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.LOOK_LENGTH)]


def intensity_looks(rng, kind):
    if kind == "full_scale":
        return [[32767] * model.LOOK_LENGTH, [32767] * model.LOOK_LENGTH]
    return [[rng.randint(0, 32767) for _ in range(model.LOOK_LENGTH)] for _ in (0, 1)]


def write_corr(folder, rng):
    # The bank starts near both ends of the 32-bit range so that the first line's sums saturate.
    initial = [rng.choice((0x7FFFFFFF - rng.randint(0, 1 << 24), -(1 << 31) + rng.randint(0, 1 << 24)))
               for _ in range(128)]
    kinds = ["full_scale", "random", "small", "full_scale", "random", "random"]
    spectra = []
    intensity_words = []
    banks = []
    sums = []
    for iteration in range(CORR_ITERATIONS):
        bank = list(initial) if iteration == 0 else [0] * 128
        s1 = 0
        s2 = 0
        for number in range(CORR_LINES):
            kind = kinds[(number + iteration) % len(kinds)]
            f_array = spectrum(rng, kind)
            looks = intensity_looks(rng, kind)
            bank, _ = model.accumulate(bank, model.cross_spectrum_terms(f_array))
            line_sum = model.line_sum(looks[0], looks[1])
            s1 += line_sum
            s2 += model.square_sum(looks[0], looks[1])
            spectra += [model.pack_complex(value) for value in f_array]
            intensity_words += looks[0] + looks[1]
            banks += bank
            sums += [line_sum, s1, s2 & 0xFFFFFFFF, s2 >> 32]
    write_words(os.path.join(folder, "corr_initial.hex"), initial)
    write_words(os.path.join(folder, "corr_spectra.hex"), spectra)
    write_words(os.path.join(folder, "corr_intensities.hex"), intensity_words)
    write_words(os.path.join(folder, "corr_banks.hex"), banks)
    write_words(os.path.join(folder, "corr_sums.hex"), sums)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    write_dechirp(arguments.folder, random.Random(arguments.seed))
    write_corr(arguments.folder, random.Random(arguments.seed + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
