"""Cycle-accurate reference model of the clk domain of crumhorn_tmu.

The model follows the interface specification (doc/interface.rst).  Its
inputs and outputs are kept cycle by cycle, so that a run of the model can be
replayed against the RTL and the netlists and compared in every cycle, as the
paper "C++ and Esterel modeling for semi-formal validation of a DSP system"
describes in section 3.1.
"""

import math
from collections import deque
from dataclasses import dataclass, field

DOMAINS = 8
LANES = 4
HEAD_DEPTH = 1
QUEUE_ENTRIES = 256
READY_LIMIT = 254
# head buffer beyond the window: 2 up to release 1.5 and in releases 2.0 to 2.2, 4 from release 1.6 on
BUFFER_SPARE = 2
RESTART_LEAD_RESET = 12
TCK_NS = 50.0

MASK48 = (1 << 48) - 1
MASK56 = (1 << 56) - 1
BIT47 = 1 << 47
BIT55 = 1 << 55

KIND_VECTOR = 0
KIND_CONFIG = 1

ADDRESS_STATUS_CLEAR = 0x00
ADDRESS_RESTART_LEAD = 0x20
ADDRESS_NOW_LOAD = 0x21

FLAG_LATE = 0
FLAG_OVERFLOW = 1
FLAG_ERROR = 2


def vector_word(period, offset0, offset1, type0, type1):
    assert 0 <= period < (1 << 32)
    assert 0 <= offset0 < (1 << 18) and 0 <= offset1 < (1 << 18)
    assert 0 <= type0 < 32 and 0 <= type1 < 32
    return (period << 46) | (offset0 << 28) | (offset1 << 10) | (type0 << 5) | type1


def config_word(address, data):
    assert 0 <= address < 64 and 0 <= data < (1 << 48)
    return (KIND_CONFIG << 78) | (address << 72) | data


def reserved_word(kind, payload=0):
    assert kind in (2, 3)
    return (kind << 78) | (payload & ((1 << 78) - 1))


def word_kind(word):
    return (word >> 78) & 3


def decode_vector(word):
    return {
        "period": (word >> 46) & 0xFFFFFFFF,
        "offset0": (word >> 28) & 0x3FFFF,
        "offset1": (word >> 10) & 0x3FFFF,
        "type0": (word >> 5) & 31,
        "type1": word & 31,
    }


@dataclass
class Marker:
    time: int      # 56 bits, cycle in the upper 48, fraction in the lower 8
    type: int
    domain: int

    @property
    def cycle(self):
        return self.time >> 8

    @property
    def fraction(self):
        return self.time & 0xFF


@dataclass
class Outputs:
    vec_ready: int = 0
    edge_valid: int = 0
    edge_fraction: int = 0
    edge_type: int = 0
    edge_domain: int = 0
    edge_merged: int = 0
    edge_overflow: int = 0
    match_restart: int = 0
    match_timestamp: int = 0
    status_late: int = 0
    status_overflow: int = 0
    status_error: int = 0
    status_active: int = 0

    def match(self):
        return (self.match_restart, self.match_timestamp)

    def status(self):
        return (self.status_late, self.status_overflow, self.status_error,
                self.status_active)


@dataclass
class Lanes:
    valid: int = 0
    fraction: int = 0
    type: int = 0
    domain: int = 0
    merged: int = 0
    overflow: int = 0


def merge(candidates):
    """Group the due markers of one cycle and fill the four lanes.

    candidates: list of (fraction, domain, slot, type).
    Returns the lanes and the set of domains that lost an edge.
    """
    groups = {}
    for fraction, domain, slot, edge_type in candidates:
        occurrence = sum(1 for f, d, s, _ in candidates
                         if f == fraction and d == domain and s < slot)
        groups.setdefault((fraction, occurrence), []).append((domain, edge_type))
    lanes = Lanes()
    dropped = set()
    for index, key in enumerate(sorted(groups)):
        members = sorted(groups[key])
        if index >= LANES:
            lanes.overflow = 1
            dropped.update(domain for domain, _ in members)
            continue
        leader_domain, leader_type = members[0]
        lanes.valid |= 1 << index
        lanes.fraction |= key[0] << (8 * index)
        lanes.type |= leader_type << (5 * index)
        lanes.domain |= leader_domain << (3 * index)
        for domain, _ in members:
            lanes.merged |= 1 << (8 * index + domain)
    return lanes, dropped


