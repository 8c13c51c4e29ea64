# Test vector generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from budget_lines import budget_frame
from carry_search import carry, flush_runs
from faujasite_model import (BITPLANES, LANES, LINE_WIDTH, STRIPE_WIDTH, encode_events,
                             region_words, streams_per_lane)
from scenes import SCENES

CASES = list(SCENES) + ["carry", "flushruns", "fullbudget"]

# The stress cases have their own list, so that README.rst keeps the first six
STRESS_CASES = ["flatnoise", "darknoise", "flushruns", "longflatnear", "longflatnoise",
                "fullbudget"]

CONTENTS = {
    "noise16": "Uniform 12-bit noise, one frame of 16 lines. This is the noisiest scene "
               "and drives the sustained workload.",
    "smooth8": "Smooth gradients with small Gaussian noise, one frame of 8 lines.",
    "edges8": "Sharp vertical and horizontal edges, some on stripe borders, with "
              "black and white bars, one frame of 8 lines.",
    "frames": "Three frames of 4 lines each, back to back: noise, smooth and edges.",
    "errors": "300 pixels and a line start before the first frame start, then one "
              "frame in which line 1 is short (1,000 pixels), line 2 is long by 37 "
              "pixels and line 3 is one pixel short because line 4 starts early. "
              "Lines 0, 2, 4, 5 and 6 are coded, and STATUS shows short_line and "
              "long_line.",
    "firstdrop": "One frame whose first line, the frame start, is short (600 pixels), "
                 "then two lines. Line 1 is coded as the frame's first line (frame start "
                 "set, no line above), and STATUS shows short_line.",
    "flatnoise": "One frame of 12 lines in which every pixel is 2,048, then 3 lines of "
                 "uniform 12-bit noise. After the flat lines the models make a noisy "
                 "pixel cost more than 12 bits.",
    "darknoise": "One frame of 6 lines in which every pixel is 100, then 3 lines of "
                 "uniform 12-bit noise.",
    "longflatnear": "One frame of 64 lines in which every pixel is 2,048, then 3 lines "
                    "of 2,048 plus uniform noise from -64 to +64.",
    "longflatnoise": "One frame of 64 lines in which every pixel is 1,000, then 3 lines "
                     "of uniform 12-bit noise.",
    "carry": "One frame of 4 lines whose streams were steered to hold the coder "
             "interval across a byte boundary. Pending runs of up to {run} bytes end "
             "at the flush, in a carry or before a plain byte.",
    "flushruns": "One frame of 4 lines in which every stream codes about 25 pixels of "
                 "noise and then holds the coder interval on a byte boundary to the "
                 "line end. At every line end the flushes of all 16 streams release "
                 "pending runs of up to {run} bytes.",
    "fullbudget": "One frame of four rounds of 16 lines in which every pixel is 4,054, "
                  "then two lines built stripe by stripe from the model state. A built "
                  "line's decisions take the value that pmix makes less likely while "
                  "the segment budget lasts, and then the likely one unless it would "
                  "start a pending run. Every segment of a built line holds 53 words, "
                  "and the next line starts at about a byte a decision.",
}


def write_hex(path, words):
    with open(path, "w") as file:
        file.write("%08x\n" % len(words))
        for word in words:
            file.write("%08x\n" % word)


def pixel_word(event):
    frame_start, line_start, sample = event
    return (frame_start << 13) | (line_start << 12) | sample


def case_events(name, lanes=LANES):
    if name == "carry":
        return carry(lanes)
    if name == "flushruns":
        return flush_runs(lanes)
    if name == "fullbudget":
        return budget_frame(4054, lanes)
    return SCENES[name]()


def bits_per_pixel(result):
    return 32 * len(result.words) / (len(result.lines) * LINE_WIDTH)


def write_case(name, directory, lanes):
    print("case %s: generating at LANES = %d" % (name, lanes), flush=True)
    events = case_events(name, lanes)
    result = encode_events(events, lanes=lanes)
    write_hex(os.path.join(directory, name + ".pix"), [pixel_word(e) for e in events])
    write_hex(os.path.join(directory, name + ".out"), result.words)
    write_hex(os.path.join(directory, name + ".lines"), result.line_words)
    print("case %s: %d pixels, %d coded lines, %d words, %.2f bits/pixel, "
          "largest segment %d words, longest pending run %d"
          % (name, len(events), len(result.lines), len(result.words), bits_per_pixel(result),
             result.largest_segment, result.longest_run), flush=True)
    return events, result


def write_readme(directory, summary, lanes, file_name="README.rst", title="Test vectors"):
    rows = []
    figures = []
    for name, (events, result) in summary.items():
        content = CONTENTS[name].format(run=result.longest_run)
        rows.append((name, "``make vectors CASE=%s``" % name, content,
                     str(len(events)), str(len(result.lines)), str(len(result.words))))
        figures.append((name, "%.2f" % bits_per_pixel(result), str(result.largest_segment),
                        str(result.longest_run)))
    line_cycles = BITPLANES * STRIPE_WIDTH * streams_per_lane(lanes)

    text = [
        title,
        "=" * len(title),
        "",
        "These files are written by the reference model in ``model/`` at",
        "``LANES = %d`` and are regenerated with ``make vectors``. Every file is in" % lanes,
        "``$readmemh`` format with one 8-digit hex word per line. Word 0 holds the",
        "number of words that follow.",
        "",
        ".. list-table:: Files of a case",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Words after the count",
        "   * - ``NAME.pix``",
        "     - One word per valid pixel in arrival order: bit 13 ``pix_frame_start``,",
        "       bit 12 ``pix_line_start``, bits 11:0 ``pix_data``, bits 31:14 zero.",
        "   * - ``NAME.out``",
        "     - Every expected ``out_data`` word in order, with no segment lost.",
        "   * - ``NAME.lines``",
        "     - The number of ``out_data`` words of each coded line, in order.",
        "",
        "The pixel files carry no timing, so you choose the gaps. The expected output",
        "assumes that no line is dropped for a busy ring row, which holds for any line",
        "period of {:,} cycles or more. The output words assume that ``out_ready``".format(
            line_cycles),
        "never stays low long enough to lose a segment.",
        "",
        ".. list-table:: Cases",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Command",
        "     - Content",
        "     - Pixels",
        "     - Coded lines",
        "     - Output words",
    ]
    for row in rows:
        text.append("   * - " + row[0])
        for cell in row[1:]:
            text.append("     - " + cell)
    text += [
        "",
        "``make vectors`` writes every case. ``CASE=NAME`` writes only that case.",
        "",
        "Bits per pixel include the two header words of every segment. The largest",
        "segment is given in data words, against a region of %d words." % region_words(lanes),
        "",
        ".. list-table:: Figures",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Bits per pixel",
        "     - Largest segment (words)",
        "     - Longest pending run (bytes)",
    ]
    for row in figures:
        text.append("   * - " + row[0])
        for cell in row[1:]:
            text.append("     - " + cell)
    text.append("")
    with open(os.path.join(directory, file_name), "w") as file:
        file.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=LANES)
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    names = arguments.case or CASES
    summary = {name: write_case(name, arguments.directory, arguments.lanes) for name in names}
    if not arguments.case:
        standard = {name: summary[name] for name in CASES if name not in STRESS_CASES}
        stress = {name: summary[name] for name in CASES if name in STRESS_CASES}
        write_readme(arguments.directory, standard, arguments.lanes)
        write_readme(arguments.directory, stress, arguments.lanes, "stress.rst", "Stress vectors")
    print("wrote %d cases to %s" % (len(summary), arguments.directory))


if __name__ == "__main__":
    main()
