# Faujasite-LIC test scenes

import math
import random

from faujasite_model import LINE_WIDTH, STRIPE_WIDTH, STRIPES


def frame_events(lines):
    """Return the pixel events of one frame of complete lines."""
    events = []
    for index, line in enumerate(lines):
        for column, sample in enumerate(line):
            events.append((int(index == 0 and column == 0), int(column == 0), sample))
    return events


def clip(value):
    return max(0, min(4095, int(round(value))))


def noise_lines(seed, count):
    rng = random.Random(seed)
    return [[rng.randrange(4096) for _ in range(LINE_WIDTH)] for _ in range(count)]


def smooth_lines(seed, count, first_row=0):
    rng = random.Random(seed)
    lines = []
    for row in range(first_row, first_row + count):
        line = []
        for x in range(LINE_WIDTH):
            value = (2048 + 900 * math.sin(2 * math.pi * x / 1500 + row * 0.05)
                     + 500 * math.cos(2 * math.pi * x / 333 - row * 0.11)
                     + 0.3 * (x - 1024) + rng.gauss(0, 3))
            line.append(clip(value))
        lines.append(line)
    return lines


def edge_lines(seed, count):
    rng = random.Random(seed)

    # Draw vertical bands, some ending on a stripe border
    borders = sorted(set(rng.sample(range(1, LINE_WIDTH), 40))
                     | {STRIPE_WIDTH * k for k in range(1, STRIPES, 3)})
    levels = [rng.randrange(4096) for _ in range(len(borders) + 1)]

    lines = []
    for row in range(count):

        # Change the levels at horizontal edges
        if row in (3, 6):
            levels = [level if rng.random() < 0.5 else rng.randrange(4096) for level in levels]
        line = []
        band = 0
        for x in range(LINE_WIDTH):
            while band < len(borders) and x >= borders[band]:
                band += 1
            value = levels[band]
            if (x // 64 + row) % 5 == 0:
                value = 4095 if (x + row) % 2 else 0
            line.append(clip(value + rng.choice((-1, 0, 0, 1))))
        lines.append(line)
    return lines


def flat_lines(level, count):
    return [[level] * LINE_WIDTH for _ in range(count)]


def near_lines(seed, level, spread, count):
    rng = random.Random(seed)
    return [[clip(level + rng.randint(-spread, spread)) for _ in range(LINE_WIDTH)] for _ in range(count)]


def noise16():
    return frame_events(noise_lines(16, 16))


def smooth8():
    return frame_events(smooth_lines(8, 8))


def edges8():
    return frame_events(edge_lines(88, 8))


def frames():
    return (frame_events(noise_lines(31, 4)) + frame_events(smooth_lines(32, 4, first_row=20))
            + frame_events(edge_lines(33, 4)))


def errors():
    lines = smooth_lines(77, 7)
    events = []

    # Send pixels and a line start before the first frame start
    events += [(0, int(x == 0), 1000 + x) for x in range(300)]

    # Send line 0 complete, line 1 short, line 2 long by 37 pixels
    events += frame_events([lines[0]])
    events += [(0, int(x == 0), lines[1][x]) for x in range(1000)]
    events += [(0, int(x == 0), lines[2][x]) for x in range(LINE_WIDTH)]
    events += [(0, 0, (x * 37) & 4095) for x in range(37)]

    # Start line 4 one pixel early, then send two clean lines
    events += [(0, int(x == 0), lines[3][x]) for x in range(LINE_WIDTH - 1)]
    for row in (4, 5, 6):
        events += [(0, int(x == 0), lines[row][x]) for x in range(LINE_WIDTH)]
    return events


def firstdrop():
    lines = smooth_lines(79, 3)

    # Send line 0, the frame start, short (600 pixels), so that line 1 is coded
    # as the frame's first line, then line 2
    events = [(int(x == 0), int(x == 0), lines[0][x]) for x in range(600)]
    for row in (1, 2):
        events += [(0, int(x == 0), lines[row][x]) for x in range(LINE_WIDTH)]
    return events


def flatnoise():
    return frame_events(flat_lines(2048, 12) + noise_lines(12, 3))


def darknoise():
    return frame_events(flat_lines(100, 6) + noise_lines(6, 3))


def longflatnear():
    return frame_events(flat_lines(2048, 64) + near_lines(1, 2048, 64, 3))


def longflatnoise():
    return frame_events(flat_lines(1000, 64) + noise_lines(65, 3))


SCENES = {
    "noise16": noise16,
    "smooth8": smooth8,
    "edges8": edges8,
    "frames": frames,
    "errors": errors,
    "firstdrop": firstdrop,
    "flatnoise": flatnoise,
    "darknoise": darknoise,
    "longflatnear": longflatnear,
    "longflatnoise": longflatnoise,
}
