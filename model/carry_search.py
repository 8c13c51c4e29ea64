# Carry scene search

import copy
import random

from faujasite_model import (LANES, STRIPE_WIDTH, STRIPES, EncodeChannel,
                             StreamState, code_line, map_residual)
from scenes import frame_events, noise_lines, smooth_lines

RUN_ENDINGS = ("flush", "carry", "plain")


class SteerChannel(EncodeChannel):
    """Pick decision bits that hold the coder interval across a byte boundary.

    While the interval holds the boundary, every byte shifted out is 0xFF and
    the pending count grows. The run ends at the line flush, with a carry
    ("carry") or with a 0xFE byte ("plain").
    """

    def __init__(self, samples, start, ending, stop, boundary_index):
        super().__init__(samples)
        self.start = start
        self.ending = ending
        self.stop = stop
        self.boundary_index = boundary_index
        self.column = 0
        self.steering = False
        self.delta = None
        self.releasing = False
        self.done = False

    def begin_pixel(self, column, pred):
        self.column = column
        self.steering = not self.done and column >= self.start
        if not self.steering:
            self.z = map_residual(self.samples[column], pred)

    def bit(self, b, pmix):
        encoder = self.encoder
        if not self.steering:
            return super().bit(b, pmix)

        # Place the target on a byte boundary inside the interval
        if self.delta is None:
            boundary = ((encoder.low >> 24) + self.boundary_index) << 24
            self.delta = boundary - encoder.low
            if not 0 < self.delta <= encoder.range:
                self.delta = 1
        # Move the target one byte step to end the run
        if (not self.releasing and self.ending != "flush" and self.column >= self.stop
                and encoder.pending >= 2):
            step = 1 << 24
            if self.ending == "carry" and self.delta + step <= encoder.range:
                self.delta += step
                self.releasing = True
            elif self.ending == "plain" and self.delta > step:
                self.delta -= step
                self.releasing = True

        # Take the half that holds the target
        bound = (encoder.range >> 16) * pmix
        if self.delta <= bound:
            d = 1
            new_range = bound
        else:
            d = 0
            self.delta -= bound
            new_range = encoder.range - bound
        while new_range < 0x1000000:
            new_range <<= 8
            self.delta <<= 8
            if self.releasing:
                self.done = True
        encoder.encode(d, pmix)
        return d


def steer_line(state, samples, start, ending, stop, boundary_index):
    channel = SteerChannel(samples, start, ending, stop, boundary_index)
    coded = code_line(state, channel)
    channel.encoder.flush()
    return coded, channel.encoder.longest_run


def carry_lines(seed=3, count=4, tries=8, lanes=LANES):
    """Search a frame whose streams hold long 0xFF runs, and return its lines."""
    rng = random.Random(seed)
    base = smooth_lines(seed, count)
    states = [StreamState(lanes) for _ in range(STRIPES)]
    lines = []
    for row in range(count):
        line = []
        for stripe in range(STRIPES):
            first = stripe * STRIPE_WIDTH
            natural = base[row][first:first + STRIPE_WIDTH]
            ending = RUN_ENDINGS[(stripe + row) % len(RUN_ENDINGS)]

            # Keep the candidate with the longest run
            best = None
            for _ in range(tries):
                start = rng.randrange(0, 8) if ending == "flush" else rng.randrange(0, 24)
                stop = rng.randrange(64, 120)
                boundary_index = rng.randrange(1, 3)
                trial = copy.deepcopy(states[stripe])
                coded, run = steer_line(trial, natural, start, ending, stop, boundary_index)
                if best is None or run > best[0]:
                    best = (run, coded, trial)
            line.extend(best[1])
            states[stripe] = best[2]
        lines.append(line)
    return lines


def carry(lanes=LANES):
    return frame_events(carry_lines(lanes=lanes))


def flush_run_lines(seed=5, count=4, start=25, tries=4, lanes=LANES):
    """Search a frame in which every stream ends each line in a long 0xFF run.

    A stream line codes noise for its first pixels (about one bit per
    decision) and from column start on holds the coder interval on a byte
    boundary, so that the line-end flush releases the whole run.
    """
    rng = random.Random(seed)
    base = noise_lines(seed, count)
    states = [StreamState(lanes) for _ in range(STRIPES)]
    lines = []
    for row in range(count):
        line = []
        for stripe in range(STRIPES):
            first = stripe * STRIPE_WIDTH
            natural = base[row][first:first + STRIPE_WIDTH]

            # Keep the candidate with the longest run
            best = None
            for _ in range(tries):
                column = start + rng.randrange(-2, 3)
                boundary_index = rng.randrange(1, 3)
                trial = copy.deepcopy(states[stripe])
                coded, run = steer_line(trial, natural, column, "flush", STRIPE_WIDTH,
                                        boundary_index)
                if best is None or run > best[0]:
                    best = (run, coded, trial)
            line.extend(best[1])
            states[stripe] = best[2]
        lines.append(line)
    return lines


def flush_runs(lanes=LANES):
    return frame_events(flush_run_lines(lanes=lanes))
