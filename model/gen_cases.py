#!/usr/bin/env python3
import dataclasses
import functools
import math
import pathlib
import shutil
import sys

import numpy as np

import prach_model as model
import tables
from prach_model import LENGTH, SYMBOL_CYCLES, BeamParams, Sample

ROOT = pathlib.Path(__file__).resolve().parent.parent
FULL_SCALE = 32768
BEAM_SAMPLE_CYCLES = SYMBOL_CYCLES / LENGTH


@dataclasses.dataclass
class Terminal:
    slot: int
    zone: int
    timing: int
    ratio: float = 0.0
    amplitude: float = 0.0


@dataclasses.dataclass
class Case:
    name: str
    schedule: list
    beam_tables: list
    streams: list
    result: model.Result = None
    ratios: tuple = None


def zadoff_chu(root):
    return np.exp(-2j * np.pi * np.array(model.theta(root)) / LENGTH)


@functools.cache
def noise_floor(noise):
    rng = np.random.default_rng(0)
    total = 0.0
    for _ in range(16):
        raw = rng.integers(-noise, noise, size=(LENGTH, 2))
        derotated = model.derotate([(int(i), int(q)) for i, q in raw], 0, 0)
        total += model.power(*model.correlate(derotated, 25)).mean()
    return total / 16


@functools.cache
def unit_peak():
    signal = 8192 * zadoff_chu(25)
    derotated = model.derotate([(round(v.real), round(v.imag)) for v in signal], 0, 0)
    return float(model.power(*model.correlate(derotated, 25)).max())


def amplitude(terminal, noise):
    if terminal.amplitude:
        return terminal.amplitude
    return 8192 * math.sqrt(terminal.ratio * noise_floor(noise) / unit_peak())


def even_cycle(index, beam, base):
    return base + math.floor((4 * index + beam) * BEAM_SAMPLE_CYCLES / 4)


def grouped_flags_cycle(index, beam, base, offsets=(0, 1, 5, 6)):
    if index != LENGTH:
        return even_cycle(index, beam, base)
    return base + math.floor(index * BEAM_SAMPLE_CYCLES) + offsets[beam]