@dataclass
class Event:
    cycle: int
    domains: int
    timestamp: int = 0


class Domain:
    def __init__(self, index, depth):
        self.index = index
        self.depth = depth
        self.reset()

    def reset(self):
        self.parked = True
        self.pipeline = deque()      # (cycle at the slice input, word)
        self.write_register = deque()  # (cycle in the write register, marker)
        self.queue = deque()         # (first cycle it can be read, marker)
        self.in_flight = deque()     # (cycle it enters the head buffer, marker)
        self.buffer = []
        self.start = 0
        self.last = 0
        self.reserved = 0
        self.releases = {}
        self.reserved_vector_last_cycle = False
        self.flags = [0, 0, 0]
        self.flags_shown = [0, 0, 0]
        self.active_shown = 0

    def clear_datapath(self):
        self.pipeline.clear()
        self.write_register.clear()
        self.queue.clear()
        self.in_flight.clear()
        self.buffer = []
        self.releases = {}
        self.reserved_vector_last_cycle = False

    def ready(self, drain):
        if drain:
            return 1
        if self.parked:
            return 0
        if self.reserved_vector_last_cycle:
            return 0
        return 1 if self.reserved <= READY_LIMIT else 0


class TmuModel:
    """The clk domain of crumhorn_tmu, advanced one cycle at a time.

    Call outputs() for the values driven in the current cycle, then step()
    with the inputs sampled at the edge that ends it.
    """

    def __init__(self, depth=HEAD_DEPTH, empty_event_restart=True, buffer_spare=BUFFER_SPARE):
        self.depth = depth
        self.buffer_size = depth + buffer_spare
        # releases 1.0 to 1.3 pulse match_restart for an event that names no domain, 1.4 does not
        self.empty_event_restart = empty_event_restart
        self.domains = [Domain(d, depth) for d in range(DOMAINS)]
        self.cycle = 0
        self.reset_state()

    def reset_state(self):
        for domain in self.domains:
            domain.reset()
        self.now = 0
        self.restart_lead = RESTART_LEAD_RESET
        self.events = []
        self.lanes = {}
        self.overflow_events = {}
        self.restart_shown = 0
        self.timestamp_shown = 0
        self.in_reset = True
        self.memory_test_running = False
        self.edges_released = 0
        self.late_drops = 0
        self.overflow_drops = 0
        self.order_errors = 0

    # outputs of the current cycle

    def _event_phase(self, domain_index):
        drain = discard = flush = False
        flush_event = None
        for event in self.events:
            if not (event.domains >> domain_index) & 1:
                continue
            age = self.cycle - event.cycle
            if 1 <= age <= 3:
                discard = True
            if 2 <= age <= 3:
                drain = True
            if age == 3:
                flush = True
                flush_event = event
        return drain, discard, flush, flush_event

    def outputs(self):
        result = Outputs()
        if self.in_reset:
            return result
        for d, domain in enumerate(self.domains):
            drain, _, _, _ = self._event_phase(d)
            result.vec_ready |= domain.ready(drain) << d
            result.status_late |= domain.flags_shown[FLAG_LATE] << d
            result.status_overflow |= domain.flags_shown[FLAG_OVERFLOW] << d
            result.status_error |= domain.flags_shown[FLAG_ERROR] << d
            result.status_active |= domain.active_shown << d
        lanes = self.lanes.get(self.cycle)
        if lanes is not None:
            result.edge_valid = lanes.valid
            result.edge_fraction = lanes.fraction
            result.edge_type = lanes.type
            result.edge_domain = lanes.domain
            result.edge_merged = lanes.merged
            result.edge_overflow = lanes.overflow
        result.match_restart = self.restart_shown
        result.match_timestamp = self.timestamp_shown
        return result

    # state update at the edge that ends the current cycle

    def hold_reset(self):
        self.reset_state()
        self.cycle += 1

    def leave_reset(self):
        """The first cycle after reset starts with now at 0."""
        self.in_reset = False

    def memory_test_flush(self):
        """A memory test flushes and parks every domain and cancels events."""
        for domain in self.domains:
            domain.clear_datapath()
            domain.parked = True
            domain.reserved = 0
        self.events = []
        self.memory_test_running = True

    def memory_test_done(self):
        self.memory_test_running = False

    def step(self, offers, match_valid=0, match_domains=0):
        """offers: list of eight stream words or None, for this cycle."""
        assert not self.in_reset
        t = self.cycle
        ready = self.outputs().vec_ready

        flag_sets = [[0, 0, 0] for _ in range(DOMAINS)]
        flag_clears = [[0, 0, 0] for _ in range(DOMAINS)]
        candidates = []
        new_now = (self.now + 1) & MASK48
        new_lead = self.restart_lead

        for event in self.events:
            if t - event.cycle == 1:
                event.timestamp = (self.now + self.restart_lead) & MASK48

        for d, domain in enumerate(self.domains):
            drain, discard, flush, flush_event = self._event_phase(d)
            was_parked = domain.parked
            releases = 0
            reserve = 0

            # stream handshake
            word = offers[d]
            accepted = word is not None and (ready >> d) & 1
            if accepted and not discard:
                domain.pipeline.append((t + 2, word))
                if word_kind(word) == KIND_VECTOR:
                    reserve = 2

            # slice input stage
            while domain.pipeline and domain.pipeline[0][0] < t:
                domain.pipeline.popleft()
            if domain.pipeline and domain.pipeline[0][0] == t:
                _, word = domain.pipeline.popleft()
                kind = word_kind(word)
                if kind == KIND_VECTOR:
                    releases += self._accumulate(domain, word, t, flag_sets[d])
                elif kind == KIND_CONFIG:
                    address = (word >> 72) & 0x3F
                    data = word & MASK48
                    if address == ADDRESS_STATUS_CLEAR:
                        for bit in range(3):
                            if (data >> bit) & 1:
                                flag_clears[d][bit] = 1
                    elif address in (ADDRESS_RESTART_LEAD, ADDRESS_NOW_LOAD) and d == 0:
                        if address == ADDRESS_RESTART_LEAD:
                            new_lead = data & 0xFFFF
                        else:
                            new_now = data
                    else:
                        flag_sets[d][FLAG_ERROR] = 1
                else:
                    flag_sets[d][FLAG_ERROR] = 1

            # write register
            while domain.write_register and domain.write_register[0][0] < t:
                domain.write_register.popleft()
            if domain.write_register and domain.write_register[0][0] == t:
                _, marker = domain.write_register.popleft()
                domain.queue.append((t + 1, marker))

            # reads that reach the head buffer
            while domain.in_flight and domain.in_flight[0][0] <= t:
                _, marker = domain.in_flight.popleft()
                domain.buffer.append(marker)

            if not flush:
                # read decision
                if domain.queue and domain.queue[0][0] <= t:
                    if len(domain.buffer) + len(domain.in_flight) < self.buffer_size:
                        _, marker = domain.queue.popleft()
                        domain.in_flight.append((t + 4, marker))
                        releases += 1

                # head window compare and pop
                popped = 0
                for slot, marker in enumerate(domain.buffer[:self.depth]):
                    distance = (marker.cycle - self.now) & MASK48
                    if distance == 0:
                        candidates.append((marker.fraction, d, slot, marker.type))
                    elif distance & BIT47:
                        flag_sets[d][FLAG_LATE] = 1
                        self.late_drops += 1
                    else:
                        break
                    popped += 1
                del domain.buffer[:popped]

            # reserved entries
            domain.releases[t] = releases
            next_reserved = domain.reserved + reserve - domain.releases.pop(t - 2, 0)
            domain.reserved_vector_last_cycle = reserve > 0
            if flush:
                domain.clear_datapath()
                domain.start = (flush_event.timestamp << 8) & MASK56
                domain.last = domain.start
                next_reserved = 0
                domain.parked = False
            domain.reserved = next_reserved
            assert 0 <= domain.reserved <= QUEUE_ENTRIES
            assert len(domain.buffer) + len(domain.in_flight) <= self.buffer_size

            # status shown one cycle after the internal flag
            domain.active_shown = 0 if was_parked else 1

        # merge tree: lanes in c+6, overflow flag event in c+5
        if candidates:
            lanes, dropped = merge(candidates)
            self.lanes[t + 6] = lanes
            self.edges_released += bin(lanes.valid).count("1")
            if dropped:
                self.overflow_events[t + 5] = dropped
        for d in self.overflow_events.pop(t, ()):
            flag_sets[d][FLAG_OVERFLOW] = 1
            self.overflow_drops += 1
        self.lanes.pop(t, None)

        for d, domain in enumerate(self.domains):
            for bit in range(3):
                domain.flags_shown[bit] = domain.flags[bit]
                domain.flags[bit] = flag_sets[d][bit] | (domain.flags[bit] & (1 - flag_clears[d][bit]))

        # realignment outputs in cycle 4 of each event
        self.restart_shown = 0
        for event in self.events:
            if t - event.cycle == 3 and (event.domains or self.empty_event_restart):
                self.restart_shown = 1
                self.timestamp_shown = event.timestamp
        self.events = [event for event in self.events if t - event.cycle < 3]
        if match_valid and not self.memory_test_running:
            self.events.append(Event(t, match_domains & 0xFF))

        self.now = new_now
        self.restart_lead = new_lead
        self.cycle += 1

    def _accumulate(self, domain, word, t, flag_set):
        """Slice input stage of a vector: both edge times, order check."""
        fields = decode_vector(word)
        time0 = (domain.start + fields["offset0"]) & MASK56
        time1 = (domain.start + fields["offset1"]) & MASK56
        domain.start = (domain.start + fields["period"]) & MASK56
        edges = [(time0, fields["type0"]), (time1, fields["type1"])]
        if fields["offset1"] < fields["offset0"]:
            edges.reverse()
        releases = 0
        write_cycle = t + 1
        for time, edge_type in edges:
            if edge_type == 0:
                releases += 1
                continue
            if ((time - domain.last) & MASK56) >= BIT55:
                flag_set[FLAG_ERROR] = 1
                self.order_errors += 1
                releases += 1
                # a marker that fails the check keeps its cycle in the write register
                write_cycle += 1
                continue
            domain.last = time
            domain.write_register.append((write_cycle, Marker(time, edge_type, domain.index)))
            write_cycle += 1
        return releases


