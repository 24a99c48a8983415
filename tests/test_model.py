"""Tests of the decoder reference model."""

import pytest

from model import stimulus
from model.tcd_model import (
    PREDECESSORS,
    STATES,
    Port,
    Tile,
    Top,
    add_compare_select,
    beat_schedule,
    branch_metric,
    decide_1d,
    decode_beats,
    latency,
    lowest,
    pack_taps,
    pack_word,
    pm_less,
    unpack_word,
)

CHANNEL = stimulus.uniform_taps(20, 8, -4, 2)
SIGMA = 1.5


def trace(model, schedule):
    """Cycles of the valid inputs, cycles of the valid outputs and the output words."""
    inputs, outputs, words = [], [], []
    for cycle, pins in enumerate(schedule):
        result = model.step(pins)
        if pins.get("in_valid") and not pins.get("reset"):
            inputs.append(cycle)
        if result["out_valid"]:
            outputs.append(cycle)
            words.append(result["out_data"])
    return inputs, outputs, words


# Trellis and arithmetic

def test_predecessors_match_encoder():
    for state in range(STATES):
        for z1 in (0, 1):
            for z2 in (0, 1):
                successor = stimulus.next_state(state, z1, z2)
                assert (state, stimulus.subset_index(state, z1, z2)) in PREDECESSORS[successor]
    for branches in PREDECESSORS:
        states = [previous for previous, _ in branches]
        assert states == sorted(set(states)) and len(states) == 4


@pytest.mark.parametrize("residual, subset, expected", [
    (-33, 0, (-2, 7)),
    (-32, 0, (0, 8)),
    (31, 0, (0, 7)),
    (32, 0, (2, 8)),
    (500, 0, (2, 15)),
    (-1, 1, (-1, 7)),
    (0, 1, (1, 8)),
    (-1000, 1, (-1, 15)),
    (93, 1, (1, 15)),
    (91, 1, (1, 14)),
])
def test_1d_decision_and_metric(residual, subset, expected):
    assert decide_1d(residual, subset) == expected


def test_coset_tie_keeps_coset_zero():
    # subset D0 is AAAA or BBBB
    even = ((0, 2), (1, 2))
    assert branch_metric((even,) * 4, 0) == (8, (0, 0, 0, 0))
    odd = ((0, 2), (1, 1))
    assert branch_metric((odd,) * 4, 0) == (4, (1, 1, 1, 1))


def test_modulo_compare_and_ties():
    assert pm_less(1023, 0) and not pm_less(0, 1023)
    assert pm_less(1000, 10) and not pm_less(10, 1000)
    assert not pm_less(7, 7)
    assert lowest([5, 5, 5, 5]) == 0
    assert lowest([9, 4, 4, 7]) == 1
    assert lowest([3, 1020, 1020, 10]) == 1
    assert lowest([12, 11, 11, 11, 11, 11, 11, 11]) == 1


def test_acs_ties_go_to_lowest_predecessor():
    zero_entry = ((0, 0), (0, 0))
    table = ((((zero_entry,) * 5,) * 4),) * STATES
    metrics, decisions, _, winners = add_compare_select([0] * STATES, [0] * STATES, [(0,) * 4] * STATES, table)
    assert decisions == [0] * STATES
    assert winners == [PREDECESSORS[state][0][0] for state in range(STATES)]

    metrics, decisions, _, _ = add_compare_select([4, 3, 3, 3, 4, 3, 3, 3], [0] * STATES, [(0,) * 4] * STATES, table)
    assert decisions[0] == 1 and metrics[0] == 3


# Decoding and latency

@pytest.mark.parametrize("depth", [12, 14, 16])
def test_high_snr_decodes_every_symbol_at_fixed_latency(depth):
    stream = stimulus.make_stream(240, CHANNEL, sigma=SIGMA, seed=depth)
    inputs, outputs, words = trace(Tile(depth), beat_schedule(stream.words, CHANNEL, depth=depth))
    assert latency(depth) <= 22
    assert words == stream.decisions
    assert outputs == [cycle + latency(depth) for cycle in inputs]


def test_tap_change_applies_from_its_beat():
    new_taps = stimulus.uniform_taps(-16, 10, 6, -3)
    stream = stimulus.make_stream(200, CHANNEL, sigma=SIGMA, seed=7, change_at=120, new_taps=new_taps)
    assert decode_beats(stream.words, CHANNEL, tap_changes=stream.tap_changes) == stream.decisions
    late = decode_beats(stream.words, CHANNEL, tap_changes={121: new_taps})
    assert late != stream.decisions


# Gaps

