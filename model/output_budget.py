# Output stall budget

from faujasite_model import BITPLANES, LANES, STRIPE_WIDTH, STRIPES, region_words, streams_per_lane

HEADER_WORDS = 2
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
            first_read = reach + HEADER_WORDS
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
            reach = first_read + words
    return True, None, None


def ready_budget(result, lanes=LANES):
    """Return the longest time out_ready can stay low at the maximum line rate without a loss.

    Lines follow each other with no gap. Bytes enter a region in the cycle of the
    decision that releases them, and the merger reads one word a cycle in stripe
    order from the end of the line on.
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
