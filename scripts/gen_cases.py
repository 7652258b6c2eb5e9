#!/usr/bin/env python3
# Test case generator

import argparse
import collections
import pathlib
import shutil
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.channel import clean_metrics, metrics, sigma_for_error_rate  # noqa: E402
from model.code import BITS, CHECKS, CIRCULANT, COLUMNS, Code  # noqa: E402
from model.decoder import decode  # noqa: E402
from model.encoder import Encoder  # noqa: E402

CASES_PATH = ROOT / "tests" / "cases"
RESET_SHIFT = 3
RESET_OFFSET = 1
SPECIAL_METRICS = (-128, 127, -1, -2, 1, 0)
CLEAN_AMPLITUDE = 100

# A snapshot read of eight registers takes up to about 1,100 ns, so an interval at full rate
# must last longer than that: 12 positions take 1,152 ns.
WORKLOAD_INTERVAL = 12
WEAK_METRIC = 6

# Metrics of 64 quantize to magnitude 7 at shift 3, and -3 to 3 to magnitude 0
STRONG_METRIC = 64
FADED_METRICS = (-3, -2, -1, 0, 1, 2, 3)

# A metric of 24 quantizes to magnitude 3 at shift 3
TIE_METRIC = 24


def control(shift, offset):
    return (shift << 4) | offset


def position_beats(values, first=True, count=COLUMNS):
    return [(first and column == 0, values[CIRCULANT * column:CIRCULANT * (column + 1)])
            for column in range(count)]


def stream_beats(positions):
    beats = []
    for values in positions:
        beats.extend(position_beats(values))
    return beats


def noisy_positions(codewords, error_rate, rng):
    sigma = sigma_for_error_rate(error_rate)
    return [metrics(codeword, sigma, rng) for codeword in codewords]


# File formats

def input_line(first, values):
    word = int(first) << 256
    for lane, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * lane)
    return f"{word:065x}"


def decision_line(beat):
    data, last, uncorrected = beat
    return f"{(int(uncorrected) << 65) | (int(last) << 64) | data:017x}"


def counter_lines(snapshots):
    return [f"{value:08x}" for snapshot in snapshots for value in snapshot]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_result(folder, result, expected_name, counters_name):
    write_lines(folder / expected_name, [decision_line(beat) for beat in result.beats])
    write_lines(folder / counters_name, counter_lines(result.snapshots))


def config_lines(shift, offset, interval, positions, result, beats, writes, extra=()):
    values = [shift, offset, interval, positions, len(result.beats), len(result.snapshots), len(beats),
              len(writes)]
    for beat, (write_shift, write_offset) in sorted(writes.items()):
        values += [beat, control(write_shift, write_offset)]
    values += list(extra)
    return [f"{value:08x}" for value in values]


def summary(name, result, codewords, first_codeword=0):
    # Skip positions without a codeword, such as faded ones
    residual = []
    channel_errors = 0
    for number, decisions in enumerate(result.decisions):
        codeword = codewords[first_codeword + number]
        if codeword is None:
            residual.append(0)
            continue
        residual.append(int(np.sum(decisions != codeword)))
        channel_errors += int(np.sum(result.channel[number] != codeword))
    flagged = sum(result.flags)
    print(f"  {name}: {result.steps} positions framed, {len(result.decisions)} retired, "
          f"{result.framing_errors} framing errors, {channel_errors} channel errors, "
          f"{sum(residual)} residual bits in {sum(1 for bits in residual if bits)} positions, "
          f"{flagged} flagged, {len(result.snapshots)} intervals")
    failed = {first_codeword + number: bits for number, bits in enumerate(residual) if bits}
    flags = [first_codeword + number for number, flag in enumerate(result.flags) if flag]
    print(f"    residual bits by position {failed}, flagged positions {flags}")
    return residual


