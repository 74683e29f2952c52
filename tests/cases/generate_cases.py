#!/usr/bin/env python3
"""Writes the generated bench cases of crumhorn_tmu (tests/cases/*.hex), at
--period-ns 6.25 those of the 160 MHz grade (tests/cases/grade_160/*.hex),
with --release 1.4 those of release 1.4 (tests/cases/release_1.4/*.hex),
with --release 2.1 every run of release 1.4 at the grade's period
(tests/cases/release_2.1/*.hex), with --release 1.6 the same twelve runs
at 7.142 ns under release 1.6's model (tests/cases/release_1.6/*.hex), and
with --release 2.3 those of release 1.6 at the grade's period
(tests/cases/release_2.3/*.hex).

Release 1.6's head buffer holds HEAD_DEPTH + 4 markers, and its directed run
adds two segments after its first, each a burst of domain 0 with an edge in
every cycle of a run of 4 and of 12 cycles.  Each of its memory-test trials
starts with rst_n at the 150 ns minimum, so that the reset falls in every cycle
of both transfers between the clocks at that length.

usage: generate_cases.py [--head-depth N] [--period-ns NS] [--release 1.4|1.6|2.1|2.3] [OUTPUT_FOLDER]

Every file this script writes is generated: edit the script, not the files.
Each run of the testbench reads one file with $readmemh.  The reference
model gives the expected outputs of every cycle, stored as the cycles in
which an output group changes.
"""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parents[1] / "model"))

from tmu_model import (BUFFER_SPARE, DOMAINS, HEAD_DEPTH, MASK48, QUEUE_ENTRIES, ResetFlags, Segment,  # noqa: E402
                       config_word, reserved_word, run_segment, vector_word, word_kind, ADDRESS_NOW_LOAD,
                       ADDRESS_RESTART_LEAD, ADDRESS_STATUS_CLEAR, KIND_VECTOR)

CYCLE = 256
PERIOD = 4 * CYCLE
ALL = 0xFF

PERIOD_NS = 7.142
GRADE_PERIOD_NS = 6.25
TCK_NS = 50.0
RESET_NS = 150.0

TAG_HEADER = 0x01
TAG_WORD = 0x02
TAG_MATCH = 0x03
TAG_READY = 0x04
TAG_EDGES = 0x05
TAG_RESTART = 0x06
TAG_STATUS = 0x07
TAG_ACTION = 0x08
TAG_MASK = 0x09
TAG_FIGURE = 0x0A
TAG_END = 0x0F

HEADER_EXACT_RESET = 1 << 0
HEADER_MEASURE = 1 << 1
HEADER_TRST_TOGETHER = 1 << 2
HEADER_ACCESS_AFTER_TRST = 1 << 3
HEADER_TEST_MODE = 1 << 4
HEADER_RESTART_CUT = 1 << 5
HEADER_EMPTY_EVENTS = 1 << 6

ANCHOR_STATIC = 0
ANCHOR_UPDATE = 1        # the clk cycle of Update-DR of the last memory test request
ANCHOR_TEST_END = 2      # that cycle plus the measured length of a memory test
ANCHOR_PROBE = 3         # the first cycle in which a probing event was taken
ANCHOR_DONE = 4          # the cycle in which a status poll first read done

OP_IDCODE = 1
OP_MBIST_START = 2
OP_STATUS = 3
OP_POLL_DONE = 4
OP_TRST = 5
OP_PROBE = 6
OP_POLICY = 8
OP_PAUSE_SCANS = 11

START_MASK = 1           # mask the clk outputs from Update-DR on
POLL_UNMASK = 1          # end the mask when done is read
POLL_FIRST_BUSY = 2      # the first read must show busy
TRST_SCAN = 1            # shift a memory test request while trst_n is low
TRST_ACCESS_AFTER = 2    # read IDCODE in the first access after trst_n rises
PROBE_MEASURE = 1        # store the length of the memory test
STATUS_TWICE = 1

POLICY_CLEAN = 0
POLICY_OPEN = 1
POLICY_COMPLETE = 2

GROUP_READY = 1
GROUP_EDGES = 2
GROUP_MATCH = 4
GROUP_STATUS = 8

FIGURE_EDGES = 1
FIGURE_LATENCY = 2

STATUS_PASS = 0xFFFF
STATUS_DONE = 1 << 16
STATUS_BUSY = 1 << 17
STATUS_IN_RESET = 1 << 18
STATUS_REFUSED = 1 << 19
STATUS_ALL = 0xFFFFF

TAP_TEST_DELAY = 300      # a memory test request reaches the clk domain well before this

depth = HEAD_DEPTH
empty_event_restart = True
buffer_spare = BUFFER_SPARE
# each side of release 1.6 sees the other's reset through two stages of its own clock
synchronous_reset_flags = False
# release 1.6 adds bursts to the directed run and cuts every trial with rst_n at its minimum length
bursts = False
minimum_trial_reset = False


def use_period(period_ns):
    """Sets the cycle counts that follow from the clk period."""
    global period_in_use, RELEASE, EXACT_RELEASE, exact_reset_timed
    global TCK_CYCLES, REQUEST_CYCLES, COPY_COMPLETE_FROM, COPY_OFFSETS
    period_in_use = period_ns
    period_ps = round(period_ns * 1000)
    reset_ps = round(RESET_NS * 1000)

    # rst_n release
    # the testbench counts cycles at the falling edge of clk, and a release timed 150 ns after
    # the fall lies in the cycle of the last falling edge before it
    EXACT_RELEASE, late_ps = divmod(reset_ps, period_ps)
    if late_ps > period_ps // 2 - 1000:
        raise ValueError(f"at {period_ns} ns, rst_n released {RESET_NS:g} ns after it fell "
                         "rises within 1 ns of a rising edge of clk")
    # where the period divides 150 ns the timed release meets a falling edge and races the
    # testbench's cycle count, so the testbench releases rst_n at that edge, the same instant
    exact_reset_timed = late_ps > 0
    # release at a falling edge, the first count of cycles above 150 ns
    RELEASE = EXACT_RELEASE + 1

    # crossings to tck
    TCK_CYCLES = round(TCK_NS / period_ns)
    # one tck period to the request register, two synchronizer stages and the start in clk
    REQUEST_CYCLES = range(0, TCK_CYCLES + 3)
    COPY_COMPLETE_FROM = round(8 * TCK_NS / period_ns)
    # a step with no factor in common with TCK_CYCLES puts the resets at every phase of tck
    step = 4
    while math.gcd(step, TCK_CYCLES) != 1:
        step += 1
    COPY_OFFSETS = range(-12, COPY_COMPLETE_FROM + 12, step)


use_period(PERIOD_NS)


@dataclass
class Plan:
    segment: Segment
    anchor: tuple = (ANCHOR_STATIC, 0)
    flags: int = 0
    actions: list = field(default_factory=list)
    masks: list = field(default_factory=list)
    figures: list = field(default_factory=list)

    @property
    def first(self):
        return self.segment.release + 2

    def action(self, op, cycle=0, anchor=ANCHOR_STATIC, arg0=0, arg1=0, arg2=0):
        self.actions.append((op, anchor, cycle, arg0, arg1, arg2))

    def word(self, stream, word, earliest=0, gap_word=1, gap_vector=4, stop=0):
        self.segment.add_word(stream, word, earliest, gap_word, gap_vector, stop)

    def event(self, cycle, domains):
        self.segment.add_event(cycle, domains)


