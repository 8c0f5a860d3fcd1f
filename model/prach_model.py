import dataclasses

import numpy as np

import tables

LENGTH = tables.ZC_LENGTH
SYMBOL_CYCLES = 10240
MISSING_CYCLES = 5120
BEAMS = 16
PARTITION_BEAMS = 4
CANDIDATE_CAP = 64
RESOLVER_ENTRIES = 32
POWER_MAX = (1 << 17) - 1
PROFILE_MAX = (1 << 21) - 1
COUNT_MAX = 255
WINDOW_MARGIN = 200
OCCASION_SLOTS = 8
PARTITION_SLOTS = 4
CANDIDATE_REGIONS = 8
# bank release after a beam's close (search of its last symbol), report after an occasion's end and
# parameter push, at the two ends of their ranges
RELEASE_DELAYS = (0, 9500)
REPORT_DELAYS = (0, SYMBOL_CYCLES)
SEND_DELAYS = (20, 200)
# one profile at 20 lanes
PROFILE_CYCLES = 973
MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1
FREE_COUNTS = ((1 << 6) - 1) << 49 | ((1 << 8) - 1) << 41


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclasses.dataclass
class BeamParams:
    doppler: int = 0
    rate: int = 0
    delay: int = 0
    cell: int = 0
    scale: int = 0x80
    zone: int = 13
    root0: int = 1
    root1: int = 2
    preamble0: int = 0
    preamble1: int = 0
    noise_scale: int = 0x40

    def words(self):
        return [
            (self.doppler & MASK24) | ((self.rate & 0xFFFF) << 32),
            self.delay | (self.cell << 8) | (self.scale << 16) | (self.zone << 24),
            self.root0 | (self.root1 << 8) | (self.preamble0 << 16) | (self.preamble1 << 24),
            self.noise_scale,
        ]

    @classmethod
    def from_words(cls, words):
        return cls(
            doppler=signed(words[0], 24),
            rate=signed(words[0] >> 32, 16),
            delay=words[1] & 0xFF,
            cell=(words[1] >> 8) & 0xFF,
            scale=(words[1] >> 16) & 0xFF,
            zone=(words[1] >> 24) & 0xFF,
            root0=words[2] & 0xFF,
            root1=(words[2] >> 8) & 0xFF,
            preamble0=(words[2] >> 16) & 0x3F,
            preamble1=(words[2] >> 24) & 0x3F,
            noise_scale=words[3] & 0xFF,
        )

    def root(self, slot):
        return self.root1 if slot else self.root0

    def preamble(self, slot):
        return self.preamble1 if slot else self.preamble0


@dataclasses.dataclass(frozen=True)
class Sample:
    cycle: int
    beam: int
    first: bool
    i: int
    q: int


@dataclasses.dataclass(frozen=True)
class Candidate:
    cell: int
    preamble: int
    timing: int
    power: int
    beam: int

    @property
    def key(self):
        return (self.cell, self.preamble)


@dataclasses.dataclass(frozen=True)
class Report:
    cell: int
    preamble: int
    timing: int
    power: int
    beam: int
    near_tie: bool


# derotator

def derotate(samples, doppler, rate):
    """Derotate one beam's samples of one occasion, the first being its flag sample.

    samples holds (i, q) pairs, and doppler and rate are the beam's parameter fields.
    Returns an array of (y_i, y_q) rows.
    """
    phase = 0
    step = doppler & MASK24
    out = np.empty((len(samples), 2), dtype=np.int64)
    for index, (x_i, x_q) in enumerate(samples):
        cosine, sine = tables.sincos(phase >> 14)
        out[index, 0] = saturate((x_i * cosine + x_q * sine + (1 << 14)) >> 15, 12)
        out[index, 1] = saturate((x_q * cosine - x_i * sine + (1 << 14)) >> 15, 12)
        phase = (phase + step) & MASK24
        step = (step + rate) & MASK24
    return out


# correlation

