#!/usr/bin/env python3
# writes tests/cases/overtaken, report_stall, end_together, end_four and pair_overflow from the reference model
import dataclasses
import pathlib
import sys
import textwrap

import prach_model as model
from gen_cases import (FULL_SCALE, Case, Terminal, Traffic, beam_params, candidate_of, case_files, check, describe,
                       reported)
from prach_model import LENGTH, SYMBOL_CYCLES

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192


def mask(beams):
    return sum(1 << beam for beam in beams)


def report_table(crowded=(), quiet=()):
    """Every beam with its own cell, roots and delay. Crowded beams have zone size 1 and scale 0, so every
    zone of both roots gives a candidate, and quiet beams scale 15.9, so noise alone gives none."""
    table = []
    for beam in range(model.BEAMS):
        params = beam_params(beam, cell=150 + beam, zone=[13, 11, 17, 12][beam % 4],
                             roots=((41 * beam + 13) % 137 + 1, (59 * beam + 37) % 137 + 1), delay=(11 * beam + 7) % 60)
        if beam in crowded:
            params.zone = 1
            params.scale = 0
            params.preamble1 = 32
        if beam in quiet:
            params.scale = 0xFF
        table.append(params)
    return table


def terminal_of(table, number, beam):
    zones = LENGTH // table[beam].zone
    return Terminal(slot=(number + beam) % 2, zone=(2 * number + 3 * beam) % zones,
                    timing=(3 * number + beam) % table[beam].zone, ratio=120)


def check_terminals(case, table, terminals):
    for number, found in terminals.items():
        for beam, terminal in found:
            preamble = table[beam].preamble(terminal.slot) + terminal.zone
            check(reported(case.result.occasions[number], beam, table[beam].cell, preamble, terminal.timing),
                  f"{case.name}: occasion {number} beam {beam} misses its terminal")


def first_flag(case, number):
    return min(track.join for track in case.result.occasions[number].tracks if track.join is not None)


def repetitions_count(case, table, number, beam, terminal):
    """Power of a terminal over all of the occasion's symbols against that of its first symbol alone."""
    occasion = case.result.occasions[number]
    candidate = candidate_of(occasion, beam, table[beam].preamble(terminal.slot) + terminal.zone)
    samples = [(i, q) for i, q, _, _ in occasion.tracks[beam].samples[:LENGTH]]
    single = [found for found in model.beam_candidates(samples, table[beam], beam)
              if found.preamble == candidate.preamble]
    return candidate.power / single[0].power


GROUP_A = (4, 5, 8, 9, 12, 13)
GROUP_B = (6, 7, 10, 11, 14, 15)
LONG_BEAMS = (0, 1, 2, 3)
HALF_SYMBOL = LENGTH // 2 + 1


