#!/usr/bin/env python3
"""Stimulus and expected results for the fde_adapt unit testbench.

Writes hex files for $readmemh into the folder given as the first argument.
The expected taps and weights come from the reference model's adapt_update.
"""

import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fde_model as fm  # noqa: E402

PKG = fm.read_package()
BLOCK = PKG["BLOCK_CYCLES"]
FRAME_FIRST = 399
TABLE_WRITE_FIRST = 420
TABLE_WRITE_GAP = 11
FIRST_UPDATE = 4000

# Coefficient fields at the rounding and saturation edges
FIELD_EDGES = [-32768, -32767, -32766, -32765, -2, -1, 0, 1, 2, 32765, 32766, 32767]


def package_value(name):
    """Evaluate an fde_pkg localparam, following the names it is built from."""
    with open(fm.PACKAGE_PATH) as source:
        text = source.read()
    exprs = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        exprs[match.group(1)] = match.group(2)

    def value(key):
        expr = exprs[key]
        names = {n: value(n) for n in re.findall(r"[A-Z_][A-Z0-9_]*", expr) if n in exprs}
        return int(eval(expr.replace("/", "//"), {}, names))

    return value(name)


UPDATE_SEND = package_value("UPDATE_SEND")
HOLD_FIRST = package_value("UPDATE_SEND_HOLD_FIRST")
HOLD_LAST = package_value("UPDATE_SEND_HOLD_LAST")