_LAG_INDEX = (np.arange(LENGTH)[None, :] - np.arange(LENGTH)[:, None]) % LENGTH
_references = {}


def theta(root):
    values = [0] * LENGTH
    for m in range(1, LENGTH):
        values[m] = (values[m - 1] + root * m) % LENGTH
    return values


def reference(root):
    """Quantized conjugate reference of a root, as arrays RC(m) and RS(m)."""
    if root not in _references:
        pairs = [tables.zc_reference(value) for value in theta(root)]
        _references[root] = (np.array([pair[0] for pair in pairs], dtype=np.int64),
                              np.array([pair[1] for pair in pairs], dtype=np.int64))
    return _references[root]


def correlate(symbol, root):
    """I(d) and Q(d) for the 139 lags of one symbol of (y_i, y_q) rows."""
    symbol = np.asarray(symbol, dtype=np.int64)
    ref_cos, ref_sin = reference(root)
    cos_matrix = ref_cos[_LAG_INDEX]
    sin_matrix = ref_sin[_LAG_INDEX]
    y_i = symbol[:, 0]
    y_q = symbol[:, 1]
    return cos_matrix @ y_i - sin_matrix @ y_q, sin_matrix @ y_i + cos_matrix @ y_q


def power(corr_i, corr_q):
    corr_i = np.asarray(corr_i, dtype=np.int64)
    corr_q = np.asarray(corr_q, dtype=np.int64)
    return np.minimum(((corr_i >> 5) ** 2 + (corr_q >> 5) ** 2) >> 12, POWER_MAX)


def accumulate(profile, symbol_power):
    """Profile after one more symbol; pass None for the occasion's first symbol."""
    symbol_power = np.asarray(symbol_power, dtype=np.int64)
    if profile is None:
        return symbol_power.copy()
    return np.minimum(np.asarray(profile, dtype=np.int64) + symbol_power, PROFILE_MAX)


def profile_of(derotated, root):
    profile = None
    for start in range(0, len(derotated) - LENGTH + 1, LENGTH):
        corr_i, corr_q = correlate(derotated[start:start + LENGTH], root)
        profile = accumulate(profile, power(corr_i, corr_q))
    return profile


