#!/usr/bin/env python3
"""Vectors for the fde_beam unit testbench.

Runs the reference model's beam (overlap-save with the arithmetic of the
specification) over the input blocks that tb_beam.sv plays, with the two
weight sets that it writes through wt_, and writes the input, the weight
words, the expected output stream and the expected capture words as hex.
The block numbers below must match the plan in tb_beam.sv.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fde_model as fm  # noqa: E402

PERIODS = 12
FIRST_SET_BLOCK = 5
SECOND_SET_BLOCK = 8
CAPTURED = (2, 8)
LOUD_BLOCK = 3


def filter_weights(rng, config):
    """Weight fields of a random 65-tap filter near unity, in point order."""
    taps = np.zeros(fm.POINTS, complex)
    taps[0] = 1.0
    taps[1:fm.TAPS] = (rng.standard_normal(fm.TAPS - 1)
                       + 1j * rng.standard_normal(fm.TAPS - 1)) * 0.05
    taps[1:fm.TAPS] *= np.exp(-np.arange(1, fm.TAPS) / 12.0)
    spectrum = np.fft.fft(taps)
    field = fm.from_complex(spectrum * fm.FIELD_ONE, fm.FIELD_W)
    return fm.bins_to_points(field)


def extreme_weights(rng):
    """Weight fields over the whole 16-bit range, with the corner values."""
    field = fm.complex_int(rng.integers(-32768, 32768, fm.POINTS),
                           rng.integers(-32768, 32768, fm.POINTS))
    corners = [32767, -32768, 32766, -32767, 1, -1, 2, -2, 0]
    for n, value in enumerate(corners):
        field[0, 3 * n] = value
        field[1, 3 * n + 1] = value
    # keep the product from saturating everywhere: most bins stay near unity
    tame = rng.random(fm.POINTS) < 0.8
    field[0, tame] = 16384 + rng.integers(-2048, 2048, tame.sum())
    field[1, tame] = rng.integers(-2048, 2048, tame.sum())
    return field


def input_blocks(rng):
    value = rng.standard_normal(PERIODS * fm.NEW_SAMPLES) \
        + 1j * rng.standard_normal(PERIODS * fm.NEW_SAMPLES)
    value *= 32768 * 10 ** (-12 / 20) / np.sqrt(2)
    samples = fm.from_complex(value, fm.SAMPLE_W)

    # one block near full scale, with the extreme codes, to reach saturation
    start = LOUD_BLOCK * fm.NEW_SAMPLES
    loud = rng.integers(-32768, 32768, (2, fm.NEW_SAMPLES))
    loud[:, :8] = [[32767, -32768, 32766, -32767, 2, -2, 1, -1]] * 2
    samples[:, start:start + fm.NEW_SAMPLES] = loud
    return samples


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            out.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--package", default=fm.PACKAGE_PATH)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    config = fm.Config.from_package(args.package)
    os.makedirs(args.out, exist_ok=True)

    samples = input_blocks(rng)
    first_set = filter_weights(rng, config)
    second_set = extreme_weights(rng)

    # Periods 0 and 1 send the zeros of initialization, period p block p-2
    beam = fm.Beam(config)
    outputs = [fm.complex_int(np.zeros(2 * fm.NEW_SAMPLES), np.zeros(2 * fm.NEW_SAMPLES))]
    captures = {}
    for block in range(PERIODS):
        if block == FIRST_SET_BLOCK:
            beam.write_weights(first_set)
        if block == SECOND_SET_BLOCK:
            beam.write_weights(second_set)
        new = samples[:, block * fm.NEW_SAMPLES:(block + 1) * fm.NEW_SAMPLES]
        y16, spectrum = beam.run_block(new)
        outputs.append(y16)
        if block in CAPTURED:
            captures[block] = spectrum
    stream = np.concatenate(outputs, axis=1)[:, :PERIODS * fm.NEW_SAMPLES]

    write_hex(os.path.join(args.out, "input.hex"), fm.pack(samples, 16), 32)
    write_hex(os.path.join(args.out, "output.hex"), fm.pack(stream, 16), 32)
    write_hex(os.path.join(args.out, "weights_first.hex"), fm.pair_words(first_set), 64)
    write_hex(os.path.join(args.out, "weights_second.hex"), fm.pair_words(second_set), 64)
    for block, spectrum in captures.items():
        write_hex(os.path.join(args.out, "capture_%d.hex" % block),
                  fm.pair_words(fm.capture_field(spectrum)), 64)


if __name__ == "__main__":
    main()