def overtaken():
    """Occasion 1 (R = 12 on beams 0 to 3) stays open while fifteen occasions of R = 1 opened after it are
    reported. Occasion 0 (beams 4, 5, 8, 9, 12 and 13) flags at the start and occasion 1 one sample later.
    Occasions 2 to 16 alternate between beams 6, 7, 10, 11, 14 and 15, from half a symbol on, and beams 4,
    5, 8, 9, 12 and 13, from the second symbol on, each group back to back. Every occasion is sent before
    its first flag, once the searches of its beams' occasion before last have freed their banks, so
    no stream waits. Occasion 1 ends last, when the next occasion number is 17, and its
    terminals must come from all twelve symbols."""
    table = report_table()
    traffic = Traffic(seed=31)
    schedule = [(1, mask(GROUP_A)), (12, mask(LONG_BEAMS))]
    terminals = {1: [(beam, terminal_of(table, 1, beam)) for beam in LONG_BEAMS]}
    for beam in LONG_BEAMS:
        traffic.occasion(beam, table[beam], 1, 12 * LENGTH, NOISE, [terminal_of(table, 1, beam)])
    starts = {GROUP_A: 0, GROUP_B: HALF_SYMBOL}
    numbers = {GROUP_A: [0], GROUP_B: []}
    for number in range(2, 17):
        group = GROUP_B if number % 2 == 0 else GROUP_A
        schedule.append((1, mask(group)))
        numbers[group].append(number)
    for group, occasions in numbers.items():
        for index, number in enumerate(occasions):
            beam = group[number % len(group)]
            terminals[number] = [(beam, terminal_of(table, number, beam))]
            for each in group:
                found = [terminal for other, terminal in terminals[number] if other == each]
                traffic.occasion(each, table[each], starts[group] + index * LENGTH, LENGTH, NOISE, found)
    case = Case("overtaken", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)

    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "overtaken: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "overtaken: an occasion is incomplete")
    check([first_flag(case, number) for number in range(17)] == sorted(first_flag(case, number) for number in range(17)),
          "overtaken: occasions are not queued in the order of their first flags")
    check(all(occasion.sent is not None and occasion.sent <= first_flag(case, occasion.number)
              for occasion in occasions), "overtaken: an occasion is sent after its first flag")
    check(case.result.order[-1] == 1 and case.result.order[:-1] == [0] + list(range(2, 17)),
          f"overtaken: reports leave in order {case.result.order}")
    check_terminals(case, table, terminals)
    case.notes = "occasion 1 ends at cycle {:,}, terminal powers {}".format(
        occasions[1].end, ", ".join(f"{repetitions_count(case, table, 1, beam, terminal):.1f}x"
                                    for beam, terminal in terminals[1]))
    for beam, terminal in terminals[1]:
        check(repetitions_count(case, table, 1, beam, terminal) > 10,
              f"overtaken: beam {beam} power is not that of twelve symbols")
    return case


STALL_CROWDED = tuple(range(4, 16))
STALL_LONG = (2, 3)
STALL_SHORT = 0
STALL_SHORT_OCCASIONS = 12
STALL_LONG_START = 1154


def report_stall():
    """Reports held back while a long occasion's samples wait behind a held flag. rpt_ready is low until
    about cycle 235,000 (the bench opens it). Occasions 0 to 7 (R = 1 on beams 4 to 15, back to back from
    the start) give 32 detection reports and a summary each, since beams 4 to 15 find a candidate in every
    zone, and fill the 256-word report queue. Occasion 8 (R = 12 on beams 2 and 3) flags at about cycle
    85,000, and occasions 9 to 20 (R = 1 on beam 0, back to back, one sample later) carry noise alone.
    Once eight occasions are unreported, beam 0's next flag waits for a slot that only the reports free,
    and beams 2 and 3 wait behind it on stream 0. Occasion 8 must still collect its twelve symbols once
    the reports drain. Which candidates of occasions 0 to 7 pass the cap of 64 and reach the resolver is
    free, so expect.hex holds only their summaries, and free.hex marks their counts as upper bounds."""
    table = report_table(crowded=STALL_CROWDED, quiet=(STALL_SHORT,))
    traffic = Traffic(seed=32)
    schedule = [(1, mask(STALL_CROWDED))] * 8
    for number in range(8):
        for beam in STALL_CROWDED:
            traffic.occasion(beam, table[beam], number * LENGTH, LENGTH, NOISE)
    terminals = {8: [(beam, terminal_of(table, 8, beam)) for beam in STALL_LONG]}
    schedule.append((12, mask(STALL_LONG)))
    for beam in STALL_LONG:
        traffic.occasion(beam, table[beam], STALL_LONG_START, 12 * LENGTH, NOISE, [terminal_of(table, 8, beam)])
    for index in range(STALL_SHORT_OCCASIONS):
        schedule.append((1, mask((STALL_SHORT,))))
        traffic.occasion(STALL_SHORT, table[STALL_SHORT], STALL_LONG_START + 1 + index * LENGTH, LENGTH, NOISE)
    case = Case("report_stall", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)

    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "report_stall: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "report_stall: an occasion is incomplete")
    check([first_flag(case, number) for number in range(len(schedule))]
          == sorted(first_flag(case, number) for number in range(len(schedule))),
          "report_stall: occasions are not queued in the order of their first flags")
    for occasion in occasions[:8]:
        check(occasion.free_mask and occasion.detections == model.RESOLVER_ENTRIES,
              f"report_stall: occasion {occasion.number} gives {occasion.detections} reports")
    check(all(occasion.detections == 0 for occasion in occasions[9:]), "report_stall: beam 0 gives a detection")
    check(sum(occasion.detections + 1 for occasion in occasions[:8]) == 264,
          "report_stall: occasions 0 to 7 do not fill the report queue")
    check_terminals(case, table, terminals)
    for beam, terminal in terminals[8]:
        check(repetitions_count(case, table, 8, beam, terminal) > 10,
              f"report_stall: beam {beam} power is not that of twelve symbols")
    case.notes = "occasion 8 opens at cycle {:,} and ends at {:,} without back-pressure".format(
        first_flag(case, 8), occasions[8].end)
    return case


