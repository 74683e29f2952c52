from tmu_model import (ResetFlags, Segment, config_word, merge, reserved_word, run_segment,
                       vector_word, ADDRESS_NOW_LOAD, ADDRESS_RESTART_LEAD,
                       ADDRESS_STATUS_CLEAR)

RELEASE = 21
FIRST = RELEASE + 2
PERIOD = 4 * 256


def started(length=200, domains=0xFF):
    segment = Segment(length=length, release=RELEASE)
    segment.add_event(FIRST, domains)
    return segment


def lanes_at(trace, cycle):
    out = trace.outputs[cycle]
    return [(i, (out.edge_fraction >> 8 * i) & 0xFF, (out.edge_type >> 5 * i) & 31,
             (out.edge_domain >> 3 * i) & 7, (out.edge_merged >> 8 * i) & 0xFF)
            for i in range(4) if (out.edge_valid >> i) & 1]


def edge_cycles(trace):
    return [t for t, out in enumerate(trace.outputs) if out.edge_valid]


# reset and realignment

def test_outputs_zero_in_reset_and_parked_after():
    segment = started()
    segment.add_word(3, vector_word(PERIOD, 0, 512, 1, 2), earliest=1)
    trace = run_segment(segment)
    for t in range(1, FIRST + 2):
        assert trace.outputs[t].vec_ready == 0
        assert trace.outputs[t].status() == (0, 0, 0, 0)
    # the held word is taken in drain cycle 2 and discarded
    assert trace.accepted[FIRST + 2] == 1 << 3
    assert edge_cycles(trace) == []
    assert trace.outputs[FIRST + 2].vec_ready == 0xFF
    assert trace.outputs[FIRST + 3].vec_ready == 0xFF


def test_restart_timing():
    segment = started()
    trace = run_segment(segment)
    e = FIRST
    assert trace.outputs[e + 1].vec_ready == 0
    assert trace.outputs[e + 4].match() == (1, 13)
    assert trace.outputs[e + 5].match() == (0, 13)
    assert trace.outputs[e + 3].match() == (0, 0)
    assert trace.outputs[e + 4].status_active == 0
    assert trace.outputs[e + 5].status_active == 0xFF
    assert trace.outputs[e + 4].vec_ready == 0xFF


def test_event_without_domains_pulses():
    segment = started(domains=0)
    trace = run_segment(segment)
    assert trace.outputs[FIRST + 4].match_restart == 1
    assert trace.outputs[FIRST + 6].status_active == 0
    assert trace.outputs[FIRST + 6].vec_ready == 0


def test_empty_event_keeps_restart_low_and_timestamp_in_release_1_4():
    segment = started(length=300)
    segment.add_event(FIRST + 40, 0)
    trace = run_segment(segment, empty_event_restart=False)
    assert trace.outputs[FIRST + 4].match() == (1, 13)
    assert all(out.match() == (0, 13) for out in trace.outputs[FIRST + 5:])
    # releases 1.0 to 1.3 restart on T = now(cycle 1) + 12
    assert run_segment(segment).outputs[FIRST + 44].match() == (1, 41 + 12)


def test_empty_first_event_leaves_timestamp_at_zero_in_release_1_4():
    segment = started(domains=0)
    trace = run_segment(segment, empty_event_restart=False)
    assert all(out.match() == (0, 0) for out in trace.outputs)
    assert trace.outputs[FIRST + 6].status_active == 0
    assert trace.outputs[FIRST + 6].vec_ready == 0


def test_named_event_after_an_empty_one_restarts_in_release_1_4():
    segment = started(length=300, domains=0x0F)
    segment.add_event(FIRST + 40, 0)
    segment.add_event(FIRST + 41, 0xF0)
    segment.add_word(4, vector_word(PERIOD, 0, 256, 3, 4), earliest=FIRST + 45)
    trace = run_segment(segment, empty_event_restart=False)
    restarts = [t for t, out in enumerate(trace.outputs) if out.match_restart]
    assert restarts == [FIRST + 4, FIRST + 45]
    assert trace.outputs[FIRST + 44].match_timestamp == 13
    assert trace.outputs[FIRST + 45].match_timestamp == 42 + 12
    assert trace.outputs[FIRST + 45].vec_ready == 0xFF
    assert trace.outputs[FIRST + 46].status_active == 0xFF
    assert trace.accepted[FIRST + 45] == 1 << 4
    # every other output keeps its cycle
    default = run_segment(segment)
    for t, (patched, before) in enumerate(zip(trace.outputs, default.outputs)):
        if t != FIRST + 44:
            assert patched == before, t
    assert default.outputs[FIRST + 44].match() == (1, 41 + 12)
    assert edge_cycles(trace) == edge_cycles(default) != []