def new_plan(length, release=None, **keywords):
    if release is None:
        release = RELEASE
    plan = Plan(Segment(length=length + 1, release=release), **keywords)
    if release == EXACT_RELEASE and exact_reset_timed:
        plan.flags |= HEADER_EXACT_RESET
    return plan


def record(tag, a, payload):
    assert 0 <= a < (1 << 32) and 0 <= payload < (1 << 152)
    return (tag << 184) | (a << 152) | payload


def signed32(value):
    return value & 0xFFFFFFFF


def edge_payload(out):
    return ((out.edge_valid << 97) | (out.edge_overflow << 96) | (out.edge_fraction << 64)
            | (out.edge_type << 44) | (out.edge_domain << 32) | out.edge_merged)


def status_payload(out):
    return ((out.status_late << 24) | (out.status_overflow << 16) | (out.status_error << 8)
            | out.status_active)


def reset_flags():
    return ResetFlags(period_in_use, synchronous_reset_flags)


def check_tap_timing(plan):
    """Each TAP access that depends on core_in_reset starts once the flag has settled.

    A read that expects the flag at 1, and a request that must be refused, start
    after the flag is set and finish well inside the reset.  A read that expects
    it at 0, and a request that must be taken, start after it is cleared, also
    after every trst_n of the segment.
    """
    flags = reset_flags()
    settled = plan.first + flags.tap_clear
    if plan.flags & HEADER_TRST_TOGETHER:
        settled = max(settled, math.ceil(RESET_NS / period_in_use) + flags.tap_clear_after_trst)
    for op, anchor, cycle, arg0, arg1, _ in sorted(plan.actions, key=lambda action: action[2]):
        if anchor != ANCHOR_STATIC:
            continue
        if op == OP_TRST:
            settled = max(settled, cycle + math.ceil(arg0 / period_in_use) + flags.tap_clear_after_trst)
            continue
        if op == OP_STATUS and arg1 & STATUS_IN_RESET:
            in_reset = bool(arg0 & STATUS_IN_RESET)
        elif op == OP_MBIST_START:
            in_reset = cycle < plan.first
        elif op == OP_POLICY:
            in_reset = False
        else:
            continue
        if in_reset and not flags.tap_set <= cycle <= plan.first - TAP_TEST_DELAY:
            raise ValueError(f"TAP operation {op} in cycle {cycle} needs core_in_reset at 1, so it must start "
                             f"in cycles {flags.tap_set} to {plan.first - TAP_TEST_DELAY}")
        if not in_reset and cycle < settled:
            raise ValueError(f"TAP operation {op} in cycle {cycle} needs core_in_reset at 0, "
                             f"which holds from cycle {settled} on")


def encode_plan(index, plan):
    check_tap_timing(plan)
    segment = plan.segment
    trace = run_segment(segment, depth, empty_event_restart, buffer_spare)
    length = segment.length - 1
    body = []

    for stream in range(DOMAINS):
        for entry in segment.words[stream]:
            payload = ((stream << 144) | (entry.gap_word << 136) | (entry.gap_vector << 128)
                       | (entry.stop << 96) | entry.word)
            body.append(record(TAG_WORD, entry.earliest, payload))

    for op, anchor, offset, arg0, arg1, arg2 in plan.actions:
        payload = ((op << 144) | (anchor << 136) | (signed32(offset) << 104)
                   | (arg0 << 72) | (arg1 << 40) | arg2)
        body.append(record(TAG_ACTION, 0, payload))

    timed = []
    for cycle, domains in segment.events.items():
        timed.append((cycle, 0, record(TAG_MATCH, cycle, domains)))
    for start, stop, groups in plan.masks:
        timed.append((start, 1, record(TAG_MASK, start, (stop << 32) | groups)))
    for kind, start, stop in plan.figures:
        timed.append((start, 1, record(TAG_FIGURE, start, (kind << 64) | (stop << 32))))
    previous = None
    for t in range(1, length + 1):
        out = trace.outputs[t]
        groups = (out.vec_ready, edge_payload(out), out.match(), status_payload(out))
        if previous is None or groups[0] != previous[0]:
            timed.append((t, 2, record(TAG_READY, t, groups[0])))
        if previous is None or groups[1] != previous[1]:
            timed.append((t, 2, record(TAG_EDGES, t, groups[1])))
        if previous is None or groups[2] != previous[2]:
            timed.append((t, 2, record(TAG_RESTART, t, (groups[2][0] << 48) | groups[2][1])))
        if previous is None or groups[3] != previous[3]:
            timed.append((t, 2, record(TAG_STATUS, t, groups[3])))
        previous = groups
    timed.sort(key=lambda item: (item[0], item[1]))
    body.extend(item[2] for item in timed)

    kind, offset = plan.anchor
    header = record(TAG_HEADER, length,
                    (segment.release << 120) | (kind << 112) | (signed32(offset) << 80)
                    | (plan.flags << 64) | (len(body) << 32) | index)
    return [header] + body, trace


def run_text(plans, watchdog):
    records = []
    summary = []
    for index, plan in enumerate(plans):
        encoded, trace = encode_plan(index, plan)
        records.extend(encoded)
        summary.append(trace)
    records.append(record(TAG_END, watchdog, 0))
    return "".join(f"{value:048x}\n" for value in records), summary


def write_run(folder, name, plans, watchdog):
    text, summary = run_text(plans, watchdog)
    (folder / f"{name}.hex").write_text(text)
    return summary


# traffic patterns

def spread_vectors(plan, stream, start, count, slot, fraction0, fraction1, type0, type1,
                   ahead=0, stop=0, gap_vector=4):
    """Both edges of every vector, one vector every four cycles.

    The early edge falls in slot, the late one two cycles later, so that with
    slots 0 to 3 over the eight domains every cycle holds four edges.
    """
    offset0 = (ahead + slot) * CYCLE + fraction0
    offset1 = (ahead + slot + 2) * CYCLE + fraction1
    for n in range(count):
        # a held word taken in drain cycle 2 must not delay the new pattern
        gap = 2 if n == 0 and not stop else gap_vector
        plan.word(stream, vector_word(PERIOD, offset0, offset1, type0, type1),
                  earliest=start, gap_vector=gap, stop=stop)


def sustained_traffic(plan, start, count, ahead=0, stop=0, domains=range(DOMAINS)):
    for d in domains:
        spread_vectors(plan, d, start, count, d % 4, 32 * d + 3, 32 * d + 19,
                       1 + d, 9 + d, ahead=ahead, stop=stop)