def end_together():
    """Two occasions that end in the same cycles, with the worst candidate load. Beams 2 and 3 of every
    partition have zone size 1 and scale 0, so each finds a candidate in nearly every zone, and the other
    beams scale 15.9. Occasion 0 (R = 1) is on beams 0 and 1 of every partition, occasion 1 on beam 2 of
    partitions 0 and 2 and beam 3 of partitions 1 and 3, and occasion 2 on the other beams 2 and 3. All
    beams flag at the start, full-scale random samples at the input rate, beam k of each stream 18.4k
    cycles after beam 0, so occasions 1 and 2 end within a few cycles of each other and each partition
    sends 64 candidates of each at the end. Which candidates pass the cap and reach the resolver is free,
    so expect.hex holds the summaries of occasions 1 and 2 alone, and free.hex marks their counts as upper
    bounds."""
    crowded = [beam for beam in range(model.BEAMS) if beam % 4 in (2, 3)]
    table = report_table(crowded=crowded, quiet=[beam for beam in range(model.BEAMS) if beam not in crowded])
    first = (2, 7, 10, 15)
    second = (3, 6, 11, 14)
    schedule = [(1, mask(beam for beam in range(model.BEAMS) if beam % 4 in (0, 1))), (1, mask(first)),
                (1, mask(second))]
    traffic = Traffic(seed=33)
    for beam in range(model.BEAMS):
        traffic.occasion(beam, table[beam], 0, LENGTH, FULL_SCALE)
    case = Case("end_together", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)

    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "end_together: samples dropped")
    check(all(occasion.incomplete == 0 and occasion.sent == 0 for occasion in occasions),
          "end_together: an occasion is incomplete or waits to be sent")
    check(abs(occasions[1].end - occasions[2].end) < 20, "end_together: occasions 1 and 2 do not end together")
    for number in (1, 2):
        check(all(count >= model.CANDIDATE_CAP for count in occasions[number].counts),
              f"end_together: occasion {number} finds {occasions[number].counts} candidates")
        check(occasions[number].detections == model.RESOLVER_ENTRIES,
              f"end_together: occasion {number} gives {occasions[number].detections} reports")
    check(occasions[0].detections == 0, "end_together: occasion 0 gives a detection")
    case.notes = "occasions 1 and 2 end at cycles {:,} and {:,}".format(occasions[1].end, occasions[2].end)
    return case


# heavy occasion k takes beam 3 of partition k and beam 2 of the next partition
HEAVY_ORDER = (3, 0, 1, 2)
HEAVY_QUIET = 2
STREAM_STAGGER = 4
QUIET_RATIO = 3
SECOND_GROUP = 3 * LENGTH


def heavy_beams(k):
    return (4 * k + 3, 4 * ((k + 1) % 4) + 2)


