"""Random 1000BASE-T line streams for the decoder model."""

import random
from dataclasses import dataclass, field

from model.tcd_model import COSETS, LEVEL, PAIRS, pack_decision, pack_word, unpack_taps

SUBSET_POINTS = {"A": (-2, 0, 2), "B": (-1, 1)}


def next_state(state, z1, z2):
    s2, s1, s0 = state >> 2, (state >> 1) & 1, state & 1
    return 4 * s0 + 2 * (s2 ^ z2) + (s1 ^ z1)


def subset_index(state, z1, z2):
    return 4 * z2 + 2 * z1 + (state & 1)


def encode(count, seed=0, state=0):
    """Random trellis-coded symbols (one 4-tuple per symbol, pair A first) and the encoder state before each."""
    rng = random.Random(2 * seed)
    symbols, states = [], []
    for _ in range(count):
        z1 = rng.getrandbits(1)
        z2 = rng.getrandbits(1)
        coset = COSETS[subset_index(state, z1, z2)][rng.getrandbits(1)]
        symbols.append(tuple(rng.choice(SUBSET_POINTS[subset]) for subset in coset))
        states.append(state)
        state = next_state(state, z1, z2)
    return symbols, states


def uniform_taps(tap1, tap2, tap3, tap4):
    return ((tap1, tap2, tap3, tap4),) * PAIRS


def clip8(value):
    return max(-128, min(127, value))


def channel(symbols, taps, sigma=0.0, seed=0, change_at=None, new_taps=None):
    """8-bit samples of the symbols through postcursor ISI and rounded Gaussian noise.

    Symbols from index change_at on see new_taps. Symbols before the first one are zero.
    """
    rng = random.Random(2 * seed + 1)
    before = unpack_taps(taps)
    after = unpack_taps(new_taps) if new_taps is not None else before
    samples = []
    for index, symbol in enumerate(symbols):
        rows = after if change_at is not None and index >= change_at else before
        sample = []
        for pair in range(PAIRS):
            value = LEVEL * symbol[pair]
            for delay in range(1, 5):
                if index >= delay:
                    value += rows[pair][delay - 1] * symbols[index - delay][pair]
            if sigma:
                value += round(rng.gauss(0.0, sigma))
            sample.append(clip8(value))
        samples.append(tuple(sample))
    return samples


@dataclass
class Stream:
    symbols: list
    samples: list
    words: list
    decisions: list
    taps: tuple
    tap_changes: dict = field(default_factory=dict)


def make_stream(count, taps, sigma=0.0, seed=0, change_at=None, new_taps=None):
    """A stream of 32-bit sample words with the transmitted symbols and their decision words.

    tap_changes maps the first symbol of the new tap set to that set, ready for decode_beats().
    """
    symbols, _ = encode(count, seed)
    samples = channel(symbols, taps, sigma, seed, change_at, new_taps)
    changes = {change_at: unpack_taps(new_taps)} if change_at is not None and new_taps is not None else {}
    return Stream(
        symbols=symbols,
        samples=samples,
        words=[pack_word(sample) for sample in samples],
        decisions=[pack_decision(symbol) for symbol in symbols],
        taps=unpack_taps(taps),
        tap_changes=changes,
    )
