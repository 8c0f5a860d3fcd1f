#!/usr/bin/env python3
# writes tests/cases/held from the reference model
import math
import pathlib
import sys

import prach_model as model
from gen_cases import Case, beam_params, check, describe, verify, write
from prach_model import LENGTH, SYMBOL_CYCLES, Sample

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLE_CYCLES = SYMBOL_CYCLES / LENGTH
START = 1000
HOLD = START + 12000

# global beams, all in partition 0
X = 0
Y = 1
W = 2
Y_SAMPLES = 50


def spaced(beam, start, count):
    return [Sample(start + math.ceil(k * SAMPLE_CYCLES), beam, k == 0, 0, 0) for k in range(count)]


def held():
    """A flag held while another beam of its partition keeps the bank that its occasion needs.

    Occasions A (R = 1, beam Y), B (R = 2, beams Y and W) and C (R = 1, beams X and Y) are queued
    together. Y is active in all three, so C takes Y's bank of A. Y opens A at START and falls silent
    after 50 samples, so A and B are sent at once while C waits for Y's part of A to end, which only
    A's window does, at START + 2 x 10,240. X is active in C alone, and its flag at HOLD is held with
    smp0_ready low, which also holds back W's samples of B. The held cycles count for A's window, or
    the partition waits for ever. Once C is sent, X joins it and completes, W completes B from its
    held-back samples, and Y is closed as missing in B and C. Every sample is zero, so no occasion
    gives a detection.
    """
    schedule = [(1, 1 << Y), (2, 1 << Y | 1 << W), (1, 1 << X | 1 << Y)]
    table = [beam_params(beam, cell=beam, zone=10, roots=(1 + beam, 2 + beam), delay=0) for beam in range(model.BEAMS)]
    stream = spaced(Y, START, Y_SAMPLES) + spaced(W, START + 300, 2 * LENGTH) + spaced(X, HOLD, LENGTH)
    stream.sort(key=lambda sample: sample.cycle)
    case = Case("held", schedule, [table] * len(schedule), [stream, [], [], []])
    case.result = model.run(case.schedule, case.beam_tables, case.streams)

    first, second, third = case.result.occasions
    release = START + (schedule[0][0] + 1) * SYMBOL_CYCLES
    check(first.tracks[Y].reason == "expiry" and first.tracks[Y].close == release, "held: Y does not expire in A")
    check(third.sent == release + model.SEND_DELAYS[-1] and third.tracks[X].join == third.sent,
          "held: X's flag is not held until A's window")
    check([second.tracks[beam].reason for beam in (Y, W)] == ["missing", "complete"], "held: B closes wrongly")
    check([third.tracks[beam].reason for beam in (X, Y)] == ["complete", "missing"], "held: C closes wrongly")
    check(sum(occasion.detections for occasion in case.result.occasions) == 0, "held: a detection from zeros")
    return case


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    case = held()
    verify(case)
    size = write(case, root)
    print(describe(case, size))


if __name__ == "__main__":
    main()