def virus_offsets():
    """Offsets for the power virus and the bits they toggle."""
    best = None
    for extra in range(2 * CYCLE, 64 * CYCLE, CYCLE):
        toggles = 0
        for slot in range(4):
            for fraction in (0x0F, 0x1F):
                even0 = extra + slot * CYCLE + fraction
                even1 = extra + (slot + 2) * CYCLE + (~fraction & 0xFF)
                odd1 = extra - 341 + slot * CYCLE + fraction
                odd0 = extra - 341 + (slot + 2) * CYCLE + (~fraction & 0xFF)
                toggles += bin(even0 ^ odd0).count("1") + bin(even1 ^ odd1).count("1")
        if best is None or toggles > best[0]:
            best = (toggles, extra)
    return best[1]


# early-edge fractions of the eight domains, found by a search for the set whose
# sorted lanes change the most bits from cycle to cycle, with the four edges of
# every cycle on distinct fractions
VIRUS_FRACTIONS = [0x8F, 0xE6, 0xAE, 0x77, 0x76, 0x2E, 0x77, 0x0F]


def virus_traffic(plan, start, count):
    """The sustained traffic with every field complementing from vector to vector.

    Periods alternate 0x555 and 0x2AB, which keeps the mean at the minimum of
    four cycles.  Fractions and types complement, and the order of the two
    edges swaps every vector, so that the markers written alternate too.
    """
    extra = virus_offsets()
    for d in range(DOMAINS):
        slot = d % 4
        fraction = VIRUS_FRACTIONS[d]
        inverse = ~fraction & 0xFF
        type_a, type_b = 0b01010, 0b10101
        for n in range(count):
            if n % 2 == 0:
                word = vector_word(0x555, extra + slot * CYCLE + fraction,
                                   extra + (slot + 2) * CYCLE + inverse, type_a, type_b)
            else:
                word = vector_word(0x2AB, extra - 341 + (slot + 2) * CYCLE + inverse,
                                   extra - 341 + slot * CYCLE + fraction, type_b, type_a)
            plan.word(d, word, earliest=start, gap_vector=2 if n == 0 else 4)


# runs