def profile_words(profile):
    """The 47 profile words of one beam and root slot, three lags to a word."""
    words = [0] * 47
    for lag, value in enumerate(profile):
        words[lag // 3] |= int(value) << (21 * (lag % 3))
    return words


# peak search

def noise(profile, noise_scale):
    """(total, nsum, ncount) of one profile."""
    values = [int(value) for value in profile]
    total = sum(values)
    quiet = [value for value in values if 16 * LENGTH * value < total * noise_scale]
    return total, sum(quiet), len(quiet)


def search(profile, params, slot, beam):
    """Candidates of one beam and root slot; beam is the global beam."""
    values = [int(value) for value in profile]
    _, nsum, ncount = noise(values, params.noise_scale)
    zone = params.zone
    found = []
    for index in range(LENGTH // zone):
        peak = -1
        peak_lag = 0
        for lag in range(index * zone, (index + 1) * zone):
            value = values[(lag + params.delay) % LENGTH]
            if value > peak:
                peak = value
                peak_lag = lag
        if ncount and 16 * peak * ncount > params.scale * nsum:
            found.append(Candidate(cell=params.cell,
                                   preamble=(params.preamble(slot) + index) % 64,
                                   timing=peak_lag - index * zone,
                                   power=peak,
                                   beam=beam))
    return found


def beam_candidates(samples, params, beam):
    """Candidates of one beam's occasion from its raw (i, q) samples."""
    symbols = len(samples) // LENGTH
    if symbols == 0:
        return []
    derotated = derotate(samples[:symbols * LENGTH], params.doppler, params.rate)
    found = []
    for slot in (0, 1):
        found += search(profile_of(derotated, params.root(slot)), params, slot, beam)
    return found


# resolver

def resolve(candidates, entries=RESOLVER_ENTRIES):
    """Resolver over candidates in arrival order: (reports, overflow count)."""
    kept = {}
    overflow = 0
    for candidate in candidates:
        key = candidate.key
        if key not in kept:
            if len(kept) == entries:
                overflow += 1
                continue
            kept[key] = [candidate, 0]
            continue
        best, second = kept[key]
        if candidate.power > best.power or (candidate.power == best.power and candidate.beam < best.beam):
            kept[key] = [candidate, max(second, best.power)]
        else:
            kept[key][1] = max(second, candidate.power)
    reports = [Report(cell=best.cell, preamble=best.preamble, timing=best.timing, power=best.power,
                      beam=best.beam, near_tie=8 * second >= 7 * best.power)
               for best, second in kept.values()]
    return reports, overflow


# words

def candidate_word(candidate, bank):
    return ((bank & 1) << 45 | candidate.cell << 37 | candidate.preamble << 31
            | candidate.timing << 23 | candidate.power << 2 | candidate.beam % PARTITION_BEAMS)


def end_marker_word(bank, number, incomplete, overflow, count):
    return (bank & 1) << 45 | (number & 0xFF) << 37 | incomplete << 33 | min(overflow, COUNT_MAX) << 25 | count << 18


def report_word(number, report):
    return ((number & 0xFF) << 55 | report.cell << 47 | report.preamble << 41 | report.timing << 33
            | report.beam << 29 | int(report.near_tie) << 28 | report.power)


def summary_word(number, reports, resolver_overflow, candidate_overflow, incomplete, active):
    return (1 << 63 | (number & 0xFF) << 55 | reports << 49 | min(resolver_overflow, COUNT_MAX) << 41
            | min(candidate_overflow, COUNT_MAX) << 33 | incomplete << 16 | active)


# occasions

@dataclasses.dataclass
class BeamTrack:
    state: str = "pending"
    reason: str = ""
    join: int = None
    close: int = None
    samples: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class PartitionOccasion:
    opened: int = None
    missing: int = None
    expiry: int = None
    tracks: list = dataclasses.field(default_factory=lambda: [BeamTrack() for _ in range(PARTITION_BEAMS)])


@dataclasses.dataclass
class OccasionResult:
    number: int
    active: int
    incomplete: int
    counts: list
    candidates: list
    end_markers: list
    words: list
    summary: int
    order_free: bool
    detections: int
    end: int
    last: tuple
    tracks: list
    free_mask: int = 0
    sent: int = None


@dataclasses.dataclass
class Result:
    occasions: list
    dropped: list
    margin: int
    order: list = None


class AmbiguousTraffic(ValueError):
    pass


class _Partition:
    def __init__(self, index, stream, schedule):
        self.index = index
        self.stream = stream
        self.schedule = schedule
        self.occasions = [PartitionOccasion() for _ in schedule]
        self.collecting = [None] * PARTITION_BEAMS
        self.edges = []
        self.dropped = 0
        self.position = 0
        self.free = 0
        self.held = False
        self.waiting = None
        self.stopped = None
        self.arrivals = []

        # inactive beams are closed as soon as the occasion reaches the partition
        for number, occasion in enumerate(self.occasions):
            for beam, track in enumerate(occasion.tracks):
                if not schedule[number][1] >> (PARTITION_BEAMS * index + beam) & 1:
                    track.state = "closed"
                    track.reason = "inactive"

    def ended(self, number):
        return all(track.state == "closed" for track in self.occasions[number].tracks)

    def close(self, number, beam, reason, cycle):
        track = self.occasions[number].tracks[beam]
        track.state = "closed"
        track.reason = reason
        track.close = cycle
        if self.collecting[beam] == number:
            self.collecting[beam] = None

    def open(self, number, cycle):
        occasion = self.occasions[number]
        occasion.opened = cycle
        occasion.missing = cycle + MISSING_CYCLES
        occasion.expiry = cycle + (self.schedule[number][0] + 1) * SYMBOL_CYCLES
        # an occasion that opens while the windows stand still starts counting when they go on
        if self.stopped is not None:
            occasion.missing -= cycle - self.stopped
            occasion.expiry -= cycle - self.stopped
        self.edges.append((occasion.missing, number, "missing"))
        self.edges.append((occasion.expiry, number, "expiry"))
        self.edges.sort()

    def stop_windows(self, cycle):
        if self.stopped is None:
            self.stopped = cycle

    def start_windows(self, cycle):
        """Moves every window edge on by the cycles since the windows stopped."""
        if self.stopped is None:
            return
        shift = cycle - self.stopped
        self.stopped = None
        self.edges = [(edge + shift, number, kind) for edge, number, kind in self.edges]
        for occasion in self.occasions:
            if occasion.opened is not None:
                occasion.missing += shift
                occasion.expiry += shift

    def advance(self, cycle):
        while self.stopped is None and self.edges and self.edges[0][0] <= cycle:
            edge, number, kind = self.edges.pop(0)
            for beam, track in enumerate(self.occasions[number].tracks):
                if kind == "missing" and track.state == "pending":
                    self.close(number, beam, "missing", edge)
                if kind == "expiry" and track.state == "collecting":
                    self.close(number, beam, "expiry", edge)

    def next_cycle(self):
        if self.position == len(self.stream):
            return None
        return max(self.stream[self.position].cycle, self.free)

    def target(self, beam, sent):
        """Oldest of the first sent occasions in which the beam is active and has not joined."""
        return next((number for number in range(sent) if self.occasions[number].tracks[beam].state == "pending"),
                    None)


def _bank_owners(schedule):
    """For each occasion, the older occasion whose bank each active beam takes over, by global beam."""
    uses = [[] for _ in range(BEAMS)]
    owners = []
    for _, active in schedule:
        owner = {}
        for beam in range(BEAMS):
            if active >> beam & 1:
                if len(uses[beam]) >= 2:
                    owner[beam] = uses[beam][-2]
                uses[beam].append(len(owners))
        owners.append(owner)
    return owners


def _simulate(streams, schedule, release_delay, report_delay, send_delay):
    partitions = [_Partition(index, stream, schedule) for index, stream in enumerate(streams)]
    count = len(schedule)
    owners = _bank_owners(schedule)
    opened = [None] * count
    ended = [None] * count
    sent = [None] * count

    def track_of(number, beam):
        return partitions[beam // PARTITION_BEAMS].occasions[number].tracks[beam % PARTITION_BEAMS]

    def released(number, beam):
        track = track_of(number, beam)
        if track.state != "closed":
            return None
        # a beam with a whole symbol stored keeps its bank until its search ends
        return track.close + (release_delay if len(track.samples) >= LENGTH else 0)

    def partition_end(number, partition):
        """When the partition ends the occasion, or None while one of its active beams is open."""
        beams = range(PARTITION_BEAMS * partition, PARTITION_BEAMS * (partition + 1))
        times = [released(number, beam) for beam in beams if schedule[number][1] >> beam & 1]
        return None if None in times else max(times)

    def room(frees, slots):
        """The earliest time at which fewer than slots of the frees (None while unknown) are still taken."""
        unknown = frees.count(None)
        if unknown >= slots:
            return None
        known = sorted((time for time in frees if time is not None), reverse=True)
        return known[slots - 1 - unknown] if len(known) > slots - 1 - unknown else 0

    def send():
        for number in range(count):
            if sent[number] is not None:
                continue
            times = [sent[number - 1] if number else 0]
            reports = [None if ended[older] is None else ended[older] + report_delay for older in range(number)]
            times.append(room(reports, OCCASION_SLOTS))
            # a partition takes part only in the occasions with an active beam in it
            for partition in range(len(streams)):
                mask = ((1 << PARTITION_BEAMS) - 1) << (PARTITION_BEAMS * partition)
                if schedule[number][1] & mask:
                    ends = [partition_end(older, partition) for older in range(number) if schedule[older][1] & mask]
                    times.append(room(ends, PARTITION_SLOTS))
            for beam, older in owners[number].items():
                times.append(released(older, beam))
            if None in times:
                return
            # occasions that can go at once are sent before the traffic starts
            sent[number] = max(times) + send_delay if max(times) else 0

    def unsent(cycle):
        return next((number for number in range(count) if sent[number] is None or sent[number] > cycle), None)

    def waits_for_open(partition, cycle):
        """Whether the next occasion to send needs a top slot, or a slot or bank of the partition, that only
        the close of an open occasion frees."""
        head = unsent(cycle)
        if head is None:
            return False
        if sum(ended[older] is None for older in range(head)) >= OCCASION_SLOTS:
            return True
        mask = ((1 << PARTITION_BEAMS) - 1) << (PARTITION_BEAMS * partition.index)
        if schedule[head][1] & mask:
            ends = {older: partition_end(older, partition.index) for older in range(head) if schedule[older][1] & mask}
            taken = [older for older, end in ends.items() if end is None or end > cycle]
            if len(taken) >= PARTITION_SLOTS and not any(partition.ended(older) for older in taken):
                return True
        return any(beam // PARTITION_BEAMS == partition.index and track_of(older, beam).state != "closed"
                   for beam, older in owners[head].items())

    def count_held(cycle):
        # A held flag's cycles count for the windows only while it waits for an open occasion to close.
        for partition in partitions:
            if partition.held and not waits_for_open(partition, cycle):
                partition.stop_windows(cycle)
            else:
                partition.start_windows(cycle)

    def advance(cycle):
        for partition in partitions:
            partition.advance(cycle)
        for number in range(count):
            if ended[number] is None and all(partition.ended(number) for partition in partitions):
                closes = [track.close for partition in partitions
                          for track in partition.occasions[number].tracks if track.close is not None]
                ended[number] = max(closes, default=cycle)
        send()
        count_held(cycle)

    send()
    while True:
        candidates = []
        blocked = False
        for partition in partitions:
            cycle = partition.next_cycle()
            if cycle is None:
                continue
            if partition.held:
                until = sent[partition.waiting]
                if until is None:
                    blocked = True
                    continue
                cycle = max(cycle, until)
            candidates.append((cycle, partition.index))
        # a window edge may release the bank or the slot that a held flag waits for
        edges = [partition.edges[0][0] for partition in partitions if partition.edges and partition.stopped is None]
        if blocked and edges and (not candidates or min(edges) < min(candidates)[0]):
            advance(min(edges))
            continue
        if not candidates:
            if blocked:
                raise AmbiguousTraffic("a stream waits for an occasion that is never sent")
            break
        now, index = min(candidates)
        advance(now)
        partition = partitions[index]
        sample = partition.stream[partition.position]
        beam = sample.beam
        ready = unsent(now)
        if sample.first and partition.target(beam, count if ready is None else ready) is None and ready is not None:
            partition.held = True
            partition.waiting = ready
            count_held(now)
            continue
        partition.held = False
        partition.start_windows(now)
        partition.position += 1
        partition.arrivals.append(now)
        partition.free = now + 1
        if sample.first:
            if partition.collecting[beam] is not None:
                partition.close(partition.collecting[beam], beam, "early", now)
            number = partition.target(beam, count if ready is None else ready)
            if number is None:
                partition.dropped += 1
                continue
            if opened[number] is None:
                # an occasion opened in one partition opens in all
                opened[number] = now
                for other in partitions:
                    other.open(number, now)
            track = partition.occasions[number].tracks[beam]
            track.state = "collecting"
            track.join = now
            partition.collecting[beam] = number
        elif partition.collecting[beam] is None:
            partition.dropped += 1
            continue
        partition.free = now + 4
        number = partition.collecting[beam]
        track = partition.occasions[number].tracks[beam]
        track.samples.append((sample.i, sample.q, now, partition.position - 1))
        if len(track.samples) == schedule[number][0] * LENGTH:
            partition.close(number, beam, "complete", now)
    advance(float("inf"))

    for partition in partitions:
        for number in range(count):
            if not partition.ended(number):
                raise AmbiguousTraffic(f"partition {partition.index}: occasion {number} never opens, "
                                       "and never ends")
    return partitions, sent


def _check_regions(simulated, counts):
    """Fails when more than eight occasion parts may hold candidates at once, since the top has eight regions.

    A part (the candidates of one occasion from one partition) takes a region at its first candidate, no
    sooner than one profile after the close of a beam with a whole symbol, and frees it once the occasion
    is reported, at most a symbol after its end.
    """
    spans = []
    for partition in simulated:
        for number, occasion in enumerate(partition.occasions):
            closes = [track.close for track in occasion.tracks if len(track.samples) >= LENGTH]
            if closes and counts[number][partition.index]:
                spans.append((min(closes) + PROFILE_CYCLES, _end(simulated, number) + SYMBOL_CYCLES))
    for start, _ in spans:
        if sum(begin <= start < stop for begin, stop in spans) > CANDIDATE_REGIONS:
            raise AmbiguousTraffic(f"more than {CANDIDATE_REGIONS} occasion parts may hold candidates at once")


def _margin(partition, schedule):
    margin = 1 << 30
    stream = partition.stream
    for number, occasion in enumerate(partition.occasions):
        if occasion.opened is None:
            continue
        missing = occasion.missing
        expiry = occasion.expiry
        for beam, track in enumerate(occasion.tracks):
            if track.reason == "inactive":
                continue
            if track.join is None or track.join >= missing - WINDOW_MARGIN:
                flags = [arrival for sample, arrival in zip(stream, partition.arrivals)
                         if sample.beam == beam and sample.first]
                margin = min([margin] + [abs(cycle - missing) for cycle in flags])
            if track.close is not None and track.close >= expiry - WINDOW_MARGIN:
                cycles = [arrival for sample, arrival in zip(stream, partition.arrivals) if sample.beam == beam]
                margin = min([margin] + [abs(cycle - expiry) for cycle in cycles])
    return margin


def _outcome(partitions, schedule):
    return ([partition.dropped for partition in partitions],
            [[(track.reason, [position for _, _, _, position in track.samples]) for track in occasion.tracks]
             for partition in partitions for occasion in partition.occasions])


def _end(partitions, number):
    return max([track.close for partition in partitions for track in partition.occasions[number].tracks
                if track.close is not None], default=0)


def _last(partitions, end):
    last = None
    for partition in partitions:
        for index in range(len(partition.arrivals) - 1, -1, -1):
            if partition.arrivals[index] <= end:
                if last is None or partition.arrivals[index] > last[2]:
                    last = (partition.index, index, partition.arrivals[index])
                break
    return last


def run(schedule, beam_tables, streams, free_counts=False):
    """Run the whole detector.

    schedule holds (repetitions, active mask) per occasion, beam_tables one list of
    16 BeamParams per occasion, streams four lists of Sample in cycle order.
    Sample cycles are the earliest cycles of presentation. A partition takes one
    sample every four cycles, and a flag with no sent occasion to join holds its
    stream while an occasion waits to be sent. The held cycles count for the
    partition's windows only while the next occasion to send needs a top slot, or a
    slot or bank of the partition, that only the close of an open occasion frees.
    Occasions are sent in order, each
    once fewer than eight sent ones are unreported, every partition in which it has
    an active beam has not yet ended fewer than four of the occasions with an active
    beam there, and every active beam's next bank is free. A bank is free between
    its beam's close and the end of the beam's search, a partition ends an occasion
    when the last bank of its beams there is free, and an occasion is reported
    within a symbol of its end, so the traffic is run at both ends of those times
    and must give the same outcome. Report
    groups leave in the order of the occasions' ends, given in order. With
    free_counts, an occasion whose counts depend on the order of candidates is
    given with its report count and resolver overflow as upper bounds, marked in
    free_mask.
    """
    runs = [_simulate(streams, schedule, *delays) for delays in zip(RELEASE_DELAYS, REPORT_DELAYS, SEND_DELAYS)]
    outcomes = [_outcome(simulated, schedule) for simulated, _ in runs]
    if any(outcome != outcomes[0] for outcome in outcomes):
        raise AmbiguousTraffic("the outcome depends on when a bank is released or an occasion reported")
    simulated, sent_cycles = runs[-1]
    partitions = [partition.occasions for partition in simulated]
    dropped = [partition.dropped for partition in simulated]
    margin = min(_margin(partition, schedule) for simulated, _ in runs for partition in simulated)

    results = []
    for number, (_, active) in enumerate(schedule):
        incomplete = 0
        counts = []
        candidates = []
        end_markers = []
        tracks = []
        end = 0
        for partition in range(len(streams)):
            found = []
            for local, track in enumerate(partitions[partition][number].tracks):
                beam = PARTITION_BEAMS * partition + local
                tracks.append(track)
                if track.close is not None:
                    end = max(end, track.close)
                if track.reason in ("missing", "early", "expiry"):
                    incomplete |= 1 << beam
                raw = [(i, q) for i, q, _, _ in track.samples]
                found += beam_candidates(raw, beam_tables[number][beam], beam)
            counts.append(len(found))
            candidates.append(found)
            local_incomplete = incomplete >> (PARTITION_BEAMS * partition) & 0xF
            end_markers.append(end_marker_word(number & 1, number, local_incomplete,
                                               max(0, len(found) - CANDIDATE_CAP), min(len(found), CANDIDATE_CAP)))

        sent = sum(min(count, CANDIDATE_CAP) for count in counts)
        candidate_overflow = min(COUNT_MAX, sum(min(COUNT_MAX, max(0, count - CANDIDATE_CAP)) for count in counts))
        keys = [candidate.key for found in candidates for candidate in found]
        words = []
        free_mask = 0
        if max(counts) <= CANDIDATE_CAP and len(set(keys)) <= RESOLVER_ENTRIES:
            reports, resolver_overflow = resolve([c for found in candidates for c in found])
            words = sorted(report_word(number, report) for report in reports)
            order_free = True
            detections = len(reports)
        elif len(set(keys)) == len(keys):
            # with every key unique the counts do not depend on which candidates were dropped
            # or which keys took the resolver entries
            resolver_overflow = max(0, sent - RESOLVER_ENTRIES)
            order_free = False
            detections = min(sent, RESOLVER_ENTRIES)
        elif free_counts:
            # Which candidates pass the cap and which keys take the entries is free, so only upper bounds
            # of the report count and the resolver overflow are given.
            resolver_overflow = max(0, sent - RESOLVER_ENTRIES)
            order_free = False
            detections = min(sent, RESOLVER_ENTRIES)
            free_mask = FREE_COUNTS
        else:
            raise AmbiguousTraffic(f"occasion {number}: results depend on the order of candidates")
        summary = summary_word(number, detections, resolver_overflow, candidate_overflow, incomplete, active)

        last = _last(simulated, end)
        if any(_last(other, _end(other, number))[:2] != last[:2] for other, _ in runs):
            raise AmbiguousTraffic(f"occasion {number}: the last sample depends on when an occasion is sent")
        results.append(OccasionResult(number=number, active=active, incomplete=incomplete, counts=counts,
                                      candidates=candidates, end_markers=end_markers, words=words, summary=summary,
                                      order_free=order_free, detections=detections, end=end,
                                      last=last, tracks=tracks, free_mask=free_mask, sent=sent_cycles[number]))
    all_counts = [occasion.counts for occasion in results]
    for other, _ in runs:
        _check_regions(other, all_counts)
    order = sorted(range(len(schedule)), key=lambda number: (results[number].end, number))
    return Result(occasions=results, dropped=dropped, margin=margin, order=order)