@dataclass
class StreamWord:
    word: int
    earliest: int = 0
    gap_word: int = 1
    gap_vector: int = 4
    stop: int = 0  # a filler: skipped when its turn comes at or after this cycle

    @property
    def is_vector(self):
        return word_kind(self.word) == KIND_VECTOR


class Sequencer:
    """The pattern sequencer of one stream, as the testbench drives it.

    A word is offered from the first cycle that is at or after its earliest
    cycle, at least gap_word cycles after the last accepted word and, for a
    vector, gap_vector cycles after the last accepted vector.  Once offered it
    is held until accepted.
    """

    def __init__(self, words):
        self.words = list(words)
        self.index = 0
        self.offering = False
        self.last_accept = -(1 << 30)
        self.last_vector = -(1 << 30)
        self.accepted = []

    def offer(self, t):
        while not self.offering and self.index < len(self.words):
            entry = self.words[self.index]
            if entry.stop and t >= entry.stop:
                self.index += 1
                continue
            if t < entry.earliest or t < self.last_accept + entry.gap_word:
                return None
            if entry.is_vector and t < self.last_vector + entry.gap_vector:
                return None
            self.offering = True
        if self.offering:
            return self.words[self.index].word
        return None

    def accept(self, t):
        entry = self.words[self.index]
        self.accepted.append((t, entry))
        self.index += 1
        self.offering = False
        self.last_accept = t
        if entry.is_vector:
            self.last_vector = t


