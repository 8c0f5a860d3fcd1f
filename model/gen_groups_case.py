#!/usr/bin/env python3
# writes tests/cases/groups and tests/cases/regions from the reference model
import math
import pathlib
import sys

import prach_model as model
from gen_cases import (BEAM_SAMPLE_CYCLES, Case, Terminal, Traffic, beam_params, candidate_of, check, describe,
                       verify, write)
from prach_model import LENGTH, Sample

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192
BASE = 100


def spaced_streams(traffic, cycle_of):
    """Streams from the traffic's beams, with cycle_of(partition, local beam, sample index) giving each cycle."""
    streams = []
    for partition in range(4):
        samples = []
        for local in range(model.PARTITION_BEAMS):
            for index, first, i, q in traffic.beams[model.PARTITION_BEAMS * partition + local]:
                samples.append(Sample(cycle_of(partition, local, index), local, first, i, q))
        samples.sort(key=lambda sample: sample.cycle)
        cycles = [sample.cycle for sample in samples]
        check(all(later > earlier for earlier, later in zip(cycles, cycles[1:])), f"stream {partition}: cycles repeat")
        streams.append(samples)
    return streams


# groups X, Y, Z and W, by global beam; X and Y share stream 0
GROUPS = [(0, 1), (2, 3), (4, 5), (8, 9)]
ROUNDS = 4
# Each stream's flags come within six cycles, and stream 1 and 2 follow stream 0 by 10 and 20 cycles, so the
# first flags come in the order X, Y, Z, W.
FLAG_OFFSETS = (0, 1, 5, 6)
STREAM_OFFSETS = (0, 10, 20, 30)


def groups_table():
    return [beam_params(beam, cell=50 + beam, zone=[13, 11, 17, 12][beam % 4],
                        roots=((19 * beam + 5) % 137 + 1, (43 * beam + 29) % 137 + 1), delay=(13 * beam + 3) % 60)
            for beam in range(model.BEAMS)]


def groups_terminal(table, round_, beam):
    zones = LENGTH // table[beam].zone
    return Terminal(slot=(round_ + beam) % 2, zone=(5 * beam + 3 * round_) % zones,
                    timing=(7 * beam + round_) % table[beam].zone, ratio=120)


def groups_cycle(partition, local, index):
    base = BASE + STREAM_OFFSETS[partition]
    if index % LENGTH == 0:
        return base + math.floor(index * BEAM_SAMPLE_CYCLES) + FLAG_OFFSETS[local]
    return base + math.floor((4 * index + local) * BEAM_SAMPLE_CYCLES / 4)


def groups():
    """Four groups of beams, X (beams 0 and 1) and Y (beams 2 and 3) on stream 0, Z (beams 4 and 5) on
    stream 1 and W (beams 8 and 9) on stream 2, each with back-to-back occasions of R = 1 at the full input
    rate for four rounds. The occasions are queued in the order of their first flags, X, Y, Z, W in every
    round. Each group keeps two occasions unreported and its partition two that it has not yet ended, so
    the sixteen occasions stay within eight slots and four places a partition, and every occasion must be
    sent before its flags arrive. Every beam carries one terminal in each occasion."""
    table = groups_table()
    traffic = Traffic(seed=14)
    schedule = []
    for round_ in range(ROUNDS):
        for beams in GROUPS:
            schedule.append((1, sum(1 << beam for beam in beams)))
            for beam in beams:
                traffic.occasion(beam, table[beam], LENGTH * round_, LENGTH, NOISE,
                                 [groups_terminal(table, round_, beam)])
    case = Case("groups", schedule, [table] * len(schedule), spaced_streams(traffic, groups_cycle))
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "groups: samples dropped")
    check(all(occasion.incomplete == 0 for occasion in occasions), "groups: an occasion is incomplete")
    firsts = [min(track.join for track in occasion.tracks if track.join is not None) for occasion in occasions]
    check(firsts == sorted(firsts), "groups: occasions are not queued in the order of their first flags")
    for number, occasion in enumerate(occasions):
        round_ = number // len(GROUPS)
        for beam in GROUPS[number % len(GROUPS)]:
            terminal = groups_terminal(table, round_, beam)
            preamble = table[beam].preamble(terminal.slot) + terminal.zone
            check(candidate_of(occasion, beam, preamble), f"groups: occasion {number} beam {beam} misses its terminal")
    return case


