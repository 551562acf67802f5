"""Bit-exact reference model of the Kadina-FDE datapath."""

import os
import re
from dataclasses import dataclass

import numpy as np

import twiddle

POINTS = 256
NEW_SAMPLES = 192
OLD_SAMPLES = 64
TAPS = 65
RING_SAMPLES = 512
DATA_W = 14
SAMPLE_W = 16
ACC_W = 17
STEP_W = 16
FIELD_W = 16
FIELD_ONE = 1 << 14
ACC_ONE = 1 << 15
CAPTURE_PERIOD = 8

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
PACKAGE_PATH = os.path.join(MODEL_DIR, "..", "rtl", "fde_pkg.sv")


# Package constants

def read_package(path=PACKAGE_PATH):
    """Return the integer localparams of fde_pkg as a dict."""
    values = {}
    pattern = re.compile(r"localparam\s+[^=]*?\b(\w+)\s*=\s*([^;]+);")
    with open(path) as source:
        for line in source:
            match = pattern.search(line.split("//")[0])
            if not match:
                continue
            name, text = match.group(1), match.group(2).strip()
            literal = re.fullmatch(r"(\d*)'([bdh])([0-9a-fA-F_]+)", text)
            if literal:
                base = {"b": 2, "d": 10, "h": 16}[literal.group(2)]
                values[name] = int(literal.group(3).replace("_", ""), base)
            elif re.fullmatch(r"-?\d+", text):
                values[name] = int(text)
    return values


PACKAGE = read_package()


@dataclass(frozen=True)
class Config:
    """Arithmetic constants, by default those of fde_pkg."""

    coef_w: int = PACKAGE["COEF_W"]
    step_frac: int = PACKAGE["STEP_FRAC"]
    grad_scale: int = PACKAGE["GRAD_SCALE"]

    @classmethod
    def from_package(cls, path=PACKAGE_PATH, **overrides):
        package = read_package(path)
        config = cls(coef_w=package["COEF_W"],
                     step_frac=package["STEP_FRAC"],
                     grad_scale=package["GRAD_SCALE"])
        return config.replace(**overrides)

    def replace(self, **changes):
        fields = dict(coef_w=self.coef_w, step_frac=self.step_frac,
                      grad_scale=self.grad_scale)
        fields.update(changes)
        return Config(**fields)

    @property
    def coef_one(self):
        return 1 << (self.coef_w - 2)


# Integer helpers. Complex arrays are int64 with I in row 0 and Q in row 1.

def round_shift(value, shift):
    """Round half up by an arithmetic right shift."""
    if shift <= 0:
        return np.asarray(value, dtype=np.int64) << -shift
    return (np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), -high - 1, high)


def complex_int(re_part, im_part):
    return np.stack([np.asarray(re_part, dtype=np.int64),
                     np.asarray(im_part, dtype=np.int64)])


def to_complex(value):
    return value[0].astype(np.float64) + 1j * value[1].astype(np.float64)


def from_complex(value, width=None):
    """Round a complex float array half up to integers, saturating if asked."""
    value = np.asarray(value)
    out = complex_int(np.floor(value.real + 0.5), np.floor(value.imag + 0.5))
    return sat(out, width) if width else out


def conj_coef(coef, config):
    return complex_int(coef[0], sat(-coef[1], config.coef_w))


def cmul(x, coef, config):
    """Working value times coefficient, rounded once and saturated to 14 bits."""
    shift = config.coef_w - 2
    re_part = x[0] * coef[0] - x[1] * coef[1]
    im_part = x[0] * coef[1] + x[1] * coef[0]
    return sat(round_shift(complex_int(re_part, im_part), shift), DATA_W)


def field_to_coef(field, config):
    """16-bit coefficient field to a COEF_W coefficient."""
    if config.coef_w >= FIELD_W:
        return np.asarray(field, dtype=np.int64)
    return sat(round_shift(field, FIELD_W - config.coef_w), config.coef_w)


def coef_to_field(coef, config):
    return np.asarray(coef, dtype=np.int64) << (FIELD_W - config.coef_w)


