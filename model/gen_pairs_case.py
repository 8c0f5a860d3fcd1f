#!/usr/bin/env python3
# writes tests/cases/pairs from the reference model
import pathlib
import sys

import prach_model as model
from gen_cases import Case, Terminal, Traffic, beam_params, candidate_of, check, describe, peak_lag, reported, \
    tune, verify, write
from prach_model import LENGTH

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192
ZONE = 13

# The resolver reads a partition's candidates two at a time, words 2k and 2k + 1 of its region. Every beam
# below gives one candidate, in root slot 0, and the beams of a partition are searched in the order of their
# samples, so beams 4p and 4p + 1 form one pair and beams 4p + 2 and 4p + 3 the next. Partition 0 is read
# first and puts keys in the entries that the pairs of partitions 2 and 3 meet.
#
# By occasion, each beam's (key, power) with the power given against C. A key is a letter, and the beams of
# one key share a cell. C is a multiple of 56, so 7C / 8 and 8C / 7 are whole.
C = 8400
ON = 7 * C // 8
UNDER = ON - 1
HIGH = 8 * C // 7
OVER = HIGH + 1
FAR = C // 2

PLANS = [
    {
        # entries
        0: ("a", ON), 1: ("b", UNDER), 2: ("c", FAR), 3: ("d", HIGH),
        # pairs of one new key: first stronger, second on 7/8; second stronger, first under 7/8
        4: ("e", C), 5: ("e", ON), 6: ("f", UNDER), 7: ("f", C),
        # a pair of key a, stronger than its entry on 7/8 of it; the second of a pair meets key b, stronger
        8: ("a", C), 9: ("a", FAR), 10: ("g", C), 11: ("b", C),
        # a pair of key c, second stronger with the first on 7/8; the second of a pair meets key d, weaker,
        # and d on 8/7 of it
        12: ("c", ON), 13: ("c", C), 14: ("h", C), 15: ("d", C),
    },
    {
        0: ("a", OVER), 1: ("b", ON), 2: ("c", HIGH), 3: ("d", OVER),
        # a pair of one new key, equal powers, kept on the lower beam; first stronger, second under 7/8
        4: ("e", C), 5: ("e", C), 6: ("f", C), 7: ("f", UNDER),
        # a pair of key a, weaker than its entry, a just over 8/7; the second of a pair meets key b,
        # stronger, b on 7/8
        8: ("a", C), 9: ("a", FAR), 10: ("g", C), 11: ("b", C),
        # a pair of key c, second stronger, weaker than its entry, c on 8/7; the second of a pair meets
        # key d, weaker, d just over 8/7
        12: ("c", FAR), 13: ("c", C), 14: ("h", C), 15: ("d", C),
    },
]

KEYS = "abcdefgh"

# In the last occasion beams 0 to 7 give four candidates each, on 32 keys, so beam 7's last candidate takes
# entry 31. Beams 8 and 12 share beam 7's cell and preambles. Beam 8 sends the keys of beam 7's last two
# zones as one pair, the first weaker than its entry within 8/7 and the second stronger, so the last entry
# is updated from the second candidate of a pair. Beam 12 sends two weaker ones after it, so the last words
# read are not beam 8's.
FULL_ZONES = {beam: (2, 4, 6, 8) for beam in range(8)} | {8: (6, 8), 12: (2, 4)}
FULL_POWERS = {(7, 6): HIGH, (7, 8): FAR, (8, 6): C, (8, 8): C}
FULL_RATIOS = {12: 60}


def pairs_table(number, plan):
    table = []
    for beam in range(model.BEAMS):
        key = KEYS.index(plan[beam][0])
        roots = ((13 * beam + 7 * number + 5) % 137 + 1, (31 * beam + 11 * number + 60) % 137 + 1)
        params = beam_params(beam, cell=(200 + 8 * number + key) % 256, zone=ZONE, roots=roots,
                             delay=(23 * beam + 17 * number + 3) % 120, scale=0xC0)
        params.preamble0 = (5 * key + 3 * number - pairs_zone(beam, number)) % 64
        table.append(params)
    return table


