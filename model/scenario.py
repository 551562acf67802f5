"""Stimulus and transmit-chain models for the reference model's scenarios."""

from dataclasses import dataclass, field

import numpy as np

import fde_model as fm

FULL_SCALE = 1 << 15


# Input signals

def qam_noise(rng, count, level_db=-12.0, order=16):
    """Random QAM symbols, one a sample, at level_db rms relative to full scale."""
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    symbols /= np.sqrt(np.mean(np.abs(levels) ** 2) * 2)
    scaled = symbols * FULL_SCALE * 10 ** (level_db / 20)
    return fm.from_complex(scaled, fm.SAMPLE_W)


def root_raised_cosine(oversample, rolloff, span=16):
    time = np.arange(-span * oversample, span * oversample + 1) / oversample
    taps = np.zeros(len(time))
    for index, t in enumerate(time):
        if abs(t) < 1e-12:
            taps[index] = 1 - rolloff + 4 * rolloff / np.pi
        elif abs(abs(4 * rolloff * t) - 1) < 1e-12:
            taps[index] = rolloff / np.sqrt(2) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            taps[index] = (np.sin(np.pi * t * (1 - rolloff))
                           + 4 * rolloff * t * np.cos(np.pi * t * (1 + rolloff))
                           ) / (np.pi * t * (1 - (4 * rolloff * t) ** 2))
    return taps


def shaped_qam(rng, count, level_db=-12.0, order=16, oversample=2,
               rolloff=0.2):
    """QAM at oversample samples a symbol through a root-raised-cosine filter."""
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    symbols = count // oversample + 64
    upsampled = np.zeros(symbols * oversample, complex)
    upsampled[::oversample] = (rng.choice(levels, symbols)
                               + 1j * rng.choice(levels, symbols))
    shaped = np.convolve(upsampled, root_raised_cosine(oversample, rolloff),
                         "same")[:count]
    shaped *= FULL_SCALE * 10 ** (level_db / 20) / np.sqrt(
        np.mean(np.abs(shaped) ** 2))
    return fm.from_complex(shaped, fm.SAMPLE_W)


def gaussian_noise(rng, count, level_db=-12.0):
    value = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    value *= FULL_SCALE * 10 ** (level_db / 20) / np.sqrt(2)
    return fm.from_complex(value, fm.SAMPLE_W)


def make_input(kind, rng, count, level_db=-12.0):
    if kind == "qpsk":
        return qam_noise(rng, count, level_db, 4)
    if kind == "qam16":
        return qam_noise(rng, count, level_db, 16)
    if kind == "gauss":
        return gaussian_noise(rng, count, level_db)
    if kind == "shaped":
        return shaped_qam(rng, count, level_db)
    raise ValueError("unknown input kind %s" % kind)


# Transmit chain between the beam output and the loop-back input

@dataclass
class Chain:
    """Loop-back z[n] = sat16(round(gain * (h * y)[n - delay] + noise)).

    run() takes beam output samples in stream order and returns the chain
    output for the same sample indices. The pure delay only shifts indices,
    so the loop-back sample n is the returned sample n - delay.
    """

    taps: tuple = (1.0,)
    gain: float = 1.0
    delay: int = 0
    noise_db: float = None
    seed: int = 0

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.past = np.zeros(len(self.taps) - 1, complex)

    def response(self, points=fm.POINTS):
        """Frequency response per bin, without the pure delay."""
        return self.gain * np.fft.fft(np.asarray(self.taps, complex), points)

    def run(self, y16):
        y = fm.to_complex(y16)
        extended = np.concatenate([self.past, y])
        filtered = np.convolve(extended, np.asarray(self.taps, complex))
        out = self.gain * filtered[len(self.past):len(extended)]
        if self.noise_db is not None:
            sigma = FULL_SCALE * 10 ** (self.noise_db / 20) / np.sqrt(2)
            out = out + sigma * (self.rng.standard_normal(len(y))
                                 + 1j * self.rng.standard_normal(len(y)))
        if len(self.past):
            self.past = extended[-len(self.past):]
        return fm.from_complex(out, fm.SAMPLE_W)


def channel_field(response, config=fm.Config()):
    """Channel estimates per bin as 16-bit coefficient fields."""
    coef = fm.from_complex(np.asarray(response) * config.coef_one,
                           config.coef_w)
    return fm.coef_to_field(coef, config)


# Block-level adaptation loop

@dataclass
class BlockRun:
    error_db: np.ndarray
    acc: np.ndarray
    weight_field: np.ndarray
    acc_history: list


def run_block_lms(x16, chain, channel, step, config=fm.Config(), align=None,
                  keep_history=False, updates=None, acc=None):
    """Filter consecutive blocks and update after every block.

    The error of block k uses the weights in force for block k, and the
    update from block k takes effect from block k+1 (no cycle timing). The
    window of block k starts at loop-back sample 192k + align.
    """
    align = chain.delay if align is None else align
    skew = chain.delay - align
    if skew < 0:
        raise ValueError("the block-level loop needs ALIGN <= delay")
    blocks = x16.shape[1] // fm.NEW_SAMPLES
    updates = blocks if updates is None else updates
    beam = fm.Beam(config)
    acc = fm.unity_taps() if acc is None else np.array(acc, dtype=np.int64)
    beam.write_weights(fm.taps_to_weights(acc, config)[2])
    loopback = np.zeros((2, skew), dtype=np.int64)
    error_db = np.zeros(blocks)
    history = []
    for block in range(blocks):
        segment = slice(block * fm.NEW_SAMPLES, (block + 1) * fm.NEW_SAMPLES)
        y16, spectrum = beam.run_block(x16[:, segment])
        loopback = np.concatenate([loopback, chain.run(y16)], axis=1)
        z16 = loopback[:, :fm.NEW_SAMPLES]
        loopback = loopback[:, fm.NEW_SAMPLES:]
        d16 = x16[:, segment]
        error16 = fm.error_sample(d16, z16)
        power = np.mean(np.abs(fm.to_complex(d16)) ** 2)
        error_power = np.mean(np.abs(fm.to_complex(error16)) ** 2)
        error_db[block] = 10 * np.log10(max(error_power, 1e-3) / power)
        if block < updates:
            acc, weights, _ = fm.adapt_update(error16, spectrum, channel, acc,
                                              step, config)
            beam.write_weights(weights)
        if keep_history:
            history.append(acc.copy())
    return BlockRun(error_db, acc, beam.weight_field, history)
