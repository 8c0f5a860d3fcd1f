#!/usr/bin/env python3
import dataclasses
import pathlib
import sys

import prach_model as model
from gen_cases import Case, Terminal, Traffic, beam_params, check, describe, peak_lag, reported, verify, write
from prach_model import LENGTH

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOISE = 8192
OCCASIONS = 2

# roots whose increment passes 139 where theta is within 3 of 139, by global beam
WRAP_ROOTS = {0: (9, 0), 2: (130, 1), 5: (136, 0), 10: (137, 1), 15: (138, 0)}

# zone size 1 on one beam of each partition, with terminals on adjacent lags, first lag and count by root slot
RUN_BEAMS = (3, 6, 9, 12)
RUNS = {0: (6, 3), 1: (30, 2)}
RUN_SCALE = 0xC0
RUN_RATIO = 40

BOUNDARY_RATIOS = [9.0 + 0.25 * step for step in range(32)]

# noise scales by local beam, rising, so that each beam's terminal fails with the next beam's
NOISE_SCALES = (0x30, 0x44, 0x58, 0x6C)


def boundary_params(beam, number):
    zone = [13, 11, 17, 9, 15, 12][(beam + number) % 6]
    roots = ((11 * beam + 23 * number + 2) % 137 + 1, (37 * beam + 19 * number + 70) % 137 + 1)
    if beam in WRAP_ROOTS:
        root, slot = WRAP_ROOTS[beam]
        roots = (root, roots[1]) if slot == 0 else (roots[0], root)
    return beam_params(beam, cell=(29 * number + 7 * beam + 60) % 256, zone=zone, roots=roots,
                       delay=(19 * beam + 41 * number + 6) % 110, noise_scale=NOISE_SCALES[beam % 4])


def boundary_terminal(beam, number, params, ratio):
    slot = WRAP_ROOTS[beam][1] if beam in WRAP_ROOTS else (beam + number) % 2
    zones = LENGTH // params.zone
    return Terminal(slot=slot, zone=(5 * beam + 3 * number + 1) % zones,
                    timing=(3 * beam + number) % params.zone, ratio=ratio)


def profiles(samples, params):
    raw = [(i, q) for _, _, i, q in samples]
    derotated = model.derotate(raw, params.doppler, params.rate)
    return [model.profile_of(derotated, params.root(slot)) for slot in (0, 1)]


def highest_scale(samples, params, terminal):
    """The largest scale at which the terminal's zone still gives a candidate, or None."""
    profile = profiles(samples, params)[terminal.slot]
    _, nsum, ncount = model.noise(profile, params.noise_scale)
    zone = terminal.zone
    lags = [(lag + params.delay) % LENGTH for lag in range(zone * params.zone, (zone + 1) * params.zone)]
    peak = max(int(profile[lag]) for lag in lags)
    if int(profile[peak_lag(params, terminal)]) != peak:
        return None
    return (16 * peak * ncount - 1) // nsum


def boundary_beam(beam, number):
    """Samples and parameters of a beam whose terminal passes at its scale and fails one step higher.

    The scale is even, so a scale with bit 0 set loses the terminal. The terminal also fails with the
    noise scale of the next beam of the partition, which counts more lags as quiet.
    """
    params = boundary_params(beam, number)
    for trial, ratio in enumerate(BOUNDARY_RATIOS):
        terminal = boundary_terminal(beam, number, params, ratio)
        traffic = Traffic(seed=100 * number + beam + 1000 * trial)
        traffic.occasion(beam, params, LENGTH * number, LENGTH, NOISE, [terminal])
        samples = traffic.beams[beam]
        scale = highest_scale(samples, params, terminal)
        if scale is None or scale % 2 or not 32 <= scale <= 254:
            continue
        if beam % 4 < 3:
            stricter = dataclasses.replace(params, noise_scale=NOISE_SCALES[beam % 4 + 1])
            if highest_scale(samples, stricter, terminal) >= scale:
                continue
        params.scale = scale
        found = [candidate for slot, profile in enumerate(profiles(samples, params))
                 for candidate in model.search(profile, params, slot, beam)]
        if len(found) == 1:
            return samples, params, terminal
    raise AssertionError(f"boundary: no even scale for beam {beam} in occasion {number}")


def run_terminals():
    return [Terminal(slot=slot, zone=first + step, timing=0, ratio=RUN_RATIO)
            for slot, (first, count) in RUNS.items() for step in range(count)]


def run_beam(beam, number):
    params = beam_params(beam, cell=(29 * number + 7 * beam + 60) % 256, zone=1, roots=(17 + number, 122 - number),
                         delay=0, scale=RUN_SCALE, noise_scale=NOISE_SCALES[beam % 4])
    params.preamble1 = 32
    traffic = Traffic(seed=500 + 100 * number + beam)
    traffic.occasion(beam, params, LENGTH * number, LENGTH, NOISE, run_terminals())
    return traffic.beams[beam], params


def boundary():
    """Two back-to-back occasions of R = 1, on banks 0 and 1, with every beam active.

    Each beam but four carries one terminal, and its scale is the largest even scale at which the
    terminal's zone still gives a candidate, so the candidate is lost one scale step higher. The noise
    scale rises with the beam's place in its partition, and the terminal of every beam but the last of
    its partition is also lost with the noise scale of the next beam, so beams of one partition differ
    in every parameter word. Beams 0,
    2, 5, 10 and 15 correlate that terminal against a root (9, 130, 136, 137 or 138) whose increment
    passes 139 in a step where theta is within 3 of 139, so a wrong reduction gives theta a value past
    the table. Beams 3, 6, 9 and 12, one in each partition, have zone size 1 and delay 0, with terminals
    on lags 6 to 8 of root slot 0 and on lags 30 and 31 of root slot 1. The search meets the end of each
    later zone of a run while the candidate before it is still held, and waits there, at lags 7 and 8
    (fields 1 and 2 of their word) and 31 (field 1), so the next word can arrive before the search is
    done with this one. Each occasion gives 32 reports, which fill the resolver.
    """
    traffic = Traffic(seed=0)
    tables = [[None] * model.BEAMS for _ in range(OCCASIONS)]
    terminals = [{} for _ in range(OCCASIONS)]
    for number in range(OCCASIONS):
        for beam in range(model.BEAMS):
            if beam in RUN_BEAMS:
                samples, params = run_beam(beam, number)
                terminals[number][beam] = run_terminals()
            else:
                samples, params, terminal = boundary_beam(beam, number)
                terminals[number][beam] = [terminal]
            traffic.beams[beam] += samples
            tables[number][beam] = params
    case = Case("boundary", [(1, 0xFFFF)] * OCCASIONS, tables, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)

    for number in range(OCCASIONS):
        occasion = case.result.occasions[number]
        table = tables[number]
        check(occasion.incomplete == 0, f"boundary: occasion {number} incomplete")
        for beam, found in terminals[number].items():
            for terminal in found:
                preamble = (table[beam].preamble(terminal.slot) + terminal.zone) % 64
                check(reported(occasion, beam, table[beam].cell, preamble, terminal.timing),
                      f"boundary: occasion {number} beam {beam} misses a terminal")
        check(occasion.detections == sum(len(found) for found in terminals[number].values()),
              f"boundary: occasion {number} gives {occasion.detections} reports")
    return case


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    case = boundary()
    verify(case)
    size = write(case, root)
    print(describe(case, size))


if __name__ == "__main__":
    main()
