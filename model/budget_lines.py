# Budget scene

from faujasite_model import (BYPASS_PROBABILITY, LANES, LINE_WIDTH, STRIPE_WIDTH, STRIPES,
                             EncodeChannel, StreamState, code_line, encode_stream_line)
from scenes import flat_lines, frame_events


class BudgetChannel(EncodeChannel):
    """Pick decision bits that spend the segment budget as fast as the models allow.

    While the budget lasts, every decision takes the value that pmix makes less
    likely. Over budget it takes the likely value, or the other one where the
    likely value would leave 0xFF in bits 31:24 of low and start a pending run.
    """

    def __init__(self):
        super().__init__(None)

    def begin_pixel(self, column, pred):
        pass

    def bit(self, b, pmix):
        encoder = self.encoder
        likely = int(pmix >= BYPASS_PROBABILITY)
        if encoder.budget >= 0:
            d = 1 - likely
        else:
            d = likely
            bound = (encoder.range >> 16) * BYPASS_PROBABILITY
            low = encoder.low if d else encoder.low + bound
            if (low >> 24) & 0xFF == 0xFF:
                d = 1 - d
        encoder.encode(d, pmix)
        return d


def budget_lines(level, rounds=4, flat_count=16, built_count=2, lanes=LANES):
    """Return rounds of flat lines at level, each followed by lines built stripe by stripe."""
    states = [StreamState(lanes) for _ in range(STRIPES)]
    flat = flat_lines(level, 1)[0]
    lines = []
    for _ in range(rounds):

        # Advance every stream over the flat lines
        for _ in range(flat_count):
            for stripe in range(STRIPES):
                first = stripe * STRIPE_WIDTH
                encode_stream_line(states[stripe], flat[first:first + STRIPE_WIDTH])
            lines.append(list(flat))

        # Build each stripe from its stream's state
        for _ in range(built_count):
            line = []
            for stripe in range(STRIPES):
                channel = BudgetChannel()
                line.extend(code_line(states[stripe], channel))
                channel.encoder.flush()
            assert len(line) == LINE_WIDTH
            lines.append(line)
    return lines


def budget_frame(level, lanes=LANES):
    return frame_events(budget_lines(level, lanes=lanes))
