import math
import pathlib
import random
from types import SimpleNamespace

import numpy as np

import gen_boundary_case
import gen_cases
import gen_groups_case
import gen_held_case
import gen_overlap_case
import gen_pairs_case
import gen_report_cases
import gen_ring_fill_case
import gen_slot_order_case
import gen_slots_case
import prach_model as model
import tables
from prach_model import BeamParams, Candidate, Sample


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def test_sine_table():
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        assert tables.sincos(index) == (round_away(2047 * math.cos(angle)), round_away(2047 * math.sin(angle)))


def test_reference():
    for root in (1, 25, 70, 138):
        ref_cos, ref_sin = model.reference(root)
        for m in range(model.LENGTH):
            angle = 2 * math.pi * ((root * m * (m + 1) // 2) % 139) / 139
            assert (ref_cos[m], ref_sin[m]) == (round_away(3 * math.cos(angle)), round_away(3 * math.sin(angle)))


def test_derotate():
    generator = random.Random(1)
    for _ in range(4):
        doppler = generator.randrange(-(1 << 23), 1 << 23)
        rate = generator.randrange(-(1 << 15), 1 << 15)
        samples = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(300)]
        phi, f = 0, doppler % (1 << 24)
        expected = []
        for x_i, x_q in samples:
            angle = 2 * math.pi * ((phi >> 14) + 0.5) / 1024
            c, s = round_away(2047 * math.cos(angle)), round_away(2047 * math.sin(angle))
            expected.append((max(-2048, min(2047, (x_i * c + x_q * s + 16384) >> 15)),
                             max(-2048, min(2047, (x_q * c - x_i * s + 16384) >> 15))))
            phi = (phi + f) % (1 << 24)
            f = (f + rate) % (1 << 24)
        assert model.derotate(samples, doppler, rate).tolist() == [list(pair) for pair in expected]


def test_correlate():
    generator = random.Random(2)
    symbol = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(139)]
    root = 47
    ref_cos, ref_sin = model.reference(root)
    corr_i, corr_q = model.correlate(symbol, root)
    for lag in (0, 1, 77, 138):
        total_i = total_q = 0
        for n, (y_i, y_q) in enumerate(symbol):
            m = (n - lag) % 139
            total_i += y_i * ref_cos[m] - y_q * ref_sin[m]
            total_q += y_i * ref_sin[m] + y_q * ref_cos[m]
        assert (corr_i[lag], corr_q[lag]) == (total_i, total_q)
    assert max(abs(corr_i).max(), abs(corr_q).max()) < 1 << 23


def test_peak_lag():
    root, shift = 90, 101
    signal = 1500 * gen_cases.zadoff_chu(root)
    symbol = [(round(signal[(n - shift) % 139].real), round(signal[(n - shift) % 139].imag)) for n in range(139)]
    assert int(np.argmax(model.power(*model.correlate(symbol, root)))) == shift


def test_power():
    assert model.power([-2049], [2016])[0] == (65 ** 2 + 63 ** 2) >> 12 == 2
    assert model.power([-(1 << 17)], [0])[0] == 4096
    assert model.power([(1 << 23) - 1], [-(1 << 23)])[0] == model.POWER_MAX


def test_profile_saturation():
    profile = None
    for _ in range(12):
        profile = model.accumulate(profile, [model.POWER_MAX] * 139)
    assert profile[0] == 1572852
    for _ in range(5):
        profile = model.accumulate(profile, [model.POWER_MAX] * 139)
    assert profile[0] == model.PROFILE_MAX


def test_profile_words():
    words = model.profile_words(list(range(139)))
    assert words[0] == 0 | 1 << 21 | 2 << 42
    assert words[46] == 138
    assert all(word >> 63 == 0 for word in words)


def test_zones_on_corrected_lags():
    params = BeamParams(delay=5, zone=13, scale=0x80, noise_scale=0x40, cell=9, preamble0=60)
    profile = [100] * 139
    profile[41] = 5000
    profile[45] = 4000
    found = model.search(profile, params, 0, 3)
    assert [(c.preamble, c.timing, c.power) for c in found] == [(62, 10, 5000), (63, 1, 4000)]

    params = BeamParams(delay=130, zone=40, scale=0x80)
    profile = [100] * 139
    profile[(125 + 130) % 139] = 9000
    profile[(3 + 130) % 139] = 9000
    profile[(7 + 130) % 139] = 9000
    assert [(c.preamble, c.timing) for c in model.search(profile, params, 0, 0)] == [(0, 3)]