def hexline(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def pair(i_part, q_part, bits):
    mask = (1 << bits) - 1
    return ((int(i_part) & mask) << bits) | (int(q_part) & mask)


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = np.random.default_rng(seed)
    config = fm.Config.from_package()
    os.makedirs(out, exist_ok=True)

    # Channel estimates: every table word once after initialization
    table = [fm.unity_field() for _ in range(4)]
    writes = []
    for index, addr in enumerate(rng.permutation(256)):
        data = rng.integers(-24000, 24000, size=(2, 4))
        if index % 8 == 0:
            data = rng.choice(FIELD_EDGES, size=(2, 4))
        writes.append((TABLE_WRITE_FIRST + TABLE_WRITE_GAP * index, int(addr), data))

    # Updates: the earliest send is placed at both edges of the hold range,
    # then once at its middle and in steady state
    send_targets = [HOLD_FIRST - 1, HOLD_FIRST, HOLD_LAST, HOLD_LAST + 1,
                    (HOLD_FIRST + HOLD_LAST) // 2] + [None] * 8
    beams = [0, 1, 2, 3, 0, 1, 2, 3, 2, 0, 2, 2, 2]
    steps = [1 << 14, 9000, 65535, 1 << 14, 0, 3000, 1 << 14, 40000, 1, 20000, 65535, 65535, 65535]
    runs = [1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1]
    levels = [2500, 1200, 8000, 2500, 2500, 30000, 2500, 4000, 2500, 2500, 30000, 30000, 30000]

    acc = [fm.unity_taps() for _ in range(4)]
    updates = []
    close = FIRST_UPDATE
    for n, beam in enumerate(beams):
        if n > 0:
            close += 2 * BLOCK
        target = send_targets[n]
        if target is not None:
            local = (close - FRAME_FIRST + UPDATE_SEND) % BLOCK
            close += (target - local) % BLOCK
        error = np.clip(np.rint(rng.normal(0, levels[n], (2, 192))), -32768, 32767).astype(np.int64)
        spectrum = np.clip(np.rint(rng.normal(0, 1500, (2, 256))), -8192, 8191).astype(np.int64)

        # Saturation and rounding edges of the conversions
        edges = rng.choice(256, 8, replace=False)
        spectrum[:, edges] = rng.choice([-8192, -8191, 8191, 8190], size=(2, 8))
        edges = rng.choice(192, 6, replace=False)
        error[:, edges] = rng.choice([-32768, -32767, -32766, 32767, 32766, 32765], size=(2, 6))

        # Table writes during this update go to other beams, through its read window
        for k in range(16):
            other = (beam + 1 + k % 3) % 4
            addr = other * 64 + int(rng.integers(64))
            data = rng.integers(-24000, 24000, size=(2, 4))
            writes.append((close + 300 + 10 * k + int(rng.integers(3)), addr, data))

        updates.append(dict(close=close, beam=beam, step=steps[n], run=runs[n],
                            error=error, spectrum=spectrum))

    # Table state seen by each update: writes before its window close
    writes.sort(key=lambda w: w[0])
    applied = 0
    expected = []
    for update in updates:
        while applied < len(writes) and writes[applied][0] < update["close"]:
            _, addr, data = writes[applied]
            beam, k = divmod(addr, 64)
            for lane in range(4):
                table[beam][:, k + 64 * lane] = data[:, lane]
            applied += 1
        beam = update["beam"]
        if update["run"]:
            new_acc, weight_field, _ = fm.adapt_update(update["error"], update["spectrum"], table[beam],
                                                       acc[beam], update["step"], config)
            acc[beam] = new_acc
        else:
            weight_field = None
        expected.append((acc[beam].copy(), weight_field))
    while applied < len(writes):
        _, addr, data = writes[applied]
        beam, k = divmod(addr, 64)
        for lane in range(4):
            table[beam][:, k + 64 * lane] = data[:, lane]
        applied += 1

    # Files
    with open(os.path.join(out, "counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (len(updates), len(writes), FRAME_FIRST))
    with open(os.path.join(out, "updates.hex"), "w") as f:
        for u in updates:
            f.write(hexline((u["run"] << 52) | (u["beam"] << 48) | (u["step"] << 32) | u["close"], 56) + "\n")
    with open(os.path.join(out, "errors.hex"), "w") as f:
        for u in updates:
            for i in range(192):
                f.write(hexline(pair(u["error"][0, i], u["error"][1, i], 16), 32) + "\n")
    with open(os.path.join(out, "capture.hex"), "w") as f:
        for u in updates:
            field = fm.capture_field(u["spectrum"])
            for w in range(128):
                word = (pair(field[0, 2 * w], field[1, 2 * w], 16) << 32) | pair(field[0, 2 * w + 1], field[1, 2 * w + 1], 16)
                f.write(hexline(word, 64) + "\n")
    with open(os.path.join(out, "writes.hex"), "w") as f:
        for cycle, addr, data in writes:
            word = 0
            for lane in range(4):
                word = (word << 32) | pair(data[0, lane], data[1, lane], 16)
            f.write(hexline((cycle << 136) | (addr << 128) | word, 168) + "\n")
    with open(os.path.join(out, "exp_taps.hex"), "w") as f:
        for acc_beam, _ in expected:
            for t in range(fm.TAPS):
                f.write(hexline(pair(acc_beam[0, t], acc_beam[1, t], 17), 34) + "\n")
    with open(os.path.join(out, "exp_weights.hex"), "w") as f:
        for _, field in expected:
            for w in range(128):
                if field is None:
                    word = 0
                else:
                    word = (pair(field[0, 2 * w], field[1, 2 * w], 16) << 32) | pair(field[0, 2 * w + 1], field[1, 2 * w + 1], 16)
                f.write(hexline(word, 64) + "\n")
    with open(os.path.join(out, "exp_table.hex"), "w") as f:
        for beam in range(4):
            for k in range(64):
                word = 0
                for lane in range(4):
                    word = (word << 32) | pair(table[beam][0, k + 64 * lane], table[beam][1, k + 64 * lane], 16)
                f.write(hexline(word, 128) + "\n")
    print("vectors: %d updates, %d table writes, send hold %d..%d" % (len(updates), len(writes), HOLD_FIRST, HOLD_LAST))


if __name__ == "__main__":
    main()