def run_sustained():
    count = 640
    plan = new_plan(length=EXACT_RELEASE + 2 + 4 * count + 60, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    event = plan.first
    plan.event(event, ALL)
    sustained_traffic(plan, event + 4, count)
    plan.figures.append((FIGURE_EDGES, event + 40, event + 4 * count))
    return [plan]


def run_virus():
    count = 640
    plan = new_plan(length=EXACT_RELEASE + 2 + 4 * count + 200, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    event = plan.first
    plan.event(event, ALL)
    virus_traffic(plan, event + 4, count)
    return [plan]


def random_vector(rng, profile):
    low, high = profile["period"]
    period = rng.randrange(low * CYCLE, high * CYCLE)
    if rng.random() < profile["disorder"]:
        span = 3 * period
    else:
        span = period
    if rng.random() < profile["coarse"]:
        offsets = [min(rng.randrange(0, span) & ~0x3F, (1 << 18) - 1) for _ in range(2)]
    else:
        offsets = [rng.randrange(0, span) for _ in range(2)]
    if rng.random() < 0.05:
        offsets[1] = offsets[0]
    if depth == 1 and abs(offsets[0] - offsets[1]) < CYCLE:
        # at a depth of one the sequencer keeps the two edges of a vector in different cycles
        offsets[1] = offsets[0] + CYCLE
    types = [rng.randrange(1, 32) if rng.random() > profile["no_edge"] else 0 for _ in range(2)]
    ahead = profile["ahead"] * CYCLE
    return vector_word(period, offsets[0] + ahead, offsets[1] + ahead, types[0], types[1])


def random_word(rng, stream, profile):
    roll = rng.random()
    if roll < profile["config"]:
        choice = rng.random()
        if choice < 0.4:
            return config_word(ADDRESS_STATUS_CLEAR, rng.randrange(0, 8))
        if choice < 0.65:
            return config_word(ADDRESS_RESTART_LEAD, rng.randrange(6, 40))
        if choice < 0.67 and profile["now_load"]:
            return config_word(ADDRESS_NOW_LOAD, rng.randrange(0, 1 << 48))
        if choice < 0.85:
            return config_word(rng.choice([0x01, 0x1F, 0x22, 0x3F]), rng.randrange(0, 1 << 48))
        return reserved_word(rng.choice([2, 3]), rng.randrange(0, 1 << 78))
    return random_vector(rng, profile)


def random_plan(rng, profile, length, release):
    plan = new_plan(length=length, release=release)
    first = plan.first
    events = [first]
    cycle = first
    while True:
        cycle += rng.randrange(profile["event_gap"] // 4, profile["event_gap"])
        if cycle >= length - 60:
            break
        events.append(cycle)
        if rng.random() < 0.15:
            events.append(cycle + rng.randrange(1, 5))
    for index, cycle in enumerate(sorted(set(events))):
        if index == 0:
            domains = ALL if rng.random() < 0.7 else rng.randrange(1, 256) | 1
        elif rng.random() < 0.05:
            domains = 0
        else:
            domains = rng.randrange(1, 256)
        plan.event(cycle, domains)
    for stream in range(DOMAINS):
        earliest = rng.randrange(1, first + 8)
        while earliest < length - 30:
            word = random_word(rng, stream, profile)
            pause = 0
            if word_kind(word) == KIND_VECTOR and rng.random() < profile["pause"]:
                # the pattern pauses only after a long period, so S stays ahead of now
                pause = rng.randrange(10, 120)
                word += (pause * CYCLE) << 46
            plan.word(stream, word, earliest=earliest, gap_word=rng.randrange(1, 3))
            if word_kind(word) == KIND_VECTOR:
                earliest += rng.choice(profile["vector_gaps"]) + pause
            else:
                earliest += rng.randrange(1, 4)
    return plan


PROFILES = {
    "random_light": dict(period=(4, 9), disorder=0.02, coarse=0.3, no_edge=0.08, ahead=10,
                         config=0.05, now_load=False, event_gap=900, vector_gaps=[4, 4, 5, 6, 9],
                         pause=0.02),
    "random_heavy": dict(period=(2, 24), disorder=0.05, coarse=0.6, no_edge=0.15, ahead=6,
                         config=0.08, now_load=True, event_gap=1400, vector_gaps=[4, 4, 4, 5],
                         pause=0.01),
}


def run_random(name, seed):
    rng = random.Random(seed)
    profile = PROFILES[name]
    plans = []
    for index in range(4):
        release = EXACT_RELEASE if index == 0 else rng.randrange(RELEASE, 40)
        plans.append(random_plan(rng, profile, rng.randrange(2500, 4000), release))
    plans[0].flags |= HEADER_TRST_TOGETHER
    return plans


def run_directed():
    plans = []

    # lead of nine cycles after reset and after a restart, coincidence, no-edge vectors
    plan = new_plan(length=900, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER | HEADER_MEASURE
    e = plan.first
    plan.event(e, ALL)
    plan.word(0, vector_word(PERIOD, 0, 0, 3, 4), earliest=e + 4)
    plan.word(1, vector_word(PERIOD, 0, 0, 5, 6), earliest=e + 5)
    plan.word(2, vector_word(PERIOD, 30 * CYCLE, 31 * CYCLE, 0, 0), earliest=e + 4)
    plan.word(2, vector_word(PERIOD, 30 * CYCLE, 30 * CYCLE + 9, 0, 7), earliest=e + 8)
    plan.word(2, vector_word(PERIOD, 30 * CYCLE + 9, 30 * CYCLE, 0, 8), earliest=e + 12)
    for d in range(3, 8):
        plan.word(d, vector_word(PERIOD, 40 * CYCLE + 77, 41 * CYCLE + 77, d, 31 - d),
                  earliest=e + 4)
        plan.word(d, vector_word(PERIOD, 40 * CYCLE + 5 * d, 40 * CYCLE + 5 * d, d + 8, d + 16),
                  earliest=e + 8)
    e2 = e + 200
    plan.event(e2, ALL)
    plan.word(3, vector_word(PERIOD, 0, 0, 11, 12), earliest=e2 + 4)
    plan.word(4, vector_word(PERIOD, 0, 0, 13, 14), earliest=e2 + 5)
    plan.word(5, vector_word(PERIOD, 0, 0, 15, 0), earliest=e2 + 5)
    plan.word(6, vector_word(PERIOD, 0, CYCLE, 17, 18), earliest=e2 + 5)
    plan.word(2, vector_word(PERIOD, 0, 0, 0, 21), earliest=e2 + 5)
    for n in range(40):
        plan.word(7, vector_word(PERIOD, 20 * CYCLE + 3 * n, 21 * CYCLE, 19, 20),
                  earliest=e2 + 4)
    e3 = e2 + 400
    plan.event(e3, 0b00110011)
    plan.event(e3 + 2, 0)
    sustained_traffic(plan, e3 + 4, 40, domains=[0, 1, 4, 5])
    plan.figures.append((FIGURE_LATENCY, 1, 1))
    plans.append(plan)

    if bursts:
        plans.append(burst_plan(BURST_FOUR))
        plans.append(burst_plan(BURST_TWELVE))

    # a match in every cycle of a vector's path and of a configuration packet's
    plan = new_plan(length=RELEASE + 2 + 11 * 160 + 100)
    e = plan.first
    plan.event(e, ALL)
    plan.word(0, config_word(ADDRESS_RESTART_LEAD, 12), earliest=e + 4)
    base = e + 100
    for index, offset in enumerate(range(-5, 6)):
        event = base + 160 * index
        accept = event + offset
        plan.event(event, 0b00000111)
        plan.word(1, vector_word(PERIOD, 60 * CYCLE, 61 * CYCLE + 5, 1, 2),
                  earliest=accept - 60, gap_vector=4)
        plan.word(1, vector_word(PERIOD, 60 * CYCLE + 1, 62 * CYCLE, 3, 4),
                  earliest=accept, gap_vector=2)
        plan.word(2, reserved_word(2), earliest=accept - 20)
        plan.word(2, config_word(ADDRESS_STATUS_CLEAR, 4), earliest=accept)
        plan.word(0, config_word(ADDRESS_RESTART_LEAD, 20 + index), earliest=accept)
        plan.word(0, config_word(ADDRESS_RESTART_LEAD, 12), earliest=accept + 100)
        for d in (0, 1, 2):
            plan.word(d, vector_word(PERIOD, 2 * CYCLE + 40, 3 * CYCLE + 40, 9, 10),
                      earliest=event + 4, gap_vector=2)
        plan.event(event + 80, 0b01000000)
    plans.append(plan)

    # a vector waiting at a full queue while a match flushes the domain
    plan = new_plan(length=1400)
    e = plan.first
    plan.event(e, ALL)
    # the vectors that fill the queue and the head buffer, and one more that waits at the port
    filling = (QUEUE_ENTRIES + depth + buffer_spare) // 2
    for n in range(filling + 1):
        plan.word(5, vector_word(300 * CYCLE, 1000 * CYCLE, 1001 * CYCLE, 1, 2), earliest=e + 4)
    sustained_traffic(plan, e + 4, 60, domains=[0, 1, 2, 3, 4, 6, 7])
    e2 = e + 900
    plan.event(e2, ALL)
    for d in range(DOMAINS):
        for n in range(30):
            plan.word(d, vector_word(PERIOD, 20 * CYCLE + 100, 21 * CYCLE + 100, 4, 5 + d),
                      earliest=e2 + 4, gap_vector=2 if n == 0 else 4)
    plans.append(plan)

    # configuration, status clear, overflow, late, window depth
    plan = new_plan(length=1500)
    e = plan.first
    plan.event(e, ALL)
    for d in range(6):
        plan.word(d, vector_word(PERIOD, 30 * CYCLE + 10 * d, 50 * CYCLE + 40, 1 + d, 2 + d),
                  earliest=e + 4)
    plan.word(6, vector_word(PERIOD, 0, 0, 1, 1), earliest=e + 40)
    plan.word(6, config_word(ADDRESS_STATUS_CLEAR, 1), earliest=e + 47)
    plan.word(7, vector_word(0, 60 * CYCLE + 8, 60 * CYCLE + 8, 5, 6), earliest=e + 4)
    plan.word(7, vector_word(0, 60 * CYCLE + 8, 60 * CYCLE + 9, 7, 8), earliest=e + 8)
    plan.word(7, vector_word(0, 59 * CYCLE, 61 * CYCLE, 9, 10), earliest=e + 12)
    c = e + 200
    plan.word(3, reserved_word(2, 5), earliest=c)
    plan.word(3, reserved_word(3, 7), earliest=c + 1)
    plan.word(4, config_word(0x05, 1), earliest=c)
    plan.word(5, config_word(ADDRESS_NOW_LOAD, 9), earliest=c)
    for d in range(6):
        plan.word(d, config_word(ADDRESS_STATUS_CLEAR, 1 << (d % 3)), earliest=c + 40)
    plan.word(6, config_word(ADDRESS_STATUS_CLEAR, 7), earliest=c + 42)
    plan.word(7, config_word(ADDRESS_STATUS_CLEAR, 3), earliest=c + 43)
    plan.word(3, reserved_word(2), earliest=c + 80)
    plan.word(3, config_word(ADDRESS_STATUS_CLEAR, 4), earliest=c + 81)
    plan.word(0, config_word(ADDRESS_RESTART_LEAD, 5), earliest=c + 100)
    plan.event(c + 120, 0b11)
    plan.word(0, vector_word(PERIOD, 0, 2 * CYCLE, 3, 4), earliest=c + 124)
    plan.word(1, vector_word(PERIOD, 7 * CYCLE, 8 * CYCLE, 5, 6), earliest=c + 124)
    plan.word(0, config_word(ADDRESS_NOW_LOAD, 5000), earliest=c + 200)
    plan.event(c + 210, 0b1)
    plan.word(0, config_word(ADDRESS_RESTART_LEAD, 12), earliest=c + 214)
    plan.word(0, vector_word(PERIOD, 10 * CYCLE, 10 * CYCLE + 1, 3, 4), earliest=c + 218)
    plan.word(1, vector_word(PERIOD, 200 * CYCLE, 200 * CYCLE + 1, 3, 4), earliest=c + 260)
    for d in range(DOMAINS):
        plan.word(d, config_word(ADDRESS_STATUS_CLEAR, 7), earliest=c + 900)
    plans.append(plan)

    plans.append(order_check_plan())
    return plans


# vectors of domain 0 at the minimum period, each two edges in consecutive cycles, with the first
# edge of the burst in cycle T + first
BURST_FOUR = dict(vectors=2, first=45, fraction=16, step=32)
BURST_TWELVE = dict(vectors=6, first=60, fraction=20, step=20)


def burst_plan(burst):
    """One domain with an edge in every cycle of a run, queued about 50 cycles ahead.

    The event in the first cycle after reset names domain 0 alone, so that T is
    now(1) + 12 at the reset value of RESTART_LEAD.
    """
    plan = new_plan(length=burst["first"] + 2 * burst["vectors"] + 120, release=EXACT_RELEASE)
    e = plan.first
    plan.event(e, 0b1)
    fraction = burst["fraction"]
    for n in range(burst["vectors"]):
        # each vector starts four cycles after the one before, so the offsets step back two cycles
        cycle = burst["first"] - 2 * n
        offset0 = cycle * CYCLE + fraction + 2 * n * burst["step"]
        offset1 = (cycle + 1) * CYCLE + fraction + (2 * n + 1) * burst["step"]
        plan.word(0, vector_word(PERIOD, offset0, offset1, 1 + n, 17 + n), earliest=e + 4)
    return plan


# fractions of the last marker written, each bit both 0 and 1
ORDER_FRACTIONS = [0x00, 0xFF, 0x55, 0xAA]
ORDER_KINDS = ["pair", "pair_swapped", "single", "single_swapped", "no_edge", "behind"]


def order_check_plan():
    """The first marker of a vector at, and 1 or 2 units before, the last one written.

    A vector sets L by its later marker, by its only marker, or leaves it as it
    was when a vector between makes no marker or fails the check.  The next
    vector puts its earlier marker at L, L - 1 or L - 2, and a status clear
    follows, so that every check shows on its own.  Domains start one cycle
    apart, which keeps every cycle within four groups.
    """
    plan = new_plan(length=1500)
    e = plan.first
    plan.event(e, ALL)
    for d in range(DOMAINS):
        ahead = 16 + d
        for kind in ORDER_KINDS:
            for fraction in ORDER_FRACTIONS[d % 4:] + ORDER_FRACTIONS[:d % 4]:
                for behind in (0, 1, 2):
                    early = ahead * CYCLE + 0x40
                    last = (ahead + 2) * CYCLE + fraction
                    if kind == "pair":
                        words = [vector_word(PERIOD, early, last, 3, 4)]
                    elif kind == "pair_swapped":
                        words = [vector_word(PERIOD, last, early, 4, 3)]
                    elif kind == "single":
                        words = [vector_word(PERIOD, early, last, 0, 4)]
                    elif kind == "single_swapped":
                        words = [vector_word(PERIOD, last, early, 4, 0)]
                    elif kind == "no_edge":
                        words = [vector_word(PERIOD, early, last, 3, 4),
                                 vector_word(PERIOD, last - PERIOD - 9, last - PERIOD + 9, 0, 0)]
                    else:
                        words = [vector_word(PERIOD, early, last, 3, 4),
                                 vector_word(PERIOD, last - PERIOD - 0x30, last - PERIOD - 0x20, 7, 8)]
                    first = last - behind - len(words) * PERIOD
                    if kind == "pair_swapped":
                        words.append(vector_word(PERIOD, first + 3 * CYCLE, first, 6, 5))
                    else:
                        words.append(vector_word(PERIOD, first, first + 3 * CYCLE, 5, 6))
                    for word in words:
                        plan.word(d, word, earliest=e + 4)
                    plan.word(d, config_word(ADDRESS_STATUS_CLEAR, 7), earliest=e + 4)
    return plan


def run_wrap():
    plans = []
    plan = new_plan(length=1800, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    e = plan.first
    plan.event(e, 0b1)
    load = (1 << 48) - 400
    plan.word(0, config_word(ADDRESS_NOW_LOAD, load), earliest=e + 4)
    # now(e + 7) is load, so the event in e + 20 gives T = load + 14 + 12
    e2 = e + 20
    plan.event(e2, ALL)
    sustained_traffic(plan, e2 + 4, 150, ahead=20)
    rng = random.Random(7)
    e3 = e2 + 700
    plan.event(e3, ALL)
    for d in range(DOMAINS):
        for n in range(120):
            period = rng.randrange(4 * CYCLE, 9 * CYCLE)
            offsets = [20 * CYCLE + rng.randrange(0, period) for _ in range(2)]
            if depth == 1 and abs(offsets[0] - offsets[1]) < CYCLE:
                offsets[1] = offsets[0] + CYCLE
            plan.word(d, vector_word(period, offsets[0], offsets[1], rng.randrange(1, 32),
                                     rng.randrange(0, 32)),
                      earliest=e3 + 4)
    plans.append(plan)

    # a restart whose T lies past the wrap
    plan = new_plan(length=1600)
    e = plan.first
    plan.event(e, 0b1)
    plan.word(0, config_word(ADDRESS_NOW_LOAD, MASK48 - 5), earliest=e + 4)
    plan.event(e + 10, ALL)
    sustained_traffic(plan, e + 14, 120)
    plan.word(0, config_word(ADDRESS_NOW_LOAD, MASK48 - 5), earliest=e + 600, gap_word=1)
    plans.append(plan)
    return plans


def run_resets():
    plans = []

    # trst_n alone in mid-traffic: the clk domain goes on as the model says
    plan = new_plan(length=3300, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 800, ahead=30)
    plan.action(OP_IDCODE, 40)
    plan.action(OP_TRST, 1100, arg0=150, arg1=TRST_ACCESS_AFTER)
    plan.action(OP_TRST, 1600, arg0=2500, arg1=TRST_SCAN)
    plan.action(OP_IDCODE, 2100)
    plans.append(plan)

    # reset of the minimum length alone, words held across it, match in r+2
    plan = new_plan(length=900, release=EXACT_RELEASE)
    e = plan.first
    for d in range(DOMAINS):
        plan.word(d, vector_word(PERIOD, 0, 0, 30, 31), earliest=1)
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 200)
    plans.append(plan)

    # both resets together at the minimum length, TAP access right after
    plan = new_plan(length=700, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER | HEADER_ACCESS_AFTER_TRST
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 150)
    e2 = e + 300
    plan.event(e2, 0b10101010)
    plans.append(plan)

    # reset in mid-realignment, cut in cycle 2 of an event
    plan = new_plan(length=300)
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 60)
    plan.event(e + 250 - 2, ALL)
    plans.append(plan)

    # a long reset: the TAP reads core_in_reset and refuses a memory test
    release = 900
    plan = new_plan(length=release + 600, release=release)
    e = plan.first
    plan.action(OP_STATUS, 60, arg0=STATUS_IN_RESET, arg1=STATUS_IN_RESET | STATUS_BUSY | STATUS_DONE)
    plan.action(OP_MBIST_START, 61)
    plan.action(OP_STATUS, 62, arg0=STATUS_IN_RESET | STATUS_REFUSED, arg1=STATUS_ALL)
    plan.action(OP_STATUS, release + 150, arg0=STATUS_REFUSED, arg1=STATUS_ALL)
    for d in range(DOMAINS):
        plan.word(d, vector_word(PERIOD, 0, 0, 1, 2), earliest=release - 5)
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 120)
    plans.append(plan)

    # test mode, where rst_n bypasses its synchronizer and the testbench releases it
    # two cycles after the model's release
    plan = new_plan(length=500)
    plan.flags |= HEADER_TEST_MODE
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 80)
    plan.event(e + 200, 0b01010101)
    plans.append(plan)
    return plans


# cycles 1 to 4 of a match event, from the port register to match_restart
RESTART_CYCLES = range(1, 5)
RESTART_CUT_DOMAINS = [ALL, 0b01011010, ALL, 0b10100101]


def run_reset_restart():
    """rst_n at its minimum length, falling in each cycle of a restart in turn.

    A segment after a cut holds a vector at every port through the reset,
    offers match events that the reset must ignore, and starts the domains
    in the first cycle after reset.
    """
    plans = []
    release = EXACT_RELEASE
    first = release + 2
    event = first + 160
    for index in range(len(RESTART_CYCLES) + 1):
        final = index == len(RESTART_CYCLES)
        plan = new_plan(length=event + 400 if final else event + RESTART_CYCLES[index], release=release)
        if index > 0:
            plan.flags |= HEADER_RESTART_CUT
            for d in range(DOMAINS):
                plan.word(d, vector_word(PERIOD, 0, 0, 7, 8), earliest=1)
            for cycle in (1, release, release + 1):
                plan.event(cycle, ALL)
        plan.event(first, ALL)
        if final:
            sustained_traffic(plan, first + 4, 110, ahead=40)
            plan.event(event, 0b00111100)
        else:
            sustained_traffic(plan, first + 4, 60, ahead=40)
            plan.event(event, RESTART_CUT_DOMAINS[index])
        plans.append(plan)
    return plans


def mbist_segment(plan, start, restart, traffic_count, ahead):
    """Traffic, a memory test at cycle start, and a restart after it."""
    e = plan.first
    plan.event(e, ALL)
    fill = (start - e) // 4
    sustained_traffic(plan, e + 4, fill, ahead=ahead)
    sustained_traffic(plan, e + 4, 200, ahead=ahead, stop=start + TAP_TEST_DELAY + 100)
    plan.segment.memory_test_park = start + TAP_TEST_DELAY
    plan.segment.memory_test_end = start + TAP_TEST_DELAY + 1
    plan.action(OP_MBIST_START, start, arg0=START_MASK, arg1=start + TAP_TEST_DELAY)
    plan.action(OP_MBIST_START, start + 1)
    plan.action(OP_STATUS, start + 2, arg0=STATUS_BUSY | STATUS_REFUSED, arg1=STATUS_ALL)
    plan.action(OP_POLL_DONE, start + 3, arg0=restart - 100, arg1=STATUS_PASS,
                arg2=POLL_UNMASK)
    plan.action(OP_STATUS, start + 4, arg0=STATUS_DONE | STATUS_PASS | STATUS_REFUSED,
                arg1=STATUS_ALL)
    plan.event(restart, ALL)
    sustained_traffic(plan, restart + 4, traffic_count)


def run_mbist():
    plans = []
    plan = new_plan(length=8800, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    plan.action(OP_IDCODE, 30)
    mbist_segment(plan, 1200, 7600, 250, ahead=150)
    plans.append(plan)

    # a memory test with the domains started and idle, then a reset during a test
    plan = new_plan(length=6000)
    e = plan.first
    plan.event(e, ALL)
    plan.action(OP_MBIST_START, 100, arg0=START_MASK, arg1=100 + TAP_TEST_DELAY)
    plan.action(OP_POLL_DONE, 101, arg0=5000, arg1=STATUS_PASS, arg2=POLL_UNMASK | POLL_FIRST_BUSY)
    plan.action(OP_STATUS, 102, arg0=STATUS_DONE | STATUS_PASS, arg1=STATUS_ALL)
    plan.segment.memory_test_park = 100 + TAP_TEST_DELAY
    plan.segment.memory_test_end = 101 + TAP_TEST_DELAY
    for d in range(DOMAINS):
        plan.word(d, vector_word(PERIOD, 0, 0, 1, 2), earliest=110 + TAP_TEST_DELAY)
    plan.event(5300, ALL)
    sustained_traffic(plan, 5304, 100)
    plans.append(plan)

    # a reset 1000 cycles into a test ends it with no result
    plans.append(trial_plan(LONG_TRIAL, TRIAL_START))
    plan = trial_plan(SHORT_TRIAL, TRIAL_START, status_check=(0, STATUS_ALL))
    plan.actions = [action for action in plan.actions if action[0] != OP_MBIST_START]
    plan.anchor = (ANCHOR_UPDATE, 1000)
    plans.append(plan)

    plans.append(withdrawn_plan())
    return plans


def withdrawn_plan():
    """Scans through the pause states, a test withdrawn by trst_n, then a new request.

    The new request must report done with every pass bit set.
    """
    # the request follows the pause scans, which end near cycle 1000 at seven clk cycles a tck period
    plan = trial_plan(9000, round(1000 * TCK_CYCLES / 7))
    plan.action(OP_PAUSE_SCANS, 30)
    plan.action(OP_TRST, 1000, anchor=ANCHOR_UPDATE, arg0=150)
    plan.action(OP_PROBE, 1040, anchor=ANCHOR_UPDATE)
    plan.action(OP_STATUS, 10, anchor=ANCHOR_PROBE, arg0=0, arg1=STATUS_PASS | STATUS_DONE | STATUS_BUSY)
    plan.action(OP_MBIST_START, 20, anchor=ANCHOR_PROBE)
    plan.action(OP_POLL_DONE, 21, anchor=ANCHOR_PROBE, arg0=8800, arg1=STATUS_PASS, arg2=POLL_FIRST_BUSY)
    plan.action(OP_STATUS, 22, anchor=ANCHOR_PROBE, arg0=STATUS_DONE | STATUS_PASS, arg1=STATUS_ALL)
    return plan


def trial_plan(length, start, policy=None, status_check=None, release=None):
    """A reset, a restart in r+2, some traffic and a memory test request."""
    if release is None and minimum_trial_reset:
        release = EXACT_RELEASE
    plan = new_plan(length=length, release=release)
    e = plan.first
    if policy is not None:
        plan.action(OP_POLICY, 70, arg0=policy)
    if status_check is not None:
        plan.action(OP_STATUS, 70, arg0=status_check[0], arg1=status_check[1])
    for d in range(DOMAINS):
        plan.word(d, vector_word(PERIOD, 0, 0, 2, 3), earliest=1)
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 40, ahead=8)
    plan.action(OP_MBIST_START, start, arg0=START_MASK, arg1=start + TAP_TEST_DELAY)
    return plan


def clean_status():
    """No test and no result, after a reset that cut the request or the copy before it.

    With release 1.6's flags the TAP sees a reset only two tck edges after it
    falls, so a request whose Update-DR came before the reset is taken and then
    withdrawn, and refused reads 0.  Earlier releases refuse it when the reset
    falls before the next tck edge.
    """
    mask = STATUS_PASS | STATUS_DONE | STATUS_BUSY | STATUS_IN_RESET
    if reset_flags().tap_set:
        mask |= STATUS_REFUSED
    return (0, mask)


TRIAL_START = 600         # after the status read that opens a trial
SHORT_TRIAL = 900
LONG_TRIAL = 6000
PROBE_AFTER_UPDATE = 50   # the request has reached the clk domain by then
COPY_CLEAN_BELOW = -2


def copy_policy(offset):
    if offset <= COPY_CLEAN_BELOW:
        return POLICY_CLEAN
    if offset >= COPY_COMPLETE_FROM:
        return POLICY_COMPLETE
    return POLICY_OPEN


def reference_trial(plans, start, length):
    """An uninterrupted memory test that measures its length with probing events."""
    plan = trial_plan(length, start, status_check=clean_status())
    plan.action(OP_PROBE, PROBE_AFTER_UPDATE, anchor=ANCHOR_UPDATE, arg0=PROBE_MEASURE)
    plan.action(OP_POLL_DONE, start + 1, arg0=length - 10, arg1=STATUS_PASS)
    plans.append(plan)


def opening_plan(start):
    """Both resets at the minimum length, an IDCODE check and a first request."""
    plan = trial_plan(start + 300, start, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER
    plan.action(OP_IDCODE, 30)
    return plan


def run_crossing_reset():
    plans = [opening_plan(1100)]
    for k in REQUEST_CYCLES:
        plan = trial_plan(SHORT_TRIAL, TRIAL_START, status_check=clean_status())
        plan.anchor = (ANCHOR_UPDATE, k)
        plans.append(plan)
    reference_trial(plans, TRIAL_START, LONG_TRIAL)
    # each trial is cut by the reset that starts the next one, which judges it
    previous = None
    for offset in COPY_OFFSETS:
        if previous is None:
            plan = trial_plan(LONG_TRIAL, TRIAL_START, policy=POLICY_COMPLETE)
            plan.anchor = (ANCHOR_DONE, 40)
        else:
            plan = trial_plan(LONG_TRIAL, TRIAL_START, policy=copy_policy(previous))
            plan.anchor = (ANCHOR_TEST_END, previous)
        plans.append(plan)
        previous = offset
    last = trial_plan(SHORT_TRIAL, TRIAL_START, policy=copy_policy(previous))
    last.actions = [action for action in last.actions if action[0] != OP_MBIST_START]
    last.anchor = (ANCHOR_TEST_END, previous)
    plans.append(last)
    return plans


def trst_trial(anchor, offset):
    plan = trial_plan(LONG_TRIAL, TRIAL_START)
    plan.action(OP_TRST, offset, anchor=anchor, arg0=150)
    plan.action(OP_PROBE, offset + 40, anchor=anchor)
    plan.action(OP_STATUS, 10, anchor=ANCHOR_PROBE, arg0=0,
                arg1=STATUS_PASS | STATUS_DONE | STATUS_BUSY, arg2=STATUS_TWICE)
    return plan


def run_crossing_trst():
    first = opening_plan(1100)
    first.actions = [action for action in first.actions if action[0] != OP_MBIST_START]
    plans = [first]
    reference_trial(plans, TRIAL_START, LONG_TRIAL)
    for k in REQUEST_CYCLES:
        plan = trst_trial(ANCHOR_UPDATE, k)
        plan.anchor = (ANCHOR_DONE, 40) if k == REQUEST_CYCLES[0] else (ANCHOR_PROBE, 700)
        plans.append(plan)
    for offset in COPY_OFFSETS:
        plan = trst_trial(ANCHOR_TEST_END, offset)
        plan.anchor = (ANCHOR_PROBE, 700)
        plans.append(plan)
    last = trial_plan(SHORT_TRIAL, TRIAL_START, status_check=clean_status())
    last.actions = [action for action in last.actions if action[0] != OP_MBIST_START]
    last.anchor = (ANCHOR_PROBE, 700)
    plans.append(last)
    return plans


# cycles of an empty event against a named one: one before it, and cycles 1 to 4 of its restart
EMPTY_OFFSETS = [-1, 1, 2, 3, 4]
EMPTY_NAMED = [0b00001111, 0b11110000]


def run_empty_events():
    """Events that name no domain, which give no restart from release 1.4 on."""
    plans = []

    # an empty event first after reset, then alone while every domain runs traffic
    plan = new_plan(length=700, release=EXACT_RELEASE)
    plan.flags |= HEADER_TRST_TOGETHER | HEADER_EMPTY_EVENTS
    e = plan.first
    plan.action(OP_IDCODE, 30)
    plan.event(e, 0)
    e2 = e + 20
    plan.event(e2, ALL)
    sustained_traffic(plan, e2 + 4, 150, ahead=20)
    plan.event(e2 + 300, 0)
    plan.event(e2 + 437, 0)
    plans.append(plan)

    # an empty event next to a named one, half of the domains restarted and the other half running
    spacing = 150
    plan = new_plan(length=spacing * (len(EMPTY_OFFSETS) + 2) + 100)
    plan.flags |= HEADER_EMPTY_EVENTS
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, spacing * (len(EMPTY_OFFSETS) + 2) // 4, ahead=20)
    for index, offset in enumerate(EMPTY_OFFSETS + [None]):
        named = e + spacing * (index + 1)
        plan.event(named, EMPTY_NAMED[index % 2])
        if offset is None:
            # empty on both sides of one event
            plan.event(named - 1, 0)
            plan.event(named + 1, 0)
        else:
            plan.event(named + offset, 0)
    plans.append(plan)

    # empty events during a memory test, after it with the domains parked, and after a restart
    plan = new_plan(length=3900)
    plan.flags |= HEADER_EMPTY_EVENTS
    e = plan.first
    plan.event(e, ALL)
    sustained_traffic(plan, e + 4, 15, ahead=20)
    start = 100
    park = start + TAP_TEST_DELAY
    plan.action(OP_MBIST_START, start, arg0=START_MASK, arg1=park)
    plan.action(OP_POLL_DONE, start + 1, arg0=3200, arg1=STATUS_PASS, arg2=POLL_UNMASK | POLL_FIRST_BUSY)
    plan.action(OP_STATUS, start + 2, arg0=STATUS_DONE | STATUS_PASS, arg1=STATUS_ALL)
    plan.segment.memory_test_park = park
    # the test runs about 2580 cycles from Update-DR, so the model ignores events well inside it
    plan.segment.memory_test_end = park + 2100
    for cycle in (park + 50, park + 1000, park + 2000):
        plan.event(cycle, 0)
    restart = 3400
    plan.event(restart - 10, 0)
    plan.event(restart, ALL)
    plan.event(restart + 2, 0)
    sustained_traffic(plan, restart + 4, 100)
    plan.event(restart + 200, 0)
    plans.append(plan)
    return plans


RUNS = {
    "sustained": run_sustained,
    "virus": run_virus,
    "random_light": lambda: run_random("random_light", 11),
    "random_heavy": lambda: run_random("random_heavy", 23),
    "directed": run_directed,
    "wrap": run_wrap,
    "resets": run_resets,
    "mbist": run_mbist,
    "crossing_reset": run_crossing_reset,
    "crossing_trst": run_crossing_trst,
}

# runs of release 1.3, whose bench the 160 MHz grade does not take
BLOCK_RUNS = {
    "reset_restart": run_reset_restart,
}

# new runs of release 1.4, beside the runs whose expected outputs change
RELEASE_1_4_RUNS = {
    "empty_events": run_empty_events,
}

WATCHDOG_SLACK = 20000


def toggles(plan, trace):
    """Bit changes of the stream words and of the edge lanes over a run."""
    words = 0
    for stream in plan.segment.words:
        for before, after in zip(stream, stream[1:]):
            words += bin(before.word ^ after.word).count("1")
    lanes = 0
    for before, after in zip(trace.outputs, trace.outputs[1:]):
        lanes += bin(edge_payload(before) ^ edge_payload(after)).count("1")
    return words, lanes


def generate(folder, period_ns=PERIOD_NS, runs=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    report = {}
    previous = period_in_use
    use_period(period_ns)
    if runs is None:
        runs = RUNS | BLOCK_RUNS if period_ns == PERIOD_NS else RUNS
    try:
        for name, build in runs.items():
            plans = build()
            watchdog = sum(plan.segment.length for plan in plans) + WATCHDOG_SLACK
            traces = write_run(folder, name, plans, watchdog)
            report[name] = (plans, traces)
    finally:
        use_period(previous)
    sustained = toggles(report["sustained"][0][0], report["sustained"][1][0])
    virus = toggles(report["virus"][0][0], report["virus"][1][0])
    assert virus[0] > sustained[0] and virus[1] > sustained[1], (virus, sustained)
    assert report["virus"][1][0].model.overflow_drops == 0
    assert report["virus"][1][0].model.late_drops == 0
    report["toggles"] = (sustained, virus)
    return report


def empty_events(plans):
    """(segment, cycle) of every event that names no domain."""
    return [(index, cycle) for index, plan in enumerate(plans)
            for cycle, domains in sorted(plan.segment.events.items()) if domains == 0]


def generate_release_1_4(folder):
    """Release 1.4's new runs, and every run whose expected outputs change under its model."""
    global empty_event_restart
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    report = {}
    try:
        for name, build in (RUNS | BLOCK_RUNS | RELEASE_1_4_RUNS).items():
            plans = build()
            watchdog = sum(plan.segment.length for plan in plans) + WATCHDOG_SLACK
            empty_event_restart = True
            before, _ = run_text(plans, watchdog)
            empty_event_restart = False
            after, traces = run_text(plans, watchdog)
            if name in RELEASE_1_4_RUNS or after != before:
                (folder / f"{name}.hex").write_text(after)
                report[name] = (plans, traces)
    finally:
        empty_event_restart = True
    # a run that no longer changes falls back to the block's case
    for stale in folder.glob("*.hex"):
        if stale.stem not in report:
            stale.unlink()
    return report


def generate_release_2_1(folder):
    """Every run of release 1.4 at the grade's period, under release 1.4's model."""
    global empty_event_restart
    folder = Path(folder)
    empty_event_restart = False
    try:
        report = generate(folder, GRADE_PERIOD_NS, RUNS | BLOCK_RUNS | RELEASE_1_4_RUNS)
    finally:
        empty_event_restart = True
    for stale in folder.glob("*.hex"):
        if stale.stem not in report:
            stale.unlink()
    return report


def generate_release_1_6(folder, period_ns=PERIOD_NS):
    """Every run of release 2.1 under release 1.6's model, at the block's period or another."""
    global empty_event_restart, buffer_spare, synchronous_reset_flags, bursts, minimum_trial_reset
    folder = Path(folder)
    empty_event_restart = False
    buffer_spare = 4
    synchronous_reset_flags = True
    bursts = True
    minimum_trial_reset = True
    try:
        report = generate(folder, period_ns, RUNS | BLOCK_RUNS | RELEASE_1_4_RUNS)
    finally:
        empty_event_restart = True
        buffer_spare = BUFFER_SPARE
        synchronous_reset_flags = False
        bursts = False
        minimum_trial_reset = False
    for stale in folder.glob("*.hex"):
        if stale.stem not in report:
            stale.unlink()
    return report


# clk period of each later release
RELEASE_PERIODS = {
    "1.4": PERIOD_NS,
    "1.6": PERIOD_NS,
    "2.1": GRADE_PERIOD_NS,
    "2.3": GRADE_PERIOD_NS,
}


def main():
    global depth
    parser = argparse.ArgumentParser(description="Writes the generated bench cases.")
    parser.add_argument("--head-depth", type=int, default=HEAD_DEPTH)
    parser.add_argument("--period-ns", type=float, help=f"clk period of the bench runs (default {PERIOD_NS})")
    parser.add_argument("--release", choices=sorted(RELEASE_PERIODS),
                        help="the cases of a later release, which change or add to the block's")
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()
    depth = arguments.head_depth
    if arguments.release:
        period_ns = RELEASE_PERIODS[arguments.release]
        if arguments.period_ns not in (None, period_ns):
            parser.error(f"release {arguments.release} runs at {period_ns} ns")
        folder = arguments.folder or here / f"release_{arguments.release}"
    if arguments.release == "1.4":
        report = generate_release_1_4(folder)
        for name, (plans, traces) in report.items():
            events = " ".join(f"{index}:{cycle}" for index, cycle in empty_events(plans))
            kind = "new" if name in RELEASE_1_4_RUNS else "changed"
            print(f"{name:16s} {kind:7s} empty events (segment:cycle) {events}")
        return
    if arguments.release == "2.1":
        report = generate_release_2_1(folder)
    elif arguments.release == "1.6":
        report = generate_release_1_6(folder)
    elif arguments.release == "2.3":
        report = generate_release_1_6(folder, GRADE_PERIOD_NS)
    else:
        report = generate(arguments.folder or here, arguments.period_ns or PERIOD_NS)
    sustained, virus = report.pop("toggles")
    print(f"bit changes of stream words and lanes: sustained {sustained[0]} and {sustained[1]}, "
          f"virus {virus[0]} and {virus[1]}")
    for name, (plans, traces) in report.items():
        cycles = sum(plan.segment.length for plan in plans)
        edges = sum(trace.model.edges_released for trace in traces)
        late = sum(trace.model.late_drops for trace in traces)
        overflow = sum(trace.model.overflow_drops for trace in traces)
        errors = sum(trace.model.order_errors for trace in traces)
        print(f"{name:16s} segments {len(plans):3d} cycles {cycles:7d} edges {edges:6d} "
              f"late {late:5d} overflow {overflow:4d} order errors {errors:4d}")


if __name__ == "__main__":
    main()