def pairs_zone(beam, number):
    return (3 * beam + 5 * number + 1) % (LENGTH // ZONE)


def pairs_terminal(beam, number, power):
    return Terminal(slot=0, zone=pairs_zone(beam, number), timing=(5 * beam + number) % ZONE, ratio=power / 55.4)


def full_table(number):
    table = []
    for beam in range(model.BEAMS):
        roots = ((13 * beam + 7 * number + 5) % 137 + 1, (31 * beam + 11 * number + 60) % 137 + 1)
        table.append(beam_params(beam, cell=230 + min(beam, 7), zone=ZONE, roots=roots,
                                 delay=(23 * beam + 17 * number + 3) % 120, scale=0xC0))
        table[beam].preamble0 = 4 * number
    return table


def full_terminals(beam, number):
    return [Terminal(slot=0, zone=zone, timing=(5 * beam + zone + number) % ZONE,
                     ratio=FULL_POWERS.get((beam, zone), 55.4 * FULL_RATIOS.get(beam, 150)) / 55.4)
            for zone in FULL_ZONES.get(beam, ())]


def pairs():
    """Pairs of candidates of one cell and preamble in the resolver's two candidates a cycle. Three
    occasions of R = 1 on every beam. In the first two each beam has one terminal, tuned to its power, and
    beams 4p and 4p + 1, and 4p + 2 and 4p + 3, give adjacent candidates. Some pairs share a key, with the
    weaker one on 7/8 of the stronger or one under it, the stronger first or second, or both equal. Others
    meet a key that partition 0 gave earlier, as one merged pair or as the second of two keys, stronger or
    weaker than the entry and on either side of 7/8 and 8/7. The third fills all 32 entries and updates the
    last one from the second candidate of a pair."""
    traffic = Traffic(seed=41)
    tables = []
    for number, plan in enumerate(PLANS):
        table = pairs_table(number, plan)
        tables.append(table)
        start = number * LENGTH
        for beam in range(model.BEAMS):
            terminal = pairs_terminal(beam, number, plan[beam][1])
            traffic.occasion(beam, table[beam], start, LENGTH, NOISE, [terminal])
    full = len(PLANS)
    tables.append(full_table(full))
    for beam in range(model.BEAMS):
        traffic.occasion(beam, tables[full][beam], full * LENGTH, LENGTH, NOISE, full_terminals(beam, full))

    for beam in range(model.BEAMS):
        samples = traffic.beams[beam]
        for number, plan in enumerate(PLANS):
            params = tables[number][beam]
            targets = {peak_lag(params, pairs_terminal(beam, number, plan[beam][1])): plan[beam][1]}
            part = samples[number * LENGTH:(number + 1) * LENGTH]
            samples[number * LENGTH:(number + 1) * LENGTH] = tune(part, params, targets, 100 + beam)
        if beam in (7, 8):
            params = tables[full][beam]
            targets = {peak_lag(params, terminal): FULL_POWERS[beam, terminal.zone]
                       for terminal in full_terminals(beam, full) if (beam, terminal.zone) in FULL_POWERS}
            part = samples[full * LENGTH:(full + 1) * LENGTH]
            samples[full * LENGTH:(full + 1) * LENGTH] = tune(part, params, targets, 200 + beam)
    case = Case("pairs", [(1, 0xFFFF)] * len(tables), tables, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)

    for number, plan in enumerate(PLANS):
        occasion = case.result.occasions[number]
        table = tables[number]
        for partition, found in enumerate(occasion.candidates):
            check([candidate.beam for candidate in found] == list(range(4 * partition, 4 * partition + 4)),
                  f"pairs: occasion {number} partition {partition} gives beams {[c.beam for c in found]}")
        for beam in range(model.BEAMS):
            terminal = pairs_terminal(beam, number, plan[beam][1])
            preamble = (table[beam].preamble0 + terminal.zone) % 64
            candidate = candidate_of(occasion, beam, preamble)
            check(candidate and candidate.power == plan[beam][1] and candidate.timing == terminal.timing,
                  f"pairs: occasion {number} beam {beam} gives {candidate}")
        check(occasion.detections == len(set(key for key, _ in plan.values())),
              f"pairs: occasion {number} gives {occasion.detections} reports")
    occasion = case.result.occasions[full]
    table = tables[full]
    for partition, found in enumerate(occasion.candidates):
        expected = [(beam, terminal.zone, terminal.timing) for beam in range(4 * partition, 4 * partition + 4)
                    for terminal in full_terminals(beam, full)]
        check([(c.beam, (c.preamble - table[c.beam].preamble0) % 64, c.timing) for c in found] == expected,
              f"pairs: occasion {full} partition {partition} gives {found}")
    for (beam, zone), power in FULL_POWERS.items():
        check(candidate_of(occasion, beam, table[beam].preamble0 + zone).power == power,
              f"pairs: occasion {full} beam {beam} zone {zone} misses its power")
    check(occasion.detections == model.RESOLVER_ENTRIES, f"pairs: occasion {full} gives {occasion.detections} reports")
    last = reported(occasion, 8, table[8].cell, table[8].preamble0 + 8)
    check(last and last & 0x1FFFFF == C and not last >> 28 & 1, "pairs: last entry not taken by beam 8")
    return case


def flags_of(case, number):
    occasion = case.result.occasions[number]
    return {(word >> 47 & 0xFF, word >> 41 & 0x3F): (word >> 29 & 0xF, word >> 28 & 1) for word in occasion.words}


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    case = pairs()
    verify(case)
    size = write(case, root)
    print(describe(case, size))
    for number in range(len(case.schedule)):
        print(f"occasion {number}: " + ", ".join(f"{cell}/{preamble} beam {beam} near {near}"
                                                 for (cell, preamble), (beam, near) in sorted(flags_of(case, number).items())))


if __name__ == "__main__":
    main()
