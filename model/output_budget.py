# Output stall budget

import argparse

from faujasite_model import (BITPLANES, LANES, STRIPE_WIDTH, STRIPES, encode_events, region_words,
                             streams_per_lane)
from make_vectors import case_events
from scenes import frame_events, noise_lines

HEADER_WORDS = 2
# The merger starts a segment at most every six cycles, because a segment's
# header words are held until the previous header has reached the word queue.
SEGMENT_CYCLES = 6
CLOCK_MHZ = 129.024


class Budget:
    def __init__(self, cycles, line, stripe, line_cycles):
        self.cycles = cycles
        self.line = line
        self.stripe = stripe
        self.line_cycles = line_cycles
        self.microseconds = cycles / CLOCK_MHZ


def release_times(counts, total, streams, stream, line_cycles):
    """Return (cycle in line, bytes held) at each decision that releases bytes, and at the flush."""
    times = []
    previous = 0
    for decision, count in enumerate(counts):
        if count != previous:
            times.append((decision * streams + stream, count))
            previous = count

    # The flush lands in the first cycles of the next line, padded to a whole word
    times.append((line_cycles + stream, 4 * ((total + 3) // 4)))
    return times


def fits(stall, segments, times, line_cycles, region_bytes):
    """Stall the merger at the end of each line and check every region while it drains."""
    for y in range(len(segments) - 1):
        line_end = (y + 1) * line_cycles
        reach = line_end + stall
        for stripe in range(STRIPES):
            words = segments[y][stripe]
            start = reach
            first_read = start + HEADER_WORDS
            unread = words

            # Check the region each time the next line of the stream adds bytes
            for offset, held in times[y + 1][stripe]:
                cycle = line_end + offset
                unread = words - min(words, max(0, cycle - first_read))
                if 4 * unread + held > region_bytes:
                    return False, y, stripe
                if unread == 0:
                    break
            if unread:
                return False, y, stripe
            reach = max(first_read + words, start + SEGMENT_CYCLES)
    return True, None, None


def ready_budget(result, lanes=LANES):
    """Return the longest time out_ready can stay low at the maximum line rate without a loss.

    Lines follow each other with no gap. Bytes enter a region in the cycle of the
    decision that releases them, and the merger sends one word a cycle, header
    words included, in stripe order from the end of the line on.
    """
    streams = streams_per_lane(lanes)
    line_cycles = BITPLANES * STRIPE_WIDTH * streams
    region_bytes = 4 * region_words(lanes)

    # Collect segment sizes and byte release times
    segments = []
    times = []
    for line in result.lines:
        sizes = []
        releases = []
        for stripe in range(STRIPES):
            counts, total = result.byte_counts[(line.frame, line.line, stripe)]
            sizes.append((total + 3) // 4)
            releases.append(release_times(counts, total, streams, stripe // lanes, line_cycles))
        segments.append(sizes)
        times.append(releases)

    # Bisect on the stall length
    ok, y, stripe = fits(0, segments, times, line_cycles, region_bytes)
    if not ok:
        return Budget(-1, y, stripe, line_cycles)
    low, high = 0, line_cycles
    while high - low > 1:
        middle = (low + high) // 2
        if fits(middle, segments, times, line_cycles, region_bytes)[0]:
            low = middle
        else:
            high = middle
    _, y, stripe = fits(high, segments, times, line_cycles, region_bytes)
    return Budget(low, y, stripe, line_cycles)


def line_figures(result):
    """Return the cycles to send each line with out_ready high, and the data words of
    each segment on a frame's first line and on later lines."""
    send = []
    first = []
    later = []
    for line in result.lines:
        sizes = [(result.byte_counts[(line.frame, line.line, stripe)][1] + 3) // 4
                 for stripe in range(STRIPES)]
        send.append(sum(max(HEADER_WORDS + words, SEGMENT_CYCLES) for words in sizes))
        (first if line.frame_start else later).extend(sizes)
    return send, first, later


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenes", nargs="*", default=["noise16"])
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=LANES)
    parser.add_argument("--noise-seeds", type=int, default=0,
                        help="also code a frame of three noise lines for each seed from 1 to N")
    arguments = parser.parse_args()
    lanes = arguments.lanes

    # Name each frame to replay
    frames = [(name, lambda name=name: case_events(name, lanes)) for name in arguments.scenes]
    frames += [("noise seed %d" % seed, lambda seed=seed: frame_events(noise_lines(seed, 3)))
               for seed in range(1, arguments.noise_seeds + 1)]

    # Replay each and keep the ranges over all
    shortest = None
    send = []
    first = []
    later = []
    for name, events in frames:
        result = encode_events(events(), lanes=lanes)
        budget = ready_budget(result, lanes)
        line_send, line_first, line_later = line_figures(result)
        print("%s at LANES = %d: stall %d cycles (%.1f us), first loss at line %d stripe %d, "
              "line sent in %d to %d cycles, largest segment %d data words"
              % (name, lanes, budget.cycles, budget.microseconds, budget.line, budget.stripe,
                 min(line_send), max(line_send), max(line_first + line_later)), flush=True)
        if shortest is None or budget.cycles < shortest[1].cycles:
            shortest = (name, budget)
        send += line_send
        first += line_first
        later += line_later

    print("shortest stall %d cycles (%.1f us) on %s" % (shortest[1].cycles, shortest[1].microseconds, shortest[0]))
    print("line sent in %d to %d cycles" % (min(send), max(send)))
    print("segments of %d to %d data words on a frame's first line" % (min(first), max(first)))
    if later:
        print("segments of %d to %d data words on later lines" % (min(later), max(later)))


if __name__ == "__main__":
    main()