def test_noise_of_quiet_lags():
    params = BeamParams(zone=15, scale=0xA8, noise_scale=0x40)
    profile = [100] * 139
    profile[20] = 31600
    profile[95] = 2500
    total, nsum, ncount = model.noise(profile, params.noise_scale)
    assert (nsum, ncount) == (13700, 137)
    assert [c.power for c in model.search(profile, params, 0, 0)] == [31600, 2500]
    assert 16 * 2500 * 139 <= params.scale * total


def test_search_needs_quiet_lags():
    assert model.search([0] * 139, BeamParams(zone=10), 0, 0) == []
    assert model.search([50] * 139, BeamParams(zone=10, scale=0x10), 1, 0) == []
    assert len(model.search([50] * 139, BeamParams(zone=10, scale=0x0F), 1, 0)) == 13


def test_resolver():
    def candidate(power, beam, cell=1, preamble=2):
        return Candidate(cell=cell, preamble=preamble, timing=beam, power=power, beam=beam)

    reports, overflow = model.resolve([candidate(700, 6), candidate(800, 5)])
    assert overflow == 0 and reports[0].beam == 5 and reports[0].near_tie
    reports, _ = model.resolve([candidate(699, 6), candidate(800, 5)])
    assert not reports[0].near_tie
    reports, _ = model.resolve([candidate(800, 9), candidate(800, 4), candidate(10, 2)])
    assert reports[0].beam == 4 and reports[0].timing == 4 and reports[0].near_tie

    generator = random.Random(3)
    pool = [candidate(generator.randrange(1, 5000), generator.randrange(16), cell=generator.randrange(4),
                      preamble=generator.randrange(8)) for _ in range(200)]
    first = sorted(model.resolve(pool)[0], key=repr)
    for _ in range(5):
        generator.shuffle(pool)
        assert sorted(model.resolve(pool)[0], key=repr) == first

    reports, overflow = model.resolve([candidate(10, 0, cell=key) for key in range(33)] + [candidate(20, 1, cell=40)])
    assert len(reports) == 32 and overflow == 2


def test_words():
    params = BeamParams(doppler=-3, rate=-2, delay=5, cell=7, scale=0xA8, zone=13, root0=25, root1=114,
                        preamble0=0, preamble1=10, noise_scale=0x40)
    words = params.words()
    assert words == [0x0000FFFE00FFFFFD, 0x0DA80705, 0x0A007219, 0x40]
    assert BeamParams.from_words(words) == params
    report = model.Report(cell=7, preamble=12, timing=4, power=1572852, beam=15, near_tie=True)
    assert model.report_word(257, report) == (1 << 55 | 7 << 47 | 12 << 41 | 4 << 33 | 15 << 29 | 1 << 28 | 1572852)
    assert model.summary_word(3, 32, 300, 104, 0x0842, 0x7FFF) == (
        1 << 63 | 3 << 55 | 32 << 49 | 255 << 41 | 104 << 33 | 0x0842 << 16 | 0x7FFF)
    assert model.end_marker_word(1, 3, 0b0110, 300, 64) == 1 << 45 | 3 << 37 | 6 << 33 | 255 << 25 | 64 << 18
    assert model.candidate_word(Candidate(7, 12, 4, 99, 14), 1) == (1 << 45 | 7 << 37 | 12 << 31 | 4 << 23 | 99 << 2 | 2)


def stream_of(beams, base=0):
    samples = [Sample(base + math.floor((4 * index + beam) * 10240 / 556), beam, first, 0, 0)
               for beam, indices in beams.items() for index, first in indices]
    return sorted(samples, key=lambda sample: sample.cycle)