@dataclass
class Segment:
    """The clk domain from one assertion of rst_n to the next.

    Cycle 0 is the cycle in which rst_n falls; its outputs belong to the
    segment before.  rst_n rises within cycle release, so cycle release + 2
    is the first cycle after reset.
    """
    length: int
    release: int = 21
    words: list = field(default_factory=lambda: [[] for _ in range(DOMAINS)])
    events: dict = field(default_factory=dict)   # cycle -> domains
    memory_test_park: int = None                 # cycle of the modelled flush
    memory_test_end: int = None                  # events are ignored until here
    name: str = ""

    def add_word(self, stream, word, earliest=0, gap_word=1, gap_vector=4, stop=0):
        self.words[stream].append(StreamWord(word, earliest, gap_word, gap_vector, stop))

    def add_event(self, cycle, domains):
        assert cycle not in self.events
        self.events[cycle] = domains


@dataclass
class ResetFlags:
    """How many clk cycles each side may take to see the other side's reset.

    Up to release 1.5 and in releases 2.0 to 2.2 both flags are set at once
    and released through two stages of the reading clock.  From release 1.6 on
    both edges pass the two stages, and the TAP's core_in_reset reads 1 while
    trst_n holds the TAP and for the two tck edges of its release.  Every
    count holds at any phase of tck, so an access that starts after it reads
    the settled flag.
    """
    period_ns: float
    synchronous: bool = False

    def tck_edges(self, count):
        return math.ceil(count * TCK_NS / self.period_ns)

    @property
    def tap_set(self):
        """From rst_n falling to core_in_reset at 1."""
        return self.tck_edges(2) if self.synchronous else 0

    @property
    def tap_clear(self):
        """From the first cycle after reset to core_in_reset at 0."""
        return self.tck_edges(2)

    @property
    def tap_clear_after_trst(self):
        """From trst_n rising to core_in_reset at 0, with the clk domain out of reset."""
        return self.tck_edges(4) if self.synchronous else 0


