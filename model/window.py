# Window of four engines

import numpy as np

from .code import BITS, CHECKS, COUPLED_EDGES, COUPLED_FLAG, OWN_EDGES

ENGINES = 4
PASSES = 2
MAX_MAGNITUDE = 15
EMPTY_MAGNITUDE = 15


class Engine:
    def __init__(self):
        self.valid = False
        self.position = None
        self.llr = None
        self.channel = None
        self.staged = None
        self.final = None

        # Old check states, and the v2c signs of the pass that built them
        self.m1 = np.full(CHECKS, EMPTY_MAGNITUDE, dtype=np.int64)
        self.m2 = np.full(CHECKS, EMPTY_MAGNITUDE, dtype=np.int64)
        self.index = np.zeros(CHECKS, dtype=np.int64)
        self.sign_product = np.zeros(CHECKS, dtype=np.int64)
        self.sign_a = np.zeros(BITS, dtype=np.int64)
        self.sign_b = np.zeros(BITS, dtype=np.int64)
        self.sign_d = np.zeros(BITS, dtype=np.int64)
        self.parity = None
        self.retired_least = np.full(CHECKS, EMPTY_MAGNITUDE, dtype=np.int64)

        # Roles of the current step
        self.first = False
        self.oldest = False
        self.erased = False
        self.starts_stream = False
        self.staged_first = False


def message(magnitude, sign):
    return np.where(sign == 1, -magnitude, magnitude)


def selected(m1, m2, index, edge, offset):
    return np.maximum(np.where(index == edge, m2, m1) - offset, 0)


def variable_sign(value, channel):
    return ((value < 0) | ((value == 0) & (channel == 1))).astype(np.int64)