def test_closing_rules():
    normal = [(index, index % 278 == 0) for index in range(556)]
    streams = [
        stream_of({0: normal,
                   1: [(index, index == 278) for index in range(556)],
                   2: [(index, index in (0, 250)) for index in range(528)],
                   3: [(index, index == 0) for index in range(150)] + [(index, False) for index in range(430, 556)]}),
        stream_of({0: normal}), stream_of({0: normal}), stream_of({0: normal}),
    ]
    schedule = [(2, 0x111F), (2, 0x111F)]
    result = model.run(schedule, [[BeamParams()] * 16] * 2, streams)
    reasons = [[track.reason for track in occasion.tracks] for occasion in result.occasions]
    assert reasons[0][:6] == ["complete", "missing", "early", "expiry", "complete", "inactive"]
    assert reasons[1][:6] == ["complete", "complete", "complete", "missing", "complete", "inactive"]
    assert [occasion.incomplete for occasion in result.occasions] == [0b1110, 0b1000]
    lengths = [len(track.samples) for track in result.occasions[1].tracks[:3]]
    assert lengths == [278, 278, 278]
    assert result.dropped == [278 + 126, 0, 0, 0]
    assert result.occasions[0].end == 30720
    assert result.margin >= model.WINDOW_MARGIN


def test_inactive_beams():
    two = [(index, index % 139 == 0) for index in range(278)]
    streams = [
        stream_of({beam: two for beam in range(4)}),
        stream_of({0: [(index, index == 0) for index in range(139)]}),
        stream_of({1: [(index, False) for index in range(139)]}),
        stream_of({2: [(index, False) for index in range(139)]}),
    ]
    streams[1] = stream_of({0: [(index, index == 139) for index in range(139, 278)]})
    result = model.run([(1, 0x000F), (1, 0x001F)], [[BeamParams()] * 16] * 2, streams)
    first, second = result.occasions
    assert [track.reason for track in first.tracks[:5]] == ["complete"] * 4 + ["inactive"]
    assert second.tracks[4].reason == "complete" and second.tracks[4].join == streams[1][0].cycle
    assert all(track.reason == "inactive" for track in second.tracks[8:])
    assert (first.incomplete, second.incomplete) == (0, 0)
    assert result.dropped == [0, 0, 139, 139]


def test_global_opening():
    # partition 1's only active beam loses its flag, and the occasion opens there
    # through partition 0, so the beam closes as missing
    one = [(index, index == 0) for index in range(139)]
    streams = [stream_of({0: one}), stream_of({0: [(index, False) for index in range(139)]}),
               stream_of({}), stream_of({})]
    result = model.run([(1, 0x0011)], [[BeamParams()] * 16], streams)
    tracks = result.occasions[0].tracks
    assert (tracks[0].reason, tracks[4].reason) == ("complete", "missing")
    assert tracks[4].close == streams[0][0].cycle + model.MISSING_CYCLES
    assert result.occasions[0].incomplete == 0x0010
    assert result.dropped == [0, 139, 0, 0]


def test_held_flag_counts():
    # beam 0 flags occasion 2 while beam 1, silent after 50 samples of occasion 0, still holds its bank 0;
    # the flag is held until occasion 0's window closes beam 1, which takes counted held cycles
    streams = [stream_of({1: [(index, index == 0) for index in range(50)],
                          2: [(index, index == 0) for index in range(139)],
                          0: [(index, index == 160) for index in range(160, 299)]}),
               stream_of({}), stream_of({}), stream_of({})]
    result = model.run([(1, 0x0002), (1, 0x0006), (1, 0x0003)], [[BeamParams()] * 16] * 3, streams)
    first, second, third = result.occasions
    opened = streams[0][0].cycle
    assert first.tracks[1].reason == "expiry" and first.tracks[1].close == opened + 2 * model.SYMBOL_CYCLES
    assert [track.reason for track in second.tracks[1:3]] == ["missing", "complete"]
    assert [track.reason for track in third.tracks[:2]] == ["complete", "missing"]
    assert third.sent == third.tracks[0].join == first.tracks[1].close + model.SEND_DELAYS[-1]
    assert result.dropped == [0, 0, 0, 0]