GAP_PATTERNS = {
    "single": {17: 1, 58: 1, 101: 1},
    "consecutive": {30: 3, 31: 2, 90: 4},
    "every_other_beat": {index: 1 for index in range(60, 80, 2)},
    "long": {70: 3 * latency()},
}


@pytest.mark.parametrize("pattern", sorted(GAP_PATTERNS))
def test_gaps_decode_like_a_continuous_stream(pattern):
    stream = stimulus.make_stream(150, CHANNEL, sigma=SIGMA, seed=11)
    continuous = decode_beats(stream.words, CHANNEL)
    schedule = beat_schedule(stream.words, CHANNEL, gaps=GAP_PATTERNS[pattern])
    inputs, outputs, words = trace(Tile(), schedule)
    assert words == continuous == stream.decisions
    assert outputs == [cycle + latency() for cycle in inputs]


def test_gap_right_after_reset():
    stream = stimulus.make_stream(120, CHANNEL, sigma=SIGMA, seed=12)
    busy = stimulus.make_stream(40, CHANNEL, sigma=SIGMA, seed=13)
    tile = Tile()
    trace(tile, beat_schedule(busy.words, CHANNEL)[:30])

    idle = {"enable": 1, "in_valid": 0, "in_data": 0, "taps": pack_taps(CHANNEL)}
    schedule = [dict(idle, reset=1)] * 2 + [idle] * 6 + beat_schedule(stream.words, CHANNEL, gaps={0: 2, 1: 1})
    inputs, outputs, words = trace(tile, schedule)
    assert words == stream.decisions
    assert outputs == [cycle + latency() for cycle in inputs]


# strong tap1 shows a restart that keeps the old last symbols, strong tap2 one that keeps the old ISI history
@pytest.mark.parametrize("taps", [CHANNEL, stimulus.uniform_taps(4, 20, -5, 2)])
def test_restart_after_enable_decodes_a_fresh_stream(taps):
    old = stimulus.make_stream(60, taps, sigma=SIGMA, seed=15)
    fresh = stimulus.make_stream(100, taps, sigma=SIGMA, seed=16)

    # en_q still accepts in the first cycle with the enable pin low, so valid words start one cycle later
    disabled = [{"enable": 0, "in_valid": index > 0, "in_data": word, "taps": pack_taps(taps)}
                for index, word in enumerate(old.words[:25])]
    schedule = beat_schedule(old.words, taps)[:61] + disabled + beat_schedule(fresh.words, taps)
    _, _, words = trace(Tile(), schedule)
    assert words == old.decisions + fresh.decisions


def test_reset_timing_and_first_accepted_cycle():
    stream = stimulus.make_stream(80, CHANNEL, sigma=SIGMA, seed=14)
    schedule = beat_schedule(stream.words, CHANNEL)
    for cycle in (40, 41):
        schedule[cycle] = dict(schedule[cycle], reset=1)
    tile = Tile()
    results = [tile.step(pins) for pins in schedule]

    # two synchroniser cycles, then en_q loads, so the first beat after the reset is taken in cycle 45
    assert all(result["out_valid"] == 0 and result["echo_valid"] == 0 for result in results[40:46])
    assert results[46]["echo_valid"] == 1 and results[46]["echo_data"] == schedule[45]["in_data"]
    first_out = next(cycle for cycle in range(42, len(results)) if results[cycle]["out_valid"])
    assert first_out == 45 + latency()


# Port data path

def drive(port, beats, live_changes):
    """Run a port over a list of eq beats (None for a cycle without valid); live_changes[cycle] go to set_live()."""
    results = []
    for cycle, beat in enumerate(beats):
        if cycle in live_changes:
            port.set_live(**live_changes[cycle])
        pins = {"eq_valid": beat is not None, "eq_data": beat if beat is not None else 0}
        results.append(port.step(pins))
    return results


def tagged(tag):
    return pack_word((tag,) * 4)


def test_deskew_aligns_pairs_by_beats_with_gaps():
    delays = (0, 1, 2, 3)
    gap_cycles = {5, 9, 10, 11, 20}
    beats, number = [], 0
    for cycle in range(60):
        if cycle in gap_cycles:
            beats.append(None)
        else:
            beats.append(tagged(number))
            number += 1
    results = drive(Port(), beats + [None] * 30, {0: {"enable": 1, "delays": delays}})

    words = [unpack_word(result["tile_in_data"]) for result in results if result["tile_in_valid"]]
    assert [word[0] for word in words] == list(range(max(delays), number))
    for word in words:
        assert all(word[pair] == word[0] - delays[pair] for pair in range(4))


