#!/usr/bin/env python3
# writes tests/cases/part_slots and tests/cases/bank_slots from the reference model
import math
import pathlib
import sys

import prach_model as model
from gen_cases import BEAM_SAMPLE_CYCLES, Case, Terminal, Traffic, beam_params, check, describe, reported, verify, write
from prach_model import LENGTH

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192


def slots_table():
    return [beam_params(beam, cell=70 + beam, zone=[13, 11, 17, 12][beam % 4],
                        roots=((31 * beam + 9) % 137 + 1, (47 * beam + 23) % 137 + 1), delay=(7 * beam + 2) % 60)
            for beam in range(model.BEAMS)]


def terminal_of(table, number, beam):
    zones = LENGTH // table[beam].zone
    return Terminal(slot=(number + beam) % 2, zone=(3 * number + 5 * beam) % zones,
                    timing=(2 * number + 3 * beam) % table[beam].zone, ratio=120)


def check_terminals(case, table, beams_of):
    for number, occasion in enumerate(case.result.occasions):
        for beam in beams_of(number):
            terminal = terminal_of(table, number, beam)
            preamble = table[beam].preamble(terminal.slot) + terminal.zone
            check(reported(occasion, beam, table[beam].cell, preamble, terminal.timing),
                  f"{case.name}: occasion {number} beam {beam} misses its terminal")


# one beam of partition 2 in each of the first four occasions, and beam 8 again in the fifth
PART_BEAMS = (8, 9, 10, 11, 8)


def part_slots():
    """Five occasions of R = 1 with one active beam each, all in partition 2: beams 8, 9, 10 and 11, then
    beam 8 again. The five are queued at once. Beam 8's bank for the fifth is free, so only the partition's
    four places keep the fifth back until the partition has ended one of the first four. Beams 8 to 11 flag
    at the start and send one symbol at the input rate, and beam 8 flags the fifth right after its first
    symbol. That flag is held, with smp2_ready low, for as long as the fifth waits. Every occasion carries
    one terminal."""
    table = slots_table()
    traffic = Traffic(seed=16)
    starts = {}
    for number, beam in enumerate(PART_BEAMS):
        start = starts.get(beam, 0)
        traffic.occasion(beam, table[beam], start, LENGTH, NOISE, [terminal_of(table, number, beam)])
        starts[beam] = start + LENGTH
    schedule = [(1, 1 << beam) for beam in PART_BEAMS]
    case = Case("part_slots", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "part_slots: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "part_slots: an occasion is incomplete")
    check(all(occasion.sent == 0 for occasion in occasions[:4]), "part_slots: one of the first four waits")
    first_end = min(occasion.end for occasion in occasions[:4])
    check(occasions[4].sent >= first_end + model.SEND_DELAYS[0], "part_slots: the fifth is sent too early")
    check_terminals(case, table, lambda number: (PART_BEAMS[number],))
    return case


# two beams of partition 3 with three occasions each, taken in turn, so each beam's occasions use its two
# banks in turn
BANK_BEAMS = (12, 13, 12, 13, 12, 13)
# beam 13 starts later, so partition 3 ends beam 12's occasions first
BANK_OFFSETS = {12: 0, 13: 2000}


def bank_slots():
    """Six occasions of R = 1 on beams 12 and 13 of partition 3, each beam active in every other one
    (12, 13, 12, 13, 12, 13). Each beam sends three symbols back to back at the input rate, each
    opening its next occasion, with beam 13 2,000 cycles behind beam 12. The first four fill the
    partition's four places, the fifth waits until the partition ends the first and the sixth until it
    ends the second, and each is sent before its flag, so no flag waits. Every flag but the first of a
    beam arrives while the beam's previous occasion, which it has joined and whose search has not ended,
    still holds the beam's other bank. Every occasion carries one terminal."""
    table = slots_table()
    traffic = Traffic(seed=17)
    starts = {}
    for number, beam in enumerate(BANK_BEAMS):
        start = starts.get(beam, 0)
        traffic.occasion(beam, table[beam], start, LENGTH, NOISE, [terminal_of(table, number, beam)])
        starts[beam] = start + LENGTH

    def cycle_of(index, local, base):
        return base + BANK_OFFSETS[12 + local] + math.floor(index * BEAM_SAMPLE_CYCLES)

    traffic.timing = cycle_of
    schedule = [(1, 1 << beam) for beam in BANK_BEAMS]
    case = Case("bank_slots", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "bank_slots: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "bank_slots: an occasion is incomplete")
    check(all(occasion.sent == 0 for occasion in occasions[:4]), "bank_slots: one of the first four waits")
    check(occasions[0].end < occasions[1].end, "bank_slots: beam 12's first occasion does not end first")
    for number in (4, 5):
        check(occasions[number].sent >= occasions[number - 4].end, f"bank_slots: occasion {number} sent too early")
    for number, occasion in enumerate(occasions):
        join = occasion.tracks[BANK_BEAMS[number]].join
        check(occasion.sent < join, f"bank_slots: the flag of occasion {number} waits for it")
    check_terminals(case, table, lambda number: (BANK_BEAMS[number],))
    return case


CASES = [part_slots, bank_slots]


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    for builder in CASES:
        case = builder()
        verify(case)
        size = write(case, root)
        sent = ", ".join(str(occasion.sent) for occasion in case.result.occasions)
        print(describe(case, size) + f"  sent at {sent}")


if __name__ == "__main__":
    main()