def test_held_flag_waits():
    # Beam 0 sends occasions 0, 1 and 3 at eight cycles a sample, so its flag of occasion 3 waits for its
    # bank of occasion 0, which frees once that search ends. Occasion 2 opens on beam 4 of partition 1,
    # and beam 1's flag of it waits behind the held flag. The bank frees without any open occasion closing,
    # so the held cycles do not count and beam 1 is not closed as missing, whatever the release delay.
    def burst(beam, start, spacing):
        return [Sample(start + spacing * index, beam, index == 0, 0, 0) for index in range(139)]

    own = burst(0, 0, 8) + burst(0, 1200, 8) + burst(0, 2400, 8) + burst(1, 2450, 74)
    streams = [sorted(own, key=lambda sample: sample.cycle), burst(0, 2350, 74), [], []]
    schedule = [(1, 0x0001), (1, 0x0001), (1, 0x0012), (1, 0x0001)]
    result = model.run(schedule, [[BeamParams()] * 16] * len(schedule), streams)
    first, _, third, fourth = result.occasions
    assert fourth.sent == first.tracks[0].close + model.RELEASE_DELAYS[-1] + model.SEND_DELAYS[-1]
    assert fourth.sent - streams[0][278].cycle > model.MISSING_CYCLES
    assert [third.tracks[beam].reason for beam in (1, 4)] == ["complete", "complete"]
    assert all(occasion.incomplete == 0 for occasion in result.occasions)


def test_reports_in_completion_order():
    # occasion 0 takes four symbols on beams 2 and 3, and beams 0 and 1 run occasions 1 and 2 meanwhile on
    # their own banks, so every occasion is sent at once and none waits
    long = [(index, index == 0) for index in range(556)]
    short = [(index, index in (0, 139)) for index in range(278)]
    streams = [stream_of({0: short, 1: short, 2: long, 3: long}), stream_of({}), stream_of({}), stream_of({})]
    result = model.run([(4, 0x000C), (1, 0x0003), (1, 0x0003)], [[BeamParams()] * 16] * 3, streams)
    assert [occasion.sent for occasion in result.occasions] == [0, 0, 0]
    assert [occasion.incomplete for occasion in result.occasions] == [0, 0, 0]
    assert result.order == [1, 2, 0]
    assert result.occasions[2].tracks[0].join == streams[0][4 * 139].cycle


def test_eight_slots():
    # occasions 0 to 7 on two beams of each partition take every slot, and occasion 8, on a fresh beam of
    # partition 0, waits for the first report
    one = [(index, index == 0) for index in range(139)]
    streams = [stream_of({0: one, 1: one, 2: [(index, index == 139) for index in range(139, 278)]}),
               stream_of({0: one, 1: one}), stream_of({0: one, 1: one}), stream_of({0: one, 1: one})]
    beams = (0, 4, 8, 12, 1, 5, 9, 13, 2)
    schedule = [(1, 1 << beam) for beam in beams]
    result = model.run(schedule, [[BeamParams()] * 16] * len(beams), streams)
    occasions = result.occasions
    assert [occasion.sent for occasion in occasions[:8]] == [0] * 8
    first_report = min(occasion.end for occasion in occasions[:8]) + model.REPORT_DELAYS[-1]
    assert occasions[8].sent == first_report + model.SEND_DELAYS[-1] == occasions[8].tracks[2].join
    assert all(occasion.incomplete == 0 for occasion in occasions)


def test_partition_slots():
    # Occasions 0, 1, 2 and 4 hold the four places of partition 0, and occasion 3, with a beam in partition 1
    # alone, takes none there. Occasion 5 waits for partition 0 to end occasion 0, at the release of beam 1,
    # which closes after beam 0.
    late = [(index, index % 139 == 40) for index in range(40, 318)]
    third = [(index, index == 100) for index in range(100, 239)]
    streams = [stream_of({0: [(index, index % 139 == 0) for index in range(278)], 1: late,
                          2: third + [(index, index == 300) for index in range(300, 439)], 3: third}),
               stream_of({0: [(index, index == 0) for index in range(139)]}), stream_of({}), stream_of({})]
    schedule = [(1, 0x0003), (1, 0x0004), (1, 0x0008), (1, 0x0010), (1, 0x0003), (1, 0x0004)]
    result = model.run(schedule, [[BeamParams()] * 16] * len(schedule), streams)
    occasions = result.occasions
    assert [occasion.sent for occasion in occasions[:5]] == [0] * 5
    close = occasions[0].tracks[1].close
    assert close > occasions[0].tracks[0].close
    assert occasions[5].sent == close + model.RELEASE_DELAYS[-1] + model.SEND_DELAYS[-1]
    assert occasions[5].tracks[2].join == occasions[5].sent
    assert all(occasion.incomplete == 0 for occasion in occasions)