# lead, latency and the head window

def test_lead_of_nine_cycles_is_on_time():
    segment = started()
    a = FIRST + 5
    segment.add_word(0, vector_word(PERIOD, 0, 256 + 9, 3, 4), earliest=a)
    trace = run_segment(segment)
    # earlier edge in a+8, later one in a+9: the window of one takes the second a cycle later
    assert trace.accepted[a] == 1
    assert edge_cycles(trace) == [a + 8 + 6, a + 9 + 6]
    assert lanes_at(trace, a + 9 + 6) == [(0, 9, 4, 0, 1)]
    assert trace.outputs[-1].status_late == 0


def test_two_edges_in_one_cycle_at_depth_one_lose_the_second():
    segment = started()
    segment.add_word(0, vector_word(PERIOD, 0, 0, 3, 4), earliest=FIRST + 4)
    trace = run_segment(segment)
    due = FIRST + 13
    assert edge_cycles(trace) == [due + 6]
    assert trace.outputs[due + 1 + 2].status_late == 1


def test_lead_of_nine_cycles_at_depth_two():
    segment = started()
    segment.add_word(0, vector_word(PERIOD, 0, 0, 3, 4), earliest=FIRST + 4)
    trace = run_segment(segment, depth=2)
    assert trace.accepted[FIRST + 4] == 1
    due = FIRST + 13
    assert edge_cycles(trace) == [due + 6]
    assert lanes_at(trace, due + 6) == [(0, 0, 3, 0, 1), (1, 0, 4, 0, 1)]
    assert trace.outputs[-1].status_late == 0


def test_lead_one_short_drops_later_edge():
    segment = started()
    segment.add_word(0, vector_word(PERIOD, 0, 0, 3, 4), earliest=FIRST + 5)
    trace = run_segment(segment)
    a = FIRST + 5
    assert trace.accepted[a] == 1
    assert lanes_at(trace, a + 8 + 6) == [(0, 0, 3, 0, 1)]
    assert trace.outputs[a + 9 + 1].status_late == 0
    assert trace.outputs[a + 9 + 2].status_late == 1


def test_smaller_restart_lead_makes_first_edges_late():
    segment = started(length=300, domains=1)
    segment.add_word(0, config_word(ADDRESS_RESTART_LEAD, 11), earliest=FIRST + 4)
    segment.add_event(FIRST + 20, 1)
    segment.add_word(0, vector_word(PERIOD, 0, 0, 3, 4), earliest=FIRST + 24)
    trace = run_segment(segment)
    assert trace.outputs[FIRST + 24].match_timestamp == 21 + 11
    assert len(lanes_at(trace, FIRST + 24 + 8 + 6)) == 1
    assert trace.outputs[FIRST + 24 + 9 + 2].status_late == 1


def test_latency_is_six_cycles():
    segment = started()
    segment.add_word(5, vector_word(PERIOD, 40 * 256 + 7, 41 * 256 + 9, 1, 2), earliest=FIRST + 4)
    trace = run_segment(segment)
    due0 = FIRST + 13 + 40
    assert edge_cycles(trace) == [due0 + 6, due0 + 7]
    assert lanes_at(trace, due0 + 6) == [(0, 7, 1, 5, 1 << 5)]


def test_one_marker_vector_enters_window_at_a_plus_8():
    segment = started()
    a = FIRST + 5
    segment.add_word(0, vector_word(PERIOD, 0, 0, 0, 6), earliest=a)
    trace = run_segment(segment)
    assert lanes_at(trace, a + 8 + 6) == [(0, 0, 6, 0, 1)]
    assert trace.outputs[-1].status_late == 0


def test_edges_written_in_time_order():
    segment = started()
    segment.add_word(2, vector_word(PERIOD, 30 * 256 + 5, 20 * 256 + 1, 7, 8), earliest=FIRST + 4)
    trace = run_segment(segment)
    assert edge_cycles(trace) == [FIRST + 13 + 20 + 6, FIRST + 13 + 30 + 6]
    assert lanes_at(trace, FIRST + 13 + 20 + 6)[0][2] == 8


# merge