def staggered(streams):
    """Stream q presented 4q cycles later than beam timing alone gives."""
    return [[dataclasses.replace(sample, cycle=sample.cycle + STREAM_STAGGER * partition) for sample in stream]
            for partition, stream in enumerate(streams)]


def end_four():
    """Four occasions that end together, each with 128 candidates. Beams 2 and 3 of every partition have
    zone size 1 and scale 0, beams 0 and 1 scale 15.9. Every beam carries noise and one terminal, at 120
    times the noise on beams 2 and 3 and at 3 times on beams 0 and 1, which stays under their threshold.
    Beam x of stream q presents its flag at cycle 4q + 18.4x. Occasions 0 to 4 (R = 1) are queued in the
    order of their first flags: occasion 0 on beams 0 and 1 of every partition, then for k = 3, 0, 1 and 2
    an occasion on beam 3 of partition k and beam 2 of partition k + 1 (modulo 4), active 0x8004, 0x0048,
    0x0480 and 0x4800. Each partition holds three occasions and sends 64 candidates of each heavy one at
    the end, so the eight parts of the four heavy occasions fill the eight regions, and the four end within
    a few cycles of each other. Occasions 5 to 9 repeat the traffic three symbols later with the table of
    table5.hex, in which the last heavy occasion's beams 11 and 14 scale 15.9, so that three heavy
    occasions end together. Which candidates pass the cap and reach the resolver is free, so expect.hex
    holds the summaries of the heavy occasions alone, and free.hex marks their counts as upper bounds."""
    crowded = [beam for beam in range(model.BEAMS) if beam % 4 in (2, 3)]
    light = [beam for beam in range(model.BEAMS) if beam not in crowded]
    four = report_table(crowded=crowded, quiet=light)
    calmed = heavy_beams(HEAVY_QUIET)
    three = report_table(crowded=[beam for beam in crowded if beam not in calmed], quiet=light + list(calmed))
    group = [(1, mask(light))] + [(1, mask(heavy_beams(k))) for k in HEAVY_ORDER]
    schedule = group + group
    tables = [four] * len(group) + [three] * len(group)
    traffic = Traffic(seed=34)
    for start in (0, SECOND_GROUP):
        for beam in range(model.BEAMS):
            terminal = terminal_of(four, start // LENGTH, beam)
            if beam in light:
                terminal = dataclasses.replace(terminal, ratio=QUIET_RATIO)
            traffic.occasion(beam, four[beam], start, LENGTH, NOISE, [terminal])
    case = Case("end_four", schedule, tables, staggered(traffic.streams()))
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)

    occasions = case.result.occasions
    count = len(schedule)
    check(sum(case.result.dropped) == 0, "end_four: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "end_four: an occasion is incomplete")
    check([first_flag(case, number) for number in range(count)]
          == sorted(first_flag(case, number) for number in range(count)),
          "end_four: occasions are not queued in the order of their first flags")
    for base in (0, len(group)):
        firsts = [first_flag(case, base + number) for number in range(len(group))]
        check(max(firsts) - min(firsts) < 100, f"end_four: flags of occasions {base} on spread over {firsts}")
        check(all(occasions[base + number].sent is not None and occasions[base + number].sent <= firsts[number]
                  for number in range(len(group))), f"end_four: an occasion from {base} is sent after its flag")
        check(all(count == 0 for count in occasions[base].counts), f"end_four: occasion {base} finds candidates")
    for number in range(count):
        occasion = occasions[number]
        heavy = number % len(group) != 0 and not (number >= len(group) and number % len(group) == len(group) - 1)
        if heavy:
            check([count >= model.CANDIDATE_CAP for count in occasion.counts].count(True) == 2,
                  f"end_four: occasion {number} finds {occasion.counts} candidates")
            check(occasion.detections == model.RESOLVER_ENTRIES,
                  f"end_four: occasion {number} gives {occasion.detections} reports")
        elif number % len(group):
            check(occasion.counts.count(0) == 2 and not occasion.free_mask,
                  f"end_four: calmed occasion {number} finds {occasion.counts} candidates")
    for base in (1, len(group) + 1):
        ends = [occasions[base + number].end for number in range(len(HEAVY_ORDER))]
        check(max(ends) - min(ends) < 100, f"end_four: heavy occasions from {base} end at {ends}")
    case.notes = "heavy occasions end at cycles {} and {}".format(
        ", ".join(f"{occasions[number].end:,}" for number in range(1, 5)),
        ", ".join(f"{occasions[number].end:,}" for number in range(6, 10)))
    return case


# By occasion, the beams of one partition with cell, zone size, scale, preamble0, preamble1 and whether the
# beam carries a terminal. A scale of 0 gives a candidate in every zone of both slots, and a zone of 139
# gives one zone a slot, so each beam's run of candidates and its keys are fixed.
PAIR_PLANS = [
    {0: (60, 5, 0x00, 0, 27, False), 1: (60, 139, 0x00, 40, 40, False),
     2: (61, 139, 0xC0, 3, 3, True), 3: (61, 139, 0x00, 3, 9, False)},
    {8: (70, 7, 0x00, 0, 18, False), 9: (70, 12, 0x00, 45, 55, False),
     10: (71, 139, 0xC0, 5, 5, True), 11: (71, 139, 0x00, 5, 12, False)},
]
PAIR_WORDS = [59, 63]


def pair_table():
    table = report_table()
    for plan in PAIR_PLANS:
        for beam, (cell, zone, scale, preamble0, preamble1, _) in plan.items():
            table[beam] = dataclasses.replace(table[beam], cell=cell, zone=zone, scale=scale, preamble0=preamble0,
                                              preamble1=preamble1)
    return table


def pair_misses(found):
    """Pairs of one key at words 2k and 2k + 1 of a partition's candidates that find no entry."""
    kept = set()
    misses = 0
    for first, second in zip(found[0::2], found[1::2] + [None]):
        if second and first.key == second.key and first.key not in kept and len(kept) == model.RESOLVER_ENTRIES:
            misses += 1
        for candidate in (first, second):
            if candidate and len(kept) < model.RESOLVER_ENTRIES:
                kept.add(candidate.key)
    return misses


def resolve_in_arrival_order(case):
    """Reports and summaries of a case whose candidates reach the resolver in a known order: partition by
    partition, each partition's in the order in which its beams were searched, slot 0 before slot 1 and
    zones in ascending order, as the model lists them. The counts are then exact."""
    for occasion in case.result.occasions:
        check(max(occasion.counts) <= model.CANDIDATE_CAP, f"{case.name}: occasion {occasion.number} is capped")
        reports, overflow = model.resolve([candidate for found in occasion.candidates for candidate in found])
        occasion.words = sorted(model.report_word(occasion.number, report) for report in reports)
        occasion.detections = len(reports)
        occasion.summary = model.summary_word(occasion.number, len(reports), overflow, 0, occasion.incomplete,
                                              occasion.active)
        occasion.free_mask = 0


def pair_overflow():
    """Pairs of one key that find no resolver entry. Two occasions of R = 1, occasion 0 on beams 0 to 3 and
    occasion 1 on beams 8 to 11, one sample later, with noise and, on beams 2 and 10, one terminal. Each
    occasion's candidates come from one partition (59 and 63 of them), so the order in which they reach the
    resolver is fixed, with more than 32 keys. In occasion 0, beam 0 (zone size 5) gives 54 keys, beam 1
    (zone size 139) gives one key in both slots at words 54 and 55, and beams 2 and 3, of one cell, give
    one key at words 56 and 57. In occasion 1, beam 8 (zone size 7) fills the 32 entries, its slot 1
    starting on the key of slot 0's last zone, beam 9 (zone size 12) gives one key in the last zone of
    slot 0 and the first of slot 1 at words 48 and 49, and beams 10 and 11, of one cell, give one key at
    words 60 and 61. None of these keys has an entry, so both candidates of each such pair count in
    resolver_overflow, and expect.hex holds every report and the exact summaries."""
    table = pair_table()
    traffic = Traffic(seed=35)
    schedule = []
    for number, plan in enumerate(PAIR_PLANS):
        schedule.append((1, mask(plan)))
        for beam, (*_, loud) in plan.items():
            terminals = [Terminal(slot=0, zone=0, timing=(7 * beam + 4) % LENGTH, ratio=150)] if loud else []
            traffic.occasion(beam, table[beam], number, LENGTH, NOISE, terminals)
    case = Case("pair_overflow", schedule, [table] * len(schedule), traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)

    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "pair_overflow: samples dropped")
    check(all(occasion.incomplete == 0 and occasion.sent == 0 for occasion in occasions),
          "pair_overflow: an occasion is incomplete or waits to be sent")
    check(first_flag(case, 0) < first_flag(case, 1), "pair_overflow: occasions are not queued in flag order")
    misses = []
    for number, plan in enumerate(PAIR_PLANS):
        occasion = occasions[number]
        partition = min(plan) // model.PARTITION_BEAMS
        found = occasion.candidates[partition]
        check(sum(occasion.counts) == len(found) == PAIR_WORDS[number],
              f"pair_overflow: occasion {number} finds {occasion.counts} candidates")
        check([candidate.beam for candidate in found] == sorted(candidate.beam for candidate in found),
              f"pair_overflow: occasion {number} candidates are not in beam order")
        check(len({candidate.key for candidate in found}) > model.RESOLVER_ENTRIES,
              f"pair_overflow: occasion {number} has 32 keys or fewer")
        misses.append(pair_misses(found))
        check(misses[-1] == 2, f"pair_overflow: occasion {number} has {misses[-1]} pairs of one key without entry")
    resolve_in_arrival_order(case)
    overflows = [occasion.summary >> 41 & 0xFF for occasion in occasions]
    check(all(occasion.detections == model.RESOLVER_ENTRIES for occasion in occasions),
          "pair_overflow: an occasion has entries left")
    case.notes = "resolver overflow {}, of which {} pairs of one key without entry".format(
        " and ".join(str(overflow) for overflow in overflows), " and ".join(str(miss) for miss in misses))
    return case