def unity_field(count=POINTS):
    return complex_int(np.full(count, FIELD_ONE), np.zeros(count))


# Point order

def rev4(index):
    """Base-4 digit reversal of a 4-digit point index."""
    index = np.asarray(index)
    out = np.zeros_like(index)
    for digit in range(4):
        out = out * 4 + ((index >> (2 * digit)) & 3)
    return out


REV4 = rev4(np.arange(POINTS))


def bank_of(point):
    point = np.asarray(point)
    return sum((point >> (2 * digit)) & 3 for digit in range(4)) % 4


def bins_to_points(values):
    """Reorder a per-bin array into point order (point n holds bin rev4(n))."""
    return values[..., REV4]


def points_to_bins(values):
    return values[..., REV4]


# Twiddles

def quarter_table():
    """Quarter-wave cosine table, 65 entries at 16 bits with 1.0 = 2^14."""
    return np.asarray(twiddle.table16(), dtype=np.int64)


_TWIDDLE_CACHE = {}


def twiddle_table(config):
    """W^e for e = 0 to 255 as COEF_W coefficients, W = exp(-j*2*pi/256)."""
    if config.coef_w not in _TWIDDLE_CACHE:
        values = [twiddle.twiddle(e, config.coef_w) for e in range(POINTS)]
        _TWIDDLE_CACHE[config.coef_w] = complex_int(*zip(*values))
    return _TWIDDLE_CACHE[config.coef_w]


# Transform engine

def butterfly(x0, x1, x2, x3, inverse, scale):
    a = x0 + x2
    b = x0 - x2
    c = x1 + x3
    d = x1 - x3
    j_d = complex_int(-d[1], d[0])
    outputs = [a + c, b - j_d, a - c, b + j_d]
    if inverse:
        outputs[1], outputs[3] = outputs[3], outputs[1]
    if scale:
        outputs = [round_shift(y, 1) for y in outputs]
    return [sat(y, DATA_W) for y in outputs]


def xform_stage(logical, stage, inverse, scale, config):
    """One radix-4 DIF stage on an array in logical point order."""
    digit = 3 - stage
    span = 4 ** digit
    groups = 4 ** stage
    view = logical.reshape(2, groups, 4, span)
    lanes = butterfly(view[:, :, 0, :], view[:, :, 1, :],
                      view[:, :, 2, :], view[:, :, 3, :], inverse, scale)
    table = twiddle_table(config)
    below = np.arange(span)
    out = np.empty_like(view)
    for lane, value in enumerate(lanes):
        coef = table[:, (lane * below * 4 ** stage) % POINTS]
        if inverse:
            coef = conj_coef(coef, config)
        out[:, :, lane, :] = cmul(value, coef[:, None, :], config)
    return out.reshape(2, POINTS)


def xform(points, inverse=False, scale_mask=0b1111, coef_a=None,
          coef_b=None, config=Config()):
    """256-point transform on an array in physical point order.

    Forward: physical point n holds input sample n and ends with bin rev4(n).
    Inverse: physical point rev4(m) holds bin m and ends with sample t at
    point t. In the last stage the outputs are multiplied by coef_a and then
    by coef_b (COEF_W coefficients in physical point order) when given.
    Returns (pre, out): the last-stage result before and after the products.
    """
    data = sat(np.asarray(points, dtype=np.int64).reshape(2, POINTS), DATA_W)
    if inverse:
        data = data[:, REV4]
    for stage in range(3):
        data = xform_stage(data, stage, inverse, (scale_mask >> stage) & 1,
                           config)
    pre = xform_stage(data, 3, inverse, (scale_mask >> 3) & 1, config)
    if inverse:
        pre = pre[:, REV4]
    out = pre
    if coef_a is not None:
        out = cmul(out, coef_a, config)
    if coef_b is not None:
        out = cmul(out, coef_b, config)
    return pre, out


# Beam partition

def beam_input(block16):
    """x14 = sat14(round(x16 / 4))."""
    return sat(round_shift(block16, 2), DATA_W)