def test_merge_orders_by_fraction_then_occurrence():
    candidates = [(9, 1, 0, 3), (9, 1, 1, 4), (2, 6, 0, 5), (9, 0, 0, 6)]
    lanes, dropped = merge(candidates)
    assert lanes.valid == 0b111
    assert [(lanes.fraction >> 8 * i) & 0xFF for i in range(3)] == [2, 9, 9]
    assert [(lanes.domain >> 3 * i) & 7 for i in range(3)] == [6, 0, 1]
    assert [(lanes.type >> 5 * i) & 31 for i in range(3)] == [5, 6, 4]
    assert [(lanes.merged >> 8 * i) & 0xFF for i in range(3)] == [1 << 6, 0b11, 0b10]
    assert not dropped and lanes.overflow == 0


def test_overflow_beyond_four_groups():
    candidates = [(f, f, 0, 1) for f in range(6)]
    lanes, dropped = merge(candidates)
    assert lanes.valid == 0xF and lanes.overflow == 1
    assert dropped == {4, 5}


def test_overflow_flag_timing():
    segment = started()
    for d in range(6):
        segment.add_word(d, vector_word(PERIOD, 20 * 256 + d, 60 * 256, 1, 1), earliest=FIRST + 4)
    trace = run_segment(segment)
    c = FIRST + 13 + 20
    assert trace.outputs[c + 6].edge_overflow == 1
    assert trace.outputs[c + 6].edge_valid == 0xF
    assert trace.outputs[c + 6].status_overflow == 0
    assert trace.outputs[c + 7].status_overflow == 0b110000
    assert trace.outputs[c + 7].edge_overflow == 0


def test_cross_domain_coincidence_merges():
    segment = started()
    for d in (2, 5, 7):
        segment.add_word(d, vector_word(PERIOD, 10 * 256 + 33, 20 * 256, d + 1, 0), earliest=FIRST + 4)
    trace = run_segment(segment)
    assert lanes_at(trace, FIRST + 13 + 10 + 6) == [(0, 33, 3, 2, 0b10100100)]


# stream rules

def test_ready_low_after_vector_and_full_queue():
    segment = started(length=900, domains=1)
    for n in range(140):
        segment.add_word(0, vector_word(1000 * 256, 900 * 256, 901 * 256, 1, 2), earliest=FIRST + 4)
    trace = run_segment(segment, depth=2)
    accepted = [t for t in range(len(trace.accepted)) if trace.accepted[t] & 1]
    assert accepted[1] - accepted[0] == 4
    assert trace.outputs[accepted[0] + 1].vec_ready & 1 == 0
    # four reads fill the head buffer, so at most 256 + 4 markers are reserved
    assert len(accepted) == 130
    assert trace.model.domains[0].reserved == 256


def test_reserved_word_sets_error_from_a_plus_4():
    segment = started()
    a = FIRST + 6
    segment.add_word(1, reserved_word(2, 0x1234), earliest=a)
    trace = run_segment(segment)
    assert trace.accepted[a] == 2
    assert trace.outputs[a + 3].status_error == 0
    assert trace.outputs[a + 4].status_error == 2
    assert trace.outputs[a + 1].vec_ready & 2 == 2


def test_global_address_on_other_stream_is_an_error():
    segment = started()
    segment.add_word(4, config_word(ADDRESS_RESTART_LEAD, 40), earliest=FIRST + 4)
    segment.add_word(3, config_word(0x11, 0), earliest=FIRST + 4)
    segment.add_event(FIRST + 30, 0xFF)
    trace = run_segment(segment)
    assert trace.outputs[FIRST + 8].status_error == 0b11000
    assert trace.outputs[FIRST + 34].match_timestamp == 31 + 12


def test_order_check_drops_earlier_marker():
    segment = started()
    segment.add_word(0, vector_word(0, 20 * 256, 20 * 256, 1, 1), earliest=FIRST + 4)
    segment.add_word(0, vector_word(0, 19 * 256, 21 * 256, 2, 3), earliest=FIRST + 8)
    trace = run_segment(segment, depth=2)
    assert trace.outputs[FIRST + 8 + 4].status_error == 1
    assert trace.outputs[FIRST + 8 + 3].status_error == 0
    edges = [lane for t in edge_cycles(trace) for lane in lanes_at(trace, t)]
    assert [lane[2] for lane in edges] == [1, 1, 3]


