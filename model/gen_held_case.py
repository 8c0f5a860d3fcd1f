#!/usr/bin/env python3
import math
import pathlib
import shutil
import sys

import prach_model as model
from gen_cases import beam_params, hex_lines
from prach_model import LENGTH, MISSING_CYCLES, SYMBOL_CYCLES, Sample

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLE_CYCLES = SYMBOL_CYCLES / LENGTH
START = 1000

# global beams
X = 0
Y = 1
Z = 2
W = 4


def spaced(beam, start, count, first=False):
    return [Sample(start + math.ceil(k * SAMPLE_CYCLES), beam, first and k == 0, 0, 0) for k in range(count)]


def held_case():
    """A flag held while the older of the partition's two occasions has not opened.

    Occasions A (R = 1, beams Y and W), B (R = 2, beams X, Z and W) and C (R = 1, beam X)
    are queued together, so A and B reach the partitions and C waits for A's report. X is
    not active in A, so its flag opens B at START. Its next flag, for C, is held in
    partition 0 from HOLD on, with Z's flag and first samples already taken. Until W's
    flag opens A at OPEN_A, partition 0 counts no window cycles, because its older
    occasion A is not open. W's second flag closes its part of A and joins B within B's
    missing-flag window. Y never sends, so A closes MISSING_CYCLES after OPEN_A, C is sent,
    the held flag is taken and X sends C. Z's last sample then arrives about 1,500 counted
    cycles before B's window of 3 x 10,240 closes, but about 2,300 cycles after it would if
    partition 0 had also counted the cycles before OPEN_A. Every sample is zero, so no
    occasion gives a detection.
    """
    hold = START + 900
    open_a = START + 4700
    schedule = [(1, 1 << Y | 1 << W), (2, 1 << X | 1 << Z | 1 << W), (1, 1 << X)]
    table = [beam_params(beam, cell=beam, zone=10, roots=(1 + beam, 2 + beam), delay=0) for beam in range(model.BEAMS)]

    early_z = spaced(Z % 4, START + 40, 10, first=True)
    late_z = spaced(Z % 4, START + 13500, 2 * LENGTH - 10)
    flag_x = Sample(hold, X % 4, True, 0, 0)
    late_x = spaced(X % 4, START + 10500, LENGTH - 1)
    stream0 = ([Sample(START, X % 4, True, 0, 0)] + early_z + [flag_x]
               + sorted(late_x + late_z, key=lambda sample: sample.cycle))
    stream1 = [Sample(open_a, W % 4, True, 0, 0), Sample(open_a + 74, W % 4, True, 0, 0)]
    streams = [stream0, stream1, [], []]

    window = (schedule[1][0] + 1) * SYMBOL_CYCLES
    counted = late_z[-1].cycle - START - (open_a - hold)
    assert counted < window < late_z[-1].cycle - START
    assert open_a + 74 < START + MISSING_CYCLES

    # A: Y missing, W early; B: X early, W expired; C complete
    summaries = [model.summary_word(0, 0, 0, 0, 1 << Y | 1 << W, schedule[0][1]),
                 model.summary_word(1, 0, 0, 0, 1 << X | 1 << W, schedule[1][1]),
                 model.summary_word(2, 0, 0, 0, 0, schedule[2][1])]

    # latency counts from W's second flag for A, from Z's last sample for B and X's for C
    last = [1 << 30 | 1, stream0.index(late_z[-1]), stream0.index(late_x[-1])]

    files = {"table.hex": hex_lines([word for params in table for word in params.words()], 16),
             "sched.hex": hex_lines([repetitions << 16 | active for repetitions, active in schedule]
                                    + [0xFFFFFFFF], 8),
             "last.hex": hex_lines(last + [0xFFFFFFFF], 8),
             "expect.hex": hex_lines(summaries + [model.MASK64], 16)}
    for partition, stream in enumerate(streams):
        words = [sample.cycle << 40 | sample.beam << 38 | int(sample.first) << 37 for sample in stream]
        files[f"smp{partition}.hex"] = hex_lines(words + [model.MASK64], 16)
    return files


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    folder = root / "tests" / "cases" / "held"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name, text in held_case().items():
        (folder / name).write_text(text)
    print(f"held      3 occasions, written to {folder}")


if __name__ == "__main__":
    main()
