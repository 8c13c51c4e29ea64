#!/usr/bin/env python3
"""Lane back-end reference: models, mixer and range coder.

Writes a decision stimulus file and the expected coder events per stream
for tests/unit/back_end_tb.sv.  Usage: back_reference.py OUTPUT_DIR [SEED] [LANES]
"""

import random
import sys
from pathlib import Path

LANES = 2
STREAMS = 16 // LANES
CONTEXT_BITS = 9 - 4 - (STREAMS.bit_length() - 1)
STATISTICS = {"carries": 0, "longest_run": 0, "emissions": 0, "bypassed": 0}
PLANES = 12
BUDGET_START = 96
INITIAL_WORD = (32768, 0)
SQUASH = [
    255, 360, 508, 716, 1008, 1417, 1986, 2774, 3855, 5322, 7282, 9845, 13107,
    17118, 21845, 27146, 32768, 38390, 43691, 48418, 52429, 55691, 58254,
    60214, 61681, 62762, 63550, 64119, 64528, 64820, 65028, 65176, 65281,
]


def clamp(value, low, high):
    return max(low, min(high, value))


def adapt(word, bit):
    p, n = word
    s = min(n, 6) + 1
    if bit:
        p = p + ((65536 - p) >> s)
    else:
        p = p - (p >> s)
    return (p, min(n + 1, 15))


def log_linear(v):
    m = v.bit_length() - 1
    return 256 * m + (((v << (15 - m)) >> 7) % 256)


def stretch(p):
    return clamp(log_linear(p) - log_linear(65536 - p), -2047, 2047)


def squash(x):
    i = (x + 2048) >> 7
    f = (x + 2048) % 128
    q = SQUASH[i] + (((SQUASH[i + 1] - SQUASH[i]) * f) >> 7)
    return clamp(q, 256, 65280)


class Coder:
    """Range coder of one stream over one line."""

    def __init__(self):
        self.low = 0
        self.range = 0xFFFFFFFF
        self.cache = 0
        self.pending = 1
        self.budget = BUDGET_START
        self.data = []

    def shift_low(self):
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            STATISTICS["carries"] += carry
            STATISTICS["emissions"] += 1
            STATISTICS["longest_run"] = max(STATISTICS["longest_run"], self.pending - 1)
            self.data.append((self.cache + carry) % 256)
            self.data.extend([(0xFF + carry) % 256] * (self.pending - 1))
            self.cache = (self.low >> 24) % 256
            self.pending = 0
        self.pending += 1
        self.low = (self.low % (1 << 24)) << 8

    def encode(self, bit, pmix):
        if self.budget < 0:
            pmix = 32768
            STATISTICS["bypassed"] += 1
        bound = (self.range >> 16) * pmix
        if bit:
            self.range = bound
        else:
            self.low += bound
            self.range -= bound
        self.budget += 1
        while self.range < 1 << 24:
            self.range <<= 8
            self.shift_low()
            self.budget -= 8

    def flush(self):
        for _ in range(5):
            self.shift_low()