def test_marker_after_a_failed_order_check_is_written_in_a_plus_4():
    # L at cycle 33, then edge 0 before L and edge 1 in cycle 38 or 39 of now, accepted with now at 30
    for later, on_time in ((25, False), (26, True)):
        segment = started()
        segment.add_word(0, vector_word(0, 20 * 256, 0, 1, 0), earliest=FIRST + 4)
        a = FIRST + 30
        segment.add_word(0, vector_word(0, 19 * 256, later * 256, 2, 3), earliest=a)
        trace = run_segment(segment)
        assert trace.accepted[a] == 1
        assert trace.outputs[a + 4].status_error == 1
        if on_time:
            assert edge_cycles(trace) == [FIRST + 33 + 6, a + 9 + 6]
            assert trace.outputs[-1].status_late == 0
        else:
            assert edge_cycles(trace) == [FIRST + 33 + 6]
            assert trace.outputs[a + 10].status_late == 0
            assert trace.outputs[a + 11].status_late == 1


def test_status_clear_and_set_in_one_cycle():
    segment = started()
    segment.add_word(1, reserved_word(3), earliest=FIRST + 4)
    segment.add_word(1, config_word(ADDRESS_STATUS_CLEAR, 4), earliest=FIRST + 20)
    segment.add_word(1, reserved_word(3), earliest=FIRST + 40)
    segment.add_word(1, config_word(ADDRESS_STATUS_CLEAR, 4), earliest=FIRST + 41)
    trace = run_segment(segment)
    a = FIRST + 20
    assert trace.outputs[a + 3].status_error == 2
    assert trace.outputs[a + 4].status_error == 0
    # a reserved word in cycle x and a clear in cycle x+1: the clear wins only later
    assert trace.outputs[FIRST + 40 + 4].status_error == 2
    assert trace.outputs[FIRST + 41 + 4].status_error == 0


def test_now_load_and_wrap():
    segment = started(length=300)
    load = (1 << 48) - 20
    a = FIRST + 4
    segment.add_word(0, config_word(ADDRESS_NOW_LOAD, load), earliest=a)
    segment.add_event(a + 10, 0xFF)
    trace = run_segment(segment)
    # now(a+3) = load, so now(a+11) = load + 8
    assert trace.outputs[a + 14].match_timestamp == (load + 8 + 12) & ((1 << 48) - 1) == 0


# realignment hazards

def test_word_accepted_in_cycle_two_is_discarded():
    segment = started(length=300, domains=1)
    e = FIRST + 30
    segment.add_event(e, 1)
    segment.add_word(0, vector_word(PERIOD, 0, 0, 1, 1), earliest=e + 2)
    segment.add_word(0, vector_word(PERIOD, 0, 256, 2, 2), earliest=e + 4, gap_vector=2)
    trace = run_segment(segment)
    assert trace.accepted[e + 2] == 1 and trace.accepted[e + 4] == 1
    cycles = edge_cycles(trace)
    assert cycles == [e + 13 + 6, e + 14 + 6]
    assert lanes_at(trace, cycles[0])[0][2] == 2


def test_config_in_cycle_zero_takes_effect_in_cycle_one_discarded():
    for offset, expected_lead in ((0, 30), (1, 12), (-2, 30)):
        segment = started(length=300, domains=1)
        e = FIRST + 30
        segment.add_word(0, config_word(ADDRESS_RESTART_LEAD, 30), earliest=e + offset)
        segment.add_event(e, 1)
        segment.add_event(e + 10, 1)
        trace = run_segment(segment)
        assert trace.outputs[e + 14].match_timestamp == e + 11 - FIRST + expected_lead


def test_vector_in_cycle_zero_loses_unpopped_markers():
    segment = started(length=300, domains=1)
    e = FIRST + 40
    segment.add_word(0, vector_word(PERIOD, 29 * 256, 30 * 256, 1, 2), earliest=e - 8)
    segment.add_word(0, vector_word(PERIOD, 0, 1 << 17, 3, 4), earliest=e)
    segment.add_event(e, 1)
    trace = run_segment(segment)
    # the first vector's edges fall in e+2 and e+3: only the one popped by cycle 2 stays
    assert trace.accepted[e - 8] == 1 and trace.accepted[e] == 1
    assert edge_cycles(trace) == [e + 2 + 6]
    assert trace.outputs[-1].status_late == 0


def test_two_events_later_timestamp_stands():
    segment = started(length=300, domains=1)
    e = FIRST + 30
    segment.add_event(e, 1)
    segment.add_event(e + 1, 1)
    trace = run_segment(segment)
    assert trace.outputs[e + 4].match() == (1, e + 1 - FIRST + 12)
    assert trace.outputs[e + 5].match() == (1, e + 2 - FIRST + 12)
    assert trace.outputs[e + 4].vec_ready & 1 == 1