def save_case(name, beats, result, config, extra_files=()):
    folder = CASES_PATH / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    write_lines(folder / "input.hex", [input_line(first, values) for first, values in beats])
    write_result(folder, result, "expected.hex", "counters.hex")
    write_lines(folder / "retire.hex", [f"{beat:016x}" for beat in result.retire_beats])
    write_lines(folder / "config.hex", config)
    for file_name, lines in extra_files:
        write_lines(folder / file_name, lines)
    return folder


# Cases

def plant_boundary_pairs(codewords, positions, numbers):
    # Give weak wrong-sign metrics to bit pairs that straddle a column and a position boundary
    for number in numbers:
        for position, bit in ((number, CIRCULANT - 1), (number, CIRCULANT),
                              (number, BITS - 1), (number + 1, 0)):
            sign = 1 - 2 * int(codewords[position][bit])
            positions[position][bit] = -WEAK_METRIC * sign


def case_workload(code, encoder):
    rng = np.random.default_rng(101)
    count = 53
    _, codewords = encoder.encode_stream(rng, count)
    positions = noisy_positions(codewords, 0.0115, rng)
    plant_boundary_pairs(codewords, positions, (10, 22, 34))
    beats = stream_beats(positions)
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, WORKLOAD_INTERVAL)
    summary("workload", result, codewords)
    save_case("workload", beats, result,
              config_lines(RESET_SHIFT, RESET_OFFSET, WORKLOAD_INTERVAL, count, result, beats, {}))


def case_clean(code, encoder):
    rng = np.random.default_rng(102)
    count = 24
    _, codewords = encoder.encode_stream(rng, count)

    # Place each special metric once on a 0 bit and once on a 1 bit of every position
    positions = []
    for codeword in codewords:
        values = clean_metrics(codeword, CLEAN_AMPLITUDE)
        bits = rng.permutation(BITS)
        for special in SPECIAL_METRICS:
            for bit_value in (0, 1):
                bit = next(bit for bit in bits if codeword[bit] == bit_value)
                bits = bits[bits != bit]
                values[bit] = special
        positions.append(values)
    beats = stream_beats(positions)

    # Step through every shift, one position each
    writes = {COLUMNS * number: (number % 8, RESET_OFFSET) for number in range(1, count)}
    result = decode(code, beats, 0, RESET_OFFSET, 4, writes)
    summary("clean", result, codewords)
    save_case("clean", beats, result, config_lines(0, RESET_OFFSET, 4, count, result, beats, writes))


def case_noisy(code, encoder):
    rng = np.random.default_rng(103)
    _, codewords = encoder.encode_stream(rng, 30)
    beats = stream_beats(noisy_positions(codewords, 0.014, rng))
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 5)
    summary("noisy", result, codewords)
    save_case("noisy", beats, result, config_lines(RESET_SHIFT, RESET_OFFSET, 5, 30, result, beats, {}))


def case_reset(code, encoder):
    rng = np.random.default_rng(104)
    count = 30
    reset_position = 12
    reset_beat = COLUMNS * reset_position + 12
    _, codewords = encoder.encode_stream(rng, count)
    beats = stream_beats(noisy_positions(codewords, 0.008, rng))
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 5)
    summary("reset, no reset", result, codewords)

    # Resume after the reset, where the rest of the position has no first beat
    after = decode(code, beats[reset_beat:], RESET_SHIFT, RESET_OFFSET, 5)
    summary("reset, after reset", after, codewords, reset_position + 1)
    extra = (reset_position, reset_beat, len(after.beats), len(after.snapshots))
    folder = save_case("reset", beats, result,
                       config_lines(RESET_SHIFT, RESET_OFFSET, 5, count, result, beats, {}, extra))
    write_result(folder, after, "expected_after_reset.hex", "counters_after_reset.hex")


