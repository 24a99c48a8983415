"""Bit-exact model of the decoder tile and of one port of the top's data path.

Tile(depth).step(pins) -> pins, Port(depth).step(pins) -> pins and Top(depth).step(pins) -> pins each advance one
sym_clk cycle; decode_beats(words, taps) decodes in beat space; `python3 -m model.tcd_model --help` writes tile vectors.
"""

import argparse
import functools
import random
import sys
from dataclasses import dataclass

SYMBOLS = (-2, -1, 0, 1, 2)
LEVEL = 32
STATES = 8
PAIRS = 4
PM_MODULUS = 1024
METRIC_MAX = 15
DELAY_LINE = 7
DEFAULT_DEPTH = 12
MSE_SHIFT_RESET = 10
ACC_MAX = (1 << 32) - 1
ADC_LATENCY = 6

# 4D subsets D0..D7, each as two cosets listed pair A first
COSETS = (
    ("AAAA", "BBBB"),
    ("AAAB", "BBBA"),
    ("AABB", "BBAA"),
    ("AABA", "BBAB"),
    ("ABBA", "BAAB"),
    ("ABBB", "BAAA"),
    ("ABAB", "BABA"),
    ("ABAA", "BABB"),
)
SUBSET_A = 0
SUBSET_B = 1
COSET_SUBSETS = tuple(
    tuple(tuple(SUBSET_A if letter == "A" else SUBSET_B for letter in coset) for coset in pair_of_cosets)
    for pair_of_cosets in COSETS
)

ZERO_SYMBOL = (0, 0, 0, 0)
ZERO_HISTORY = (ZERO_SYMBOL, ZERO_SYMBOL, ZERO_SYMBOL)
ZERO_TAPS = ((0, 0, 0, 0),) * PAIRS


def latency(depth=DEFAULT_DEPTH):
    return depth + 5


# Field packing

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(samples):
    return sum((sample & 0xFF) << (8 * pair) for pair, sample in enumerate(samples))


def unpack_word(word):
    return tuple(to_signed(word >> (8 * pair), 8) for pair in range(PAIRS))


def pack_decision(symbols):
    return sum((symbol & 0x7) << (3 * pair) for pair, symbol in enumerate(symbols))


def unpack_decision(word):
    return tuple(to_signed(word >> (3 * pair), 3) for pair in range(PAIRS))


def unpack_taps(taps):
    """Taps as four rows (pair A..D) of (tap1, tap2, tap3, tap4), from the 128-bit word or from nested lists."""
    if isinstance(taps, int):
        return tuple(tuple(to_signed(taps >> (32 * pair + 8 * index), 8) for index in range(4)) for pair in range(PAIRS))
    rows = tuple(tuple(int(tap) for tap in row) for row in taps)
    if len(rows) != PAIRS or any(len(row) != 4 for row in rows):
        raise ValueError("taps must be 4 pairs of 4 taps")
    if any(not -128 <= tap <= 127 for row in rows for tap in row):
        raise ValueError("taps are 8-bit signed")
    return rows


def pack_taps(taps):
    rows = unpack_taps(taps)
    return sum((tap & 0xFF) << (32 * pair + 8 * index) for pair, row in enumerate(rows) for index, tap in enumerate(row))


def live_from_registers(ctrl, taps_words):
    """set_live() arguments from a CTRL word and the four TAPS words (pair A first)."""
    return {
        "enable": ctrl & 1,
        "delays": tuple((ctrl >> shift) & 0x7 for shift in (4, 8, 12, 16)),
        "mse_shift": (ctrl >> 24) & 0xF,
        "taps": sum((word & 0xFFFFFFFF) << (32 * pair) for pair, word in enumerate(taps_words)),
    }


# Trellis