def burst_cycle(index, beam, base):
    burst = 8 * BEAM_SAMPLE_CYCLES
    if index // 8 % 2 == 0:
        return base + math.floor((index // 8) * burst + beam * burst / 4) + index % 8
    return base + math.floor((index // 8) * burst + beam // 2 * burst / 2) + 2 * (index % 8) + beam % 2


class Traffic:
    def __init__(self, seed, base=100, timing=even_cycle):
        self.rng = np.random.default_rng(seed)
        self.base = base
        self.timing = timing
        self.beams = [[] for _ in range(model.BEAMS)]

    def occasion(self, beam, params, start, count, noise, terminals=(), first=True):
        raw = self.rng.integers(-noise, noise, size=(count, 2)).astype(float)
        signal = np.zeros(count, dtype=complex)
        sample = np.arange(count)
        phase = (sample * params.doppler + params.rate * sample * (sample - 1) // 2) % (1 << 24)
        rotation = np.exp(2j * np.pi * phase / (1 << 24))
        for terminal in terminals:
            shift = terminal.zone * params.zone + params.delay + terminal.timing
            reference = zadoff_chu(params.root(terminal.slot))
            signal += amplitude(terminal, noise) * reference[(sample % LENGTH - shift) % LENGTH]
        signal *= rotation
        raw[:, 0] += signal.real
        raw[:, 1] += signal.imag
        values = np.clip(np.round(raw), -FULL_SCALE, FULL_SCALE - 1).astype(int)
        for offset in range(count):
            flag = first and offset == 0
            self.beams[beam].append((start + offset, flag, int(values[offset, 0]), int(values[offset, 1])))

    def filler(self, beam, start, count, noise):
        self.occasion(beam, BeamParams(), start, count, noise, first=False)

    def streams(self):
        streams = []
        for partition in range(4):
            samples = []
            for local in range(model.PARTITION_BEAMS):
                for index, first, i, q in self.beams[4 * partition + local]:
                    samples.append(Sample(self.timing(index, local, self.base), local, first, i, q))
            samples.sort(key=lambda sample: sample.cycle)
            cycles = [sample.cycle for sample in samples]
            check(not cycles or cycles[0] >= 0 and all(later > earlier for earlier, later in zip(cycles, cycles[1:])),
                  f"stream {partition}: cycles must increase")
            streams.append(samples)
        return streams


def signed_spread(beam, scale, offset=0):
    return ((beam * 2654435761 + offset) % 2001 - 1000) * scale


def beam_params(beam, cell, zone, roots, delay, scale=0x80, noise_scale=0x40, doppler=None, rate=None):
    return BeamParams(doppler=signed_spread(beam, 3989, 17) if doppler is None else doppler,
                      rate=signed_spread(beam, 1, 5) // 10 if rate is None else rate,
                      delay=delay, cell=cell, scale=scale, zone=zone,
                      root0=roots[0], root1=roots[1],
                      preamble0=0, preamble1=LENGTH // zone, noise_scale=noise_scale)


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def reported(occasion, beam, cell, preamble, timing=None):
    for word in occasion.words:
        if ((word >> 29) & 0xF, (word >> 47) & 0xFF, (word >> 41) & 0x3F) == (beam, cell, preamble):
            if timing is None or (word >> 33) & 0xFF == timing:
                return word
    return None


def candidate_of(occasion, beam, preamble):
    for found in occasion.candidates:
        for candidate in found:
            if candidate.beam == beam and candidate.preamble == preamble:
                return candidate
    return None


def noise_estimate(case, number, beam, slot):
    occasion = case.result.occasions[number]
    params = case.beam_tables[number][beam]
    raw = [(i, q) for i, q, _, _ in occasion.tracks[beam].samples]
    symbols = len(raw) // LENGTH * LENGTH
    derotated = model.derotate(raw[:symbols], params.doppler, params.rate)
    profile = model.profile_of(derotated, params.root(slot))
    total, nsum, ncount = model.noise(profile, params.noise_scale)
    return total, nsum / ncount


WORKLOAD_ZONES = [13, 11, 17, 9, 23, 12, 15, 19]
WORKLOAD_ROOTS = [(25, 114), (34, 105), (61, 78), (7, 132), (88, 51), (101, 38), (113, 26), (129, 10)]


def workload_table(scale=0x78):
    return [beam_params(beam, cell=40 + beam % 8, zone=WORKLOAD_ZONES[beam % 8],
                        roots=WORKLOAD_ROOTS[beam % 8], delay=(11 * beam + 4) % 60, scale=scale)
            for beam in range(model.BEAMS)]


def workload_terminals(occasion):
    if occasion == 0:
        return {0: [Terminal(0, 3, 4, 80)], 8: [Terminal(0, 3, 4, 60)],
                5: [Terminal(1, 2, 0, 100)], 10: [Terminal(0, 7, 9, 50)],
                7: [Terminal(1, 1, 2, 66)], 15: [Terminal(1, 1, 2, 70)]}
    return {2: [Terminal(0, 5, 3, 90)], 3: [Terminal(1, 10, 1, 60)], 12: [Terminal(0, 0, 7, 75)],
            9: [Terminal(1, 4, 8, 55), Terminal(0, 0, 0, 120)], 14: [Terminal(0, 8, 11, 85)]}


def workload():
    """Peak workload: every beam active with two roots, full-scale random samples at the
    full input rate, two back-to-back occasions of R = 2 with six terminals each. Beams b
    and b + 8 share a cell, and two terminals are heard by both beams of their cell."""
    table = workload_table()
    traffic = Traffic(seed=1)
    for number in range(2):
        terminals = workload_terminals(number)
        for beam in range(model.BEAMS):
            traffic.occasion(beam, table[beam], 2 * LENGTH * number, 2 * LENGTH, FULL_SCALE,
                             terminals.get(beam, ()))
    case = Case("workload", [(2, 0xFFFF), (2, 0xFFFF)], [table, table], traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    for number in range(2):
        occasion = case.result.occasions[number]
        for beam, terminals in workload_terminals(number).items():
            for terminal in terminals:
                preamble = table[beam].preamble(terminal.slot) + terminal.zone
                check(candidate_of(occasion, beam, preamble), f"workload: beam {beam} misses its terminal")
    return case


def detect_table():
    table = []
    for beam in range(model.BEAMS):
        zone = [13, 11, 13, 17, 12, 19, 9, 15][beam % 8]
        roots = ((7 * beam + 3) % 137 + 1, (29 * beam + 11) % 137 + 1)
        table.append(beam_params(beam, cell=20 + beam, zone=zone, roots=roots, delay=(17 * beam + 9) % 70))
    table[2].delay = 5
    table[7].scale = 0xA8
    table[9] = dataclasses.replace(table[4], delay=31, cell=table[4].cell,
                                   doppler=table[9].doppler, rate=table[9].rate)
    table[TIE_BEAMS[1]] = dataclasses.replace(table[TIE_BEAMS[0]], delay=table[TIE_BEAMS[1]].delay,
                                              doppler=table[TIE_BEAMS[1]].doppler, rate=table[TIE_BEAMS[1]].rate)
    return table


# Beams 8 and 11, the first and last beam of partition 2, form one cell. Each pair below is one zone of root
# slot 0 on both beams, with the powers of beam 8 and beam 11 tuned to the near-tie boundary
# 8 x second = 7 x power: on it, one step under it, and equal. The partition sends beam 8's candidates
# before beam 11's, and the pairs hold the stronger power on either beam, so the resolver meets both
# arrival orders.
TIE_BEAMS = (8, 11)
TIE_PAIRS = [
    (1, "on", "first"),
    (3, "on", "second"),
    (5, "under", "first"),
    (7, "under", "second"),
    (9, "equal", "first"),
]
TIE_RATIO = 150


def tie_ratios(kind, stronger):
    weaker = TIE_RATIO * 7 / 8
    if kind == "equal":
        return TIE_RATIO, TIE_RATIO
    return (TIE_RATIO, weaker) if stronger == "first" else (weaker, TIE_RATIO)


def tie_terminals(position):
    return [Terminal(0, zone, (3 * zone + position) % 13, tie_ratios(kind, stronger)[position])
            for zone, kind, stronger in TIE_PAIRS]


def beam_profiles(samples, params):
    derotated = model.derotate([(i, q) for _, _, i, q in samples], params.doppler, params.rate)
    return [model.profile_of(derotated, params.root(slot)) for slot in (0, 1)]


def tune(samples, params, targets, seed):
    """Nudge raw samples of one beam until its root slot 0 profile holds targets, a dict of lag to value.

    A raw sample changes one derotated sample, so the correlations of its symbol are updated in place.
    """
    rng = np.random.default_rng(seed)
    samples = [list(sample) for sample in samples]
    count = len(samples) // LENGTH * LENGTH
    derotated = model.derotate([(i, q) for _, _, i, q in samples], params.doppler, params.rate)
    phases = [0] * len(samples)
    phase, step = 0, params.doppler & model.MASK24
    for index in range(len(samples)):
        phases[index] = phase >> 14
        phase = (phase + step) & model.MASK24
        step = (step + params.rate) & model.MASK24
    ref_cos, ref_sin = model.reference(params.root0)
    lags = np.array(sorted(targets))
    wanted = np.array([targets[lag] for lag in lags])
    sums = [model.correlate(derotated[start:start + LENGTH], params.root0) for start in range(0, count, LENGTH)]
    sums = [(np.array(corr_i[lags]), np.array(corr_q[lags])) for corr_i, corr_q in sums]

    def profile():
        return sum(model.power(corr_i, corr_q) for corr_i, corr_q in sums)

    best = int(np.abs(profile() - wanted).sum())
    trials = 0
    while best:
        trials += 1
        check(trials < 400000, f"tuning stuck {best} from its targets")
        index = int(rng.integers(count))
        part = 2 + int(rng.integers(2))
        step = int(rng.choice([16, 48, 160, 600])) * int(rng.choice([-1, 1]))
        old = samples[index][part]
        samples[index][part] = int(np.clip(old + step, -FULL_SCALE, FULL_SCALE - 1))
        cosine, sine = tables.sincos(phases[index])
        x_i, x_q = samples[index][2], samples[index][3]
        y_i = model.saturate((x_i * cosine + x_q * sine + (1 << 14)) >> 15, 12)
        y_q = model.saturate((x_q * cosine - x_i * sine + (1 << 14)) >> 15, 12)
        delta_i = y_i - derotated[index, 0]
        delta_q = y_q - derotated[index, 1]
        if delta_i == 0 and delta_q == 0:
            continue
        symbol, position = divmod(index, LENGTH)
        m = (position - lags) % LENGTH
        corr_i, corr_q = sums[symbol]
        new_i = corr_i + ref_cos[m] * delta_i - ref_sin[m] * delta_q
        new_q = corr_q + ref_sin[m] * delta_i + ref_cos[m] * delta_q
        sums[symbol] = (new_i, new_q)
        trial = int(np.abs(profile() - wanted).sum())
        if trial <= best:
            best = trial
            derotated[index] = (y_i, y_q)
        else:
            sums[symbol] = (corr_i, corr_q)
            samples[index][part] = old
    return [tuple(sample) for sample in samples]


def peak_lag(params, terminal):
    return (terminal.zone * params.zone + params.delay + terminal.timing) % LENGTH


def tie_targets(first, second, table):
    """Targets for both beams from their present profiles, with the first beam's powers rounded."""
    strong, weak = TIE_BEAMS
    profile_first = beam_profiles(first, table[strong])
    profile_second = beam_profiles(second, table[weak])
    targets = [{}, {}]
    for (zone, kind, stronger), term_first, term_second in zip(TIE_PAIRS, tie_terminals(0), tie_terminals(1)):
        lag_first = peak_lag(table[strong], term_first)
        lag_second = peak_lag(table[weak], term_second)
        value = int(profile_first[0][lag_first])
        if kind == "equal":
            pair = (value, value)
        elif stronger == "first":
            power = value - value % 8
            pair = (power, 7 * power // 8 - (kind == "under"))
        else:
            power = int(profile_second[0][lag_second])
            power -= power % 8
            pair = (7 * power // 8 - (kind == "under"), power)
        targets[0][lag_first] = pair[0]
        targets[1][lag_second] = pair[1]
    return targets


DETECT_TERMINALS = {
    0: [Terminal(0, 1, 0, 60), Terminal(1, 5, 8, 90)],
    1: [Terminal(0, 0, 6, 120), Terminal(1, 9, 10, 45)],
    2: [Terminal(0, 2, 10, 150), Terminal(0, 3, 1, 150)],
    3: [Terminal(1, 3, 16, 70), Terminal(0, 6, 2, 40)],
    4: [Terminal(0, 4, 2, 2000), Terminal(1, 2, 5, 80)],
    5: [Terminal(1, 1, 18, 200)],
    6: [Terminal(0, 11, 4, 35), Terminal(1, 14, 0, 110), Terminal(0, 2, 8, 75)],
    7: [Terminal(0, 1, 3, 304), Terminal(0, 6, 7, 28.5)],
    8: [Terminal(1, 7, 12, 150)] + tie_terminals(0),
    11: tie_terminals(1),
    9: [Terminal(0, 4, 2, 1880), Terminal(1, 2, 5, 400)],
    10: [Terminal(0, 8, 1, 65), Terminal(1, 0, 9, 95)],
    12: [Terminal(1, 5, 11, 55)],
    13: [Terminal(0, 2, 0, 130), Terminal(1, 6, 17, 60)],
    14: [Terminal(0, 13, 6, 80)],
    15: [Terminal(1, 4, 14, 500)],
}


def detect():
    """Detection cases in one occasion of R = 2, moderate noise, every beam with its own
    Doppler, Doppler rate and delay. Beam 2 (zone 13, delay 5) holds the design review
    DR-2 pair at corrected lags 36 and 40, which share raw zone 3. Beam 7 holds the DR-7
    pair at about 316 and 25 times the noise with a scale of 10.5. Beams 4 and 9 form one
    cell: one preamble is heard by both within 7/8 (near tie), another well apart."""
    table = detect_table()
    traffic = Traffic(seed=2)
    for beam in range(model.BEAMS):
        traffic.occasion(beam, table[beam], 0, 2 * LENGTH, 8192, DETECT_TERMINALS.get(beam, ()))
    first_beam, second_beam = TIE_BEAMS
    targets = tie_targets(traffic.beams[first_beam], traffic.beams[second_beam], table)
    traffic.beams[first_beam] = tune(traffic.beams[first_beam], table[first_beam], targets[0], 1)
    traffic.beams[second_beam] = tune(traffic.beams[second_beam], table[second_beam], targets[1], 2)
    case = Case("detect", [(2, 0xFFFF)], [table], traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasion = case.result.occasions[0]

    check(reported(occasion, 2, table[2].cell, 2, 10) and reported(occasion, 2, table[2].cell, 3, 1),
          "detect: DR-2 pair not both reported")
    total, floor = noise_estimate(case, 0, 7, 0)
    strong = candidate_of(occasion, 7, 1)
    weak = candidate_of(occasion, 7, 6)
    check(strong and weak and reported(occasion, 7, table[7].cell, 1) and reported(occasion, 7, table[7].cell, 6),
          "detect: DR-7 pair not both reported")
    check(abs(strong.power / floor / 316 - 1) < 0.1 and abs(weak.power / floor / 25 - 1) < 0.15,
          f"detect: DR-7 ratios {strong.power / floor:.0f} and {weak.power / floor:.1f}")
    check(16 * weak.power * LENGTH <= table[7].scale * total, "detect: DR-7 weak peak not hidden by the mean")
    tie = reported(occasion, 4, table[4].cell, 4, 2)
    check(tie and (tie >> 28) & 1, "detect: near tie not flagged")
    far = reported(occasion, 9, table[9].cell, table[9].preamble1 + 2, 5)
    check(far and not (far >> 28) & 1 and candidate_of(occasion, 4, table[4].preamble1 + 2),
          "detect: well-apart pair wrong")
    for beam, terminals in DETECT_TERMINALS.items():
        for terminal in terminals:
            preamble = table[beam].preamble(terminal.slot) + terminal.zone
            check(candidate_of(occasion, beam, preamble), f"detect: beam {beam} misses a terminal")
    for zone, kind, stronger in TIE_PAIRS:
        preamble = table[first_beam].preamble0 + zone
        first = candidate_of(occasion, first_beam, preamble)
        second = candidate_of(occasion, second_beam, preamble)
        power, other = (first.power, second.power) if first.power >= second.power else (second.power, first.power)
        winner = first_beam if first.power >= second.power else second_beam
        word = reported(occasion, winner, table[first_beam].cell, preamble)
        expected = {"on": 8 * other == 7 * power, "under": 8 * other == 7 * power - 8, "equal": other == power}
        check(expected[kind] and word and (word >> 28) & 1 == (kind != "under"),
              f"detect: near-tie pair in zone {zone} gives {first.power} and {second.power}")
    case.ratios = (strong.power / floor, weak.power / floor,
                   candidate_of(occasion, 9, 4).power / candidate_of(occasion, 4, 4).power,
                   candidate_of(occasion, 4, table[4].preamble1 + 2).power
                   / candidate_of(occasion, 9, table[9].preamble1 + 2).power)
    return case


REPS12_BEAMS = (0, 4, 5, 10, 15)


def reps12():
    """One occasion of R = 12 on beams 0, 4, 5, 10 and 15. Beam 5 carries a full-scale
    preamble, so every symbol's power clamps at 2^17 - 1 and the profile peak reaches
    1,572,852 (design review DR-6). Beams 4 and 10 carry moderate preambles with Doppler
    near -2^23 and +2^23 and the extreme rates +32,767 and -32,768, so the phase step wraps
    around 2^24 many times within the occasion's 1,668 samples."""
    table = workload_table(scale=0x80)
    table[4].doppler, table[4].rate = -(1 << 23) + 4093, (1 << 15) - 1
    table[10].doppler, table[10].rate = (1 << 23) - 1, -(1 << 15)
    terminals = {5: [Terminal(0, 4, 6, amplitude=FULL_SCALE - 1)], 10: [Terminal(1, 2, 3, 100)],
                 4: [Terminal(0, 1, 1, 60)]}
    traffic = Traffic(seed=3)
    for beam in REPS12_BEAMS:
        traffic.occasion(beam, table[beam], 0, 12 * LENGTH, 4096, terminals.get(beam, ()))
    active = sum(1 << beam for beam in REPS12_BEAMS)
    case = Case("reps12", [(12, active)], [table], traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    occasion = case.result.occasions[0]
    full = candidate_of(occasion, 5, table[5].preamble0 + 4)
    check(full and full.power == 12 * model.POWER_MAX, "reps12: full-scale peak is not 12 clamped powers")
    check(reported(occasion, 5, table[5].cell, table[5].preamble0 + 4, 6), "reps12: full-scale preamble not reported")
    check(candidate_of(occasion, 10, table[10].preamble1 + 2), "reps12: beam 10 misses its terminal")
    check(candidate_of(occasion, 4, table[4].preamble0 + 1), "reps12: beam 4 misses its terminal")
    return case


def params_table(number):
    table = []
    for beam in range(model.BEAMS):
        zone = [13, 11, 17, 9, 15, 12][(beam + 2 * number) % 6]
        roots = ((13 * beam + 41 * number + 5) % 137 + 1, (31 * beam + 17 * number + 60) % 137 + 1)
        table.append(beam_params(beam, cell=(37 * number + 5 * beam + 3) % 256, zone=zone, roots=roots,
                                 delay=(23 * beam + 47 * number + 3) % 120,
                                 doppler=signed_spread(beam, 4001, 101 * number + 7),
                                 rate=signed_spread(beam, 1, 13 * number + 3) // 8))
    return table


def params_terminal(number, beam, table):
    zones = LENGTH // table[beam].zone
    return Terminal(slot=(beam + number) % 2, zone=(3 * beam + number) % zones,
                    timing=(5 * beam + 2 * number) % table[beam].zone, ratio=150)


PARAMS_OCCASIONS = 4
PARAMS_SHORT_BEAM = 2
PARAMS_SHORT_OCCASIONS = (1, 2)
PARAMS_SHORT_SAMPLES = LENGTH - 1
PARAMS_GAPS = (0, 0, 14, 30)


def params():
    """Four back-to-back occasions of R = 1 in which every beam changes its Doppler,
    Doppler rate, delay, cell, roots and zone at every occasion (design review DR-1).
    Every beam carries one terminal per occasion, so a symbol correlated or searched
    with the other bank's parameters loses or moves its report. tableN.hex holds the
    table of occasion N. In occasions 1 and 2, beam 2 sends one sample short of a
    symbol before its next flag, so it closes early with no complete symbol. It must
    give no candidate from the profile of its occasion 0, and the 104 words of each
    partial symbol must be released, or its ring has no room for its occasion 3
    symbol. The later flags of partition 0 come late, after their occasion is sent,
    so that no flag is held while beam 2 still has an occasion open. The occasion 1
    flags of each stream come in a group, at cycles 0, 1, 5 and 6 of their sample
    period, while occasion 2 waits in the schedule, so each flag reaches the partition
    while the one before it still waits for the derotator. A flag that has an occasion
    to join must not be held there, or smpK_ready falls."""
    beam_tables = [params_table(number) for number in range(PARAMS_OCCASIONS)]
    traffic = Traffic(seed=4, timing=grouped_flags_cycle)
    for number in range(PARAMS_OCCASIONS):
        for beam in range(model.BEAMS):
            terminal = params_terminal(number, beam, beam_tables[number])
            short = number in PARAMS_SHORT_OCCASIONS and beam == PARAMS_SHORT_BEAM
            start = LENGTH * number
            if beam < model.PARTITION_BEAMS:
                start += PARAMS_GAPS[number]
            traffic.occasion(beam, beam_tables[number][beam], start, PARAMS_SHORT_SAMPLES if short else LENGTH,
                             8192, [terminal])
    case = Case("params", [(1, 0xFFFF)] * PARAMS_OCCASIONS, beam_tables, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    for number in PARAMS_SHORT_OCCASIONS:
        occasion = case.result.occasions[number]
        check(occasion.tracks[PARAMS_SHORT_BEAM].reason == "early" and occasion.incomplete == 1 << PARAMS_SHORT_BEAM,
              f"params: occasion {number} incomplete mask {occasion.incomplete:04x}")
    for number in range(PARAMS_OCCASIONS):
        table = beam_tables[number]
        for beam in range(model.BEAMS):
            if number in PARAMS_SHORT_OCCASIONS and beam == PARAMS_SHORT_BEAM:
                continue
            terminal = params_terminal(number, beam, table)
            preamble = (table[beam].preamble(terminal.slot) + terminal.zone) % 64
            check(reported(case.result.occasions[number], beam, table[beam].cell, preamble, terminal.timing),
                  f"params: occasion {number} beam {beam} not reported")
    return case


FLAGS_TERMINALS = [
    {0: [Terminal(0, 3, 2, 100)], 6: [Terminal(1, 2, 5, 150)], 10: [Terminal(0, 5, 1, 150)],
     13: [Terminal(1, 0, 9, 100)]},
    {1: [Terminal(0, 4, 4, 150)], 3: [Terminal(1, 6, 0, 100)], 6: [Terminal(0, 1, 7, 120)],
     15: [Terminal(0, 2, 3, 150)]},
    {2: [Terminal(1, 3, 6, 150)], 9: [Terminal(0, 7, 2, 150)], 12: [Terminal(0, 1, 5, 120)]},
]
FLAGS_SCHEDULE = [(2, 0x7FFF), (1, 0xF8FF), (1, 0xFF2F)]
FLAGS_SILENT_AFTER = 100


def flags():
    """Three occasions with faults on the samples' flags (design review DR-4), R = 2, 1
    and 1. In occasion 0, beam 1 loses its flag and is closed as missing after 5,120
    cycles, beam 6 sends its occasion 1 flag after 243 samples, which closes occasion 0
    with one complete symbol and opens occasion 1 everywhere about 2,500 cycles early,
    beam 11 falls silent after 100 samples and expires after 3 x 10,240 cycles, and beam
    15 is inactive. Beam 11 is active in all three occasions and silent in the last two,
    so occasion 2 takes its bank of occasion 0, which is free only at that expiry, since
    no whole symbol was stored. Beams 8 to 10, inactive in occasion 1, present their
    occasion 2 flags about 10,000 cycles before then. The flags are held, and the
    windows must go on counting or nothing advances. In occasion 2, beam 11 is silent
    while the rest of its partition runs, and beam 5, the only active beam of partition
    1, loses its flag. Partition 1 opens occasion 2 only because the others do, and
    closes beam 5 as missing. Samples without an occasion arrive before the first flags
    on beams 12 to 15, on beam 1 in occasion 0, after occasion 1 on beam 6 and on beam 5
    in occasion 2 (all dropped)."""
    table = workload_table(scale=0x80)
    traffic = Traffic(seed=5, base=400)
    for beam in range(12, 16):
        traffic.filler(beam, -5, 5, 8192)
    symbol = LENGTH
    starts = [0, 2 * symbol, 3 * symbol]
    for beam in range(model.BEAMS):
        for number, (repetitions, active) in enumerate(FLAGS_SCHEDULE):
            start = starts[number]
            count = repetitions * symbol
            terminals = FLAGS_TERMINALS[number].get(beam, ())
            if not active >> beam & 1:
                if beam == 15 and number == 0:
                    traffic.filler(beam, start, count, 8192)
                continue
            if beam == 1 and number == 0:
                traffic.occasion(beam, table[beam], start, count, 8192, terminals, first=False)
            elif beam == 6 and number == 0:
                traffic.occasion(beam, table[beam], start, 243, 8192, terminals)
            elif beam == 6 and number == 1:
                traffic.occasion(beam, table[beam], 243, count, 8192, terminals)
                traffic.filler(beam, 243 + count, starts[2] - 243 - count, 8192)
            elif beam == 11 and number == 0:
                traffic.occasion(beam, table[beam], start, FLAGS_SILENT_AFTER, 8192, terminals)
            elif beam == 11:
                continue
            elif beam == 5 and number == 2:
                traffic.occasion(beam, table[beam], start, count, 8192, terminals, first=False)
            elif beam in (8, 9, 10) and number == 2:
                traffic.occasion(beam, table[beam], starts[1], count, 8192, terminals)
            else:
                traffic.occasion(beam, table[beam], start, count, 8192, terminals)
    case = Case("flags", list(FLAGS_SCHEDULE), [table] * 3, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    reasons = [[track.reason for track in occasion.tracks] for occasion in case.result.occasions]
    check(reasons[0][1] == "missing" and reasons[0][6] == "early" and reasons[0][11] == "expiry"
          and reasons[0][15] == "inactive", f"flags: occasion 0 closes {reasons[0]}")
    check(reasons[1].count("complete") == 12 and reasons[1][8:11] == ["inactive"] * 3 and reasons[1][11] == "missing",
          f"flags: occasion 1 closes {reasons[1]}")
    check(reasons[2][5] == "missing" and reasons[2][11] == "missing" and reasons[2].count("complete") == 11,
          f"flags: occasion 2 closes {reasons[2]}")
    incomplete = [occasion.incomplete for occasion in case.result.occasions]
    check(incomplete == [1 << 1 | 1 << 6 | 1 << 11, 1 << 11, 1 << 5 | 1 << 11], f"flags: incomplete masks {incomplete}")
    # the flags of beams 8 to 10 wait for beam 11's bank, which only a window of occasion 0 frees
    expiry = case.result.occasions[0].tracks[11].close
    joins = [case.result.occasions[2].tracks[beam].join for beam in (8, 9, 10)]
    check(min(joins) >= expiry and case.streams[2][0].cycle + 2 * SYMBOL_CYCLES < expiry,
          "flags: occasion 2 flags are not held across the expiry")
    for number in range(3):
        for beam, terminals in FLAGS_TERMINALS[number].items():
            for terminal in terminals:
                preamble = table[beam].preamble(terminal.slot) + terminal.zone
                check(candidate_of(case.result.occasions[number], beam, preamble),
                      f"flags: occasion {number} beam {beam} misses its terminal")
    return case


LAST_BEAMS = (3, 7, 11, 15)


def overflow_table(crowded):
    """Zone size 1 and scale 0 on the crowded beams, so every lag of both root slots gives a candidate, and
    scale 15.9 elsewhere, so no other beam gives one."""
    table = []
    for beam in range(model.BEAMS):
        params = beam_params(beam, cell=100 + beam, zone=13, roots=WORKLOAD_ROOTS[beam % 8],
                             delay=(7 * beam + 2) % 50, scale=0xFF)
        if beam in crowded:
            params.zone = 1
            params.scale = 0
            params.preamble1 = 32
        table.append(params)
    return table


def overflow():
    """Two occasions of R = 1 on every beam with full-scale random samples, for the worst latency
    (design review DR-11). In occasion 0 the last beam of each partition has zone size 1 and scale 0, so
    nearly all of its 278 lags give a candidate after the last symbol of every other beam is searched, and each
    partition sends 64 of them as fast as the candidate store grants. In occasion 1 only beam 15 does,
    so partition 3 alone sends 64 candidates at the end. A lag of zero power gives no candidate. Which candidates pass the cap of 64 and which
    keys reach the 32 resolver entries is free, and the keys of one beam repeat every 64 zones, so
    expect.hex holds only the summaries, and free.hex marks their report count and resolver overflow
    as upper bounds."""
    tables = [overflow_table(LAST_BEAMS), overflow_table((15,))]
    traffic = Traffic(seed=6)
    for number in range(2):
        for beam in range(model.BEAMS):
            traffic.occasion(beam, tables[number][beam], LENGTH * number, LENGTH, FULL_SCALE)
    case = Case("overflow", [(1, 0xFFFF), (1, 0xFFFF)], tables, traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams, free_counts=True)
    for number, crowded in enumerate((LAST_BEAMS, (15,))):
        occasion = case.result.occasions[number]
        for partition, found in enumerate(occasion.candidates):
            beams = {candidate.beam for candidate in found}
            expected = {beam for beam in crowded if beam // model.PARTITION_BEAMS == partition}
            check(beams == expected and len(found) >= (2 * LENGTH - 8) * len(expected),
                  f"overflow: occasion {number} partition {partition} finds {len(found)} on beams {beams}")
        check(occasion.free_mask and not occasion.order_free, f"overflow: occasion {number} has fixed counts")
    return case


def bursty():
    """The traffic of a short workload (one occasion of R = 2, every beam active with two
    roots, full-scale random samples, six terminals) with each beam's samples sent in
    bursts of 8 on consecutive cycles, so the partition lowers smp_ready across its
    registered boundary. No sample may be lost."""
    table = workload_table()
    traffic = Traffic(seed=7, timing=burst_cycle)
    terminals = workload_terminals(0)
    for beam in range(model.BEAMS):
        traffic.occasion(beam, table[beam], 0, 2 * LENGTH, FULL_SCALE, terminals.get(beam, ()))
    case = Case("bursty", [(2, 0xFFFF)], [table], traffic.streams())
    case.result = model.run(case.schedule, case.beam_tables, case.streams)
    for beam, found in terminals.items():
        for terminal in found:
            preamble = table[beam].preamble(terminal.slot) + terminal.zone
            check(candidate_of(case.result.occasions[0], beam, preamble), f"bursty: beam {beam} misses its terminal")
    return case


CASES = [workload, detect, reps12, params, flags, overflow, bursty]


def verify(case):
    result = case.result
    check(result.margin >= model.WINDOW_MARGIN, f"{case.name}: a sample is {result.margin} cycles from a window edge")
    for occasion in result.occasions:
        if case.name != "overflow":
            check(occasion.order_free, f"{case.name}: occasion {occasion.number} depends on candidate order")
        keys = [(candidate.beam, candidate.key) for found in occasion.candidates for candidate in found]
        check(occasion.free_mask or len(set(keys)) == len(keys), f"{case.name}: one beam gives two candidates of one key")


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def case_files(case):
    """Files of one case folder, by name. All are hex, one value a line.

    ==========  ==============================================================================
    table.hex   beam table in force when occasion 0 is queued, word w of beam b on line 4b + w
    tableN.hex  where present, the beam table for occasion N, written after occasion N - 1 has
                been sent to the partitions and before occasion N is queued
    sched.hex   one line per occasion, bits 19:16 R and 15:0 active beams
    smpK.hex    one line per sample of stream K, bits 63:40 the earliest cycle of presentation
                (from the start of traffic), 39:38 beam, 37 first, 31:16 i and 15:0 q
    last.hex    one line per occasion, bits 31:30 stream and 23:0 the line in that stream of
                the sample that starts the latency count (for an occasion that a window
                closes, the last sample presented before the close)
    expect.hex  per occasion in schedule order, its detection reports sorted as unsigned
                values, then its summary
    free.hex    where present, one line per occasion: the summary bits that are upper bounds
                rather than exact values
    ==========  ==============================================================================

    Every file but the tables ends with a line of all ones.
    """
    files = {"table.hex": hex_lines([word for params in case.beam_tables[0] for word in params.words()], 16)}
    for number in range(1, len(case.beam_tables)):
        if case.beam_tables[number] != case.beam_tables[number - 1]:
            words = [word for params in case.beam_tables[number] for word in params.words()]
            files[f"table{number}.hex"] = hex_lines(words, 16)
    files["sched.hex"] = hex_lines([repetitions << 16 | active for repetitions, active in case.schedule]
                                   + [0xFFFFFFFF], 8)
    for partition, stream in enumerate(case.streams):
        words = [sample.cycle << 40 | sample.beam << 38 | int(sample.first) << 37
                 | (sample.i & 0xFFFF) << 16 | (sample.q & 0xFFFF) for sample in stream]
        files[f"smp{partition}.hex"] = hex_lines(words + [model.MASK64], 16)
    files["last.hex"] = hex_lines([occasion.last[0] << 30 | occasion.last[1] for occasion in case.result.occasions]
                                  + [0xFFFFFFFF], 8)
    expect = []
    for occasion in case.result.occasions:
        expect += occasion.words + [occasion.summary]
    files["expect.hex"] = hex_lines(expect + [model.MASK64], 16)
    if any(occasion.free_mask for occasion in case.result.occasions):
        files["free.hex"] = hex_lines([occasion.free_mask for occasion in case.result.occasions], 16)
    return files


def write(case, root):
    folder = root / "tests" / "cases" / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files = case_files(case)
    for name, text in files.items():
        (folder / name).write_text(text)
    return sum(len(text) for text in files.values())


def describe(case, size):
    cycles = max(stream[-1].cycle for stream in case.streams if stream) + 1
    detections = sum(occasion.detections for occasion in case.result.occasions)
    incomplete = sum(bin(occasion.incomplete).count("1") for occasion in case.result.occasions)
    line = (f"{case.name:9} {len(case.schedule)} occasions  {detections:3} detection reports  "
            f"{cycles:7,} cycles of traffic  {sum(case.result.dropped):4} dropped  "
            f"{incomplete:2} incomplete  {size:9,} bytes")
    if case.result.margin < 1 << 30:
        line += f"  window margin {case.result.margin}"
    if case.ratios:
        line += "  DR-7 {:.0f}x {:.1f}x  tie {:.3f}  apart {:.3f}".format(*case.ratios)
    return line


def main():
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT
    total = 0
    for builder in CASES:
        case = builder()
        verify(case)
        size = write(case, root)
        total += size
        print(describe(case, size))
    print(f"total {total:,} bytes")


if __name__ == "__main__":
    main()