CASES = [overtaken, report_stall, end_together, end_four, pair_overflow]
ORDERED = ("pair_overflow",)


def verify(case):
    result = case.result
    check(result.margin >= model.WINDOW_MARGIN, f"{case.name}: a sample is {result.margin} cycles from a window edge")
    ordered = case.name in ORDERED
    for occasion in result.occasions:
        check(ordered or occasion.order_free or occasion.free_mask,
              f"{case.name}: occasion {occasion.number} depends on order")
        keys = [(candidate.beam, candidate.key) for found in occasion.candidates for candidate in found]
        check(ordered or occasion.free_mask or len(set(keys)) == len(keys),
              f"{case.name}: one beam gives two candidates of one key")


def readme(builder):
    text = builder.__doc__.split("\n\n")[0]
    lines = " ".join(line.strip() for line in text.splitlines())
    return textwrap.fill(f"Written by model/gen_report_cases.py from the reference model. {lines}", 100) + "\n"


def files_of(builder, case):
    files = case_files(case)
    files["README"] = readme(builder)
    return files


def write(builder, case, root):
    folder = root / "tests" / "cases" / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for path in folder.iterdir():
        path.unlink()
    files = files_of(builder, case)
    for name, text in files.items():
        (folder / name).write_text(text)
    return sum(len(text) for text in files.values())


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    for builder in CASES:
        case = builder()
        verify(case)
        size = write(builder, case, root)
        print(describe(case, size) + "  " + case.notes)


if __name__ == "__main__":
    main()
