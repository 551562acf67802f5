#!/usr/bin/env python3
"""Write testbench vectors from the reference model (hex, one value a line)."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm
import scenario as sc

CHAIN_TAPS = (1.0, 0.12 + 0.05j, -0.04)


class Writer:
    """Writes one scenario's files and its list of parameters."""

    def __init__(self, root, name):
        self.folder = os.path.join(root, name)
        os.makedirs(self.folder, exist_ok=True)
        self.notes = []

    def words(self, name, words, bits):
        digits = (bits + 3) // 4
        with open(os.path.join(self.folder, name + ".hex"), "w") as out:
            for word in words:
                out.write("%0*x\n" % (digits, int(word) & ((1 << bits) - 1)))
        self.notes.append("%s.hex %d x %d bits" % (name, len(words), bits))

    def complex(self, name, value, width):
        self.words(name, fm.pack(value, width), 2 * width)

    def note(self, text):
        self.notes.append(text)

    def close(self):
        with open(os.path.join(self.folder, "scenario.txt"), "w") as out:
            out.write("\n".join(self.notes) + "\n")


def working_noise(rng, amplitude):
    return fm.complex_int(rng.integers(-amplitude, amplitude, fm.POINTS),
                          rng.integers(-amplitude, amplitude, fm.POINTS))


# Transform engine

def gen_xform(args, config, rng):
    out = Writer(args.out, "xform")
    out.note("coef_w %d grad_scale %d" % (config.coef_w, config.grad_scale))
    out.note("data: 256 points in physical point order, {I[13:0], Q[13:0]}")
    out.note("coef: {I, Q} at COEF_W bits each, physical point order")
    cases = [
        ("fwd_scaled", False, 0b1111, 0, 8192),
        ("fwd_full_scale", False, 0b1111, 0, 8192 * 4),
        ("inv_scaled", True, 0b1111, 0, 8192),
        ("fwd_unscaled", False, 0, 0, 64),
        ("inv_gradient", True, config.grad_scale, 0, 2048),
        ("fwd_one_product", False, 0b1111, 1, 8192),
        ("fwd_two_products", False, 0b1111, 2, 8192),
    ]
    for name, inverse, mask, products, amplitude in cases:
        for index in range(args.count):
            data = fm.sat(working_noise(rng, amplitude), fm.DATA_W)
            high = 1 << (config.coef_w - 1)
            coef_a = coef_b = None
            if products:
                coef_a = fm.complex_int(rng.integers(-high, high, fm.POINTS),
                                        rng.integers(-high, high, fm.POINTS))
            if products == 2:
                coef_b = fm.complex_int(rng.integers(-high, high, fm.POINTS),
                                        rng.integers(-high, high, fm.POINTS))
            pre, result = fm.xform(data, inverse, mask, coef_a, coef_b, config)
            stem = "%s_%d" % (name, index)
            out.complex(stem + "_in", data, fm.DATA_W)
            if coef_a is not None:
                out.complex(stem + "_coef_a", coef_a, config.coef_w)
            if coef_b is not None:
                out.complex(stem + "_coef_b", coef_b, config.coef_w)
            out.complex(stem + "_pre", pre, fm.DATA_W)
            out.complex(stem + "_out", result, fm.DATA_W)
            out.note("%s inverse %d scale_mask %d products %d"
                     % (stem, inverse, mask, products))
    out.close()


# Beam filter over consecutive blocks

def gen_beam(args, config, rng):
    out = Writer(args.out, "beam")
    blocks = args.count
    x16 = sc.make_input(args.input, rng, fm.NEW_SAMPLES * blocks, args.level)
    beam = fm.Beam(config)
    acc = fm.unity_taps()
    outputs, spectra, weights = [], [], []
    for block in range(blocks):
        # a new random filter near unity every other block
        if block % 2 == 1:
            acc = fm.unity_taps()
            acc[:, 1:] = fm.from_complex(
                (rng.standard_normal((fm.TAPS - 1))
                 + 1j * rng.standard_normal(fm.TAPS - 1)) * 200 / np.sqrt(2),
                fm.ACC_W)
            beam.write_weights(fm.taps_to_weights(acc, config)[2])
        weights.append(beam.weight_field)
        y16, spectrum = beam.run_block(
            x16[:, block * fm.NEW_SAMPLES:(block + 1) * fm.NEW_SAMPLES])
        outputs.append(y16)
        spectra.append(fm.capture_field(spectrum))
    out.note("blocks %d input %s level %.1f dBFS coef_w %d"
             % (blocks, args.input, args.level, config.coef_w))
    out.note("input, output: {I[15:0], Q[15:0]} per sample, block after block")
    out.note("weights, capture: 256 16-bit field pairs a block, point order")
    out.complex("input", x16, fm.SAMPLE_W)
    out.complex("output", np.concatenate(outputs, axis=1), fm.SAMPLE_W)
    out.complex("weights", np.concatenate(weights, axis=1), fm.FIELD_W)
    out.complex("capture", np.concatenate(spectra, axis=1), fm.FIELD_W)
    out.close()


# Single updates