def predecessors(state):
    """The four branches (predecessor, subset index) into a state, ordered by predecessor number."""
    high, middle, low = state >> 2, (state >> 1) & 1, state & 1
    branches = []
    for z1 in (0, 1):
        for z2 in (0, 1):
            previous = 4 * (middle ^ z2) + 2 * (low ^ z1) + high
            branches.append((previous, 4 * z2 + 2 * z1 + high))
    return tuple(sorted(branches))


PREDECESSORS = tuple(predecessors(state) for state in range(STATES))


# Decoder arithmetic

@functools.cache
def decide_1d(residual, subset):
    """1D decision and 4-bit metric of a residual for subset A or B."""
    if subset == SUBSET_A:
        if residual < -LEVEL:
            decision = -2
        elif residual < LEVEL:
            decision = 0
        else:
            decision = 2
    else:
        decision = -1 if residual < 0 else 1
    metric = min(METRIC_MAX, abs(residual - LEVEL * decision) >> 2)
    return decision, metric


def pm_less(first, second):
    return (first - second) % PM_MODULUS >= PM_MODULUS // 2


def lowest(metrics):
    """Linear scan in index order; a later entry replaces the best only when strictly less, so ties keep the lower index."""
    best = 0
    for index in range(1, len(metrics)):
        if pm_less(metrics[index], metrics[best]):
            best = index
    return best


def branch_metric(entries, subset_index):
    """4D metric and symbol of one branch from its four per-pair entries ((dA, mA), (dB, mB))."""
    cosets = COSET_SUBSETS[subset_index]
    sums = [sum(entries[pair][subset][1] for pair, subset in enumerate(coset)) for coset in cosets]
    chosen = 1 if sums[1] < sums[0] else 0
    symbol = tuple(entries[pair][subset][0] for pair, subset in enumerate(cosets[chosen]))
    return sums[chosen], symbol


def lookahead(precomputed, taps, history):
    """Table M[q][pair][a] of ((dA, mA), (dB, mB)).

    precomputed[pair][a] is y - tap1*a, taps[pair] is (tap2, tap3, tap4) and history[q] is state q's
    (a(k-2), a(k-3), a(k-4)).
    """
    table = []
    for state in range(STATES):
        older1, older2, older3 = history[state]
        rows = []
        for pair in range(PAIRS):
            tap2, tap3, tap4 = taps[pair]
            isi = tap2 * older1[pair] + tap3 * older2[pair] + tap4 * older3[pair]
            rows.append(tuple(
                (decide_1d(value - isi, SUBSET_A), decide_1d(value - isi, SUBSET_B)) for value in precomputed[pair]
            ))
        table.append(tuple(rows))
    return tuple(table)


def add_compare_select(metrics, decisions, last, table):
    """One trellis step. Returns new path metrics, decisions, symbols and the winning predecessor of every state."""
    selected = []
    for state in range(STATES):
        origin = PREDECESSORS[state][decisions[state]][0]
        selected.append(tuple(table[origin][pair][last[state][pair] + 2] for pair in range(PAIRS)))

    new_metrics, new_decisions, new_last, winners = [], [], [], []
    for state in range(STATES):
        candidates, symbols = [], []
        for previous, subset_index in PREDECESSORS[state]:
            metric, symbol = branch_metric(selected[previous], subset_index)
            candidates.append((metrics[previous] + metric) % PM_MODULUS)
            symbols.append(symbol)
        winner = lowest(candidates)
        new_metrics.append(candidates[winner])
        new_decisions.append(winner)
        new_last.append(symbols[winner])
        winners.append(PREDECESSORS[state][winner][0])
    return new_metrics, new_decisions, new_last, winners


class ResetSync:
    """Two-flop reset synchroniser: asserts at once, releases on the second edge after the raw reset is released."""

    def __init__(self):
        self.flops = [1, 1]

    def clock(self, reset):
        in_reset = bool(reset) or not self.flops[1]
        self.flops = [0, 0] if reset else [1, self.flops[0]]
        return in_reset


