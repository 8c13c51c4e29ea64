#!/usr/bin/env python3
"""Vectors for the lane front-end unit benches.

Usage: front_vectors.py OUTPUT_DIR [SEED] [LANES]

Writes predictor_vectors.txt (lines placed straight into a line memory) and
front_vectors.txt (a pixel stream with the expected records of every lane).
LANES defaults to 2, the built size.
The prediction follows the specification section Prediction and Contexts.
"""

import os
import random
import sys

STRIPE = 128
LINE = 2048
LANES = 2
STREAMS = 16 // LANES


def bit_length(value):
    return value.bit_length()


def predict_stripe(current, above, above_bits, above_2, rows_above, fresh):
    """Return (z, ctx_act, ctx_sign) per column and the written-back bits."""
    records = []
    bits = []
    for c in range(STRIPE):
        def at(row, i):
            return row[i] if row is not None and 0 <= i < STRIPE else None

        w = at(current, c - 1)
        ww = at(current, c - 2)
        w_bits = bits[c - 1] if c >= 1 else None
        if rows_above >= 1:
            n, nw, ne = at(above, c), at(above, c - 1), at(above, c + 1)
            n_bits, ne_bits = at(above_bits, c), at(above_bits, c + 1)
        else:
            n = nw = ne = n_bits = ne_bits = None
        if rows_above >= 2:
            nn, nne = at(above_2, c), at(above_2, c + 1)
        else:
            nn = nne = None

        # Replace missing neighbours in the specified order
        if rows_above == 0:
            n = nw = ne = nn = nne = w
            n_bits = ne_bits = w_bits
        if rows_above == 1:
            nn = n
            nne = ne
        if c == 0:
            w = n if rows_above > 0 else 0
            w_bits = n_bits if rows_above > 0 else 0
            ww = w
            nw = n
        if c == 1:
            ww = w
        if c == STRIPE - 1:
            ne = n
            nne = nn
            ne_bits = n_bits

        def value(v):
            return 0 if v is None else v

        w, ww, n, nw, ne, nn, nne = map(value, (w, ww, n, nw, ne, nn, nne))
        w_bits, n_bits, ne_bits = map(value, (w_bits, n_bits, ne_bits))

        dh = abs(w - ww) + abs(n - nw) + abs(n - ne)
        dv = abs(w - nw) + abs(n - nn) + abs(ne - nne)
        t16 = 8 * (w + n) + 4 * (ne - nw)
        if dv - dh > 80:
            p16 = 16 * w
        elif dh - dv > 80:
            p16 = 16 * n
        elif dv - dh > 32:
            p16 = t16 // 2 + 8 * w
        elif dv - dh > 8:
            p16 = 3 * t16 // 4 + 4 * w
        elif dh - dv > 32:
            p16 = t16 // 2 + 8 * n
        elif dh - dv > 8:
            p16 = 3 * t16 // 4 + 4 * n
        else:
            p16 = t16
        pred = min(max((p16 + 8) >> 4, 0), 4095)

        r = ((current[c] - pred + 2048) % 4096) - 2048
        z = 2 * r if r >= 0 else -2 * r - 1
        ctx_act = min(7, (bit_length(dh + dv) + (w_bits >> 1) + (n_bits >> 1)) >> 1)
        ctx_sign = ((w_bits & 1) << 2) | ((n_bits & 1) << 1) | (ne_bits & 1)
        records.append((z, ctx_act, ctx_sign, c == 0, c == STRIPE - 1, fresh and c == 0))
        bits.append(((bit_length(z) >> 1) << 1) | (z & 1))
    return records, bits


def make_line(rng, kind):
    if kind == "noise":
        return [rng.randrange(4096) for _ in range(LINE)]
    if kind == "flat":
        level = rng.randrange(4096)
        return [level] * LINE
    if kind == "extreme":
        return [rng.choice((0, 4095, 0, 4095, 2048)) for _ in range(LINE)]
    base = rng.randrange(4096)
    slope = rng.uniform(-2.0, 2.0)
    noise = rng.choice((1, 4, 16, 64))
    line = []
    for x in range(LINE):
        v = base + slope * x + rng.gauss(0, noise)
        if rng.random() < 0.01:
            v += rng.choice((-1500, 1500))
        line.append(min(4095, max(0, int(v))))
    return line


