# Decoder from soft-metric beats to decision beats

import numpy as np

from .code import BITS
from .edge import Framer, Output
from .window import Window


class Result:
    def __init__(self, framer, output, steps, offsets):
        self.positions = framer.positions
        self.framing_errors = len(framer.framing_errors)
        self.beats = output.beats
        self.retire_beats = output.retire_beats
        self.flags = output.flags
        self.snapshots = output.snapshots
        self.decisions = []
        self.channel = []
        self.steps = steps
        self.offsets = offsets


def decode(code, beats, shift, offset, interval, writes=(), offset_from_step=None):
    """Decode a beat stream after a core reset.

    beats is a list of (first, metrics) pairs, writes maps a beat number to the (shift, offset) that
    a CONTROL write sets before that beat, and offset_from_step overrides the step from which a
    written offset takes effect, since it depends on the write's timing in the design."""
    writes = dict(writes)
    framer = Framer(shift)
    output = Output(code, interval)
    window = Window(code)
    offsets = []

    # Frame the input, noting the offset in force after each complete position
    offset_at_position = []
    current_offset = offset
    for number, (first, metrics) in enumerate(beats):
        if number in writes:
            framer.shift, current_offset = writes[number]
        complete = len(framer.positions)
        framer.beat(first, metrics)
        if len(framer.positions) > complete:
            offset_at_position.append(current_offset)

    # Count a framing error ahead of the retire in the step of the position it precedes
    framing_at = list(framer.framing_errors)
    result = Result(framer, output, 0, offsets)
    for step, (metrics, llr, channel, _) in enumerate(framer.positions):
        while framing_at and framing_at[0] <= step:
            framing_at.pop(0)
            output.framing_error()
        if offset_from_step is None:
            step_offset = offset_at_position[step]
        else:
            step_offset = offset if step < offset_from_step[0] else offset_from_step[1]
        offsets.append(step_offset)
        retired = window.step(step, llr, channel, step_offset, framer.breaks[step])
        if retired is not None:
            _, decisions, channel_signs, first = retired
            result.decisions.append(decisions)
            result.channel.append(channel_signs)
            output.retire(decisions, channel_signs, first)
    for _ in framing_at:
        output.framing_error()
    result.steps = len(framer.positions)
    return result