def beam_block(block16, weight_field, config=Config()):
    """Filter one block of 64 old and 192 new samples.

    weight_field holds the 256 weights as 16-bit fields in point order.
    Returns (y16, spectrum): the 192 kept output samples and the captured
    spectrum X in point order (14-bit, before the weights).
    """
    x14 = beam_input(block16)
    weights = field_to_coef(weight_field, config)
    spectrum, product = xform(x14, inverse=False, scale_mask=0b1111,
                              coef_a=weights, config=config)
    _, y14 = xform(product, inverse=True, scale_mask=0b1111, config=config)
    return y14[:, OLD_SAMPLES:] * 4, spectrum


def capture_field(spectrum):
    """Captured spectrum as stored in the capture memory (left-justified)."""
    return spectrum << (FIELD_W - DATA_W)


class Beam:
    """One beam: the 512-sample input ring, weight memory and block filter."""

    def __init__(self, config=Config()):
        self.config = config
        self.ring = complex_int(np.zeros(RING_SAMPLES), np.zeros(RING_SAMPLES))
        self.weight_field = unity_field()
        self.block = 0

    def write_weights(self, weight_field):
        self.weight_field = np.array(weight_field, dtype=np.int64)

    def run_block(self, new16):
        """Take 192 new samples and return (y16, X) of that block."""
        start = (NEW_SAMPLES * self.block) % RING_SAMPLES
        index = (start + np.arange(NEW_SAMPLES)) % RING_SAMPLES
        self.ring[:, index] = new16
        window = (start - OLD_SAMPLES + np.arange(POINTS)) % RING_SAMPLES
        self.block += 1
        return beam_block(self.ring[:, window], self.weight_field, self.config)


# Adaptation

def error_sample(reference16, loopback16):
    """e = sat16(d - z) per part."""
    return sat(np.asarray(reference16) - np.asarray(loopback16), SAMPLE_W)


# Error energy readout

ENERGY_SHIFT = 6
ENERGY_MAX = (1 << 32) - 1


def error_energy(error16):
    """Window sum S of e_I^2 + e_Q^2 and the register value min(S >> 6, 2^32 - 1)."""
    error = np.asarray(error16, dtype=np.int64)
    total = int((error * error).sum())
    return total, min(total >> ENERGY_SHIFT, ENERGY_MAX)


class ErrorEnergy:
    """ERR_ENERGY0 to ERR_ENERGY3, each loaded at the end of a valid window."""

    def __init__(self, beams=4):
        self.value = [0] * beams

    def window(self, beam, error16, valid):
        """Close one window of a beam and return the beam's register."""
        if valid:
            self.value[beam] = error_energy(error16)[1]
        return self.value[beam]


def unity_taps():
    acc = complex_int(np.zeros(TAPS), np.zeros(TAPS))
    acc[0, 0] = ACC_ONE
    return acc


@dataclass
class UpdateTrace:
    error_spectrum: np.ndarray
    product: np.ndarray
    gradient: np.ndarray
    taps14: np.ndarray
    weights14: np.ndarray


def adapt_update(error16, spectrum, channel_field, acc, step,
                 config=Config()):
    """One constrained block LMS update.

    error16: 192 error samples; spectrum: captured X (14-bit, point order);
    channel_field: channel estimates as 16-bit fields in bin order; acc: the
    65 tap accumulators (17-bit, 1.0 = 2^15); step: the 16-bit step register.
    Returns (new acc, new weight fields in point order, trace).
    """
    if not 0 <= step < 1 << STEP_W:
        raise ValueError("step out of range: %d" % step)

    # error forward with the products
    e14 = complex_int(np.zeros(POINTS), np.zeros(POINTS))
    e14[:, OLD_SAMPLES:] = sat(round_shift(error16, 2), DATA_W)
    conj_x = conj_coef(field_to_coef(capture_field(spectrum), config), config)
    conj_h = conj_coef(field_to_coef(bins_to_points(channel_field), config),
                       config)
    error_spectrum, product = xform(e14, inverse=False, scale_mask=0b1111,
                                    coef_a=conj_x, coef_b=conj_h,
                                    config=config)

    # gradient inverse and tap accumulation
    _, gradient = xform(product, inverse=True, scale_mask=config.grad_scale,
                        config=config)
    increment = round_shift(gradient[:, :TAPS] * int(step), config.step_frac)
    acc = sat(np.asarray(acc, dtype=np.int64) + increment, ACC_W)

    # taps forward, unscaled
    taps14, weights14, weight_field = taps_to_weights(acc, config)
    trace = UpdateTrace(error_spectrum, product, gradient, taps14, weights14)
    return acc, weight_field, trace


