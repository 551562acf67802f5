#!/usr/bin/env python3
"""Top-level testbench scenarios: pin-level stimulus and the model's outputs.

Each scenario is written to tb/vectors/NAME/ in the formats that
tb/README.rst describes. Times are rising edges of clk counted from the first
output valid after the release of rst_n (edge 0). The block arithmetic comes
from fde_model and the transmit chain from scenario.Chain; this file only
places samples and events in time, using the frame constants of fde_pkg.
"""

import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fde_model as fm
import scenario as sc



def package_values(path=fm.PACKAGE_PATH):
    """Every integer localparam of fde_pkg, expressions evaluated in order."""
    values = {}
    pattern = re.compile(r"localparam\s+[^=]*?\b(\w+)\s*=\s*([^;]+);")
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    for name, expression in pattern.findall(text):
        expression = re.sub(r"\d*'([bdh])([0-9a-fA-F_]+)",
                            lambda m: str(int(m.group(2).replace("_", ""),
                                              {"b": 2, "d": 10, "h": 16}[m.group(1)])),
                            expression)
        expression = expression.replace("/", "//")
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, TypeError):
            pass
    return values


PKG = package_values()
BLOCK = PKG["BLOCK_CYCLES"]
SLOTS = fm.NEW_SAMPLES

# Frame cycle of edge 0, the first output valid (block -2's first sample)
FRAME_OF_EDGE0 = PKG["TOP_OUT_FIRST"] - 2 * BLOCK
WINDOW_PHASE = PKG["FRAME_SLOT_PHASE"]
OUTPUT_SLOT0 = 2 * SLOTS

# Assumed delays that the register crossing and the error pipeline add; the
# generator requires every decision to hold for a margin around them
WRITE_DELAY = 12
WRITE_MARGIN = 64
ERROR_DELAY = 8
ERROR_MARGIN = 16

MARK = (16000, -16000)

# Register map
CTRL = 0x004
STEP = 0x008
ALIGN = 0x00C
STATUS = 0x010
UPDATES = 0x014
FRAME = 0x018
CH_DATA0 = 0x020
CH_ADDR = 0x030
ERR_ENERGY0 = 0x040

WRITE = 1
READ = 2
EARLY = 3
TIMED_READ = 4
FABRIC_RESET = 5

# ERR_ENERGY is written at the end of frame cycle W + 769, five cycles after
# the last slot of window W (Kadina-FDE specification, Timing)
ENERGY_LOAD = 5

# Loop-back events: drop samples, inverted extra valid, phase move, and a
# constant {I, Q} instead of the chain output for one window of samples
LB_DROP = 1
LB_EXTRA = 2
LB_PHASE = 3
LB_CONSTANT = 4


def quantize(value):
    """Complex tap to 1.14 fixed point, rounded half up."""
    return (int(np.floor(value.real * 16384 + 0.5)),
            int(np.floor(value.imag * 16384 + 0.5)))


def beam_taps(beam):
    """Transmit chain of one beam: 0.9 x [1, (0.12+0.05j) j^b, -0.04]."""
    second = (0.12 + 0.05j) * (1j ** beam)
    return [quantize(0.9 * t) for t in (1.0, second, -0.04)]


def chain_of(taps, delay):
    exact = tuple((re + 1j * im) / 16384 for re, im in taps)
    return sc.Chain(taps=exact, gain=1.0, delay=delay)


def signed16(word):
    return ((int(word) + 0x8000) & 0xFFFF) - 0x8000


def invert16(value):
    return -np.asarray(value, dtype=np.int64) - 1


@dataclass
class Event:
    kind: int
    at: int
    addr: int
    data: int = 0
    mask: int = 0xFFFFFFFF
    what: str = ""


@dataclass
class Scenario:
    name: str
    end: int
    seed: int = 1
    entries: int = 0
    in_base: int = 66
    lb_base: int = 3
    align: int = 0
    delay: int = 0
    step: int = 0
    phases: tuple = (0, 1, 2, 3)
    marks: dict = field(default_factory=dict)
    phase_moves: dict = field(default_factory=dict)
    drops: dict = field(default_factory=dict)
    extras: dict = field(default_factory=dict)
    lb_events: list = field(default_factory=list)
    events: list = field(default_factory=list)
    adapt_beams: int = 0
    converge_db: int = 0
    poll: int = 0
    update_max: int = 0
    phase_beam: int = 0xFF
    phase_shift: int = 0
    pre_valids: int = 0
    base_block: int = 0
    restart: int = 0
    tones: dict = field(default_factory=dict)
    checks: list = field(default_factory=list)
    base_entries: int = 0


# Stimulus

def stimulus(scn):
    """Input samples, valid words and framer-cycle streams of the four beams."""
    rng = np.random.default_rng(scn.seed)
    more = np.random.default_rng(scn.seed + 100)
    beams = []
    for beam in range(4):
        # A run made longer keeps the samples of its first entries
        data = sc.make_input("qam16", rng, scn.base_entries or scn.entries)
        if scn.entries > data.shape[1]:
            data = np.concatenate([data, sc.make_input("qam16", more,
                                                       scn.entries - data.shape[1])], axis=1)
        for first, samples in scn.tones.get(beam, []):
            data[:, first:first + samples.shape[1]] = samples
        for entry in scn.marks.get(beam, []):
            data[:, entry] = MARK
        phase = np.full(scn.entries, scn.phases[beam])
        for entry, new_phase in scn.phase_moves.get(beam, []):
            phase[entry:] = new_phase
        main = np.ones(scn.entries, dtype=bool)
        for first, count in scn.drops.get(beam, []):
            main[first:first + count] = False
        extra = np.zeros(scn.entries, dtype=bool)
        extra_phase = np.zeros(scn.entries, dtype=np.int64)
        for entry, cycle in scn.extras.get(beam, []):
            extra[entry] = True
            extra_phase[entry] = cycle
        beams.append(dict(data=data, phase=phase, main=main, extra=extra,
                          extra_phase=extra_phase))
    return beams


def input_words(stim):
    words = fm.pack(stim["data"], 16)
    return [(int(x) << 38) | (int(xp) << 36) | (int(m) << 34) | (int(p) << 32) | w
            for w, m, p, x, xp in zip(words, stim["main"], stim["phase"],
                                      stim["extra"], stim["extra_phase"])]


def framer_cycle(edge):
    """Frame cycle in which the port register holds a valid sampled at a
    rising edge, which is the cycle that the model's framer counts (slot k
    takes cycles 4k-3 to 4k). The valid is on the pins in the cycle before."""
    return edge + FRAME_OF_EDGE0


