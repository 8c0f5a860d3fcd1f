#!/usr/bin/env python3
# writes tests/cases/overlap and tests/cases/overlap_part from the reference model
import pathlib
import sys

import prach_model as model
from gen_cases import Case, Terminal, Traffic, beam_params, candidate_of, check, describe, reported, verify, write
from prach_model import LENGTH, SYMBOL_CYCLES

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192
REPETITIONS = 4


def overlap_table():
    return [beam_params(beam, cell=30 + beam, zone=[13, 11, 17, 12][beam % 4],
                        roots=((23 * beam + 7) % 137 + 1, (53 * beam + 31) % 137 + 1), delay=(9 * beam + 5) % 60)
            for beam in range(model.BEAMS)]


def overlap_traffic(long_beams, short_beams, terminals):
    """Long beams send their four symbols of occasion 0, and short beams one symbol of each of
    occasions 1 and 2 back to back, after one symbol of occasion 0 where they are active in it."""
    table = overlap_table()
    traffic = Traffic(seed=13)
    for beam in sorted(set(long_beams) - set(short_beams)):
        traffic.occasion(beam, table[beam], 0, REPETITIONS * LENGTH, NOISE, terminals[0].get(beam, ()))
    for beam in short_beams:
        start = 0
        for number in range(3):
            if number == 0 and beam not in long_beams:
                continue
            traffic.occasion(beam, table[beam], start, LENGTH, NOISE, terminals[number].get(beam, ()))
            start += LENGTH
    return table, traffic


def check_case(case, table, terminals, incomplete):
    occasions = case.result.occasions
    check([occasion.incomplete for occasion in occasions] == incomplete,
          f"{case.name}: incomplete masks {[hex(occasion.incomplete) for occasion in occasions]}")
    check(sum(case.result.dropped) == 0, f"{case.name}: samples dropped")
    check(case.result.order[-1] == 0, f"{case.name}: occasion 0 is not reported last")
    for number, found in enumerate(terminals):
        for beam, beam_terminals in found.items():
            for terminal in beam_terminals:
                preamble = table[beam].preamble(terminal.slot) + terminal.zone
                check(reported(occasions[number], beam, table[beam].cell, preamble, terminal.timing),
                      f"{case.name}: occasion {number} beam {beam} misses its terminal")


def four_times(case, table, beams, terminals):
    """The power of each long beam's terminal against that of its first symbol alone."""
    powers = []
    for beam in beams:
        terminal = terminals[0][beam][0]
        candidate = candidate_of(case.result.occasions[0], beam, table[beam].preamble(terminal.slot) + terminal.zone)
        samples = [(i, q) for i, q, _, _ in case.result.occasions[0].tracks[beam].samples[:LENGTH]]
        single = [found for found in model.beam_candidates(samples, table[beam], beam)
                  if found.preamble == candidate.preamble]
        check(single and candidate.power > 3 * single[0].power,
              f"{case.name}: beam {beam} power {candidate.power} is not that of four symbols")
        powers.append((candidate.power, single[0].power))
    return powers


OVERLAP_TERMINALS = [
    {10: [Terminal(0, 4, 3, 60)], 11: [Terminal(1, 2, 7, 60)]},
    {8: [Terminal(0, 1, 5, 150)], 9: [Terminal(1, 6, 2, 150)]},
    {8: [Terminal(1, 3, 0, 150)], 9: [Terminal(0, 5, 9, 150)]},
]


def overlap():
    """Occasion 0 (R = 4, beams 10 and 11) and occasions 1 and 2 (R = 1, beams 8 and 9) on
    stream 2, at the input rate and interleaved. Beams 10 and 11 flag occasion 0 and beams 8
    and 9 occasion 1 at the start, and beams 8 and 9 flag occasion 2 one symbol later, while
    occasion 0 is still open. Beams 8 and 9 take their second bank for occasion 2, so all three
    occasions are sent at once and no flag waits. Occasions 1 and 2 are reported while occasion 0
    still collects, and occasion 0's terminals come from all four symbols."""
    table, traffic = overlap_traffic((10, 11), (8, 9), OVERLAP_TERMINALS)
    schedule = [(REPETITIONS, 1 << 10 | 1 << 11), (1, 1 << 8 | 1 << 9), (1, 1 << 8 | 1 << 9)]
    case = Case("overlap", schedule, [table] * 3, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    check(case.result.order == [1, 2, 0], f"overlap: reports leave in order {case.result.order}")
    check(all(occasion.sent == 0 for occasion in case.result.occasions), "overlap: an occasion waits to be sent")
    check_case(case, table, OVERLAP_TERMINALS, [0, 0, 0])
    case.ratios = four_times(case, table, (10, 11), OVERLAP_TERMINALS)
    return case


PART_TERMINALS = [
    {0: [Terminal(0, 2, 4, 150)], 1: [Terminal(1, 7, 1, 150)], 2: [Terminal(0, 6, 2, 60)],
     3: [Terminal(1, 3, 8, 60)]},
    {0: [Terminal(1, 5, 6, 150)], 1: [Terminal(0, 4, 0, 150)]},
    {0: [Terminal(0, 8, 9, 150)], 1: [Terminal(1, 1, 3, 150)]},
]


def overlap_part():
    """Occasion 0 (R = 4) on the four beams of partition 0, and occasions 1 and 2 (R = 1) on
    beams 0 and 1. Beams 0 and 1 end their part of occasion 0 after one symbol with their flags
    of occasion 1, and flag occasion 2 one symbol later. Occasion 2 takes the banks of beams 0
    and 1 that occasion 0 used, which are free once their searches of one symbol end, about
    1,000 cycles before those flags. Beams 2 and 3 complete occasion 0 with four symbols."""
    table, traffic = overlap_traffic((0, 1, 2, 3), (0, 1), PART_TERMINALS)
    schedule = [(REPETITIONS, 0x000F), (1, 0x0003), (1, 0x0003)]
    case = Case("overlap_part", schedule, [table] * 3, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    check(case.result.order == [1, 2, 0], f"overlap_part: reports leave in order {case.result.order}")
    check_case(case, table, PART_TERMINALS, [0x0003, 0, 0])
    release = max(case.result.occasions[0].tracks[beam].close for beam in (0, 1)) + model.RELEASE_DELAYS[-1]
    joins = [case.result.occasions[2].tracks[beam].join for beam in (0, 1)]
    check(release + model.SEND_DELAYS[-1] < min(joins) < release + SYMBOL_CYCLES,
          "overlap_part: occasion 2 flags are not after the release of the banks")
    case.ratios = four_times(case, table, (2, 3), PART_TERMINALS)
    return case


CASES = [overlap, overlap_part]


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    for builder in CASES:
        case = builder()
        verify(case)
        powers, case.ratios = case.ratios, None
        size = write(case, root)
        print(describe(case, size) + "  powers " + ", ".join(f"{four} of {one}" for four, one in powers))


if __name__ == "__main__":
    main()