def gen_update(args, config, rng):
    out = Writer(args.out, "update")
    out.note("coef_w %d step_frac %d grad_scale %d"
             % (config.coef_w, config.step_frac, config.grad_scale))
    out.note("error: 192 x {I[15:0], Q[15:0]}; capture: 256 fields, point "
             "order; channel: 64 table words; acc: 65 x {I[16:0], Q[16:0]}; "
             "gradient: 256 x {I[13:0], Q[13:0]} in time order; taps: engine "
             "input 256 x 28 bits; weights: 256 fields, point order")
    chain = sc.Chain(taps=CHAIN_TAPS, gain=0.9)
    steps = [args.step, 1, 65535, 8192, 211]
    for index in range(args.count):
        step = steps[index % len(steps)]
        block = sc.make_input(args.input, rng, fm.POINTS, args.level)
        acc = fm.unity_taps()
        acc[:, 1:] = fm.from_complex(
            (rng.standard_normal(fm.TAPS - 1)
             + 1j * rng.standard_normal(fm.TAPS - 1)) * 300, fm.ACC_W)
        _, _, weight_field = fm.taps_to_weights(acc, config)
        y16, spectrum = fm.beam_block(block, weight_field, config)
        z16 = chain.run(y16)
        error16 = fm.error_sample(block[:, fm.OLD_SAMPLES:], z16)
        if index % 2:
            channel = sc.channel_field(chain.response(), config)
        else:
            channel = fm.unity_field()
        new_acc, new_weights, trace = fm.adapt_update(
            error16, spectrum, channel, acc, step, config)
        stem = "update_%d" % index
        out.complex(stem + "_error", error16, fm.SAMPLE_W)
        out.complex(stem + "_capture", fm.capture_field(spectrum), fm.FIELD_W)
        out.words(stem + "_channel", fm.channel_words(channel), 128)
        out.complex(stem + "_acc_in", acc, fm.ACC_W)
        out.complex(stem + "_gradient", trace.gradient, fm.DATA_W)
        out.complex(stem + "_acc_out", new_acc, fm.ACC_W)
        out.complex(stem + "_taps", trace.taps14, fm.DATA_W)
        out.complex(stem + "_weights", new_weights, fm.FIELD_W)
        out.note("%s step %d channel %s" % (stem, step,
                                             "true" if index % 2 else "unity"))
    out.close()


# Framer

def gen_framer(args, config, rng):
    out = Writer(args.out, "framer")
    cycles = 4 * 400
    valid = np.zeros(cycles, dtype=bool)
    phase = 2
    cycle = 9
    while cycle < cycles:
        valid[cycle] = rng.random() > 0.03
        if rng.random() < 0.01 and cycle + 1 < cycles:
            valid[cycle + 1] = True
        if rng.random() < 0.01:
            phase = int(rng.integers(0, 4))
            cycle = 4 * (cycle // 4 + 1) + phase
        else:
            cycle += 4
    data = fm.complex_int(rng.integers(-32768, 32768, cycles),
                          rng.integers(-32768, 32768, cycles))
    data = np.where(valid, data, 0)
    framer = fm.Framer()
    slots, missing, dropped = framer.run(valid, data)
    out.note("frame cycles 0 to %d, slot j = cycles 4j-3 to 4j, cycle 0 "
             "ignored" % (cycles - 1))
    out.note("in: {valid, I[15:0], Q[15:0]} per cycle; slots: "
             "{missing, dropped, I[15:0], Q[15:0]} per slot")
    words = [(int(v) << 32) | w for v, w in zip(valid, fm.pack(data, 16))]
    out.words("in", words, 33)
    words = [(int(m) << 33) | (int(d) << 32) | w
             for m, d, w in zip(missing, dropped, fm.pack(slots, 16))]
    out.words("slots", words, 34)
    out.note("final status phase %d relock %d missing %d"
             % (framer.status_phase, framer.status_relock,
                framer.status_missing))
    out.close()


# Block-level closed loop, one update a block

def gen_adapt(args, config, rng):
    out = Writer(args.out, "adapt")
    blocks = args.count
    x16 = sc.make_input(args.input, rng, fm.NEW_SAMPLES * blocks, args.level)
    chain = sc.Chain(taps=CHAIN_TAPS, gain=0.9, delay=args.delay,
                     noise_db=args.noise, seed=args.seed + 1)
    channel = sc.channel_field(chain.response(), config)
    run = sc.run_block_lms(x16, chain, channel, args.step, config,
                           keep_history=True)
    out.note("blocks %d step %d delay %d input %s level %.1f dBFS"
             % (blocks, args.step, args.delay, args.input, args.level))
    out.note("acc: 65 tap accumulators after each update, block after block")
    out.complex("input", x16, fm.SAMPLE_W)
    out.words("channel", fm.channel_words(channel), 128)
    out.complex("acc", np.concatenate(run.acc_history, axis=1), fm.ACC_W)
    out.note("error dB per block: " + " ".join("%.1f" % v
                                               for v in run.error_db))
    out.close()


GENERATORS = {
    "xform": (gen_xform, 2),
    "beam": (gen_beam, 8),
    "update": (gen_update, 6),
    "framer": (gen_framer, 1),
    "adapt": (gen_adapt, 40),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", choices=sorted(GENERATORS) + ["all"])
    parser.add_argument("--out", default="tb/vectors",
                        help="output folder (default tb/vectors)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int,
                        help="cases, blocks or updates (scenario default)")
    parser.add_argument("--step", type=int, default=1024)
    parser.add_argument("--delay", type=int, default=5)
    parser.add_argument("--noise", type=float, default=None,
                        help="loop-back noise in dBFS")
    parser.add_argument("--input", default="qam16",
                        choices=["qpsk", "qam16", "gauss", "shaped"])
    parser.add_argument("--level", type=float, default=-12.0,
                        help="input level in dBFS rms")
    parser.add_argument("--coef-w", type=int, default=None)
    args = parser.parse_args()
    config = fm.Config()
    if args.coef_w:
        config = config.replace(coef_w=args.coef_w)
    names = sorted(GENERATORS) if args.scenario == "all" else [args.scenario]
    count = args.count
    for name in names:
        generate, default_count = GENERATORS[name]
        args.count = count or default_count
        generate(args, config, np.random.default_rng([args.seed, *name.encode()]))


if __name__ == "__main__":
    main()