class Tile:
    """Cycle model of tcd_tile. A new tile is as after a completed reset.

    step() takes the pins of one cycle (enable, in_valid, in_data, taps as 4x4 or the 128-bit word, and optionally
    adc_in and reset, where reset = 1 means sym_rst_n low in that cycle) and returns the registered pins of that cycle.
    """

    def __init__(self, depth=DEFAULT_DEPTH):
        if not 12 <= depth <= 16:
            raise ValueError("survivor depth is 12 to 16")
        self.depth = depth
        self.latency = latency(depth)
        self.sync = ResetSync()
        self.adc_out = None
        self.clear()

    def clear(self):
        # free clock
        self.en_q = 0
        self.en_q_prev = 0
        self.restart_pending = 1
        self.echo_valid = 0
        self.echo_data = 0

        # E0
        self.v0 = 0
        self.y0 = ZERO_SYMBOL
        self.taps0 = ZERO_TAPS
        self.first0 = 0

        # E1
        self.v1 = 0
        self.p1 = tuple((0,) * len(SYMBOLS) for _ in range(PAIRS))
        self.taps1 = tuple((0, 0, 0) for _ in range(PAIRS))
        self.first1 = 0

        # E2
        self.v2 = 0
        self.first2 = 0
        self.zero_next = 0
        zero_entry = ((0, 0), (0, 0))
        self.m2 = ((((zero_entry,) * len(SYMBOLS),) * PAIRS),) * STATES

        # loop
        self.pm = [0] * STATES
        self.dec = [0] * STATES
        self.last = [ZERO_SYMBOL] * STATES
        self.hc = [ZERO_HISTORY] * STATES
        self.hp = [ZERO_HISTORY] * STATES
        self.v3 = 0

        # survivors and output
        self.cv = [0] * self.depth
        self.sv = [[ZERO_SYMBOL] * self.depth for _ in range(STATES)]
        self.best = 0
        self.out_valid = 0
        self.out_data = 0

    def outputs(self):
        return {
            "out_valid": self.out_valid,
            "out_data": self.out_data,
            "echo_valid": self.echo_valid,
            "echo_data": self.echo_data,
            "adc_out": self.adc_out,
        }

    def step(self, pins):
        reset = pins.get("reset", 0)
        if reset:
            self.clear()
        result = self.outputs()

        self.adc_out = pins.get("adc_in")
        if self.sync.clock(reset):
            self.clear()
        else:
            self.clock(pins)
        return result

    def clock(self, pins):
        enable = int(bool(pins["enable"]))
        in_valid = int(bool(pins["in_valid"]))

        # enable, restart and echo
        accept = in_valid & self.en_q
        en_rise = self.en_q & (1 - self.en_q_prev)
        first = self.restart_pending | en_rise
        restart_pending = 0 if accept else first
        echo_data = pins.get("in_data", 0) & 0xFFFFFFFF if accept else self.echo_data

        # E0
        if accept:
            y0 = unpack_word(pins.get("in_data", 0))
            taps0 = unpack_taps(pins.get("taps", 0))
            first0 = first
        else:
            y0, taps0, first0 = self.y0, self.taps0, self.first0

        # E1
        if self.v0:
            p1 = tuple(tuple(self.y0[pair] - self.taps0[pair][0] * a for a in SYMBOLS) for pair in range(PAIRS))
            taps1 = tuple(self.taps0[pair][1:] for pair in range(PAIRS))
            first1 = self.first0
        else:
            p1, taps1, first1 = self.p1, self.taps1, self.first1

        # E2: while the loop holds a bubble, its Hc already includes the symbol before, so Hp is used
        if self.v1:
            if self.first1 or self.zero_next:
                history = (ZERO_HISTORY,) * STATES
            elif self.v2:
                history = self.hc
            else:
                history = self.hp
            m2 = lookahead(self.p1, self.taps1, history)
            first2 = self.first1
            zero_next = self.first1
        else:
            m2, first2, zero_next = self.m2, self.first2, self.zero_next

        # loop
        if self.v2:
            if self.first2:
                start_pm = [0] * STATES
                start_dec = [0] * STATES
                start_last = [ZERO_SYMBOL] * STATES
                start_hc = [ZERO_HISTORY] * STATES
            else:
                start_pm, start_dec, start_last, start_hc = self.pm, self.dec, self.last, self.hc
            pm, dec, last, winners = add_compare_select(start_pm, start_dec, start_last, self.m2)
            hc = [(last[state], start_hc[winners[state]][0], start_hc[winners[state]][1]) for state in range(STATES)]
            hp = list(start_hc)
        else:
            pm, dec, last, hc, hp = self.pm, self.dec, self.last, self.hc, self.hp

        # survivors
        cv = [self.v3] + self.cv[:-1]
        if self.v3:
            sv = [[self.last[state]] + self.sv[PREDECESSORS[state][self.dec[state]][0]][:-1] for state in range(STATES)]
        else:
            sv = [[ZERO_SYMBOL] + self.sv[state][:-1] for state in range(STATES)]

        # best state and output
        best = lowest(self.pm)
        out_valid = self.cv[-1]
        out_data = pack_decision(self.sv[self.best][-1]) if out_valid else 0

        v1, v2, v3 = self.v0, self.v1, self.v2
        self.en_q_prev, self.en_q, self.restart_pending = self.en_q, enable, restart_pending
        self.echo_valid, self.echo_data = accept, echo_data
        self.v0, self.y0, self.taps0, self.first0 = accept, y0, taps0, first0
        self.v1, self.p1, self.taps1, self.first1 = v1, p1, taps1, first1
        self.v2, self.m2, self.first2, self.zero_next = v2, m2, first2, zero_next
        self.v3, self.pm, self.dec, self.last, self.hc, self.hp = v3, pm, dec, last, hc, hp
        self.cv, self.sv = cv, sv
        self.best, self.out_valid, self.out_data = best, out_valid, out_data