# occasions X, Y and Z by partition and global beam, with the cycle of each beam's flag
REGION_GROUPS = [{0: 0, 4: 30}, {1: 30, 5: 60}, {2: 60, 6: 0, 7: 4}]
REGION_CELLS = (60, 61, 62)


def regions_table():
    table = [beam_params(beam, cell=beam, zone=13, roots=(beam + 1, beam + 2), delay=0, scale=0xFF)
             for beam in range(model.BEAMS)]
    for group, cell in zip(REGION_GROUPS, REGION_CELLS):
        for beam in group:
            table[beam] = beam_params(beam, cell=cell, zone=13,
                                      roots=((37 * beam + 11) % 137 + 1, (59 * beam + 71) % 137 + 1),
                                      delay=(17 * beam + 6) % 50, scale=0x40)
    return table


def regions_terminals(beam):
    return [Terminal(0, (3 * beam + 1) % 10, (5 * beam) % 13, 100), Terminal(1, (7 * beam + 4) % 10, 2, 140)]


def regions():
    """Three occasions of R = 1, X (beams 0 and 4), Y (beams 1 and 5) and Z (beam 2, beams 6 and 7), each
    with beams in partitions 0 and 1, whose flags arrive within 60 cycles: in partition 0 X at cycle 0, Y
    at 30 and Z at 60, in partition 1 Z at 0 and 4, X at 30 and Y at 60. A beam scale of 4 and two
    terminals on every beam give candidates from every occasion and partition, six occasion parts that
    hold candidates at once, three of them from partition 0. The beams of one occasion share a cell and
    a zone size, so their candidates meet in the resolver. No candidate may be lost."""
    table = regions_table()
    traffic = Traffic(seed=15)
    for group in REGION_GROUPS:
        for beam in group:
            traffic.occasion(beam, table[beam], 0, LENGTH, NOISE, regions_terminals(beam))
    offsets = {beam: offset for group in REGION_GROUPS for beam, offset in group.items()}

    def cycle_of(partition, local, index):
        return BASE + offsets[model.PARTITION_BEAMS * partition + local] + math.floor(index * BEAM_SAMPLE_CYCLES)

    schedule = [(1, sum(1 << beam for beam in group)) for group in REGION_GROUPS]
    case = Case("regions", schedule, [table] * len(schedule), spaced_streams(traffic, cycle_of))
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasions = case.result.occasions
    check(sum(case.result.dropped) == 0, "regions: samples dropped")
    check(all(occasion.incomplete == 0 and occasion.counts[0] and occasion.counts[1] for occasion in occasions),
          "regions: an occasion part sends no candidate")
    check(max(occasion.counts[partition] for occasion in occasions for partition in (0, 1)) <= model.CANDIDATE_CAP,
          "regions: a partition reaches the cap")
    ends = [occasion.end for occasion in occasions]
    check(max(ends) - min(ends) < model.PROFILE_CYCLES, "regions: the occasions do not end together")
    for group, occasion in zip(REGION_GROUPS, occasions):
        for beam in group:
            for terminal in regions_terminals(beam):
                preamble = table[beam].preamble(terminal.slot) + terminal.zone
                check(candidate_of(occasion, beam, preamble), f"regions: beam {beam} misses a terminal")
    case.parts = [occasion.counts[:2] for occasion in occasions]
    return case


CASES = [groups, regions]


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    for builder in CASES:
        case = builder()
        verify(case)
        size = write(case, root)
        line = describe(case, size)
        if case.name == "regions":
            line += "  candidates " + ", ".join(f"{first}+{second}" for first, second in case.parts)
        print(line)


if __name__ == "__main__":
    main()
