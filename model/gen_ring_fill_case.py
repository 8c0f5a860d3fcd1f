#!/usr/bin/env python3
# writes tests/cases/ring_fill from the reference model
import pathlib
import sys

import prach_model as model
from gen_cases import Case, Terminal, Traffic, beam_params, candidate_of, check, describe, verify, write
from prach_model import LENGTH

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192
SPACING = 4

# ring 0 of each partition, and the samples of its partial third symbol in occasion 0
RING_BEAMS = (0, 4, 8, 12)
PARTIAL = {0: 101, 4: 58, 8: 130, 12: 23}
SCHEDULE = [(3, 0x1111), (2, 0x1111)]

TERMINALS = [
    {0: [Terminal(0, 2, 3, 100)], 4: [Terminal(1, 5, 0, 80)], 8: [Terminal(0, 7, 6, 120)],
     12: [Terminal(1, 1, 9, 90), Terminal(0, 4, 2, 70)]},
    {0: [Terminal(1, 6, 1, 90), Terminal(0, 0, 5, 110)], 4: [Terminal(0, 3, 8, 100)],
     8: [Terminal(1, 4, 4, 75)], 12: [Terminal(0, 8, 0, 95)]},
]


def dense_cycle(index, beam, base):
    return base + SPACING * index


def ring_fill():
    """Two occasions on the beam of ring 0 in every partition, with samples offered every four cycles.
    The sequencer issues one every eight, so a symbol arrives in 1,112 cycles, while the correlator takes
    2,224 for its two roots at 18 lanes. The ring therefore fills while its older symbol is read, and
    samples wait at its last free word. In occasion 0 (R = 3) each beam sends two symbols and part of a
    third, and the flag of occasion 1 releases that part while the ring is full and read. Occasion 1
    (R = 2) is complete. An overwritten or stale word changes a reported power.
    """
    table = [beam_params(beam, cell=70 + beam, zone=[13, 11, 17, 12][beam // 4],
                         roots=((19 * beam + 5) % 137 + 1, (41 * beam + 67) % 137 + 1), delay=(13 * beam + 7) % 60)
             for beam in range(model.BEAMS)]
    traffic = Traffic(seed=11, timing=dense_cycle)
    for beam in RING_BEAMS:
        first = 2 * LENGTH + PARTIAL[beam]
        traffic.occasion(beam, table[beam], 0, first, NOISE, TERMINALS[0].get(beam, ()))
        traffic.occasion(beam, table[beam], first, SCHEDULE[1][0] * LENGTH, NOISE, TERMINALS[1].get(beam, ()))
    case = Case("ring_fill", list(SCHEDULE), [table] * len(SCHEDULE), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)

    ring_mask = sum(1 << beam for beam in RING_BEAMS)
    reasons = [[case.result.occasions[number].tracks[beam].reason for beam in RING_BEAMS] for number in (0, 1)]
    check(reasons == [["early"] * 4, ["complete"] * 4], f"ring_fill: beams close {reasons}")
    check(case.result.occasions[0].incomplete == ring_mask and case.result.occasions[1].incomplete == 0,
          "ring_fill: wrong incomplete masks")
    for number, terminals in enumerate(TERMINALS):
        for beam, found in terminals.items():
            for terminal in found:
                preamble = table[beam].preamble(terminal.slot) + terminal.zone
                check(candidate_of(case.result.occasions[number], beam, preamble),
                      f"ring_fill: occasion {number} beam {beam} misses its terminal")
    return case


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    case = ring_fill()
    verify(case)
    size = write(case, root)
    print(describe(case, size))


if __name__ == "__main__":
    main()