@dataclass
class Trace:
    """Inputs and outputs of every cycle of one segment."""
    outputs: list
    offers: list
    accepted: list
    model: TmuModel


def run_segment(segment, depth=HEAD_DEPTH, empty_event_restart=True, buffer_spare=BUFFER_SPARE):
    model = TmuModel(depth, empty_event_restart, buffer_spare)
    sequencers = [Sequencer(segment.words[d]) for d in range(DOMAINS)]
    outputs = []
    offers_trace = []
    accepted_trace = []
    for t in range(segment.length):
        if t <= segment.release + 1:
            model.in_reset = True
        elif t == segment.release + 2:
            model.leave_reset()
        out = model.outputs()
        outputs.append(out)
        offers = [sequencers[d].offer(t) for d in range(DOMAINS)]
        accepted = 0
        for d in range(DOMAINS):
            if offers[d] is not None and (out.vec_ready >> d) & 1:
                sequencers[d].accept(t)
                accepted |= 1 << d
        offers_trace.append(offers)
        accepted_trace.append(accepted)
        if model.in_reset:
            model.hold_reset()
            continue
        domains = segment.events.get(t)
        model.step(offers, domains is not None, domains or 0)
        if segment.memory_test_park is not None and t == segment.memory_test_park:
            model.memory_test_flush()
        if segment.memory_test_end is not None and t == segment.memory_test_end:
            model.memory_test_done()
    return Trace(outputs, offers_trace, accepted_trace, model)