class StripeState:
    """Line history of one stripe, as the ring holds it."""

    def __init__(self):
        self.rows_above = 0
        self.history = []

    def code(self, samples, fresh):
        if fresh:
            self.rows_above = 0
            self.history = []
        else:
            self.rows_above = min(self.rows_above + 1, 2)
        above, above_bits = self.history[-1] if len(self.history) >= 1 else (None, None)
        above_2 = self.history[-2][0] if len(self.history) >= 2 else None
        records, bits = predict_stripe(samples, above, above_bits, above_2, self.rows_above, fresh)
        self.history = (self.history + [(samples, bits)])[-2:]
        return records


def write_predictor_vectors(path, rng):
    # Each entry: fresh mask per stream. Restarts hit single streams mid-run.
    every = (1 << STREAMS) - 1
    plan = [every, 0, 0, 0, 0x2 | (0x40 & every), 0, 0x9 | (0x80 & every), 0, 0, every, 0, 0]
    kinds = ["ramp", "noise", "ramp", "extreme", "ramp", "flat", "noise", "ramp", "extreme", "ramp", "ramp", "noise"]
    states = [StripeState() for _ in range(STREAMS)]
    with open(path, "w") as out:
        out.write(f"{len(plan)}\n")
        for index, (fresh_mask, kind) in enumerate(zip(plan, kinds)):
            line = make_line(rng, kind)[: STREAMS * STRIPE]
            out.write(f"{index % 4} {fresh_mask:x}\n")
            out.write(" ".join(f"{v:03x}" for v in line) + "\n")
            for s in range(STREAMS):
                fresh = bool(fresh_mask >> s & 1)
                records = states[s].code(line[s * STRIPE:(s + 1) * STRIPE], fresh)
                for z, act, sign, first, last, restart in records:
                    out.write(f"{z:03x} {act} {sign} {int(first)} {int(last)} {int(restart)}\n")


def write_front_vectors(path, rng):
    # Two frames at the maximum line rate, every lane checked
    frames = [6, 5]
    kinds = ["ramp", "noise", "ramp", "extreme", "flat", "ramp"]
    states = [[StripeState() for _ in range(STREAMS)] for _ in range(LANES)]
    lines = []
    for frame, count in enumerate(frames):
        for y in range(count):
            line = make_line(rng, kinds[(frame + y) % len(kinds)])
            lines.append((frame, y, line))
    with open(path, "w") as out:
        out.write(f"{len(lines)}\n")
        for frame, y, line in lines:
            out.write(f"{frame} {y} {int(y == 0)}\n")
            out.write(" ".join(f"{v:03x}" for v in line) + "\n")
            for lane in range(LANES):
                for s in range(STREAMS):
                    stripe = LANES * s + lane
                    records = states[lane][s].code(line[stripe * STRIPE:(stripe + 1) * STRIPE], y == 0)
                    for z, act, sign, first, last, restart in records:
                        out.write(f"{z:03x} {act} {sign} {int(first)} {int(last)} {int(restart)}\n")


def main():
    global LANES, STREAMS
    if len(sys.argv) < 2:
        sys.exit("usage: front_vectors.py OUTPUT_DIR [SEED] [LANES]")
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    LANES = int(sys.argv[3]) if len(sys.argv) > 3 else LANES
    if LANES not in (2, 4):
        sys.exit(f"LANES must be 2 or 4, not {LANES}")
    STREAMS = 16 // LANES
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(seed)
    print(f"writing predictor vectors (seed {seed}, {LANES} lanes, {STREAMS} streams a lane)")
    write_predictor_vectors(os.path.join(out_dir, "predictor_vectors.txt"), rng)
    print("writing front-end vectors")
    write_front_vectors(os.path.join(out_dir, "front_vectors.txt"), rng)
    print("done")


if __name__ == "__main__":
    main()