def test_candidate_regions():
    # three occasions ending together with candidates from three partitions each need nine regions
    def partitions(closes):
        tracks = [[SimpleNamespace(close=close, samples=[None] * model.LENGTH)] for close in closes]
        return [SimpleNamespace(index=index, occasions=[SimpleNamespace(tracks=occasion) for occasion in tracks])
                for index in range(4)]

    simulated = partitions([10000, 10010, 10020])
    model._check_regions(simulated, [[1, 1, 1, 0], [1, 1, 1, 0], [0, 1, 1, 0]])
    try:
        model._check_regions(simulated, [[1, 1, 1, 0], [1, 1, 1, 0], [1, 1, 1, 0]])
    except model.AmbiguousTraffic:
        pass
    else:
        raise AssertionError("nine occasion parts fit eight regions")
    model._check_regions(partitions([10000, 10010, 10000 + model.SYMBOL_CYCLES + model.PROFILE_CYCLES]),
                         [[1, 1, 1, 0]] * 3)


def test_cases_are_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for builder in gen_cases.CASES:
        case = builder()
        gen_cases.verify(case)
        files = gen_cases.case_files(case)
        present = sorted(path.name for path in (folder / case.name).iterdir())
        assert present == sorted(files), f"{case.name}: files differ"
        for name, text in files.items():
            assert (folder / case.name / name).read_text() == text, f"{case.name}/{name} is stale"


def test_held_case_is_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "held"
    case = gen_held_case.held()
    gen_cases.verify(case)
    files = gen_cases.case_files(case)
    assert sorted(path.name for path in folder.iterdir()) == sorted(files), "held: files differ"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"held/{name} is stale"


def test_overlap_cases_are_current():
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for builder in gen_overlap_case.CASES:
        case = builder()
        gen_cases.verify(case)
        files = gen_cases.case_files(case)
        folder = root / case.name
        assert sorted(path.name for path in folder.iterdir()) == sorted(files), f"{case.name}: files differ"
        for name, text in files.items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} is stale"


def test_groups_cases_are_current():
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for builder in gen_groups_case.CASES:
        case = builder()
        gen_cases.verify(case)
        files = gen_cases.case_files(case)
        folder = root / case.name
        assert sorted(path.name for path in folder.iterdir()) == sorted(files), f"{case.name}: files differ"
        for name, text in files.items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} is stale"


def test_slots_cases_are_current():
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for builder in gen_slots_case.CASES:
        case = builder()
        gen_cases.verify(case)
        files = gen_cases.case_files(case)
        folder = root / case.name
        assert sorted(path.name for path in folder.iterdir()) == sorted(files), f"{case.name}: files differ"
        for name, text in files.items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} is stale"


def test_boundary_case_is_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "boundary"
    case = gen_boundary_case.boundary()
    gen_cases.verify(case)
    files = gen_cases.case_files(case)
    assert sorted(path.name for path in folder.iterdir()) == sorted(files), "boundary: files differ"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"boundary/{name} is stale"


def test_pairs_case_is_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "pairs"
    case = gen_pairs_case.pairs()
    gen_cases.verify(case)
    files = gen_cases.case_files(case)
    assert sorted(path.name for path in folder.iterdir()) == sorted(files), "pairs: files differ"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"pairs/{name} is stale"


def test_ring_fill_case_is_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "ring_fill"
    case = gen_ring_fill_case.ring_fill()
    gen_cases.verify(case)
    files = gen_cases.case_files(case)
    assert sorted(path.name for path in folder.iterdir()) == sorted(files), "ring_fill: files differ"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"ring_fill/{name} is stale"


def test_slot_order_case_is_current():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "slot_order"
    files = gen_cases.case_files(gen_slot_order_case.slot_order())
    assert sorted(path.name for path in folder.iterdir()) == sorted(files), "slot_order: files differ"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"slot_order/{name} is stale"



def test_report_cases_are_current():
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for builder in gen_report_cases.CASES:
        case = builder()
        gen_report_cases.verify(case)
        files = gen_report_cases.files_of(builder, case)
        folder = root / case.name
        assert sorted(path.name for path in folder.iterdir()) == sorted(files), f"{case.name}: files differ"
        for name, text in files.items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} is stale"


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
