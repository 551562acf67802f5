"""Compare a framer_tb dump with the reference model's Framer."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import fde_model as fm  # noqa: E402


def main(path):
    rows = np.loadtxt(path, dtype=np.int64)
    # Row c holds the inputs of frame cycle c and the outputs they give
    valid = rows[:, 1].astype(bool)
    data = rows[:, 2:4].T
    framer = fm.Framer()
    slots, missing, dropped = framer.run(valid, data)
    errors = 0
    for slot in range(slots.shape[1]):
        line = 4 * slot
        out = rows[line]
        phase_pulses = rows[max(0, line - 3):line + 1, 9].any()
        if out[4] != 1 or out[5] != slots[0, slot] or out[6] != slots[1, slot] \
                or out[8] != missing[slot] or phase_pulses != dropped[slot]:
            errors += 1
            if errors < 10:
                print("slot", slot, "rtl", out[4:], "model", slots[:, slot], missing[slot], dropped[slot])
    print("framer model check: %d slots, %d mismatches" % (slots.shape[1], errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
