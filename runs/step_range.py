#!/usr/bin/env python3
"""Step range of the adaptation loop on the reference model, for the specification's Step range.

One beam in a closed loop as the block schedules it: the beam is captured every eighth block,
its update runs on that block's spectrum and error, and the new weights filter the fifth block
after the capture. The chain has a gain of 1 and a phase of 0, with 1 LSB rms of loop-back
noise, and the channel estimate is unity. For each input and step the script prints the error
energy register's value (ERR_ENERGY, the window's energy / 64) of the first capture and of the
last one, the largest, and whether the loop stayed bounded (the last value below 100 times the
first).

Usage: python3 runs/step_range.py [--blocks N] [--steps S,S,...]
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import fde_model as fm  # noqa: E402
import scenario as sc  # noqa: E402

LEVEL_DB = -12.0
APPLY_AFTER = 5
NOISE_DB = 20 * np.log10(1.0 / sc.FULL_SCALE)


def comb(rng, count, tones=40, band=0.8, level_db=LEVEL_DB):
    """TONES tones evenly spread over BAND of the band, random phases, LEVEL_DB rms in all."""
    freqs = (np.arange(tones) + 0.5) / tones * band - band / 2
    phases = rng.uniform(0, 2 * np.pi, tones)
    time = np.arange(count)
    signal = np.exp(1j * (2 * np.pi * np.outer(freqs, time) + phases[:, None])).sum(axis=0)
    signal *= sc.FULL_SCALE * 10 ** (level_db / 20) / np.sqrt(tones)
    return fm.from_complex(signal, fm.SAMPLE_W)


def run(x16, step, blocks):
    chain = sc.Chain(noise_db=NOISE_DB, seed=7)
    channel = fm.unity_field()
    beam = fm.Beam()
    acc = fm.unity_taps()
    pending = {}
    energies = []
    for block in range(blocks):
        if block in pending:
            beam.write_weights(pending.pop(block))
        segment = slice(block * fm.NEW_SAMPLES, (block + 1) * fm.NEW_SAMPLES)
        y16, spectrum = beam.run_block(x16[:, segment])
        z16 = chain.run(y16)
        if block % fm.CAPTURE_PERIOD == 0:
            error16 = fm.error_sample(x16[:, segment], z16)
            energies.append(fm.error_energy(error16)[1])
            acc, weights, _ = fm.adapt_update(error16, spectrum, channel, acc, step)
            pending[block + APPLY_AFTER] = weights
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--blocks", type=int, default=1200)
    parser.add_argument("--steps", default="8000,9000,12000,16000")
    args = parser.parse_args()
    steps = [int(step) for step in args.steps.split(",")]
    count = args.blocks * fm.NEW_SAMPLES
    inputs = {
        "comb of 40 tones over 80% of the band": comb(np.random.default_rng(1), count),
        "white gaussian noise": sc.gaussian_noise(np.random.default_rng(2), count, LEVEL_DB),
        "16-QAM, one symbol a sample": sc.qam_noise(np.random.default_rng(3), count, LEVEL_DB),
    }
    print(f"closed loop, {args.blocks} blocks, update every {fm.CAPTURE_PERIOD}, "
          f"weights used {APPLY_AFTER} blocks after the capture, input at {LEVEL_DB:g} dBFS")
    for name, x16 in inputs.items():
        for step in steps:
            energies = run(x16, step, args.blocks)
            bounded = energies[-1] < 100 * max(energies[0], 1)
            print(f"{name:38s} step {step:6d}: ERR_ENERGY first {energies[0]:>10d}, "
                  f"largest {max(energies):>10d}, last {energies[-1]:>10d}, "
                  f"{'bounded' if bounded else 'DIVERGED'}")


if __name__ == "__main__":
    main()
