#!/usr/bin/env python3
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

# zone size 1 on one beam of partitions 0 and 3, with pairs of terminals on adjacent lags
PAIR_BEAMS = (3, 12)
PAIR_LAGS = {0: (6, 30, 52), 1: (88,)}
PAIR_SCALE = 0xC0
PAIR_RATIO = 40

BOUNDARY_RATIOS = [9.0 + 0.25 * step for step in range(16)]


def boundary_params(beam, number):
    zone = [13, 11, 17, 9, 15, 12][(beam + number) % 6]
    roots = ((11 * beam + 23 * number + 2) % 137 + 1, (37 * beam + 19 * number + 70) % 137 + 1)
    if beam in WRAP_ROOTS:
        root, slot = WRAP_ROOTS[beam]
        roots = (root, roots[1]) if slot == 0 else (roots[0], root)
    return beam_params(beam, cell=(29 * number + 7 * beam + 60) % 256, zone=zone, roots=roots,
                       delay=(19 * beam + 41 * number + 6) % 110)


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

    The scale is even, so a scale with bit 0 set loses the terminal.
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
        params.scale = scale
        found = [candidate for slot, profile in enumerate(profiles(samples, params))
                 for candidate in model.search(profile, params, slot, beam)]
        if len(found) == 1:
            return samples, params, terminal
    raise AssertionError(f"boundary: no even scale for beam {beam} in occasion {number}")


def pair_terminals():
    return [Terminal(slot=slot, zone=lag + step, timing=0, ratio=PAIR_RATIO)
            for slot, lags in PAIR_LAGS.items() for lag in lags for step in (0, 1)]


def pair_beam(beam, number):
    params = beam_params(beam, cell=(29 * number + 7 * beam + 60) % 256, zone=1, roots=(17 + number, 122 - number),
                         delay=0, scale=PAIR_SCALE)
    params.preamble1 = 32
    traffic = Traffic(seed=500 + 100 * number + beam)
    traffic.occasion(beam, params, LENGTH * number, LENGTH, NOISE, pair_terminals())
    return traffic.beams[beam], params


def boundary():
    """Two back-to-back occasions of R = 1, on banks 0 and 1, with every beam active.

    Each beam but two carries one terminal, and its scale is the largest even scale at which the
    terminal's zone still gives a candidate, so the candidate is lost one scale step higher. Beams 0,
    2, 5, 10 and 15 correlate that terminal against a root (9, 130, 136, 137 or 138) whose increment
    passes 139 in a step where theta is within 3 of 139, so a wrong reduction gives theta a value past
    the table. Beams 3 and 12 have zone size 1 and pairs of terminals on adjacent lags: the search meets
    the second zone's end while the first zone's candidate is still held, and waits there. With delay 0,
    the lags where it waits are 7, 31 and 53 in root slot 0, in fields 1, 1 and 2 of their words, and
    89 in root slot 1, field 2.
    """
    traffic = Traffic(seed=0)
    tables = [[None] * model.BEAMS for _ in range(OCCASIONS)]
    terminals = [{} for _ in range(OCCASIONS)]
    for number in range(OCCASIONS):
        for beam in range(model.BEAMS):
            if beam in PAIR_BEAMS:
                samples, params = pair_beam(beam, number)
                terminals[number][beam] = pair_terminals()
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
