# Faujasite-LIC decoder

from faujasite_model import (LANES, LINE_WIDTH, STRIPE_WIDTH, STRIPES, StreamState,
                             decode_stream_line, parse_header, region_words,
                             unpack_words)


class Segment:
    def __init__(self, header, data, position, inferred=False):
        self.header = header
        self.data = data
        self.position = position
        self.inferred = inferred


class DecodeResult:
    def __init__(self):
        self.lines = {}
        self.order = []
        self.resyncs = []
        self.inferred = []
        self.undecodable = []
        self.lost = []

    def line(self, frame, line):
        key = (frame, line)
        if key not in self.lines:
            self.lines[key] = [None] * LINE_WIDTH
            self.order.append(key)
        return self.lines[key]


def find_header(words, position, lanes):
    while position + 1 < len(words):
        header = parse_header(words[position], words[position + 1], lanes)
        if header is not None:
            return position, header
        position += 1
    return len(words), None


def split_segments(words, result, lanes):
    """Cut the word stream into segments, scanning past corrupted headers."""
    segments = []
    position = 0
    while position < len(words):
        header = None
        if position + 1 < len(words):
            header = parse_header(words[position], words[position + 1], lanes)
        if header is not None:
            end = position + 2 + header["length"]
            segments.append(Segment(header, words[position + 2:end], position))
            position = end
            continue

        # Scan to the next header whose sync and CRC hold
        next_position, next_header = find_header(words, position + 1, lanes)
        result.resyncs.append((position, next_position))

        # Rebuild the skipped segment where its neighbours pin it down
        if segments and next_header is not None:
            previous = segments[-1].header
            stripe = (previous["stripe"] + 1) % STRIPES
            skipped = words[position + 2:next_position]
            if next_header["stripe"] == (stripe + 1) % STRIPES and len(skipped) <= region_words(lanes):
                source = previous if stripe else next_header
                header = {
                    "stripe": stripe,
                    "frame_start": source["frame_start"],
                    "restart": None,
                    "lost": int(not skipped),
                    "length": len(skipped),
                    "frame": source["frame"],
                    "line": source["line"],
                    "pad": 0,
                }
                segments.append(Segment(header, skipped, position, inferred=True))
                result.inferred.append((header["frame"], header["line"], stripe))
        position = next_position
    return segments


def decode_words(words, lanes=LANES):
    result = DecodeResult()
    segments = split_segments(words, result, lanes)

    # Order the coded lines as they appear, to find a stripe's missing segments
    frame_order = {}
    for segment in segments:
        frame_order.setdefault(segment.header["frame"], len(frame_order))
    line_keys = sorted({(frame_order[s.header["frame"]], s.header["line"]) for s in segments})
    line_index = {key: index for index, key in enumerate(line_keys)}

    states = [StreamState(lanes) for _ in range(STRIPES)]
    in_step = [False] * STRIPES
    last_index = [None] * STRIPES

    for segment in segments:
        header = segment.header
        stripe = header["stripe"]
        key = (header["frame"], header["line"])
        index = line_index[(frame_order[header["frame"]], header["line"])]
        pixels = result.line(*key)

        # Drop the stream state after a gap in its lines
        if last_index[stripe] is not None and index != last_index[stripe] + 1:
            in_step[stripe] = False
        last_index[stripe] = index

        if header["lost"]:
            in_step[stripe] = False
            result.lost.append(key + (stripe,))
            continue

        # Start afresh at a frame start, after a loss, or where a rebuilt header hides it
        fresh = header["frame_start"] or header["restart"]
        if header["restart"] is None:
            fresh = header["frame_start"] or not in_step[stripe]
        if fresh:
            states[stripe].restart()
        elif not in_step[stripe]:
            result.undecodable.append(key + (stripe,))
            continue

        samples = decode_stream_line(states[stripe], unpack_words(segment.data))
        first = stripe * STRIPE_WIDTH
        pixels[first:first + STRIPE_WIDTH] = samples
        in_step[stripe] = True
    return result