class Window:
    """Engines in a ring, stepped as the sequencer steps them after a core reset."""

    def __init__(self, code):
        self.code = code
        self.engines = [Engine() for _ in range(ENGINES)]
        self.step_number = 0
        self.previous_oldest_valid = [False] * ENGINES
        self.previous_loaded = None

    def step(self, position, llr, channel, offset, first):
        """Run one step that loads the given position; return the position retired during it.

        first marks a position that starts a stream, after a core reset or a framing error."""
        code = self.code
        engines = self.engines
        oldest = self.step_number % ENGINES

        # Derive the roles
        for number, engine in enumerate(engines):
            predecessor = (number - 1) % ENGINES
            engine.first = engine.valid and number == self.previous_loaded
            engine.oldest = engine.valid and number == oldest
            if engine.first:
                engine.starts_stream = engine.staged_first
            if engine.starts_stream:
                engine.erased = True
            elif engine.oldest:
                engine.erased = not self.previous_oldest_valid[predecessor]
            else:
                engine.erased = not engines[predecessor].valid

        # Stream the position that left the window in the previous step
        retired = None
        for number, engine in enumerate(engines):
            if self.previous_oldest_valid[number]:
                retired = engine.final
                engine.final = None

        # Flip to the loaded bank and empty the old states
        for engine in engines:
            if engine.first:
                engine.position, engine.llr, engine.channel = engine.staged
                engine.staged = None

        for number in range(PASSES):
            self.run_pass(number, offset)

        # Send the known parity of the oldest position to its successor
        for number, engine in enumerate(engines):
            if engine.oldest:
                successor = engines[(number + 1) % ENGINES]
                successor.parity = code.coupled_contribution(engine.decisions)
                engine.final = (engine.position, engine.decisions.copy(), engine.channel.copy(),
                                engine.starts_stream)

        # Load the next position into the oldest engine's idle bank
        engines[oldest].staged = (position, llr, channel)
        engines[oldest].staged_first = first
        self.previous_oldest_valid = [engine.oldest for engine in engines]
        engines[oldest].valid = True
        self.previous_loaded = oldest
        self.step_number += 1
        return retired

    def run_pass(self, number, offset):
        code = self.code
        engines = self.engines
        messages = {}

        # Form posteriors and v2c messages from the old states
        for index, engine in enumerate(engines):
            if not engine.valid:
                continue
            successor = engines[(index + 1) % ENGINES]
            empty = engine.first and number == 0
            if empty or engine.erased:
                c2v_a = np.zeros(BITS, dtype=np.int64)
                c2v_b = np.zeros(BITS, dtype=np.int64)
            else:
                column = code.column
                magnitude_a = selected(engine.m1[code.check_a], engine.m2[code.check_a],
                                       engine.index[code.check_a], column, offset)
                magnitude_b = selected(engine.m1[code.check_b], engine.m2[code.check_b],
                                       engine.index[code.check_b], column, offset)
                c2v_a = message(magnitude_a, engine.sign_product[code.check_a] ^ engine.sign_a)
                c2v_b = message(magnitude_b, engine.sign_product[code.check_b] ^ engine.sign_b)

            # Take the return message unless the successor's old states give none
            silent = (not successor.valid or successor.oldest or successor.erased
                      or (successor.first and number == 0))
            if silent:
                c2v_d = np.zeros(BITS, dtype=np.int64)
            else:
                magnitude_d = selected(successor.m1[code.check_d], successor.m2[code.check_d],
                                       successor.index[code.check_d], 64 + code.column, offset)
                c2v_d = message(magnitude_d, successor.sign_product[code.check_d] ^ engine.sign_d)

            posterior = engine.llr + c2v_a + c2v_b + c2v_d
            engine.decisions = variable_sign(posterior, engine.channel)
            values = [np.clip(posterior - c2v, -MAX_MAGNITUDE, MAX_MAGNITUDE) for c2v in (c2v_a, c2v_b, c2v_d)]
            messages[index] = [(np.abs(value), variable_sign(value, engine.channel)) for value in values]

        # Fold the messages into new check states
        states = {}
        for index, engine in enumerate(engines):
            if not engine.valid:
                continue
            (magnitude_a, sign_a), (magnitude_b, sign_b), _ = messages[index]
            own_magnitude = np.where(code.own_is_b, magnitude_b[code.own_bits], magnitude_a[code.own_bits])
            own_sign = np.where(code.own_is_b, sign_b[code.own_bits], sign_a[code.own_bits])
            magnitudes = [own_magnitude]
            signs = [own_sign]
            edges = [code.own_edge]
            coupled_least = np.full(CHECKS, EMPTY_MAGNITUDE, dtype=np.int64)
            if engine.oldest:
                # Stand the retired bits in as one edge: their parity and least last magnitude
                if not engine.erased:
                    magnitudes.append(engine.retired_least[:, None])
                    signs.append(engine.parity[:, None])
                    edges.append(np.full((CHECKS, 1), COUPLED_FLAG, dtype=np.int64))
            elif engine.erased:
                magnitudes.append(np.zeros((CHECKS, COUPLED_EDGES), dtype=np.int64))
                edges.append(code.coupled_edge)
            else:
                coupled_magnitude, coupled_sign = messages[(index - 1) % ENGINES][2]
                magnitudes.append(coupled_magnitude[code.coupled_bits])
                signs.append(coupled_sign[code.coupled_bits])
                edges.append(code.coupled_edge)
                coupled_least = np.min(coupled_magnitude[code.coupled_bits], axis=1)
            if number == 1:
                engine.next_retired_least = coupled_least
            magnitude = np.concatenate(magnitudes, axis=1)
            edge = np.concatenate(edges, axis=1)
            least = np.argmin(magnitude, axis=1)
            ordered = np.sort(magnitude, axis=1)
            sign_product = np.bitwise_xor.reduce(np.concatenate(signs, axis=1), axis=1)
            states[index] = (ordered[:, 0], ordered[:, 1], edge[np.arange(CHECKS), least], sign_product,
                             sign_a, sign_b, messages[index][2][1])

        # Turn the new states into old ones
        for index, state in states.items():
            engine = engines[index]
            if number == 1:
                engine.retired_least = engine.next_retired_least
            (engine.m1, engine.m2, engine.index, engine.sign_product,
             engine.sign_a, engine.sign_b, engine.sign_d) = state
