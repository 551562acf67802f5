#!/usr/bin/env python3
"""Vectors for the fde_xform unit testbench.

Builds a cycle-by-cycle timeline of stage commands, loads and coefficients,
computes every bank word and every pre/out export from the arithmetic of the
specification, and writes the hex files that tb_xform.sv plays back.
"""

import argparse
import cmath
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import twiddle  # noqa: E402

DATA_W = 14
WORD_MASK = (1 << (2 * DATA_W)) - 1


def read_package(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    return values


# Arithmetic of the specification

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def butterfly(x, scale, inverse):
    a = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    b = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    c = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    d = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    y = [
        (a[0] + c[0], a[1] + c[1]),
        (b[0] + d[1], b[1] - d[0]),
        (a[0] - c[0], a[1] - c[1]),
        (b[0] - d[1], b[1] + d[0]),
    ]
    if inverse:
        y[1], y[3] = y[3], y[1]
    if scale:
        y = [((re + 1) >> 1, (im + 1) >> 1) for re, im in y]
    return [(sat(re, DATA_W), sat(im, DATA_W)) for re, im in y]


def cmul(x, c, coef_w):
    shift = coef_w - 2
    re = x[0] * c[0] - x[1] * c[1]
    im = x[0] * c[1] + x[1] * c[0]
    return (sat(round_shift(re, shift), DATA_W), sat(round_shift(im, shift), DATA_W))


def digits(n):
    return [(n >> (2 * j)) & 3 for j in range(4)]


def rev4(n):
    d = digits(n)
    return d[0] * 64 + d[1] * 16 + d[2] * 4 + d[3]


def bank_of(n):
    return sum(digits(n)) % 4


def point_of(index, digit, lane):
    low = index % (4 ** digit)
    high = index // (4 ** digit)
    return high * 4 ** (digit + 1) + lane * 4 ** digit + low


def pack_word(value):
    re, im = value
    return ((re & 0x3FFF) << 14) | (im & 0x3FFF)


def pack_coef(value, coef_w):
    mask = (1 << coef_w) - 1
    return ((value[0] & mask) << coef_w) | (value[1] & mask)


class Stage:
    def __init__(self, stage, inverse=False, scale=True, half=False, read_set=0, write=True,
                 zero_low=False, products=0):
        self.stage = stage
        self.inverse = inverse
        self.scale = scale
        self.half = half or (stage == 3 and products == 2)
        self.half_field = half
        self.read_set = read_set
        self.write = write
        self.zero_low = zero_low
        self.products = products


def run_stage(memory, cmd, coef_w, coef_a, coef_b):
    """One stage on the bank model; returns the pre and out exports per butterfly."""
    s = cmd.stage
    p = 3 - s
    digit = s if cmd.inverse else 3 - s
    source = memory[cmd.read_set]
    results = {}
    pre = []
    out = []
    for i in range(64):
        points = [point_of(i, digit, k) for k in range(4)]
        x = [(0, 0) if (cmd.zero_low and n < 64) else source[n] for n in points]
        y = butterfly(x, cmd.scale, cmd.inverse)
        z = []
        for k in range(4):
            if s == 3:
                value = y[k]
                if cmd.products >= 1:
                    value = cmul(value, coef_a[i][k], coef_w)
                if cmd.products == 2:
                    value = cmul(value, coef_b[i][k], coef_w)
            else:
                logical = rev4(points[k]) if cmd.inverse else points[k]
                r = logical % (4 ** p)
                w = twiddle.twiddle(k * r * 4 ** s, coef_w, cmd.inverse)
                value = cmul(y[k], w, coef_w)
            z.append(value)
            results[points[k]] = value
        pre.append(y)
        out.append(z)
    if cmd.write:
        target = memory[1 - cmd.read_set]
        for n, value in results.items():
            target[n] = value
    return pre, out


class Timeline:
    def __init__(self, package, coef_w, rng):
        self.package = package
        self.coef_w = coef_w
        self.rng = rng
        self.memory = [[(0, 0)] * 256 for _ in range(2)]
        self.stim = {}
        self.expect = {}
        self.busy = set()
        self.checks = []
        self.now = 8
        self.reset_cycles = 4
        self.stages = 0

    def random_coef(self):
        half = 1 << (self.coef_w - 1)
        return (self.rng.randrange(-half, half), self.rng.randrange(-half, half))

    def drive(self, cycle, **fields):
        entry = self.stim.setdefault(cycle, {})
        for name, value in fields.items():
            assert name not in entry, (cycle, name)
            entry[name] = value

    def load(self, start, load_set, values, gaps=True):
        """Loads point -> value into a set, four banks a cycle; returns the cycle after the last."""
        for n, value in values.items():
            self.memory[load_set][n] = value
        groups = {}
        for n in values:
            groups.setdefault(n % 64, []).append(n)
        cycle = start
        for column in sorted(groups):
            points = groups[column]
            if gaps and self.rng.random() < 0.15:
                cycle += 1
            if gaps and len(points) > 1 and self.rng.random() < 0.2:
                split = self.rng.randrange(1, len(points))
                parts = [points[:split], points[split:]]
            else:
                parts = [points]
            for part in parts:
                lanes = self.rng.sample(range(4), len(part))
                valid = [0] * 4
                point = [self.rng.randrange(256) for _ in range(4)]
                data = [self.rng.getrandbits(28) for _ in range(4)]
                for lane, n in zip(lanes, part):
                    valid[lane] = 1
                    point[lane] = n
                    data[lane] = pack_word(values[n])
                self.drive(cycle, load_valid=valid, load_set=load_set, load_point=point, load_data=data)
                cycle += 1
        return cycle

    def stage(self, c0, cmd, coef_a=None, coef_b=None):
        """Stage command in cycle c0; returns the earliest cycle of the next command."""
        if cmd.stage == 3 and cmd.products >= 1 and coef_a is None:
            coef_a = [[self.random_coef() for _ in range(4)] for _ in range(64)]
        if cmd.stage == 3 and cmd.products == 2 and coef_b is None:
            coef_b = [[self.random_coef() for _ in range(4)] for _ in range(64)]
        self.drive(c0, cmd=cmd)
        step = 2 if cmd.half else 1
        pkg = self.package
        if cmd.stage == 3 and cmd.products >= 1:
            for i in range(64):
                self.drive(c0 + pkg["XFORM_COEF_A_LATENCY"] + step * i,
                           coef_a=[pack_coef(c, self.coef_w) for c in coef_a[i]])
        if cmd.stage == 3 and cmd.products == 2:
            for i in range(64):
                self.drive(c0 + pkg["XFORM_COEF_B_LATENCY"] + step * i,
                           coef_b=[pack_coef(c, self.coef_w) for c in coef_b[i]])
        pre, out = run_stage(self.memory, cmd, self.coef_w, coef_a, coef_b)
        if cmd.stage == 3:
            for i in range(64):
                self.expect_export(c0 + pkg["XFORM_PRE_LATENCY"] + step * i, "pre", i, pre[i])
                self.expect_export(c0 + pkg["XFORM_OUT_LATENCY"] + step * i, "out", i, out[i])
        # Busy ends with the last export or half-rate write (in the out cycle), or the
        # last full-rate write three cycles earlier
        last = step * 63
        out_cycle = pkg["XFORM_OUT_LATENCY"] + last
        if cmd.half or cmd.stage == 3:
            end = out_cycle
        elif cmd.write:
            end = out_cycle - 3
        else:
            end = out_cycle - 4
        for cycle in range(c0 + 1, c0 + end + 1):
            self.busy.add(cycle)
        self.stages += 1
        length = pkg["XFORM_HALF_STAGE_CYCLES"] if cmd.half else pkg["XFORM_STAGE_CYCLES"]
        return c0 + length, pre, out

    def expect_export(self, cycle, kind, index, values):
        entry = self.expect.setdefault(cycle, {})
        assert kind not in entry
        entry[kind] = (index, [pack_word(v) for v in values])

    def check(self, cycle, check_set):
        self.checks.append(list(self.memory[check_set]))
        self.drive(cycle, check=(check_set, len(self.checks) - 1))

    def transform(self, c0, inverse, read_set, scale_mask=0xF, half_mask=0, zero_low=False,
                  products=0, last_write=True, check=True, coef_a=None, coef_b=None):
        """Four stages from read_set; returns the cycle after the last stage and its exports."""
        cycle = c0
        current = read_set
        exports = None
        for s in range(4):
            cmd = Stage(s, inverse=inverse, scale=bool(scale_mask >> s & 1), half=bool(half_mask >> s & 1),
                        read_set=current, write=(s < 3 or last_write), zero_low=zero_low and s == 0,
                        products=products if s == 3 else self.rng.randrange(3))
            cycle, pre, out = self.stage(cycle, cmd, coef_a if s == 3 else None, coef_b if s == 3 else None)
            if s == 3:
                exports = (pre, out)
            if cmd.write:
                current = 1 - current
                if check:
                    self.check(cycle + 2, current)
        return cycle, current, exports

    def random_block(self, amplitude):
        return {n: (self.rng.randint(-amplitude, amplitude - 1), self.rng.randint(-amplitude, amplitude - 1))
                for n in range(256)}


def build(timeline, rng):
    t = timeline
    full = 1 << (DATA_W - 1)

    # Beam-like block: forward with products, then the inverse with no last write
    # while the next block loads into the free set
    cycle = t.load(t.now, 0, t.random_block(full // 4))
    cycle, result_set, _ = t.transform(cycle + 1, inverse=False, read_set=0, half_mask=0x8, products=1)
    cycle, read_set, _ = t.transform(cycle, inverse=True, read_set=result_set, half_mask=0x8, last_write=False)
    t.load(cycle - 130, 1 - read_set, t.random_block(full))
    t.check(cycle + 2, 1 - read_set)

    # Error block: points 0 to 63 hold garbage and are read as zero, two products
    block = t.random_block(full)
    cycle = t.load(cycle + 4, 0, block)
    cycle, result_set, _ = t.transform(cycle, inverse=False, read_set=0, zero_low=True, half_mask=0x8, products=2)
    cycle, result_set, _ = t.transform(cycle, inverse=True, read_set=result_set, scale_mask=0b1011, half_mask=0x8)
    cycle, result_set, _ = t.transform(cycle, inverse=False, read_set=result_set, scale_mask=0, half_mask=0x8)

    # Full-scale data without scaling saturates everywhere
    cycle = t.load(cycle + 1, 1, t.random_block(full))
    cycle, result_set, _ = t.transform(cycle, inverse=False, read_set=1, scale_mask=0, products=1)
    cycle, result_set, _ = t.transform(cycle, inverse=True, read_set=result_set, scale_mask=0x5, products=2)

    # Half rate in every stage, with the last load in the cmd_start cycle, and
    # full rate with one product in the last stage
    cycle = t.load(cycle + 3, 0, t.random_block(full // 2), gaps=False)
    cycle, result_set, _ = t.transform(cycle - 1, inverse=True, read_set=0, half_mask=0xF, products=0)
    cycle, result_set, _ = t.transform(cycle, inverse=False, read_set=result_set, half_mask=0x5, products=1)

    # Random stage sequences
    for _ in range(6):
        cycle = t.load(cycle + rng.randrange(3, 8), rng.randrange(2), t.random_block(rng.choice([64, 1024, full])))
        read_set = rng.randrange(2)
        for _ in range(rng.randrange(1, 4)):
            cmd = Stage(rng.randrange(4), inverse=rng.random() < 0.5, scale=rng.random() < 0.7,
                        half=rng.random() < 0.3, read_set=read_set, write=True,
                        zero_low=rng.random() < 0.2, products=rng.randrange(3))
            cycle, _, _ = t.stage(cycle + rng.randrange(0, 3), cmd)
            read_set = 1 - read_set
            t.check(cycle + 2, read_set)
    return cycle


def round_trip(timeline):
    """Forward then inverse of a known signal, all stages scaled; returns the rms and largest error."""
    t = timeline
    signal = {}
    for n in range(256):
        tone = cmath.exp(2j * cmath.pi * 5 * n / 256) * 400 + cmath.exp(-2j * cmath.pi * 31 * n / 256) * 250
        impulse = 1500 if n == 17 else 0
        signal[n] = (int(round(tone.real)) + impulse, int(round(tone.imag)))
    cycle = t.load(t.now, 0, signal)
    cycle, result_set, _ = t.transform(cycle + 2, inverse=False, read_set=0, half_mask=0x8)
    cycle, result_set, _ = t.transform(cycle, inverse=True, read_set=result_set, half_mask=0x8)
    errors = [abs(complex(*t.memory[result_set][n]) - complex(*signal[n])) for n in range(256)]
    rms = math.sqrt(sum(e * e for e in errors) / 256)
    return cycle, rms, max(errors)


def write_files(t, cycles, out_dir, rng):
    cw = t.coef_w
    stim_lines = []
    expect_lines = []
    for cycle in range(cycles):
        entry = t.stim.get(cycle, {})
        value = 1 if cycle >= t.reset_cycles else 0

        cmd = entry.get("cmd")
        if cmd is not None:
            fields = [(1, 1), (2, cmd.stage), (1, int(cmd.inverse)), (1, int(cmd.scale)), (1, int(cmd.half_field)),
                      (1, cmd.read_set), (1, int(cmd.write)), (1, int(cmd.zero_low)), (2, cmd.products)]
        else:
            fields = [(1, 0), (2, rng.randrange(4))] + [(1, rng.randrange(2)) for _ in range(6)] + [(2, rng.randrange(4))]

        if "load_valid" in entry:
            fields.append((4, sum(v << k for k, v in enumerate(entry["load_valid"]))))
            fields.append((1, entry["load_set"]))
            points = entry["load_point"]
            data = entry["load_data"]
        else:
            fields.append((4, 0))
            fields.append((1, rng.randrange(2)))
            points = [rng.randrange(256) for _ in range(4)]
            data = [rng.getrandbits(28) for _ in range(4)]
        for k in range(3, -1, -1):
            fields.append((8, points[k]))
        for k in range(3, -1, -1):
            fields.append((28, data[k]))

        for name in ("coef_a", "coef_b"):
            coef = entry.get(name, [rng.getrandbits(2 * cw) for _ in range(4)])
            for k in range(3, -1, -1):
                fields.append((2 * cw, coef[k]))

        if "check" in entry:
            check_set, check_id = entry["check"]
            fields += [(1, 1), (1, check_set), (16, check_id)]
        else:
            fields += [(1, 0), (1, 0), (16, 0)]

        word = value
        for width, field in fields:
            assert 0 <= field < (1 << width), (cycle, width, field)
            word = (word << width) | field
        stim_lines.append(f"{word:x}")

        exp = t.expect.get(cycle, {})
        checked = 1 if cycle >= t.reset_cycles + 2 else 0
        word = (checked << 1) | (1 if cycle in t.busy else 0)
        for kind in ("pre", "out"):
            if kind in exp:
                index, words = exp[kind]
                word = (word << 1) | 1
                word = (word << 6) | index
                for k in range(3, -1, -1):
                    word = (word << 28) | words[k]
            else:
                word = word << (1 + 6 + 4 * 28)
        expect_lines.append(f"{word:x}")

    with open(os.path.join(out_dir, "stim.hex"), "w") as f:
        f.write("\n".join(stim_lines) + "\n")
    with open(os.path.join(out_dir, "expect.hex"), "w") as f:
        f.write("\n".join(expect_lines) + "\n")
    with open(os.path.join(out_dir, "banks.hex"), "w") as f:
        for values in t.checks:
            f.write("\n".join(f"{pack_word(v):07x}" for v in values) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "fde_pkg.sv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    package = read_package(args.package)
    rng = random.Random(args.seed)
    t = Timeline(package, package["COEF_W"], rng)
    t.now = build(t, rng) + 4
    cycle, rms, largest = round_trip(t)
    cycles = cycle + 20
    # Round half up biases every stage by about a quarter LSB, which gathers near point 0
    if rms > 4 or largest > 24:
        print(f"round trip error {rms:.2f} LSB rms, {largest:.2f} LSB largest, is too large")
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_files(t, cycles, args.out, rng)
    with open(os.path.join(args.out, "cycles.txt"), "w") as f:
        f.write(f"{cycles}\n")
    print(f"COEF_W {t.coef_w}: {t.stages} stages, {len(t.checks)} bank checks, {cycles} cycles, "
          f"round trip error {rms:.2f} LSB rms, {largest:.2f} LSB largest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