def test_deskewed_stream_decodes_with_port_latency():
    delays = (2, 0, 7, 5)
    lead = max(delays)
    stream = stimulus.make_stream(120, CHANNEL, sigma=SIGMA, seed=21)
    eq_words = []
    for beat in range(len(stream.samples) + lead):
        pairs = []
        for pair in range(4):
            index = beat - lead + delays[pair]
            pairs.append(stream.samples[index][pair] if 0 <= index < len(stream.samples) else 0)
        eq_words.append(pack_word(pairs))

    beats = []
    for beat, word in enumerate(eq_words):
        if beat % 13 == 4:
            beats.append(None)
        beats.append(word)
    results = drive(Port(), [None] + beats + [None] * 30, {0: {"enable": 1, "delays": delays, "taps": CHANNEL}})

    tile_cycles = [cycle for cycle, result in enumerate(results) if result["tile_in_valid"]]
    pcs_cycles = [cycle for cycle, result in enumerate(results) if result["pcs_valid"]]
    assert [result["pcs_data"] for result in results if result["pcs_valid"]] == stream.decisions
    assert pcs_cycles == [cycle + latency() + 1 for cycle in tile_cycles]


def test_port_latency_with_zero_delays():
    stream = stimulus.make_stream(40, CHANNEL, sigma=SIGMA, seed=22)
    beats = [None] + stream.words + [None] * 30
    results = drive(Port(), beats, {0: {"enable": 1, "taps": CHANNEL}})
    eq_cycles = [cycle for cycle, beat in enumerate(beats) if beat is not None]
    pcs_cycles = [cycle for cycle, result in enumerate(results) if result["pcs_valid"]]
    assert pcs_cycles == [cycle + latency() + 2 for cycle in eq_cycles]


def test_reenable_with_unequal_delays_never_uses_old_beats():
    enable_again = 52
    beats = [tagged(cycle - enable_again) for cycle in range(enable_again + 60)] + [None] * 30
    live = {
        0: {"enable": 1, "delays": (0, 2, 5, 7), "taps": CHANNEL},
        40: {"enable": 0},
        enable_again: {"enable": 1, "delays": (7, 0, 3, 1)},
    }
    results = drive(Port(), beats, live)

    # the beat at the eq port in the first cycle of the live enable is the first one accepted
    after = [(cycle, unpack_word(result["tile_in_data"]))
             for cycle, result in enumerate(results) if result["tile_in_valid"] and cycle > enable_again]
    assert len(after) == 60 - 7
    for cycle, word in after:
        current = cycle - 1 - enable_again
        assert word == tuple(current - delay for delay in (7, 0, 3, 1))
        assert min(word) >= 0

    late = [cycle for cycle, result in enumerate(results) if result["pcs_valid"] and cycle > enable_again + latency() + 2]
    assert len(late) == len(after)


def offset_words(count, taps, seed):
    stream = stimulus.make_stream(count, taps, seed=seed)
    return [pack_word(tuple(sample + 5 for sample in samples)) for samples in stream.samples]


def test_mse_windows():
    # the first beat is at the port in the first cycle of the live enable and counts in the first window
    taps = stimulus.uniform_taps(12, -6, 3, 1)
    port = Port()
    results = drive(port, offset_words(64, taps, 23) + [None] * 4, {0: {"enable": 1, "mse_shift": 4, "taps": taps}})
    assert [result for _, result in port.mse_results] == [(25 * 16,) * 4] * 4
    assert port.mse_results[0][0] == next(cycle for cycle, result in enumerate(results) if result["tile_in_valid"]) + 15


def test_mse_restarts_on_enable():
    taps = stimulus.uniform_taps(12, -6, 3, 1)
    port = Port()
    beats = offset_words(10, taps, 24) + [None] * 5 + offset_words(16, taps, 25) + [None] * 4
    drive(port, beats, {0: {"enable": 1, "mse_shift": 4, "taps": taps}, 11: {"enable": 0}, 15: {"enable": 1}})
    assert [result for _, result in port.mse_results] == [(25 * 16,) * 4]


# ADC bus

def test_adc_pass_through():
    top = Top()
    values = [0x1234 + 977 * cycle for cycle in range(20)]
    results = [top.step({"adc_in": value}) for value in values]
    assert [result["adc_out"] for result in results[6:]] == values[:-6]
    assert all(result["adc_out"] is None for result in results[:6])

    tile = Tile()
    assert [tile.step({"enable": 0, "in_valid": 0, "adc_in": value})["adc_out"] for value in values][1:] == values[:-1]