def test_third_edge_in_one_cycle_is_late():
    segment = started()
    segment.add_word(0, vector_word(0, 30 * 256 + 1, 30 * 256 + 1, 1, 2), earliest=FIRST + 4)
    segment.add_word(0, vector_word(0, 30 * 256 + 1, 30 * 256 + 2, 3, 4), earliest=FIRST + 8)
    trace = run_segment(segment, depth=2)
    due = FIRST + 13 + 30
    assert lanes_at(trace, due + 6) == [(0, 1, 1, 0, 1), (1, 1, 2, 0, 1)]
    assert trace.outputs[due + 1 + 2].status_late == 1
    assert edge_cycles(trace) == [due + 6]


def test_memory_test_flush_parks_until_a_match():
    segment = started(length=400)
    for d in range(8):
        segment.add_word(d, vector_word(PERIOD, 40 * 256, 41 * 256, 1, 2), earliest=FIRST + 4)
        segment.add_word(d, vector_word(PERIOD, 0, 0, 1, 2), earliest=FIRST + 60)
    segment.memory_test_park = FIRST + 30
    segment.memory_test_end = FIRST + 31
    segment.add_event(FIRST + 200, 0xFF)
    trace = run_segment(segment)
    assert edge_cycles(trace) == []
    assert trace.outputs[FIRST + 32].status_active == 0
    assert all(out.vec_ready == 0 for out in trace.outputs[FIRST + 31:FIRST + 202])
    assert trace.accepted[FIRST + 202] == 0xFF
    assert trace.outputs[FIRST + 205].status_active == 0xFF


def test_events_ignored_while_memory_test_runs():
    segment = started(length=300)
    segment.memory_test_park = FIRST + 30
    segment.memory_test_end = FIRST + 100
    segment.add_event(FIRST + 50, 0xFF)
    trace = run_segment(segment)
    assert trace.outputs[FIRST + 54].match_restart == 0


def test_full_queue_at_depth_one():
    segment = started(length=900, domains=1)
    for n in range(140):
        segment.add_word(0, vector_word(1000 * 256, 900 * 256, 901 * 256, 1, 2), earliest=FIRST + 4)
    trace = run_segment(segment)
    # three reads fill the head buffer of one plus two
    assert sum(trace.accepted[t] & 1 for t in range(len(trace.accepted))) == 129
    assert trace.model.domains[0].reserved == 255


# head buffer of release 1.6

def burst(segment, vectors, first):
    # one edge in every cycle from T + first, two a vector
    for n in range(vectors):
        cycle = first - 2 * n
        segment.add_word(0, vector_word(PERIOD, cycle * 256 + 8 * n, (cycle + 1) * 256 + 8 * n + 4, 1, 2),
                         earliest=FIRST + 4)


def test_burst_at_depth_one_keeps_every_edge_with_four_spare_slots():
    segment = started(length=300, domains=1)
    burst(segment, 12, 80)
    trace = run_segment(segment, buffer_spare=4)
    due = FIRST + 13 + 80
    assert edge_cycles(trace) == list(range(due + 6, due + 6 + 24))
    assert trace.model.late_drops == 0
    assert trace.outputs[-1].status_late == 0


def test_burst_at_depth_one_loses_edges_with_two_spare_slots():
    segment = started(length=300, domains=1)
    burst(segment, 2, 80)
    trace = run_segment(segment)
    due = FIRST + 13 + 80
    # the fourth read waits for the first pop, so its marker reaches the window in due + 5, two cycles late
    assert edge_cycles(trace) == [due + 6, due + 7, due + 8]
    assert trace.model.late_drops == 1
    assert trace.outputs[due + 6].status_late == 0
    assert trace.outputs[due + 7].status_late == 1


def test_full_queue_at_depth_one_with_four_spare_slots():
    segment = started(length=900, domains=1)
    for n in range(140):
        segment.add_word(0, vector_word(1000 * 256, 900 * 256, 901 * 256, 1, 2), earliest=FIRST + 4)
    trace = run_segment(segment, buffer_spare=4)
    assert sum(trace.accepted[t] & 1 for t in range(len(trace.accepted))) == 130
    assert trace.model.domains[0].reserved == 255


# reset flags between the clocks

def test_reset_flags_of_each_release():
    before = ResetFlags(7.142)
    after = ResetFlags(7.142, synchronous=True)
    assert (before.tap_set, before.tap_clear, before.tap_clear_after_trst) == (0, 15, 0)
    assert (after.tap_set, after.tap_clear, after.tap_clear_after_trst) == (15, 15, 29)
    assert ResetFlags(6.25, synchronous=True).tap_set == 16