def case_misframe(code, encoder):
    rng = np.random.default_rng(105)
    count = 26
    partial_position = 5
    partial_beats = 20
    leading_beats = 3
    _, codewords = encoder.encode_stream(rng, count)
    positions = noisy_positions(codewords, 0.008, rng)

    # Lead with unframed beats, then restart one position part way through
    beats = [(False, rng.integers(-128, 128, CIRCULANT)) for _ in range(leading_beats)]
    for number, values in enumerate(positions):
        if number == partial_position:
            beats.extend(position_beats(values)[:partial_beats])
        beats.extend(position_beats(values))
    framing_beat = leading_beats + COLUMNS * partial_position + partial_beats
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 7)
    summary("misframe", result, codewords)
    extra = (leading_beats, partial_position, partial_beats, framing_beat)
    save_case("misframe", beats, result,
              config_lines(RESET_SHIFT, RESET_OFFSET, 7, count, result, beats, {}, extra))


def case_config(code, encoder):
    rng = np.random.default_rng(106)
    count = 30
    change_position = 14
    new_shift = 2
    new_offset = 3
    candidates = range(change_position - 4, change_position + 1)
    _, codewords = encoder.encode_stream(rng, count)
    beats = stream_beats(noisy_positions(codewords, 0.0105, rng))
    writes = {COLUMNS * change_position: (new_shift, new_offset)}

    # Decode once for every step at which the new offset can first apply
    results = {}
    for first_step in candidates:
        results[first_step] = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 5, writes,
                                     offset_from_step=(first_step, new_offset))
        summary(f"config, offset from step {first_step}", results[first_step], codewords)
    distinct = len({tuple(results[step].beats) for step in candidates})
    print(f"  config: {distinct} distinct decision streams over {len(candidates)} candidate steps")
    nominal = results[change_position]
    extra = (new_shift, new_offset, candidates[0], candidates[-1])
    folder = save_case("config", beats, nominal,
                       config_lines(RESET_SHIFT, RESET_OFFSET, 5, count, nominal, beats, writes, extra))
    for first_step in candidates:
        write_result(folder, results[first_step], f"expected_offset_from_{first_step}.hex",
                     f"counters_offset_from_{first_step}.hex")


def case_faded(code, encoder):
    rng = np.random.default_rng(107)
    count = 16
    faded_position = 6
    _, codewords = encoder.encode_stream(rng, count)

    # Fade one position between clean ones
    positions = [clean_metrics(codeword, STRONG_METRIC) for codeword in codewords]
    positions[faded_position] = rng.choice(FADED_METRICS, BITS)
    beats = stream_beats(positions)
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 4)
    summary("faded", result, codewords)
    save_case("faded", beats, result,
              config_lines(RESET_SHIFT, RESET_OFFSET, 4, count, result, beats, {}, (faded_position,)))


def own_cycle(code, start_bit):
    # Search the graph of own checks, joined by bits, for the shortest cycle through a bit
    neighbours = collections.defaultdict(list)
    for bit in range(BITS):
        neighbours[code.check_a[bit]].append((code.check_b[bit], bit))
        neighbours[code.check_b[bit]].append((code.check_a[bit], bit))
    start, goal = code.check_a[start_bit], code.check_b[start_bit]
    previous = {start: None}
    queue = collections.deque([start])
    while queue and goal not in previous:
        check = queue.popleft()
        for other, bit in neighbours[check]:
            if bit != start_bit and other not in previous:
                previous[other] = (check, bit)
                queue.append(other)
    bits = [start_bit]
    check = goal
    while previous[check] is not None:
        check, bit = previous[check]
        bits.append(bit)
    return bits


