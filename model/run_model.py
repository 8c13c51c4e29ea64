# Reference model checks

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faujasite_decoder import decode_words
from faujasite_model import (LANES, LINE_WIDTH, SQUASH_TABLE, STRETCH_TABLE, STRIPE_WIDTH,
                             STRIPES, RangeEncoder, encode_events, parse_header,
                             region_words, update_probability)
from make_vectors import CASES, bits_per_pixel, case_events, pixel_word
from output_budget import ready_budget
from scenes import frame_events, noise_lines

BUDGET_LIMIT_WORDS = 53

passed = 0
failed = 0


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print("%-28s %s  %s" % (name, "PASS" if ok else "FAIL", detail), flush=True)


def compare_lines(result, decoded, missing=()):
    """Check every coded stripe against the decoder, except the missing ones."""
    errors = []
    for line in result.lines:
        pixels = decoded.lines.get((line.frame, line.line))
        if pixels is None:
            errors.append("line %d.%d not decoded" % (line.frame, line.line))
            continue
        for stripe in range(STRIPES):
            first = stripe * STRIPE_WIDTH
            got = pixels[first:first + STRIPE_WIDTH]
            if (line.frame, line.line, stripe) in missing:
                if got != [None] * STRIPE_WIDTH:
                    errors.append("stripe %d.%d.%d decoded though missing"
                                  % (line.frame, line.line, stripe))
            elif got != line.samples[first:first + STRIPE_WIDTH]:
                errors.append("stripe %d.%d.%d differs" % (line.frame, line.line, stripe))
    extra = set(decoded.lines) - {(line.frame, line.line) for line in result.lines}
    errors += ["line %d.%d not coded" % key for key in sorted(extra)]
    return errors


def read_hex(path):
    with open(path) as file:
        words = [int(text, 16) for text in file.read().split()]
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word does not match" % path)
    return words[1:]


# Arithmetic units

def check_units():
    exact = all(SQUASH_TABLE[k] == round(65536 / (1 + 2 ** (8 - k / 2))) for k in range(33))
    report("squash table", exact)

    symmetric = all(STRETCH_TABLE[p] == -STRETCH_TABLE[65536 - p] for p in range(1, 65536))
    report("stretch symmetry", symmetric and STRETCH_TABLE[32768] == 0,
           "stretch(1) = %d, stretch(65535) = %d" % (STRETCH_TABLE[1], STRETCH_TABLE[65535]))

    in_range = True
    for start in (1, 2, 127, 32768, 65409, 65534, 65535):
        for bit in (0, 1):
            p, n = start, 0
            for _ in range(40):
                p, n = update_probability(p, n, bit)
                in_range &= 1 <= p <= 65535
    report("probability range", in_range)

    # Drive the coder into a carry behind a pending run
    encoder = RangeEncoder()
    encoder.low, encoder.range, encoder.cache, encoder.pending = 0xFFFFFF00, 0x1000000, 0x12, 3
    encoder.encode(0, 65280)
    report("coder carry", bytes(encoder.output) == b"\x13\x00\x00",
           "bytes %s" % encoder.output.hex())


# Scenes

def check_scene(name, vector_directory, lanes):
    events = case_events(name, lanes)
    result = encode_events(events, lanes=lanes)
    decoded = decode_words(result.words, lanes)
    errors = compare_lines(result, decoded)
    errors += ["resync at word %d" % start for start, _ in decoded.resyncs]
    if result.largest_segment > region_words(lanes):
        errors.append("segment of %d words lost" % result.largest_segment)
    report(name, not errors,
           "%d lines  %d bytes  %.3f bits/pixel  largest segment %d words  longest run %d  "
           "%d decisions over budget"
           % (len(result.lines), 4 * len(result.words), bits_per_pixel(result),
              result.largest_segment, result.longest_run, result.bypassed))
    for error in errors[:5]:
        print("    " + error)

    # Compare with the vectors on disk
    base = os.path.join(vector_directory, name)
    try:
        current = (read_hex(base + ".pix") == [pixel_word(e) for e in events]
                   and read_hex(base + ".out") == result.words
                   and read_hex(base + ".lines") == result.line_words)
        detail = "" if current else "run make vectors"
    except (OSError, ValueError) as error:
        current, detail = False, str(error)
    report(name + " vectors", current, detail)
    return events, result


def check_errors_scene(result):
    numbers = [line.line for line in result.lines]
    status = result.status
    ok = numbers == [0, 2, 4, 5, 6] and status["short_line"] == 2 and status["long_line"] > 0
    report("errors line handling", ok,
           "coded lines %s, short lines %d, long-line pixels %d"
           % (numbers, status["short_line"], status["long_line"]))


def check_firstdrop_scene(result):
    numbers = [(line.frame, line.line, line.frame_start) for line in result.lines]
    status = result.status
    ok = numbers == [(0, 1, 1), (0, 2, 0)] and status["short_line"] == 1
    report("firstdrop line handling", ok,
           "coded lines (frame, line, frame start) %s, short lines %d"
           % (numbers, status["short_line"]))


def check_carry_scene(result):
    ok = result.longest_run >= 100 and result.longest_carry_run >= 50
    report("carry runs", ok, "longest run %d, longest run released by a carry %d"
           % (result.longest_run, result.longest_carry_run))


