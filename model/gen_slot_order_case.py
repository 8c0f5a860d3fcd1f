#!/usr/bin/env python3
# writes tests/cases/slot_order from the reference model
import pathlib
import sys

import prach_model as model
from gen_cases import Case, Terminal, Traffic, beam_params, check, even_cycle, write
from prach_model import CANDIDATE_CAP, LENGTH, POWER_MAX, RESOLVER_ENTRIES, Sample

ROOT = pathlib.Path(__file__).resolve().parent.parent

# beams 0 and 1 of partition 0, one cell
FIRST = 0
SECOND = 1
SCHEDULE = [(1, 1 << FIRST | 1 << SECOND)]
CELL = 77
PREAMBLE = 10
ZONE = 5
NOISE = 8192
SECOND_LAG = 20

# a terminal in each zone of beam 1's slot 0 that passes the cap
LOUD = [Terminal(0, zone, (3 * zone + 1) % ZONE, 20) for zone in range(10)]


def slot_order_table():
    table = [beam_params(beam, cell=beam, zone=13, roots=(beam + 1, beam + 2), delay=0, scale=0xFF)
             for beam in range(model.BEAMS)]
    for beam, roots, delay in ((FIRST, (31, 97), 12), (SECOND, (58, 121), 41)):
        params = beam_params(beam, cell=CELL, zone=ZONE, roots=roots, delay=delay, scale=0)
        params.preamble0 = PREAMBLE
        params.preamble1 = PREAMBLE
        table[beam] = params
    return table


def partition_streams(traffic):
    samples = []
    for beam in (FIRST, SECOND):
        for index, first, i, q in traffic.beams[beam]:
            samples.append(Sample(traffic.timing(index, beam, traffic.base), beam, first, i, q))
    samples.sort(key=lambda sample: sample.cycle)
    return [samples, [], [], []]


def slot_order():
    """One occasion of R = 1 on beams 0 and 1 of partition 0, one cell, zone size 5 and scale 0, so
    each of the 27 zones of both root slots gives a candidate, 108 in all. Both slots of both beams
    start at preamble 10, which gives 27 keys, few enough that the reports do not depend on the
    arrival order. Beam 1 starts 20 samples after beam 0, so beam 0 is searched first and sends its
    54 candidates. The cap of 64 then leaves 10, which must be the first 10 of beam 1's slot 0,
    because a beam's slot 0 candidates come before its slot 1 candidates. Beam 1 carries a terminal
    on root slot 0 in each of those 10 zones, so each of their keys is reported from beam 1's slot 0,
    and a slot 1 candidate sent among them moves at least one report.
    """
    table = slot_order_table()
    traffic = Traffic(seed=12, timing=even_cycle)
    traffic.occasion(FIRST, table[FIRST], 0, LENGTH, NOISE)
    traffic.occasion(SECOND, table[SECOND], SECOND_LAG, LENGTH, NOISE, LOUD)
    case = Case("slot_order", list(SCHEDULE), [table], partition_streams(traffic))
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)
    occasion = case.result.occasions[0]
    check(case.result.margin >= model.WINDOW_MARGIN, f"slot_order: a sample is {case.result.margin} cycles "
          "from a window edge")

    # beam 0's slots, then beam 1's slot 0 up to the cap
    found = occasion.candidates[0]
    zones = LENGTH // ZONE
    check([candidate.beam for candidate in found] == [FIRST] * 2 * zones + [SECOND] * 2 * zones,
          f"slot_order: {len(found)} candidates, not one in every zone")
    sent = found[:CANDIDATE_CAP]
    cut = sent[2 * zones:]
    check(0 < len(cut) < zones, "slot_order: the cap does not fall in beam 1's slot 0")

    reports, overflow = model.resolve(sent)
    keys = {candidate.key for candidate in sent}
    check(len(keys) == zones <= RESOLVER_ENTRIES and overflow == 0, "slot_order: wrong key count")
    check(all(candidate.power < POWER_MAX for candidate in found), "slot_order: a power is clamped")
    for key in keys:
        powers = [candidate.power for candidate in sent if candidate.key == key]
        strongest = [candidate.beam for candidate in sent if candidate.key == key and candidate.power == max(powers)]
        check(len(strongest) == len(set(strongest)), f"slot_order: one beam gives two equal peaks for key {key}")
    loud = [report for report in reports if report.beam == SECOND]
    check(len(loud) == len(cut), f"slot_order: beam 1 wins {len(loud)} keys, expected {len(cut)}")

    # a slot 1 candidate of beam 1 sent in place of any one of the cut changes a report
    for early in found[3 * zones:3 * zones + len(cut)]:
        for dropped in cut:
            other = [candidate for candidate in sent if candidate is not dropped] + [early]
            check(set(model.resolve(other)[0]) != set(reports),
                  "slot_order: a slot 1 candidate sent early leaves the reports alone")

    occasion.words = sorted(model.report_word(0, report) for report in reports)
    occasion.summary = model.summary_word(0, len(reports), overflow, len(found) - CANDIDATE_CAP,
                                          occasion.incomplete, SCHEDULE[0][1])
    occasion.detections = len(reports)
    occasion.free_mask = 0
    occasion.order_free = True
    return case


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    case = slot_order()
    size = write(case, root)
    occasion = case.result.occasions[0]
    print(f"{case.name:9} {len(case.schedule)} occasion  {occasion.detections:3} detection reports  "
          f"{sum(occasion.counts)} candidates  {case.streams[0][-1].cycle + 1:7,} cycles of traffic  {size:9,} bytes")


if __name__ == "__main__":
    main()