def case_hidden_cycle(code, encoder):
    rng = np.random.default_rng(108)
    count = 14
    wrong_position = 6
    _, codewords = encoder.encode_stream(rng, count)

    # Plant strong wrong metrics on a cycle that meets each own check twice
    cycle = own_cycle(code, 0)
    positions = [clean_metrics(codeword, CLEAN_AMPLITUDE) for codeword in codewords]
    positions[wrong_position][cycle] = -positions[wrong_position][cycle]
    print(f"  hidden_cycle: bits {cycle} of position {wrong_position} have wrong metrics")
    beats = stream_beats(positions)
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 4)
    summary("hidden_cycle", result, codewords)
    save_case("hidden_cycle", beats, result,
              config_lines(RESET_SHIFT, RESET_OFFSET, 4, count, result, beats, {}, (wrong_position, len(cycle))))


def case_framing_break(code, encoder):
    rng = np.random.default_rng(109)
    count = 15
    cut_position = 6
    cut_beats = 20
    _, codewords = encoder.encode_stream(rng, count)
    positions = noisy_positions(codewords, 0.003, rng)

    # Cut one position short, so that the next one starts a new stream
    beats = []
    for number, values in enumerate(positions):
        beats.extend(position_beats(values, count=cut_beats if number == cut_position else COLUMNS))
    framing_beat = COLUMNS * cut_position + cut_beats
    result = decode(code, beats, RESET_SHIFT, RESET_OFFSET, 4)
    sent = [codeword for number, codeword in enumerate(codewords) if number != cut_position]
    summary("framing_break", result, sent)
    extra = (cut_position, cut_beats, framing_beat)
    save_case("framing_break", beats, result,
              config_lines(RESET_SHIFT, RESET_OFFSET, 4, count - 1, result, beats, {}, extra))


def plant_ties(code, codeword, values):
    # Give a bit of each value a wrong LLR of 3 and its partner in a coupled check a right one
    information = set(code.information_bits.tolist())
    chosen = {}
    for check in range(CHECKS):
        bit, partner = code.coupled_bits[check][:2]
        if bit in information and int(codeword[bit]) not in chosen:
            chosen[int(codeword[bit])] = (bit, partner)
    for value, (bit, partner) in sorted(chosen.items()):
        values[bit] = -TIE_METRIC if value == 0 else TIE_METRIC
        values[partner] = TIE_METRIC if codeword[partner] == 0 else -TIE_METRIC
    return chosen


def case_zero_posterior(code, encoder):
    rng = np.random.default_rng(110)
    clean_count = 6
    faded_count = 8
    offset = 0

    # Tie a posterior of zero in each direction in the first position, which a core reset erases
    _, codewords = encoder.encode_stream(rng, clean_count)
    positions = [clean_metrics(codeword, CLEAN_AMPLITUDE) for codeword in codewords]
    ties = plant_ties(code, codewords[0], positions[0])
    for value, (bit, partner) in sorted(ties.items()):
        print(f"  zero_posterior: bit {bit} of value {value} has metric {positions[0][bit]}, "
              f"partner {partner} metric {positions[0][partner]}")

    # End with faded positions, whose check messages all stay at zero
    positions += [rng.choice(FADED_METRICS, BITS) for _ in range(faded_count)]
    beats = stream_beats(positions)
    result = decode(code, beats, RESET_SHIFT, offset, 4)
    summary("zero_posterior", result, codewords + [None] * faded_count)
    tie_bits = [bit for _, (bit, _) in sorted(ties.items())]
    extra = tuple(tie_bits) + (clean_count,)
    save_case("zero_posterior", beats, result,
              config_lines(RESET_SHIFT, offset, 4, clean_count + faded_count, result, beats, {}, extra))

CASES = {
    "workload": case_workload,
    "clean": case_clean,
    "noisy": case_noisy,
    "reset": case_reset,
    "misframe": case_misframe,
    "config": case_config,
    "faded": case_faded,
    "hidden_cycle": case_hidden_cycle,
    "framing_break": case_framing_break,
    "zero_posterior": case_zero_posterior,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases that the testbench reads.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    code = Code()
    encoder = Encoder(code)
    for name in arguments.names or CASES:
        print(f"writing case {name}")
        CASES[name](code, encoder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