@dataclass
class Live:
    enable: int = 0
    delays: tuple = (0, 0, 0, 0)
    mse_shift: int = MSE_SHIFT_RESET
    taps: tuple = ZERO_TAPS


class Port:
    """Cycle model of one port of tcd_top's data path: live configuration, input register, deskew, tile, PCS register
    and MSE monitor.

    step() takes eq_valid, eq_data and optionally adc_in and reset, and returns pcs_valid, pcs_data and adc_out, with
    the tile's pins of the cycle (tile_in_valid, tile_in_data, out_valid, out_data, echo_valid, echo_data).
    set_live() gives the live registers' value from the next step on. Finished MSE windows are appended to
    mse_results as (cycle, (A, B, C, D)).
    """

    def __init__(self, depth=DEFAULT_DEPTH):
        self.tile = Tile(depth)
        self.sync = ResetSync()
        self.cycle = 0
        self.running = True
        self.mse_results = []
        self.clear()

    def clear(self):
        self.live = Live()
        self.enable_q = 0
        self.eqv_q = 0
        self.eqd_q = 0
        self.lines = [[0] * DELAY_LINE for _ in range(PAIRS)]
        self.fill = 0
        self.pcs_valid = 0
        self.pcs_data = 0
        self.clear_mse()

    def clear_mse(self):
        self.ahat = [[0, 0, 0, 0] for _ in range(PAIRS)]
        self.acc = [0] * PAIRS
        self.count = 0

    def set_live(self, enable=None, delays=None, mse_shift=None, taps=None):
        if not self.running:
            raise RuntimeError("live configuration is held in reset in this cycle")
        if enable is not None:
            self.live.enable = int(bool(enable))
        if delays is not None:
            delays = tuple(int(delay) for delay in delays)
            if len(delays) != PAIRS or any(not 0 <= delay <= DELAY_LINE for delay in delays):
                raise ValueError("four delays of 0 to 7")
            self.live.delays = delays
        if mse_shift is not None:
            if not 0 <= mse_shift <= 15:
                raise ValueError("mse_shift is 4 bits")
            self.live.mse_shift = int(mse_shift)
        if taps is not None:
            self.live.taps = unpack_taps(taps)

    def deskew(self):
        accepted = self.eqv_q & self.enable_q
        current = unpack_word(self.eqd_q)
        pairs = []
        for pair, delay in enumerate(self.live.delays):
            pairs.append(current[pair] if delay == 0 else self.lines[pair][delay - 1])
        in_valid = accepted & int(self.fill >= max(self.live.delays))
        return accepted, current, in_valid, tuple(pairs)

    def step(self, pins):
        reset = pins.get("reset", 0)
        if reset:
            self.clear()

        accepted, current, in_valid, samples = self.deskew()
        in_data = pack_word(samples)
        tile_pins = self.tile.step({
            "enable": self.live.enable,
            "in_valid": in_valid,
            "in_data": in_data,
            "taps": self.live.taps,
            "adc_in": pins.get("adc_in"),
            "reset": reset,
        })
        result = {"pcs_valid": self.pcs_valid, "pcs_data": self.pcs_data, "adc_out": tile_pins.pop("adc_out"),
                  "tile_in_valid": in_valid, "tile_in_data": in_data, **tile_pins}

        in_reset = self.sync.clock(reset)
        self.running = not in_reset
        if in_reset:
            self.clear()
        else:
            self.clock(pins, accepted, current, in_valid, samples, tile_pins)
        self.cycle += 1
        return result

    def clock(self, pins, accepted, current, in_valid, samples, tile_pins):
        # MSE starts from a cleared state on every word accepted in the first cycle after an enable
        if not self.enable_q:
            self.clear_mse()
        elif in_valid:
            self.monitor(samples)

        if accepted:
            for pair in range(PAIRS):
                self.lines[pair] = [current[pair]] + self.lines[pair][:-1]
        if not self.enable_q:
            self.fill = 0
        elif accepted:
            self.fill = min(self.fill + 1, DELAY_LINE)

        self.enable_q = self.live.enable
        self.eqv_q = int(bool(pins.get("eq_valid", 0)))
        self.eqd_q = pins.get("eq_data", 0) & 0xFFFFFFFF
        self.pcs_valid = tile_pins["out_valid"]
        self.pcs_data = tile_pins["out_data"]

    def monitor(self, samples):
        for pair in range(PAIRS):
            history = self.ahat[pair]
            x = samples[pair] - sum(tap * symbol for tap, symbol in zip(self.live.taps[pair], history))
            ahat = max(-2, min(2, (x + LEVEL // 2) // LEVEL))
            error = max(-128, min(127, x - LEVEL * ahat))
            self.acc[pair] = min(ACC_MAX, self.acc[pair] + error * error)
            self.ahat[pair] = [ahat] + history[:-1]
        self.count += 1
        if self.count >= 1 << self.live.mse_shift:
            self.mse_results.append((self.cycle, tuple(self.acc)))
            self.acc = [0] * PAIRS
            self.count = 0


class Top:
    """Cycle model of tcd_top's four data paths and the ADC bus (APB, commits and capture are not modelled).

    step() takes eq<p>_valid, eq<p>_data, adc_in and reset, and returns pcs<p>_valid, pcs<p>_data and adc_out.
    """

    def __init__(self, depth=DEFAULT_DEPTH):
        self.ports = [Port(depth) for _ in range(4)]
        self.adc_west = None
        self.adc_east = None

    def set_live(self, port, **fields):
        self.ports[port].set_live(**fields)

    def step(self, pins):
        reset = pins.get("reset", 0)
        result = {"adc_out": self.adc_east}
        bus = self.adc_west
        for index, port in enumerate(self.ports):
            port_pins = port.step({
                "eq_valid": pins.get(f"eq{index}_valid", 0),
                "eq_data": pins.get(f"eq{index}_data", 0),
                "adc_in": bus,
                "reset": reset,
            })
            bus = port_pins["adc_out"]
            result[f"pcs{index}_valid"] = port_pins["pcs_valid"]
            result[f"pcs{index}_data"] = port_pins["pcs_data"]
        self.adc_east = bus
        self.adc_west = pins.get("adc_in")
        return result


# Beat space

def beat_schedule(words, taps, gaps=None, tap_changes=None, depth=DEFAULT_DEPTH):
    """Tile pins per cycle for a beat stream.

    Enable is high from cycle 0 and beat 0 can enter in cycle 1. gaps[i] idle cycles go before beat i, and
    tap_changes[i] is the tap set from beat i on. The schedule ends with enough idle cycles to drain the decoder.
    """
    gaps = gaps or {}
    tap_changes = tap_changes or {}
    live_taps = pack_taps(taps)
    schedule = [{"enable": 1, "in_valid": 0, "in_data": 0, "taps": live_taps}]
    for index, word in enumerate(words):
        for _ in range(gaps.get(index, 0)):
            schedule.append({"enable": 1, "in_valid": 0, "in_data": 0, "taps": live_taps})
        if index in tap_changes:
            live_taps = pack_taps(tap_changes[index])
        schedule.append({"enable": 1, "in_valid": 1, "in_data": word, "taps": live_taps})
    for _ in range(latency(depth) + 1):
        schedule.append({"enable": 1, "in_valid": 0, "in_data": 0, "taps": live_taps})
    return schedule


def run(model, schedule):
    return [model.step(pins) for pins in schedule]


def decode_beats(words, taps, depth=DEFAULT_DEPTH, gaps=None, tap_changes=None):
    """Decision words of a beat stream, in order, decoded by a tile from its first beat."""
    outputs = run(Tile(depth), beat_schedule(words, taps, gaps, tap_changes, depth))
    return [pins["out_data"] for pins in outputs if pins["out_valid"]]


# Command line

def main(argv=None):
    from model import stimulus

    parser = argparse.ArgumentParser(description="Write per-cycle tile vectors for a random stream.")
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH)
    parser.add_argument("--symbols", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sigma", type=float, default=2.0, help="noise standard deviation in LSB")
    parser.add_argument("--taps", default="20,8,-4,2", help="tap1..tap4, the same on every pair")
    parser.add_argument("--gap-rate", type=float, default=0.0, help="chance of one to three idle cycles before a beat")
    parser.add_argument("--output", default="-")
    args = parser.parse_args(argv)

    taps = stimulus.uniform_taps(*(int(tap) for tap in args.taps.split(",")))
    stream = stimulus.make_stream(args.symbols, taps, sigma=args.sigma, seed=args.seed)
    rng = random.Random(args.seed)
    gaps = {index: rng.randint(1, 3) for index in range(args.symbols) if rng.random() < args.gap_rate}
    schedule = beat_schedule(stream.words, taps, gaps, depth=args.depth)

    tile = Tile(args.depth)
    output = sys.stdout if args.output == "-" else open(args.output, "w")
    output.write("# cycle enable in_valid in_data taps adc_in out_valid out_data echo_valid echo_data adc_out\n")
    for cycle, pins in enumerate(schedule):
        pins["adc_in"] = rng.getrandbits(128)
        result = tile.step(pins)
        adc_out = "x" if result["adc_out"] is None else f"{result['adc_out']:032x}"
        output.write(
            f"{cycle} {pins['enable']} {pins['in_valid']} {pins['in_data']:08x} {pins['taps']:032x} {pins['adc_in']:032x} "
            f"{result['out_valid']} {result['out_data']:03x} {result['echo_valid']} {result['echo_data']:08x} {adc_out}\n"
        )
    if output is not sys.stdout:
        output.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
