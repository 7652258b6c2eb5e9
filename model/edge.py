# Edge unit behaviour

import numpy as np

from .code import BITS, CIRCULANT, COLUMNS, INFORMATION_BITS

BEATS_PER_POSITION = COLUMNS
DECISION_BEATS = INFORMATION_BITS // 64
MAX_LLR = 7
COUNTER_LIMIT = (1 << 32) - 1
COUNTER_NAMES = ("zero_to_one", "one_to_zero", "adjacent_pairs", "uncorrected", "positions", "framing_errors")


def quantize(metrics, shift):
    metrics = np.asarray(metrics, dtype=np.int64)
    sign = (metrics < 0).astype(np.int64)
    magnitude = np.abs(metrics)
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    magnitude = np.minimum(magnitude, MAX_LLR)
    return np.where(sign == 1, -magnitude, magnitude), sign


class Framer:
    """Input side: frames beats into positions and quantizes them."""

    def __init__(self, shift):
        self.shift = shift
        self.synchronized = False
        self.beats = []
        self.position_shift = shift
        self.positions = []
        self.breaks = []
        self.framing_errors = []
        self.break_next = True

    def beat(self, first, metrics):
        # Discard beats after reset until a first beat
        if not self.synchronized and not first:
            return
        self.synchronized = True

        # Drop a partial position when a first beat arrives early
        if first and self.beats:
            self.framing_errors.append(len(self.positions))
            self.beats = []
            self.break_next = True
        if not self.beats:
            self.position_shift = self.shift
        self.beats.append(np.asarray(metrics, dtype=np.int64))

        # Quantize a complete position with the shift of its first beat
        if len(self.beats) == BEATS_PER_POSITION:
            metrics = np.concatenate(self.beats)
            llr, channel = quantize(metrics, self.position_shift)
            self.positions.append((metrics, llr, channel, self.position_shift))
            self.breaks.append(self.break_next)
            self.break_next = False
            self.beats = []


class Output:
    """Output side: syndrome, decision beats and interval counters."""

    def __init__(self, code, interval):
        self.code = code
        self.interval = interval if interval else 65536
        self.carry = None
        self.previous_corrected = 0
        self.running = dict.fromkeys(COUNTER_NAMES, 0)
        self.interval_number = 0
        self.snapshots = []
        self.beats = []
        self.retire_beats = []
        self.flags = []
        self.held = None

    def add(self, name, amount):
        self.running[name] = min(self.running[name] + amount, COUNTER_LIMIT)

    def framing_error(self):
        self.add("framing_errors", 1)

    def retire(self, decisions, channel, first):
        code = self.code

        # Recompute the syndrome of the position's own rows
        # A first position, after a core reset or a framing error, has no predecessor to check against.
        own = code.own_contribution(decisions)
        own_fails = first or self.carry is None or bool(np.any(own ^ self.carry))
        self.carry = code.coupled_contribution(decisions)

        # Send the held position's last beat, now that its successor's rows are checked
        if self.held is not None:
            self.release(own_fails)

        # Stream the retire beats
        for column in range(COLUMNS):
            lanes = slice(CIRCULANT * column, CIRCULANT * (column + 1))
            self.retire_beats.append(pack(decisions[lanes]) | (pack(channel[lanes]) << 32))

        # Send the information bits in column order, all but the last beat
        information = decisions[code.information_bits]
        for number in range(DECISION_BEATS - 1):
            data = pack(information[64 * number:64 * (number + 1)])
            self.beats.append((data, False, False))

        # Count corrected bits
        corrected = (decisions != channel).astype(np.int64)
        chain = np.concatenate([[self.previous_corrected], corrected])
        self.previous_corrected = int(corrected[-1])
        counts = {
            "zero_to_one": int(np.sum((channel == 0) & (decisions == 1))),
            "one_to_zero": int(np.sum((channel == 1) & (decisions == 0))),
            "adjacent_pairs": int(np.sum(chain[1:] & chain[:-1])),
        }

        # Hold the last beat and the counts until the next position's rows are checked
        last = pack(information[64 * (DECISION_BEATS - 1):])
        self.held = (last, own_fails, counts)

    def release(self, successor_fails):
        last, own_fails, counts = self.held
        self.held = None
        uncorrected = own_fails or successor_fails
        self.flags.append(uncorrected)
        self.beats.append((last, True, uncorrected))

        # Count the position
        for name, amount in counts.items():
            self.add(name, amount)
        self.add("uncorrected", int(uncorrected))
        self.add("positions", 1)

        # Close the interval at its last position
        if self.running["positions"] >= self.interval:
            self.interval_number = (self.interval_number + 1) % 65536
            self.snapshots.append((self.interval_number,) + tuple(self.running[name] for name in COUNTER_NAMES))
            self.running = dict.fromkeys(COUNTER_NAMES, 0)


def pack(bits):
    value = 0
    for number, bit in enumerate(np.asarray(bits, dtype=np.int64)):
        value |= int(bit) << number
    return value