# Header corruption, design review R4

def header_positions(words, lanes):
    position = 0
    positions = []
    while position < len(words):
        header = parse_header(words[position], words[position + 1], lanes)
        positions.append((position, header))
        position += 2 + header["length"]
    return positions


def check_corrupted_header(result, lanes, line_index, stripe, word, bit, rebuilt=True):
    line = result.lines[line_index]
    key = (line.frame, line.line, stripe)
    for position, header in header_positions(result.words, lanes):
        if (header["frame"], header["line"], header["stripe"]) == key:
            break
    words = list(result.words)
    words[position + word] ^= 1 << bit
    decoded = decode_words(words, lanes)

    # Without a rebuilt segment the stripe stays lost until its stream restarts
    missing = set()
    if not rebuilt:
        missing = {(later.frame, later.line, stripe) for later in result.lines[line_index:]
                   if later.frame == line.frame}
    errors = compare_lines(result, decoded, missing)
    ok = len(decoded.resyncs) == 1 and not errors
    report("corrupt header %d.%d.%d" % key, ok,
           "word %d bit %d, %d resync, stripe %s, %d stripes undecodable"
           % (word, bit, len(decoded.resyncs), "rebuilt" if decoded.inferred else "lost",
              len(decoded.undecodable)))
    for error in errors[:5]:
        print("    " + error)


# Lost and discarded segments, design review R7

def check_lost_segments(events, lanes):
    lost = {(0, 2, 7), (0, 3, 12)}
    discarded = {(0, 4, 9)}
    result = encode_events(events, lost=lost, discarded=discarded, lanes=lanes)
    decoded = decode_words(result.words, lanes)
    errors = compare_lines(result, decoded, missing=lost | discarded)

    # Check the flags of the segments after each loss
    flags = {}
    for _, header in header_positions(result.words, lanes):
        flags[(header["frame"], header["line"], header["stripe"])] = header
    expected_restart = [(0, 3, 7), (0, 4, 12), (0, 5, 9)]
    for key in expected_restart:
        if not flags[key]["restart"]:
            errors.append("segment %d.%d.%d has no restart" % key)
    for key in lost:
        if not flags[key]["lost"] or flags[key]["length"]:
            errors.append("segment %d.%d.%d not sent as lost" % key)
    for key in discarded:
        if key in flags:
            errors.append("segment %d.%d.%d sent though discarded" % key)
    report("lost and restart", not errors,
           "lost %s, discarded %s, restarts decoded %s"
           % (sorted(lost), sorted(discarded), expected_restart))
    for error in errors[:5]:
        print("    " + error)


# Segment budget after flat lines

def check_budget(lanes):
    flat = [[2048] * LINE_WIDTH for _ in range(8)]
    events = frame_events(flat + noise_lines(8, 2))
    result = encode_events(events, lanes=lanes)
    decoded = decode_words(result.words, lanes)
    errors = compare_lines(result, decoded)
    if decoded.lost:
        errors.append("%d segments lost" % len(decoded.lost))
    if result.largest_segment > BUDGET_LIMIT_WORDS:
        errors.append("segment of %d words" % result.largest_segment)
    if result.bypassed == 0:
        errors.append("no decision over budget")
    report("budget after flat lines", not errors,
           "largest segment %d words (at most %d), %d decisions over budget"
           % (result.largest_segment, BUDGET_LIMIT_WORDS, result.bypassed))
    for error in errors[:5]:
        print("    " + error)


# Output stall at the maximum line rate

def check_ready_budget(name, result, lanes):
    budget = ready_budget(result, lanes)
    report(name + " stall budget", budget.cycles > 0,
           "%d cycles (%.1f us) at %d cycles a line, first loss at line %d stripe %d"
           % (budget.cycles, budget.microseconds, budget.line_cycles, budget.line,
              budget.stripe))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", default=os.path.join(os.path.dirname(
        os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=LANES)
    arguments = parser.parse_args()
    lanes = arguments.lanes
    print("model at LANES = %d" % lanes, flush=True)

    print("checking arithmetic units", flush=True)
    check_units()

    results = {}
    for name in CASES:
        print("checking scene %s" % name, flush=True)
        results[name] = check_scene(name, arguments.vectors, lanes)
    check_errors_scene(results["errors"][1])
    check_firstdrop_scene(results["firstdrop"][1])
    check_carry_scene(results["carry"][1])

    print("checking header corruption", flush=True)
    smooth = results["smooth8"][1]
    check_corrupted_header(smooth, lanes, 2, 5, 0, 3)
    check_corrupted_header(smooth, lanes, 3, 0, 1, 0)
    check_corrupted_header(smooth, lanes, 5, 15, 0, 30)
    check_corrupted_header(smooth, lanes, 0, 0, 0, 20, rebuilt=False)

    print("checking lost segments", flush=True)
    check_lost_segments(results["smooth8"][0], lanes)

    print("checking the segment budget", flush=True)
    check_budget(lanes)

    for name in ("noise16", "frames"):
        print("checking output stall on %s" % name, flush=True)
        check_ready_budget(name, results[name][1], lanes)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