def taps_to_weights(acc, config=Config()):
    """Tap accumulators to (engine taps, 14-bit weights, weight fields)."""
    taps14 = complex_int(np.zeros(POINTS), np.zeros(POINTS))
    taps14[:, :TAPS] = sat(round_shift(acc, 3), DATA_W)
    _, weights14 = xform(taps14, inverse=False, scale_mask=0, config=config)
    coef = sat(round_shift(weights14, 14 - config.coef_w), config.coef_w)
    return taps14, weights14, coef_to_field(coef, config)


def smallest_gradient(step, config):
    """Smallest |g| whose correction rounds to one accumulator LSB."""
    if step == 0:
        return None
    half = 1 << (config.step_frac - 1) if config.step_frac > 0 else 0
    return -(-half // step)


class Adaptation:
    """Tap sets and channel estimates of the adaptation partition."""

    def __init__(self, config=Config(), beams=4):
        self.config = config
        self.acc = [unity_taps() for _ in range(beams)]
        self.channel = [unity_field() for _ in range(beams)]

    def update(self, beam, error16, spectrum, step):
        """Run one update and return the new weight fields for the beam."""
        self.acc[beam], weights, _ = adapt_update(
            error16, spectrum, self.channel[beam], self.acc[beam], step,
            self.config)
        return weights


# Memory words

def pack(value, width):
    """Complex array to words of 2*width bits, I above Q."""
    mask = (1 << width) - 1
    return [((int(re_part) & mask) << width) | (int(im_part) & mask)
            for re_part, im_part in zip(value[0], value[1])]


def unpack(words, width):
    words = np.asarray(words, dtype=object)
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    re_part = np.array([((int(w) >> width) & mask) for w in words])
    im_part = np.array([int(w) & mask for w in words])
    return complex_int(np.where(re_part >= half, re_part - 2 * half, re_part),
                       np.where(im_part >= half, im_part - 2 * half, im_part))


def pair_words(fields):
    """256 fields in point order to 128 memory words (lower point in 63:32)."""
    words = pack(fields, FIELD_W)
    return [(words[2 * w] << 32) | words[2 * w + 1] for w in range(POINTS // 2)]


def channel_words(channel_field):
    """Channel estimates (bin order) to the 64 table words of one beam."""
    words = pack(channel_field, FIELD_W)
    return [(words[k] << 96) | (words[k + 64] << 64) | (words[k + 128] << 32)
            | words[k + 192] for k in range(64)]


# Framer on the sample-slot level

class Framer:
    """Re-times a valid stream to the frame slot (one cycle in four).

    Cycles are frame cycles, 0 being the first cycle of block period 0, and
    the phase of a valid is its cycle modulo 4. Slot j takes the sample
    accepted in cycles 4j-3 to 4j, and a slot without one takes zero. A
    valid in cycle 0 is ignored.
    """

    RELOCK_COUNT = 4

    def __init__(self):
        self.locked = False
        self.phase = 0
        self.candidate = 0
        self.count = 0
        self.status_phase = False
        self.status_relock = False
        self.status_missing = False

    def accept(self, cycle, valid):
        """Return True if a valid at this cycle is accepted."""
        if not valid:
            return False
        phase = cycle % 4
        if not self.locked:
            self.locked = True
            self.phase = phase
            self.count = 0
            return True
        if phase == self.phase:
            self.count = 0
            return True
        if self.count and phase == self.candidate:
            self.count += 1
        else:
            self.candidate = phase
            self.count = 1
        if self.count == self.RELOCK_COUNT:
            self.phase = phase
            self.count = 0
            self.status_relock = True
            return True
        self.status_phase = True
        return False

    def run(self, valid, data):
        """Frame per-cycle valid and data (2 x cycles) into slots.

        Returns (slots, missing, dropped): the slot samples (2 x slots), a
        flag per slot with no accepted sample once locked, and a flag per
        slot in which a valid was dropped.
        """
        valid = np.asarray(valid, dtype=bool)
        slot_count = len(valid) // 4
        slots = np.zeros((2, slot_count), dtype=np.int64)
        missing = np.zeros(slot_count, dtype=bool)
        dropped = np.zeros(slot_count, dtype=bool)
        for slot in range(slot_count):
            taken = False
            for cycle in range(max(1, 4 * slot - 3), 4 * slot + 1):
                if self.accept(cycle, valid[cycle]):
                    slots[:, slot] = data[:, cycle]
                    taken = True
                elif valid[cycle]:
                    dropped[slot] = True
            if not taken and self.locked:
                missing[slot] = True
                self.status_missing = True
        return slots, missing, dropped


# Control register and the loop-back relock stop

CTRL_ADAPT_EN = 0xF
CTRL_RELOCK_STOP = 1 << 4
CTRL_RESET = CTRL_RELOCK_STOP
STATUS_ADAPT_STOP = 1 << 19


class Control:
    """CTRL and STATUS.ADAPT_STOP of the sample-domain register file, one clk
    cycle at a time. Only rst_n reaches these registers, so a fabric reset
    alone changes nothing here."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.adapt_en = 0
        self.relock_stop = True
        self.adapt_stop = False
        self.change = 0

    @property
    def ctrl(self):
        return self.adapt_en | (CTRL_RELOCK_STOP if self.relock_stop else 0)

    def cycle(self, ctrl_write=None, status_write=None, relock=False):
        """One cycle with an optional CTRL write, an optional STATUS write
        (ones clear) and the loop-back framer's relock. Returns the change
        flags, the enables that the cycle changed."""
        written = self.adapt_en if ctrl_write is None else ctrl_write & CTRL_ADAPT_EN
        stop = relock and self.relock_stop

        # A relock stop wins over a CTRL write for the enables
        if stop:
            self.change = self.adapt_en
            self.adapt_en = 0
        else:
            self.change = self.adapt_en ^ written
            self.adapt_en = written

        # The write's RELOCK_STOP takes effect after the relock was judged
        if ctrl_write is not None:
            self.relock_stop = bool(ctrl_write & CTRL_RELOCK_STOP)

        # A set and a clear in one cycle leave ADAPT_STOP set
        if status_write is not None and status_write & STATUS_ADAPT_STOP:
            self.adapt_stop = False
        if stop and written:
            self.adapt_stop = True
        return self.change


# Capture rotation and window

def captured_beam(block):
    """Beam captured at global block g, or None."""
    if block % 2:
        return None
    return (block % CAPTURE_PERIOD) // 2


def captured_blocks(beam, count, first=0):
    start = first + (2 * beam - first) % CAPTURE_PERIOD
    return list(range(start, start + CAPTURE_PERIOD * count, CAPTURE_PERIOD))


def window_slots(first_output_cycle, align, slot_offset=0):
    """Loop-back slots of the capture window of one captured block.

    first_output_cycle is the frame cycle at which the block's first output
    sample leaves the bout port register, and loop-back slot j counts as
    taken at frame cycle 4j + slot_offset.
    """
    first = -(-(first_output_cycle - slot_offset) // 4)
    return np.arange(first + align, first + align + NEW_SAMPLES)


def window_valid(slots, missing, dropped, earliest_slot):
    """Validity of a window from the loop-back framer flags."""
    slots = np.asarray(slots)
    if slots[0] < earliest_slot:
        return False
    return not (missing[slots].any() or dropped[slots].any())