def aligned_delay(align, lb_base):
    """Chain delay in samples that puts output sample j of a captured block
    into window slot j, from the specification's loop-back alignment rule."""
    for delay in range(align + 2, -1, -1):
        cycles = lb_base - 1 + 4 * delay
        if -(-(cycles + PKG["TOP_OUT_FIRST"] - PKG["TOP_WINDOW_FIRST"] + 2) // 4) == align:
            return delay
    return 0


def input_stream(scn, stim, cycles):
    """Per framer cycle: valid and sample of one beam input."""
    valid = np.zeros(cycles, dtype=bool)
    data = np.zeros((2, cycles), dtype=np.int64)
    for entry in range(scn.entries):
        base = scn.in_base + 4 * entry
        for present, cycle, value in (
                (stim["main"][entry], stim["phase"][entry], stim["data"][:, entry]),
                (stim["extra"][entry], stim["extra_phase"][entry],
                 invert16(stim["data"][:, entry]))):
            if not present:
                continue
            at = framer_cycle(base + int(cycle))
            if at < cycles:
                if valid[at]:
                    raise ValueError("%s: two valids in one cycle" % scn.name)
                valid[at] = True
                data[:, at] = value
    return valid, data


def frame(valid, data, slot_count):
    """Run the model's framer slot by slot, keeping per-slot status events."""
    framer = fm.Framer()
    slots = np.zeros((2, slot_count), dtype=np.int64)
    missing = np.zeros(slot_count, dtype=bool)
    phase_event = np.zeros(slot_count, dtype=bool)
    relock_event = np.zeros(slot_count, dtype=bool)
    unlocked = np.zeros(slot_count, dtype=bool)
    for slot in range(slot_count):
        taken = False
        for cycle in range(max(1, 4 * slot - 3), 4 * slot + 1):
            if cycle >= len(valid) or not valid[cycle]:
                continue
            framer.status_phase = False
            framer.status_relock = False
            if framer.accept(cycle, True):
                slots[:, slot] = data[:, cycle]
                taken = True
            phase_event[slot] |= framer.status_phase
            relock_event[slot] |= framer.status_relock
        if not taken and framer.locked:
            missing[slot] = True
        unlocked[slot] = not framer.locked
    return slots, missing, phase_event, relock_event, unlocked


# Loop-back pin stream

def loopback_pins(scn, sample_count):
    """Per loop-back sample m: list of (edge, sample index, inverted)."""
    phase = 0
    pins = []
    moves = sorted((e[1], e[2]) for e in scn.lb_events if e[0] == LB_PHASE)
    for m in range(sample_count):
        for start, new_phase in moves:
            if start <= m:
                phase = new_phase
        dropped = any(e[0] == LB_DROP and e[1] <= m < e[1] + e[2] for e in scn.lb_events)
        if not dropped:
            pins.append((scn.lb_base + 4 * m + phase, m, False))
        for e in scn.lb_events:
            if e[0] == LB_EXTRA and e[1] == m:
                pins.append((scn.lb_base + 4 * m + e[2], m, True))
    return pins


# Timing of captures and updates

def local_cycle(frame_cycle):
    return (frame_cycle - PKG["FRM_PIPE"]) % BLOCK


def send_cycle(start):
    """Cycle of the weight-send stage after the hold of the busy window."""
    send = start + PKG["UPDATE_SEND"]
    first = PKG["UPDATE_SEND_HOLD_FIRST"]
    last = PKG["UPDATE_SEND_HOLD_LAST"]
    while first <= local_cycle(send) <= last:
        send += 1
    return send


def applied_block(send):
    """First block that uses the weights of a send at this cycle."""
    landed = send + PKG["ADAPT_SEND_LAND"] + fm.POINTS // 2 - 1
    period = (landed - PKG["FRM_PIPE"] - PKG["BEAM_WEIGHT_BUSY_FIRST"]) // BLOCK + 1
    return period - 1


@dataclass
class Capture:
    beam: int
    block: int
    slots: np.ndarray
    close: int
    start: int
    send: int
    done: int
    applied: int
    run: bool = False
    skip: bool = False
    closes: list = field(default_factory=list)
    valid: bool = False
    energy_sum: int = 0
    energy: int = 0

    @property
    def load(self):
        """Frame cycle whose closing edge loads the beam's ERR_ENERGY."""
        return self.close + ENERGY_LOAD


def align_history(scn):
    """ALIGN in frame cycles: the value before the frame and each timed write."""
    history = [(-BLOCK, scn.align)]
    for e in scn.events:
        if e.kind == WRITE and e.addr == ALIGN and e.at:
            history.append((e.at + FRAME_OF_EDGE0 + WRITE_DELAY, e.data & 0x1FF))
    return history


def capture_plan(scn, block_count):
    history = align_history(scn)
    captures = []
    for block in range(block_count):
        beam = fm.captured_beam(block)
        if beam is None:
            continue
        first_output = block * BLOCK + PKG["TOP_OUT_FIRST"]
        align = [value for when, value in history if when <= block * BLOCK - 4][-1]
        slots = fm.window_slots(first_output, align, WINDOW_PHASE)
        close = 4 * int(slots[-1]) + WINDOW_PHASE

        # A write during the capture moves the window of the cancelled
        # capture to the new value if it comes before the window starts
        closes = [close]
        for when, value in history:
            if block * BLOCK - 4 <= when < 4 * int(slots[0]):
                closes.append(close + 4 * (value - align))
        start = close + ERROR_DELAY
        send = send_cycle(start)
        applied = applied_block(send)
        for shift in (-ERROR_MARGIN, ERROR_MARGIN):
            if applied_block(send_cycle(start + shift)) != applied:
                raise ValueError("%s: update of block %d applies at a block that "
                                 "depends on the error pipeline" % (scn.name, block))
        done = send + PKG["UPDATE_DONE"]
        captures.append(Capture(beam, block, slots, close, start, send, done,
                                applied, closes=closes))
    return captures


def check_clear(scn, when, moments, what):
    for moment in moments:
        if abs(when - moment) < WRITE_MARGIN:
            raise ValueError("%s: %s at frame cycle %d is within %d cycles of "
                             "frame cycle %d" % (scn.name, what, when, WRITE_MARGIN,
                                                 moment))


# Closed-loop simulation

def simulate(scn, stims):
    config = fm.Config.from_package()
    end_cycle = scn.end + FRAME_OF_EDGE0
    block_count = end_cycle // BLOCK + 2
    slot_count = block_count * SLOTS
    cycles = 4 * slot_count + 8

    # Input framers
    inputs = []
    for beam in range(4):
        valid, data = input_stream(scn, stims[beam], cycles)
        inputs.append(frame(valid, data, slot_count))

    # Register writes in frame cycles
    writes = [(e.at + FRAME_OF_EDGE0 + WRITE_DELAY, e) for e in scn.events
              if e.kind == WRITE and e.at]
    ctrl_writes = []
    align_writes = []
    steps = [(0, 0)]
    channel = [fm.unity_field() for _ in range(4)]
    channel_writes = []
    ch_data = [0, 0, 0, 0]
    def value_at(history, when):
        value = history[0][1]
        for moment, new in history:
            if moment <= when:
                value = new
        return value

    def channel_at(beam, when):
        table = fm.unity_field().copy()
        for moment, which, k, words in channel_writes:
            if which == beam and moment <= when:
                for j in range(4):
                    table[0, k + 64 * j] = signed16(words[j] >> 16)
                    table[1, k + 64 * j] = signed16(words[j])
        return table

    timed_seen = False
    for index, e in enumerate(scn.events):
        if e.kind == EARLY and index and scn.events[index - 1].kind != EARLY:
            raise ValueError("%s: a write after INIT_DONE follows another event" % scn.name)
        if e.kind not in (WRITE, EARLY):
            continue
        timed_seen |= e.at != 0
        when = e.at + FRAME_OF_EDGE0 + WRITE_DELAY if e.at else 0
        if timed_seen and not e.at and not CH_DATA0 <= e.addr <= CH_ADDR:
            raise ValueError("%s: untimed write of 0x%03x after a timed event"
                             % (scn.name, e.addr))
        if e.addr == CTRL:
            ctrl_writes.append((when, e.data))
        elif e.addr == ALIGN:
            align_writes.append(when)
        elif e.addr == STEP:
            steps.append((when, e.data & 0xFFFF))
        elif CH_DATA0 <= e.addr < CH_ADDR:
            ch_data[(e.addr - CH_DATA0) // 4] = e.data
        elif e.addr == CH_ADDR:
            if timed_seen and not e.at:
                table = channel_at((e.data >> 6) & 3, 1 << 40)
                k = e.data & 63
                old = [((int(table[0, k + 64 * j]) & 0xFFFF) << 16)
                       | (int(table[1, k + 64 * j]) & 0xFFFF) for j in range(4)]
                if old != ch_data:
                    raise ValueError("%s: untimed channel write that changes the "
                                     "table after a timed event" % scn.name)
            channel_writes.append((when, (e.data >> 6) & 3, e.data & 63,
                                   list(ch_data)))

    # Loop-back framer: which sample lands in which slot
    pins = loopback_pins(scn, slot_count)
    lb_valid = np.zeros(cycles, dtype=bool)
    lb_index = np.zeros((2, cycles), dtype=np.int64)
    for edge, m, inverted in pins:
        at = framer_cycle(edge)
        if at < cycles:
            lb_valid[at] = True
            lb_index[:, at] = (-1 - m if inverted else m, 0)
    lb_slots, lb_missing, lb_phase, lb_relock, lb_unlocked = frame(lb_valid, lb_index,
                                                                   slot_count)
    constants = [(e[1], e[2]) for e in scn.lb_events if e[0] == LB_CONSTANT]

    # Enables from the CTRL writes and the loop-back relocks, each of which
    # clears them while RELOCK_STOP is set. The generator cannot place a
    # write into the cycle of a relock, so it keeps them apart.
    relocks = [4 * int(slot) + 1 for slot in np.flatnonzero(lb_relock)]
    for when in relocks:
        check_clear(scn, when, [w for w, _ in ctrl_writes if w], "loop-back relock")
    control = fm.Control()
    enables = [(0, 0)]
    controls = [(0, control.ctrl)]
    enable_changes = [[] for _ in range(4)]
    stops = []
    timeline = sorted([(when, 0, data) for when, data in ctrl_writes]
                      + [(when, 1, 0) for when in relocks])
    for when, relock, data in timeline:
        if relock:
            if control.relock_stop and control.adapt_en:
                stops.append(when)
            change = control.cycle(relock=True)
        else:
            change = control.cycle(ctrl_write=data)
        for beam in range(4):
            if (change >> beam) & 1:
                enable_changes[beam].append(when)
        enables.append((when, control.adapt_en))
        controls.append((when, control.ctrl))
    for when, e in writes:
        if e.addr == STATUS and e.data & fm.STATUS_ADAPT_STOP:
            check_clear(scn, when, stops, "ADAPT_STOP clear")

    captures = capture_plan(scn, block_count)
    for cap in captures:
        capture_start = cap.block * BLOCK - 4
        moments = [capture_start, cap.start] + cap.closes
        for when, e in writes:
            if e.addr in (CTRL, ALIGN):
                check_clear(scn, when, moments, "write of 0x%03x" % e.addr)
        for when in stops:
            check_clear(scn, when, moments, "relock stop")
        valid = cap.block >= 0
        for when in align_writes + enable_changes[cap.beam]:
            if capture_start <= when <= cap.close:
                valid = False
        slots = cap.slots
        if slots[-1] >= slot_count:
            valid = False
        elif lb_missing[slots].any() or lb_phase[slots].any() or lb_unlocked[slots].any():
            valid = False
        cap.valid = valid
        if cap.done > end_cycle:
            continue
        enabled = (value_at(enables, cap.start) >> cap.beam) & 1
        cap.run = bool(enabled and valid)
        cap.skip = bool(enabled and not valid)

    for when, value in steps[1:]:
        for cap in captures:
            if cap.run and cap.start - WRITE_MARGIN < when < cap.done + WRITE_MARGIN:
                raise ValueError("%s: STEP write at frame cycle %d during the update "
                                 "of block %d" % (scn.name, when, cap.block))

    # A timed table write during an update of its own beam may land before or
    # after the read of its word, so it must not fall into one
    for when, beam, k, words in channel_writes:
        for cap in captures:
            if (when and cap.run and cap.beam == beam
                    and cap.start - WRITE_MARGIN < when < cap.done + WRITE_MARGIN):
                raise ValueError("%s: estimate write of beam %d at frame cycle %d during "
                                 "its update of block %d" % (scn.name, beam, when, cap.block))

    # Error block of a window from the chain outputs of its beam
    def window_error(cap, chain_out):
        z = np.zeros((2, SLOTS), dtype=np.int64)
        for i, slot in enumerate(cap.slots):
            index = lb_slots[0, slot]
            m = -1 - index if index < 0 else index
            source = m - scn.delay
            if lb_missing[slot]:
                continue
            held = [value for first, value in constants if first <= m < first + SLOTS]
            if held:
                z[:, i] = (signed16(held[-1] >> 16), signed16(held[-1]))
            elif source >= 0:
                z[:, i] = chain_out[:, source]
            if index < 0:
                z[:, i] = invert16(z[:, i])
        d = inputs[cap.beam][0][:, cap.block * SLOTS:(cap.block + 1) * SLOTS]
        return fm.error_sample(d, z)

    # Beams block by block, with each update's weights from its block on
    beams = [fm.Beam(config) for _ in range(4)]
    adaptation = fm.Adaptation(config)
    outputs = [np.zeros((2, OUTPUT_SLOT0 + slot_count), dtype=np.int64) for _ in range(4)]
    chained = [None] * 4
    spectra = {}
    pending = sorted((c for c in captures if c.run), key=lambda c: c.applied)
    for block in range(block_count):
        for cap in [c for c in pending if c.applied == block]:
            indices = lb_slots[0, cap.slots]
            if np.abs(indices).max() - scn.delay >= OUTPUT_SLOT0 + block * SLOTS:
                raise ValueError("%s: update of block %d applies before its window "
                                 "is filtered" % (scn.name, cap.block))
            error = window_error(cap, chained[cap.beam])
            adaptation.channel[cap.beam] = channel_at(cap.beam, cap.start)
            weights = adaptation.update(cap.beam, error, spectra[(cap.beam, cap.block)],
                                        value_at(steps, cap.start))
            beams[cap.beam].write_weights(weights)
        for beam in range(4):
            segment = inputs[beam][0][:, block * SLOTS:(block + 1) * SLOTS]
            y16, spectrum = beams[beam].run_block(segment)
            spectra[(beam, block)] = spectrum
            first = OUTPUT_SLOT0 + block * SLOTS
            outputs[beam][:, first:first + SLOTS] = y16
            chain = chain_of(beam_taps(beam), 0)
            chained[beam] = chain.run(outputs[beam][:, :first + SLOTS])

    # ERR_ENERGY of every window that closes within the run, whatever ADAPT_EN
    registers = fm.ErrorEnergy()
    for beam in range(4):
        chained[beam] = chain_of(beam_taps(beam), 0).run(outputs[beam])
    windows = [c for c in captures if c.load < end_cycle]
    for cap in windows:
        error = window_error(cap, chained[cap.beam])
        cap.energy_sum = fm.error_energy(error)[0]
        cap.energy = registers.window(cap.beam, error, cap.valid)

    return dict(inputs=inputs, outputs=outputs, captures=captures, windows=windows,
                lb=(lb_missing, lb_phase, lb_relock), enables=enables, controls=controls,
                stops=stops)


def energy_at(result, beam, when):
    """ERR_ENERGY of a beam seen by a read answered in frame cycle when."""
    value = 0
    for cap in result["windows"]:
        if cap.beam == beam and cap.valid and cap.load < when:
            value = cap.energy
    return value


# Expected register values at read events

def expected_reads(scn, result):
    """Fill STATUS and UPDATES reads from the simulated events."""
    clears = []
    for e in scn.events:
        when = e.at + FRAME_OF_EDGE0 + WRITE_DELAY
        if e.kind == WRITE and e.addr == STATUS:
            clears.append((when, e.data))
        if e.kind != READ or e.what not in ("status", "updates", "energy", "ctrl"):
            continue
        moments = []
        value = 0
        if e.what == "energy":
            beam = (e.addr - ERR_ENERGY0) // 4
            moments = [c.load for c in result["windows"] if c.beam == beam]
            value = energy_at(result, beam, when)
        elif e.what == "status":
            value = 1
            bits = []
            for beam in range(4):
                missing, phase, relock = result["inputs"][beam][1:4]
                bits += [(4 + beam, missing), (8 + beam, phase), (12 + beam, relock)]
            lb_missing, lb_phase, lb_relock = result["lb"]
            bits += [(16, lb_missing), (17, lb_phase), (18, lb_relock)]
            for bit, flags in bits:
                set_at = 4 * np.flatnonzero(flags) + 1
                since = max([c for c, mask in clears if (mask >> bit) & 1 and c < when]
                            or [-1])
                moments += [s for s in set_at if abs(s - when) < WRITE_MARGIN
                            or abs(s - since) < WRITE_MARGIN]
                if ((set_at > since) & (set_at < when)).any():
                    value |= 1 << bit
            since = max([c for c, mask in clears if mask & fm.STATUS_ADAPT_STOP and c < when]
                        or [-1])
            for stop in result["stops"]:
                moments += [stop] if abs(stop - when) < WRITE_MARGIN or \
                    abs(stop - since) < WRITE_MARGIN else []
                if since < stop < when:
                    value |= fm.STATUS_ADAPT_STOP
            for cap in result["captures"]:
                if cap.skip:
                    since = max([c for c, mask in clears
                                 if (mask >> (20 + cap.beam)) & 1 and c < when] or [-1])
                    moments += [cap.start]
                    if since < cap.start < when:
                        value |= 1 << (20 + cap.beam)
        elif e.what == "ctrl":
            moments = [moment for moment, _ in result["controls"][1:]]
            value = [ctrl for moment, ctrl in result["controls"] if moment <= when][-1]
        else:
            for cap in result["captures"]:
                moments.append(cap.done)
                if cap.run and cap.done < when:
                    value += 1 << (8 * cap.beam)
        check_clear(scn, when, moments, "read of %s" % e.what)
        e.data = value


# Files

def write_scenario(scn, root, with_model=True):
    folder = os.path.join(root, scn.name)
    os.makedirs(folder, exist_ok=True)
    stims = stimulus(scn)
    outputs_count = 0
    if with_model:
        result = simulate(scn, stims)
        expected_reads(scn, result)
        for check in scn.checks:
            check(scn, result)
        outputs_count = (scn.end - 64) // 4
        for beam in range(4):
            words = fm.pack(result["outputs"][beam][:, :outputs_count], 16)
            write_words(os.path.join(folder, "exp%d.hex" % beam), words, 32)
        summary(scn, result)
        windows = result["windows"]
        energy = [(int(c.valid) << 63) | (c.beam << 60)
                  | ((c.close - FRAME_OF_EDGE0) << 32) | c.energy for c in windows]
        write_words(os.path.join(folder, "energy.hex"), energy, 64)
    for beam in range(4):
        write_words(os.path.join(folder, "in%d.hex" % beam), input_words(stims[beam]), 40)
    events = [(e.kind << 120) | (e.at << 96) | (e.addr << 64)
              | ((e.data & 0xFFFFFFFF) << 32) | (e.mask & 0xFFFFFFFF) for e in scn.events]
    write_words(os.path.join(folder, "ahb.hex"), events, 128)
    lb_words = [(kind << 60) | (start << 32) | arg for kind, start, arg in scn.lb_events]
    write_words(os.path.join(folder, "lbev.hex"), lb_words, 64)
    param = [0] * 64
    param[0] = 2
    param[1] = outputs_count
    param[2] = scn.entries
    param[3] = scn.in_base
    param[4] = scn.lb_base
    param[5] = scn.delay
    param[6] = len(scn.events)
    param[7] = len(scn.lb_events)
    param[8] = scn.end
    param[9] = 0
    param[10] = scn.adapt_beams
    param[11] = scn.converge_db
    param[12] = scn.poll
    param[13] = scn.update_max
    param[14] = scn.phase_beam
    param[15] = scn.phase_shift & 0xFFFFFFFF
    param[16] = scn.pre_valids
    param[17] = scn.base_block
    param[18] = scn.restart
    param[19] = len(windows) if with_model else 0
    param[44] = ENERGY_LOAD
    for beam in range(4):
        for k, (re, im) in enumerate(beam_taps(beam)):
            param[20 + 6 * beam + 2 * k] = re & 0xFFFFFFFF
            param[21 + 6 * beam + 2 * k] = im & 0xFFFFFFFF
    write_words(os.path.join(folder, "param.hex"), param, 32)


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as out:
        out.write("// Generated by model/scenarios.py\n")
        for word in words:
            out.write("%0*x\n" % (digits, int(word) & ((1 << bits) - 1)))


def summary(scn, result):
    runs = [c for c in result["captures"] if c.run]
    skips = [c for c in result["captures"] if c.skip]
    print("%s: %d updates, %d skipped" % (scn.name, len(runs), len(skips)))
    for cap in runs + skips:
        print("  beam %d block %3d %s, window closes at edge %6d, applied from block %d"
              % (cap.beam, cap.block, "run " if cap.run else "skip",
                 cap.close - FRAME_OF_EDGE0, cap.applied))
    loads = [c for c in result["windows"] if c.valid]
    print("  %d windows, %d load ERR_ENERGY, %d saturate"
          % (len(result["windows"]), len(loads),
             sum(c.energy_sum >> fm.ENERGY_SHIFT > fm.ENERGY_MAX for c in loads)))


# Scenarios

def clear_edge(scn, target, step=16):
    """First edge from target at which a register write takes effect clear of
    every capture start, window close and update start."""
    captures = capture_plan(scn, (target + FRAME_OF_EDGE0) // BLOCK + 8)
    moments = []
    for cap in captures:
        moments += [cap.block * BLOCK - 4, cap.close, cap.start]
    edge = target
    while any(abs(edge + FRAME_OF_EDGE0 + WRITE_DELAY - m) < WRITE_MARGIN + 8
              for m in moments):
        edge += step
    return edge


def idle_edge(scn, target, step=16):
    """First edge from target at which a write lands outside every update."""
    captures = capture_plan(scn, (target + FRAME_OF_EDGE0) // BLOCK + 8)
    edge = target
    while any(cap.start - WRITE_MARGIN - 8 < edge + FRAME_OF_EDGE0 + WRITE_DELAY
              < cap.done + WRITE_MARGIN + 8 for cap in captures
              if (scn.adapt_beams >> cap.beam) & 1):
        edge += step
    return edge


# Cycles of one register access, and the spacing of reads in a row
ACCESS_CYCLES = 18
READ_SPACING = 24


def energy_edge(scn, target, reads=4, step=16):
    """First edge from target at which reads READ_SPACING apart are all
    answered clear of every ERR_ENERGY load."""
    captures = capture_plan(scn, (target + FRAME_OF_EDGE0) // BLOCK + 8)
    edge = target
    while any(abs(edge + READ_SPACING * k + FRAME_OF_EDGE0 + WRITE_DELAY - cap.load)
              < WRITE_MARGIN + 8 for cap in captures for k in range(reads)):
        edge += step
    return edge


def energy_reads(scn, target, beams=range(4)):
    """Reads of ERR_ENERGY of the beams, checked against the model."""
    edge = energy_edge(scn, target, len(beams))
    return [Event(READ, edge + READ_SPACING * k, ERR_ENERGY0 + 4 * beam, what="energy")
            for k, beam in enumerate(beams)]


def add_timed(scn, events):
    """Merge timed events into a scenario's list in time order. An untimed
    event stays behind the event before it. Each added event must find the
    accesses before it done and be done before the next timed one."""
    groups = [[]]
    for e in scn.events:
        if e.at and e.kind != EARLY:
            groups.append([])
        groups[-1].append(e)
    added = [[e] for e in events]
    new = {id(group) for group in added}
    head, timed = groups[0], sorted(groups[1:] + added, key=lambda group: group[0].at)
    scn.events = head + [e for group in timed for e in group]
    for before, after in zip([[Event(WRITE, 0, 0)] + head] + timed, timed):
        if (id(before) in new or id(after) in new) and \
                after[0].at < before[0].at + ACCESS_CYCLES * len(before):
            raise ValueError("%s: event at edge %d starts before the accesses from "
                             "edge %d are done" % (scn.name, after[0].at, before[0].at))


def window_sample(scn, block, index):
    """Loop-back sample m that lands in sample index of the window of a block."""
    first = fm.window_slots(block * BLOCK + PKG["TOP_OUT_FIRST"], scn.align,
                            WINDOW_PHASE)[0]
    slot = first + index
    for m in range(slot - 16, slot + 16):
        if -(-framer_cycle(scn.lb_base + 4 * m) // 4) == slot:
            return m
    raise ValueError("no loop-back sample for slot %d" % slot)


def block_edge(block, offset=BLOCK // 2):
    """Edge at a point of a frame block period, counted from edge 0."""
    return block * BLOCK + offset - FRAME_OF_EDGE0


def channel_events(beams, at=0):
    """Channel estimates of the beams' transmit chains, written word by word."""
    config = fm.Config.from_package()
    events = []
    for beam in beams:
        response = chain_of(beam_taps(beam), 0).response()
        words = fm.channel_words(sc.channel_field(response, config))
        for k, word in enumerate(words):
            for j in range(4):
                events.append(Event(WRITE, at, CH_DATA0 + 4 * j,
                                    (word >> (96 - 32 * j)) & 0xFFFFFFFF))
            events.append(Event(WRITE, at, CH_ADDR, (beam << 6) | k))
            at = 0
    return events


def status_read(at):
    return Event(READ, at, STATUS, what="status")


def updates_read(at):
    return Event(READ, at, UPDATES, what="updates")


def ctrl_read(at):
    return Event(READ, at, CTRL, what="ctrl")


def scenario_pass():
    end = 5 * BLOCK
    return Scenario("pass", end=end, seed=11, entries=end // 4 + 64,
                    marks={b: [300] for b in range(4)})


def scenario_workload():
    end = block_edge(62, 0)
    align = 40
    events = [Event(WRITE, 0, STEP, 8192), Event(WRITE, 0, ALIGN, align)]
    events += channel_events(range(4))
    events += [Event(WRITE, block_edge(36), CTRL, 0xF),
               status_read(block_edge(61, 600))]
    scn = Scenario("workload", end=end, seed=1, entries=end // 4 + 64,
                   align=align, delay=aligned_delay(align, 3), step=8192,
                   marks={b: [400] for b in range(4)}, events=events,
                   adapt_beams=0xF, converge_db=6, poll=256, update_max=8,
                   base_block=30)

    # Every ERR_ENERGY after each window's load
    add_timed(scn, [e for block in range(31, 62, 2)
                    for e in energy_reads(scn, block_edge(block, 450))])
    return scn


def update_edge(scn, block, cycle):
    """Edge at which the update of a captured block is at its cycle u."""
    for cap in capture_plan(scn, block + 2):
        if cap.block == block:
            return cap.start + cycle - FRAME_OF_EDGE0
    raise ValueError("%s: block %d is not captured" % (scn.name, block))


def chain_phase(beam):
    """Loop-back phase of a beam's transmit chain where the chains are one
    cycle apart: 1 for the even beams, 2 for the odd ones."""
    return 1 + (beam & 1)


def scenario_align(align, seed, restart=False, chains_apart=False):
    end = block_edge(34, 0)
    scn = Scenario("align%d" % align, end=end, seed=seed, entries=end // 4 + 64,
                   align=align, delay=aligned_delay(align, 3), step=8192,
                   marks={b: [100] for b in range(4)},
                   adapt_beams=0xF, converge_db=6 if align else 0, poll=256,
                   update_max=8, base_block=4)
    events = [Event(WRITE, 0, STEP, 8192), Event(WRITE, 0, ALIGN, align),
              Event(WRITE, block_edge(2), CTRL, 0x1F if chains_apart else 0xF)]
    if chains_apart:
        # The chains return one cycle apart, at phases 1 and 2 of the
        # loop-back, which share a frame slot, so the chain delay is that of
        # a loop-back one cycle later than phase 0. The loop-back takes the
        # selected chain's phase 80 cycles after each switch and relocks.
        scn.delay = aligned_delay(align, scn.lb_base + 1)
        scn.lb_events = [(LB_PHASE, 0, chain_phase(0))]
        for cap in capture_plan(scn, end // BLOCK + 2):
            sample = -(-(cap.close + 80 - framer_cycle(scn.lb_base)) // 4)
            if scn.lb_base + 4 * sample < end:
                scn.lb_events.append((LB_PHASE, sample, chain_phase(cap.beam + 1)))

        # With RELOCK_STOP set, the first switch stops adaptation. Software
        # reads why and clears RELOCK_STOP, and adaptation then runs through
        # a relock at every switch as in release 2.2.
        relock = relock_cycle(scn, scn.lb_events[1][1], scn.lb_events[1][2])
        after = relock - FRAME_OF_EDGE0 - WRITE_DELAY + WRITE_MARGIN + 8
        events += [status_read(after), ctrl_read(after + ACCESS_CYCLES + 6),
                   Event(WRITE, clear_edge(scn, after + ACCESS_CYCLES + WRITE_MARGIN + 16), CTRL, 0xF)]
    if restart:
        # The first access after INIT_DONE is a CH_ADDR write, which stores
        # CH_DATA0 to CH_DATA3 at their reset value of zero as beam 2's
        # estimates of bins 5 + 64j. Beam 2 has the first update.
        events.insert(0, Event(EARLY, 0, CH_ADDR, (2 << 6) | 5))

        # While that update reads the table, eight CH_ADDR writes of new
        # estimates of beam 3 follow back to back over the read window, so
        # that those which meet a read wait for the free cycle. Beam 3's
        # update of block 6 uses them. One field holds Q = -2^15, whose
        # conjugate saturates to the largest coefficient.
        changed = (0x3000_0800, 0x4800_F800, 0x2000_8000, 0x7FFF_C000)
        for j, word in enumerate(changed):
            events.append(Event(WRITE, 0, CH_DATA0 + 4 * j, word))
        for n in range(8):
            at = update_edge(scn, 4, PKG["UPDATE_CHAN_FIRST"] - WRITE_DELAY + 4 + 16 * n)
            events.append(Event(WRITE, at, CH_ADDR, (3 << 6) | (8 * n + 3)))

        # rst_n falls 200 cycles into beam 2's second update (block 12),
        # after beam 3's new weights have reached its outputs, and the run
        # then starts again from the top
        scn.restart = update_edge(scn, 12, 200)
    events.append(updates_read(block_edge(33, 600)))
    scn.events = events
    add_timed(scn, [e for block in (9, 15, 23, 31)
                    for e in energy_reads(scn, block_edge(block, 300))])
    return scn


# Relocks of the loop-back against register writes that the bench times to
# the cycle, after the framer cases of the stream run, two blocks each
RELOCK_TRIALS = 29


def scenario_stream():
    end = (8 + 2 * RELOCK_TRIALS + 4) * BLOCK

    # Every framer locks at a phase other than 0, the candidate phase that
    # its reset leaves, and then sees three valids at phase 0 before its own
    # phase again: three dropped valids and no relock. Beams 1 to 3 lock at
    # entry 20, after their first 20 entries are dropped, and later relock
    # once each. The loop-back does the same from sample 0.
    phases = (1, 1, 2, 3)
    moves = {0: [(1, 0), (4, phases[0]), (800, 3)]}
    for beam in (1, 2, 3):
        moves[beam] = [(21, 0), (24, phases[beam])]
    moves[1] += [(400, 2)]
    moves[2] += [(450, 1)]
    moves[3] += [(500, 2), (700, 1), (703, 2), (704, 1), (707, 2)]
    # Every enable is on from the start, and none of these framer events
    # stops adaptation. STEP stays 0, so the updates leave the weights at
    # unity.
    events = [Event(EARLY, 0, CTRL, 0x1F),
              status_read(300),
              Event(WRITE, 500, STATUS, 0xFFFFFFFF),
              status_read(block_edge(5, 100)),
              Event(WRITE, block_edge(5, 400), STATUS, 0xFFFFFFFF),
              status_read(block_edge(6, 100)),
              ctrl_read(block_edge(6, 200))]
    return Scenario(
        "stream", end=end, seed=21, entries=end // 4 + 64, in_base=3,
        base_entries=8 * BLOCK // 4 + 64,
        phases=phases,
        marks={0: [600, 1000]},
        phase_moves=moves,
        drops={1: [(0, 20), (700, 1), (900, 3)], 2: [(0, 20)], 3: [(0, 20)]},
        extras={2: [(650, 0), (950, 3)]},
        lb_events=[(3, 0, 1), (3, 1, 0), (3, 4, 1)],
        events=events, phase_beam=0, phase_shift=2, pre_valids=120)


def relock_cycle(scn, sample, phase):
    """Frame cycle, as the model counts it, of the relock when the loop-back
    moves to a new phase from a sample on: the slot of the fourth valid."""
    cycle = framer_cycle(scn.lb_base + 4 * (sample + 3) + phase)
    return 4 * (-(-cycle // 4)) + 1


def first_capture_after(scn, edge):
    """First capture that starts clear after a write at an edge."""
    when = edge + FRAME_OF_EDGE0 + WRITE_DELAY + WRITE_MARGIN
    for cap in capture_plan(scn, (when // BLOCK) + 4):
        if cap.block * BLOCK - 4 > when:
            return cap
    raise ValueError("%s: no capture after edge %d" % (scn.name, edge))


def scenario_lpbk():
    end = block_edge(62, 0)
    align = 40
    scn = Scenario("lpbk", end=end, seed=31, entries=end // 4 + 64, align=align,
                   base_entries=block_edge(36, 0) // 4 + 64,
                   delay=aligned_delay(align, 3), step=8192, marks={b: [100] for b in range(4)},
                   poll=256, adapt_beams=0xF)

    # A dropped valid in beam 1's window of block 10, a stop over beam 2's
    # window of block 12 that resumes at another phase, and an off-phase
    # valid in beam 3's window of block 14. STATUS is read and cleared after
    # those, and then an ALIGN write during the update of block 16 must skip
    # the capture of block 18 (beam 1) and let the running update finish.
    stop = window_sample(scn, 12, 0) - 50
    scn.lb_events = [(1, window_sample(scn, 10, 100), 1),
                     (1, stop, 300), (3, stop + 300, 2),
                     (2, window_sample(scn, 14, 50), 1)]

    # Once adaptation runs again after the alignment is found, the loop-back
    # moves from phase 2 to 3, in the same frame slot, between two windows.
    # The relock clears the enables, which makes the capture of block 56
    # not valid, so its window loads no ERR_ENERGY.
    late = (57 * BLOCK + 600 - framer_cycle(scn.lb_base + 3)) // 4 - 3
    scn.lb_events.append((LB_PHASE, late, 3))
    if not 57 * BLOCK + 300 < relock_cycle(scn, late, 3) < 58 * BLOCK:
        raise ValueError("lpbk: the late relock is not between the windows of blocks 54 and 56")

    # The loop-back comes back at another phase, and its relock in block 15
    # clears every enable. The enables are written again before the capture
    # of block 16 starts, so that the update of block 16 runs and the window
    # of block 14 still sets SKIP.
    relock = relock_cycle(scn, stop + 300, 2)
    enable = clear_edge(scn, relock - FRAME_OF_EDGE0 - WRITE_DELAY + WRITE_MARGIN + 8)
    if enable + FRAME_OF_EDGE0 + WRITE_DELAY + WRITE_MARGIN >= 16 * BLOCK - 4:
        raise ValueError("lpbk: no room to enable again before the capture of block 16")
    scn.events = [Event(WRITE, 0, STEP, 8192), Event(WRITE, 0, ALIGN, align),
                  Event(WRITE, clear_edge(scn, block_edge(2)), CTRL, 0x1F),
                  Event(WRITE, enable, CTRL, 0x1F),
                  status_read(block_edge(18, 0)),
                  Event(WRITE, block_edge(18, 200), STATUS, 0xFFFFFFFF),
                  Event(WRITE, clear_edge(scn, block_edge(19, 480)), ALIGN, align),
                  status_read(block_edge(35, 300)),
                  updates_read(block_edge(35, 400))]

    # ERR_ENERGY keeps the value of the last valid window of a beam over the
    # disturbed and cancelled windows
    add_timed(scn, [e for block in range(9, 34, 2)
                    for e in energy_reads(scn, block_edge(block, 560))])

    # The relock has moved the loop-back by one sample. Software finds the
    # alignment again with adaptation off: it steps ALIGN, reads the
    # ERR_ENERGY of the first window behind each step, writes the value with
    # the least energy and enables again.
    off = clear_edge(scn, block_edge(36, 100))
    add_timed(scn, [Event(WRITE, off, CTRL, 0x10)])
    last = off
    trials = []
    for candidate in (align + 1, align, align - 1):
        write = clear_edge(scn, last + ACCESS_CYCLES + 8)
        add_timed(scn, [Event(WRITE, write, ALIGN, candidate)])
        cap = first_capture_after(scn, write)
        read = energy_reads(scn, cap.load - FRAME_OF_EDGE0 + 80, [cap.beam])
        add_timed(scn, read)
        trials.append((candidate, read[0]))
        last = read[0].at
    best = align + 1
    write = clear_edge(scn, last + ACCESS_CYCLES + 8)
    enable = clear_edge(scn, write + ACCESS_CYCLES + 8)
    add_timed(scn, [Event(WRITE, write, ALIGN, best), Event(WRITE, enable, CTRL, 0x1F)])
    add_timed(scn, [e for block in range(53, 61, 2)
                    for e in energy_reads(scn, block_edge(block, 560))])
    add_timed(scn, [status_read(block_edge(61, 300)), updates_read(block_edge(61, 400)),
                    ctrl_read(block_edge(61, 500))])

    def found(scn, result):
        energies = {candidate: read.data for candidate, read in trials}
        if min(energies, key=energies.get) != best:
            raise ValueError("lpbk: ERR_ENERGY after the ALIGN steps %s does not point "
                             "to ALIGN %d" % (energies, best))
        print("  alignment steps, ALIGN: ERR_ENERGY %s" % energies)

    scn.checks.append(found)
    return scn


def tone_burst(scn, beam, block, bins, amplitude):
    """Input entries of a beam that carry tones from one block before a
    block to one block after it. Each tone starts the block's transform
    window at -90 degrees, so that its bin of the captured spectrum has I
    near zero and Q far below the most negative working value."""
    first_slot = SLOTS * (block - 1) - fm.OLD_SAMPLES
    last_slot = SLOTS * (block + 2)
    phase = scn.phases[beam]
    slot0 = (framer_cycle(scn.in_base + phase) + 3) // 4
    slots = np.arange(first_slot, last_slot)
    origin = SLOTS * block - fm.OLD_SAMPLES
    value = np.zeros(len(slots), complex)
    for k in bins:
        value += amplitude * np.exp(1j * (2 * np.pi * k * (slots - origin) / fm.POINTS
                                          - np.pi / 2))
    return first_slot - slot0, fm.from_complex(value, fm.SAMPLE_W)


def scenario_step():
    end = block_edge(34, 0)
    scn = Scenario("step", end=end, seed=41, entries=end // 4 + 64, align=40,
                   delay=aligned_delay(40, 3), step=1, marks={b: [100] for b in range(4)},
                   adapt_beams=0xD, poll=256, update_max=8)

    # Beam 3's estimates first, then beams 0, 2 and 3 adapt at the smallest
    # step while the unchanged estimates of beams 0 and 2 are written again,
    # and at the largest step from a time with no update in flight
    config = fm.Config.from_package()
    unity = fm.channel_words(fm.unity_field())
    events = [Event(WRITE, 0, STEP, 1), Event(WRITE, 0, ALIGN, 40)]
    events += channel_events([3])
    events.append(Event(WRITE, clear_edge(scn, block_edge(9)), CTRL, 0xD))
    for beam in (0, 2):
        for k, word in enumerate(unity):
            for j in range(4):
                events.append(Event(WRITE, 0, CH_DATA0 + 4 * j,
                                    (word >> (96 - 32 * j)) & 0xFFFFFFFF))
            events.append(Event(WRITE, 0, CH_ADDR, (beam << 6) | k))
    events.append(Event(WRITE, idle_edge(scn, block_edge(24)), STEP, 0xFFFF))

    # Beam 0's block 24 is a burst of tones in bins of odd points, whose top
    # digit is 1 or 3. They differ modulo 16, so no stage before the last
    # saturates, and the captured spectrum then holds Q = -2^15 in their
    # fields, whose conjugate saturates to the largest coefficient. The
    # update of that block runs at the largest step.
    scn.tones = {0: [tone_burst(scn, 0, 24, (66, 69, 75, 78, 193, 200, 204, 215),
                                2600)]}

    events.append(updates_read(block_edge(33, 600)))
    scn.events = events
    add_timed(scn, [e for block in (27, 29, 31)
                    for e in energy_reads(scn, block_edge(block, 450))])
    return scn


def squares_block(total, rng):
    """192 error samples whose I and Q squares add up to total exactly, all
    of about the same size and of random sign."""
    count = 2 * SLOTS
    base = math.isqrt(total // count)
    values = np.full(count, base, dtype=np.int64)
    rest = total - count * base * base
    bumped = min(rest // (2 * base + 1), count - 4)
    values[:bumped] += 1
    rest -= bumped * (2 * base + 1)
    values[-4:] = four_squares(4 * base * base + rest)
    values *= rng.choice([-1, 1], count)
    block = values.reshape(2, SLOTS)
    assert int((block * block).sum()) == total and np.abs(block).max() <= 32767
    return block


def four_squares(total):
    """Four values of at most 32767 whose squares add up to total."""
    for first in range(math.isqrt(total // 4), min(math.isqrt(total), 32767) + 1):
        for second in range(first, 0, -1):
            rest = total - first * first - second * second
            if rest < 0:
                continue
            if rest > 2 * second * second:
                break
            for third in range(min(math.isqrt(rest), second), -1, -1):
                fourth = math.isqrt(rest - third * third)
                if third * third + fourth * fourth == rest:
                    return [first, second, third, fourth]
                if fourth > third:
                    break
    raise ValueError("no four squares for %d" % total)


def constant_window(scn, block, value):
    """Loop-back event that holds the chain output at value over a window."""
    word = ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)
    return (LB_CONSTANT, window_sample(scn, block, 0), word)


def block_input(scn, beam, block, samples):
    """Input entries that carry the 192 samples of a block of a beam."""
    slot0 = (framer_cycle(scn.in_base + scn.phases[beam]) + 3) // 4
    return SLOTS * block - slot0, samples


def scenario_energy():
    align = 40
    end = block_edge(74, 0)
    scn = Scenario("energy", end=end, seed=51, entries=end // 4 + 64, align=align,
                   delay=aligned_delay(align, 3), marks={b: [100] for b in range(4)})
    plan = {cap.block: cap for cap in capture_plan(scn, 80)}
    rng = np.random.default_rng(52)
    events = []

    # Every ERR_ENERGY before the first load and after each later one
    for block in range(1, 74, 2):
        events += energy_reads(scn, block_edge(block, 450))

    # FRAME read across a block boundary and ERR_ENERGY across a load, one a
    # boundary or window with the access starting two cycles later each time.
    # The run does this twice, in both parities of clk against hclk, and the
    # bench finds from FRAME in which cycle a read is answered.
    for k in range(14):
        events.append(Event(TIMED_READ, block_edge(4 + k, -26 + 2 * k), FRAME))
    for k, block in enumerate(range(2, 42, 2)):
        cap = plan[block]
        events.append(Event(TIMED_READ, cap.close - FRAME_OF_EDGE0 - 26 + 2 * k,
                            ERR_ENERGY0 + 4 * cap.beam))

    # rst_n falls 400 cycles into the window of block 42
    window = 4 * int(plan[42].slots[0]) + WINDOW_PHASE
    scn.restart = window + 400 - FRAME_OF_EDGE0

    # ALIGN written before the window of block 44 (beam 2) opens, and in the
    # window of block 48 (beam 0), which also cancels block 50 (beam 1)
    events.append(Event(WRITE, clear_edge(scn, block_edge(45, 384)), ALIGN, align))
    events.append(Event(WRITE, clear_edge(scn, block_edge(50, 600)), ALIGN, align))

    # One loop-back sample missing in the window of block 52 (beam 2)
    scn.lb_events.append((LB_DROP, window_sample(scn, 52, 100), 1))

    # Beam 3 enabled in the window of block 54, so that window loads nothing
    # and the window of block 62 loads with an update behind it
    events.append(Event(WRITE, clear_edge(scn, block_edge(56, 600)), CTRL, 0x8))

    # Errors at full scale, the smallest sum that saturates, sums just under
    # the bound and bit patterns with a remainder below the shift
    full = np.full((2, SLOTS), 32767, dtype=np.int64)
    cases = [(56, -full - 1, (0, 0)),
             (58, full, (-32768, -32768)),
             (60, squares_block(1 << 38, rng), (0, 0)),
             (64, squares_block((1 << 38) - 65, rng), (0, 0)),
             (66, squares_block(64 * 0xA5A5A5A5 + 63, rng), (0, 0)),
             (68, squares_block(64 * 0x5A5A5A5A + 32, rng), (0, 0))]
    for block, samples, held in cases:
        beam = plan[block].beam
        scn.tones.setdefault(beam, []).append(block_input(scn, beam, block, samples))
        scn.lb_events.append(constant_window(scn, block, held))

    # hresetn alone between reads
    events.append(Event(FABRIC_RESET, block_edge(72, 300), 0))
    events += energy_reads(scn, block_edge(72, 100))
    events += energy_reads(scn, block_edge(72, 450))
    events.append(updates_read(block_edge(73, 650)))

    scn.events = [Event(WRITE, 0, ALIGN, align)]
    add_timed(scn, events)
    timed = [e for e in scn.events if e.at]
    for e in timed:
        if e.kind == TIMED_READ and any(other is not e and abs(other.at - e.at) < 100
                                        for other in timed):
            raise ValueError("energy: timed read at edge %d has an access near it" % e.at)
    return scn


SCENARIOS = {
    "pass": scenario_pass,
    "workload": scenario_workload,
    "align0": lambda: scenario_align(0, 2, restart=True),
    "align300": lambda: scenario_align(300, 3, chains_apart=True),
    "align511": lambda: scenario_align(511, 4),
    "stream": scenario_stream,
    "lpbk": scenario_lpbk,
    "step": scenario_step,
    "energy": scenario_energy,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    parser.add_argument("--out", default=os.path.join(fm.MODEL_DIR, "..", "tb", "vectors"))
    parser.add_argument("--stimulus-only", action="store_true")
    args = parser.parse_args()
    for name in args.names:
        write_scenario(SCENARIOS[name](), args.out, not args.stimulus_only)


if __name__ == "__main__":
    main()