class BackEnd:
    """Models, weight sets and coders of one lane."""

    def __init__(self):
        self.activity = {}
        self.sign = {}
        self.bitplane = {}
        self.weights = {}
        self.coders = [None] * STREAMS
        self.segments = [[] for _ in range(STREAMS)]

    def restart(self, stream):
        for table in (self.activity, self.sign, self.bitplane):
            for key in [k for k in table if k[0] == stream]:
                del table[key]
        for key in [k for k in self.weights if k[0] == stream]:
            del self.weights[key]

    def decide(self, stream, plane, bit, ctx_act, ctx_sign, first, last, restart):
        if restart:
            self.restart(stream)
        if first:
            self.coders[stream] = Coder()
        drop = 3 - CONTEXT_BITS
        keys = [(stream, plane, ctx_act >> drop), (stream, plane, ctx_sign >> drop),
                (stream, plane)]
        tables = [self.activity, self.sign, self.bitplane]
        words = [table.get(key, INITIAL_WORD) for table, key in zip(tables, keys)]
        for table, key, word in zip(tables, keys, words):
            table[key] = adapt(word, bit)

        s = [stretch(word[0]) for word in words]
        set_key = (stream, plane // 3)
        w0, w1, w2, u = self.weights.get(set_key, (8192, 8192, 8192, 0))
        w = [w0, w1, w2]
        x = clamp((w[0] * s[0] + w[1] * s[1] + w[2] * s[2]) >> 14, -2047, 2047)
        pmix = squash(x)
        e = (bit << 16) - pmix
        e12 = e >> 4
        k = 12 + min(u >> 2, 2)
        w = [clamp(w[i] + ((s[i] * e12) >> k), -32768, 32767) for i in range(3)]
        self.weights[set_key] = (w[0], w[1], w[2], min(u + 1, 15))

        coder = self.coders[stream]
        coder.encode(bit, pmix)
        if last:
            coder.flush()
            self.segments[stream].append(coder.data)
            self.coders[stream] = None


def pixel_bits(rng, style):
    """Return one mapped residual z for a test style."""
    if style == "smooth":
        return min(4095, int(rng.expovariate(0.3)))
    if style == "noisy":
        return rng.randrange(4096)
    if style == "flip":
        return rng.choice([0, 4095, 0x800, 0x7FF])
    if style == "flat":
        return 0
    return rng.choice([0, 1, 2, 4095])


def build_lines(rng):
    """Lines of (pixels per stream, style, restart mask, gap before, bubbles)."""
    every = (1 << STREAMS) - 1
    alternate = int("10" * STREAMS, 2) & every
    lines = [
        (6, "smooth", every, 0, False),
        (6, "noisy", 0, 0, False),
        (9, "flip", 0b0100, 0, False),
        (5, "edge", 0, 7, True),
        (128, "noisy", 0, 0, False),
        (20, "flip", alternate, 0, False),
        (128, "smooth", 0b0001, 0, False),
        (12, "edge", 0, 3, True),
        (40, "noisy", every, 0, False),
        (128, "flat", 0, 0, False),
        (128, "flat", 0, 0, False),
        (128, "noisy", 0, 0, False),
        (1, "flip", 0, 0, False),
        (1, "flip", 1 << (STREAMS - 1), 0, False),
    ]
    for _ in range(6):
        lines.append((rng.randrange(1, 30), rng.choice(["smooth", "noisy", "flip", "edge"]),
                      rng.randrange(every + 1), rng.choice([0, 0, 1, 5]), rng.random() < 0.3))
    return lines


def main():
    global LANES, STREAMS, CONTEXT_BITS
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    if len(sys.argv) > 3:
        LANES = int(sys.argv[3])
        STREAMS = 16 // LANES
        CONTEXT_BITS = 9 - 4 - (STREAMS.bit_length() - 1)
    print(f"LANES = {LANES}: {STREAMS} streams, {CONTEXT_BITS} context bits")
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)
    back = BackEnd()
    cycles = []
    idle = "0 0 0 0 0 0 0 0 0"

    lines = build_lines(rng)
    for number, (pixels, style, restarts, gap, bubbles) in enumerate(lines):
        print(f"line {number}: {pixels} pixels a stream, {style}, "
              f"restart mask {restarts:0{STREAMS}b}")
        cycles.extend([idle] * (STREAMS * gap))
        residuals = [[pixel_bits(rng, style) for _ in range(pixels)] for _ in range(STREAMS)]
        contexts = [[(rng.randrange(8), rng.randrange(8)) for _ in range(pixels)]
                    for _ in range(STREAMS)]
        for column in range(pixels):
            for plane in range(11, -1, -1):
                if bubbles and rng.random() < 0.2:
                    cycles.extend([idle] * STREAMS)
                for stream in range(STREAMS):
                    z = residuals[stream][column]
                    bit = (z >> plane) & 1
                    ctx_act, ctx_sign = contexts[stream][column]
                    first = int(column == 0 and plane == 11)
                    last = int(column == pixels - 1 and plane == 0)
                    restart = int(first and (restarts >> stream) & 1)
                    back.decide(stream, plane, bit, ctx_act, ctx_sign, first, last, restart)
                    cycles.append(f"1 {stream} {plane} {bit} {ctx_act} {ctx_sign} "
                                  f"{first} {last} {restart}")
    cycles.extend([idle] * 64)

    with open(out / "back_stimulus.txt", "w") as handle:
        handle.write("\n".join(cycles) + "\n")

    # Expected tokens per stream: S, byte values, E
    expected = 0
    with open(out / "back_expected.txt", "w") as handle:
        for stream in range(STREAMS):
            for segment in back.segments[stream]:
                handle.write(f"{stream} 256\n")
                for value in segment:
                    handle.write(f"{stream} {value}\n")
                handle.write(f"{stream} 257\n")
                expected += len(segment) + 2
    print(f"{STATISTICS['emissions']} emissions, {STATISTICS['carries']} with a carry, "
          f"longest run {STATISTICS['longest_run']}, "
          f"{STATISTICS['bypassed']} decisions over budget")
    print(f"wrote {len(cycles)} cycles and {expected} expected tokens to {out}")


if __name__ == "__main__":
    main()
