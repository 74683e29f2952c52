import filecmp
from pathlib import Path

import pytest

import generate_cases
from generate_cases import RUNS, generate, run_segment

committed = Path(__file__).resolve().parent / "cases"
grade = committed / "grade_160"
release_1_4 = committed / "release_1.4"
release_2_1 = committed / "release_2.1"
release_1_6 = committed / "release_1.6"
release_2_3 = committed / "release_2.3"
GRADE_PERIOD_NS = 6.25


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    report = generate(folder)
    return folder, report


@pytest.fixture
def period():
    yield generate_cases.use_period
    generate_cases.use_period(generate_cases.PERIOD_NS)


def same_cases(made, kept):
    names = sorted(path.name for path in made.glob("*.hex"))
    assert names == sorted(path.name for path in kept.glob("*.hex"))
    for name in names:
        assert filecmp.cmp(made / name, kept / name, shallow=False), name


def test_committed_cases_are_current(fresh):
    folder, _ = fresh
    same_cases(folder, committed)


def test_grade_cases_are_current(tmp_path):
    generate(tmp_path, GRADE_PERIOD_NS)
    same_cases(tmp_path, grade)
    # generate goes back to the default period
    assert generate_cases.RELEASE == 22


def test_case_budget():
    assert len(RUNS | generate_cases.BLOCK_RUNS | generate_cases.RELEASE_1_4_RUNS) <= 12
    for folder in (committed, grade, release_1_4, release_2_1, release_1_6, release_2_3):
        assert sum(path.stat().st_size for path in folder.glob("*.hex")) < 10 * 1024 * 1024


def test_reset_release_follows_the_period(period):
    assert (generate_cases.EXACT_RELEASE, generate_cases.RELEASE) == (21, 22)
    assert generate_cases.new_plan(100, release=21).flags & generate_cases.HEADER_EXACT_RESET
    # 150 ns is 24 cycles of 6.25 ns, so the testbench releases rst_n at its own edge
    period(GRADE_PERIOD_NS)
    assert (generate_cases.EXACT_RELEASE, generate_cases.RELEASE) == (24, 25)
    assert not generate_cases.new_plan(100, release=24).flags & generate_cases.HEADER_EXACT_RESET
    # at 7 ns the release falls 0.5 ns ahead of a rising edge
    with pytest.raises(ValueError):
        period(7.0)


@pytest.mark.parametrize("period_ns, tck_cycles", [(7.142, 7), (GRADE_PERIOD_NS, 8)])
def test_crossing_trials_cover_every_cycle_of_tck(period, period_ns, tck_cycles):
    period(period_ns)
    assert len(generate_cases.REQUEST_CYCLES) == tck_cycles + 3
    assert generate_cases.COPY_COMPLETE_FROM == 8 * tck_cycles
    assert {offset % tck_cycles for offset in generate_cases.COPY_OFFSETS} == set(range(tck_cycles))
    assert max(generate_cases.COPY_OFFSETS) >= generate_cases.COPY_COMPLETE_FROM + 8


def test_virus_toggles_more_than_sustained(fresh):
    _, report = fresh
    sustained, virus = report["toggles"]
    assert virus[0] > sustained[0]
    assert virus[1] > sustained[1]


def test_sustained_fills_four_lanes():
    plan = RUNS["sustained"]()[0]
    trace = run_segment(plan.segment)
    kind, start, stop = plan.figures[0]
    lanes = [bin(trace.outputs[t].edge_valid).count("1") for t in range(start, stop)]
    assert set(lanes) == {4}
    assert trace.model.overflow_drops == 0 and trace.model.late_drops == 0


def test_full_queue_word_taken_in_drain_cycle():
    plan = RUNS["directed"]()[2]
    trace = run_segment(plan.segment)
    restart = sorted(plan.segment.events)[1]
    assert trace.outputs[restart - 1].vec_ready >> 5 & 1 == 0
    assert trace.accepted[restart + 2] >> 5 & 1 == 1
    # domain 5 starts with the others: every first edge of the new pattern is one merged group
    first = min(t for t in range(restart, len(trace.outputs)) if trace.outputs[t].edge_valid)
    assert trace.outputs[first].edge_merged & 0xFF == 0xFF


def test_memory_test_segment_parks_and_restarts():
    plan = RUNS["mbist"]()[0]
    trace = run_segment(plan.segment)
    park = plan.segment.memory_test_park
    restart = max(plan.segment.events)
    quiet = trace.outputs[park + 20:restart]
    assert all(out.vec_ready == 0 and out.status_active == 0 and out.edge_valid == 0 for out in quiet)
    assert trace.outputs[restart + 5].status_active == 0xFF
    assert trace.model.late_drops == 0


def test_copy_policy_bounds():
    assert generate_cases.copy_policy(-3) == generate_cases.POLICY_CLEAN
    assert generate_cases.copy_policy(0) == generate_cases.POLICY_OPEN
    assert generate_cases.copy_policy(60) == generate_cases.POLICY_COMPLETE


def test_order_check_writes_at_the_last_marker_and_drops_before_it():
    plan = generate_cases.order_check_plan()
    trace = run_segment(plan.segment)
    trials = len(generate_cases.ORDER_KINDS) * len(generate_cases.ORDER_FRACTIONS)
    # a marker at L is written and then dropped as late, and one 1 or 2 units before L fails the check
    assert trace.model.late_drops == 8 * trials
    behind_vectors = 2 * 3 * len(generate_cases.ORDER_FRACTIONS)
    assert trace.model.order_errors == 8 * (2 * trials + behind_vectors)
    assert trace.model.overflow_drops == 0


@pytest.mark.parametrize("period_ns", [generate_cases.PERIOD_NS, GRADE_PERIOD_NS])
def test_resets_fall_in_each_restart_cycle(period, period_ns):
    period(period_ns)
    plans = generate_cases.run_reset_restart()
    cuts = [plan.segment.length - 1 - max(plan.segment.events) for plan in plans[:-1]]
    assert cuts == list(generate_cases.RESTART_CYCLES)
    assert all(plan.flags & generate_cases.HEADER_RESTART_CUT for plan in plans[1:])
    for plan in plans[1:]:
        assert plan.segment.release == generate_cases.EXACT_RELEASE
        trace = run_segment(plan.segment)
        # the events in reset are dropped, and the one in the first cycle after it restarts every domain
        restarts = [t for t, out in enumerate(trace.outputs) if out.match_restart]
        assert restarts[0] == plan.first + 4
        assert trace.outputs[plan.first + 5].status_active == 0xFF
        assert all(out.vec_ready == 0 for out in trace.outputs[1:plan.first])
        assert trace.accepted[plan.first + 2] == 0xFF
        assert trace.model.late_drops == 0 and trace.model.overflow_drops == 0


def test_release_1_4_cases_are_current(tmp_path):
    report = generate_cases.generate_release_1_4(tmp_path)
    same_cases(tmp_path, release_1_4)
    # only runs with an event that names no domain change, and the generator goes back to the old model
    for name in set(report) - set(generate_cases.RELEASE_1_4_RUNS):
        assert generate_cases.empty_events(report[name][0]), name
    assert generate_cases.empty_event_restart


def test_release_2_1_cases_are_current(tmp_path):
    report = generate_cases.generate_release_2_1(tmp_path)
    same_cases(tmp_path, release_2_1)
    assert set(report) - {"toggles"} == set(RUNS | generate_cases.BLOCK_RUNS | generate_cases.RELEASE_1_4_RUNS)
    # a run of the grade without an event that names no domain keeps the grade's case
    for name in RUNS:
        changed = bool(generate_cases.empty_events(report[name][0]))
        assert filecmp.cmp(tmp_path / f"{name}.hex", grade / f"{name}.hex", shallow=False) != changed, name
    assert generate_cases.empty_event_restart
    assert generate_cases.RELEASE == 22


def test_empty_events_keep_every_other_output():
    plans = generate_cases.run_empty_events()
    assert all(plan.flags & generate_cases.HEADER_EMPTY_EVENTS for plan in plans)
    for index, plan in enumerate(plans):
        empty = [cycle for segment, cycle in generate_cases.empty_events(plans) if segment == index]
        assert empty
        before = run_segment(plan.segment)
        after = run_segment(plan.segment, empty_event_restart=False)
        for cycle in empty:
            assert after.outputs[cycle + 4].match() == (0, after.outputs[cycle + 3].match_timestamp)
        restarts_before = {t for t, out in enumerate(before.outputs) if out.match_restart}
        restarts_after = {t for t, out in enumerate(after.outputs) if out.match_restart}
        assert restarts_after == restarts_before - {cycle + 4 for cycle in empty}
        assert restarts_after < restarts_before
        for old, new in zip(before.outputs, after.outputs):
            assert old.vec_ready == new.vec_ready
            assert old.status() == new.status()
            assert generate_cases.edge_payload(old) == generate_cases.edge_payload(new)


def test_empty_events_cover_each_restart_cycle():
    plan = generate_cases.run_empty_events()[1]
    events = plan.segment.events
    named = sorted(cycle for cycle, domains in events.items() if domains not in (0, generate_cases.ALL))
    offsets = {cycle - near for cycle, domains in events.items() if domains == 0 for near in named
               if abs(cycle - near) <= 4}
    assert offsets == {-1, 1, 2, 3, 4}


def test_release_1_6_cases_are_current(tmp_path):
    report = generate_cases.generate_release_1_6(tmp_path)
    same_cases(tmp_path, release_1_6)
    assert set(report) - {"toggles"} == set(RUNS | generate_cases.BLOCK_RUNS | generate_cases.RELEASE_1_4_RUNS)
    # the generator goes back to the block's model and plans
    assert generate_cases.buffer_spare == 2
    assert not (generate_cases.synchronous_reset_flags or generate_cases.bursts or generate_cases.minimum_trial_reset)
    assert generate_cases.empty_event_restart
    # every memory-test trial starts with rst_n at its minimum
    for name in ("crossing_reset", "crossing_trst"):
        plans, _ = report[name]
        assert all(plan.flags & generate_cases.HEADER_EXACT_RESET for plan in plans), name


def test_release_2_3_cases_are_current(tmp_path, period):
    report = generate_cases.generate_release_1_6(tmp_path, GRADE_PERIOD_NS)
    same_cases(tmp_path, release_2_3)
    assert set(report) - {"toggles"} == set(RUNS | generate_cases.BLOCK_RUNS | generate_cases.RELEASE_1_4_RUNS)
    # at 6.25 ns a minimum rst_n lasts exactly 24 cycles and rises at a falling edge of clk, and
    # every memory-test trial starts with it
    period(GRADE_PERIOD_NS)
    assert generate_cases.EXACT_RELEASE == 24 and not generate_cases.exact_reset_timed
    for name in ("crossing_reset", "crossing_trst"):
        plans, _ = report[name]
        assert all(plan.segment.release == 24 for plan in plans), name


def test_release_1_6_bursts_release_every_edge():
    plans = generate_cases.run_directed()
    assert len(plans) == 5
    try:
        generate_cases.bursts = True
        plans = generate_cases.run_directed()
    finally:
        generate_cases.bursts = False
    for plan, edges in zip(plans[1:3], (4, 12)):
        assert plan.segment.events == {plan.first: 0b1}
        trace = run_segment(plan.segment, buffer_spare=4)
        cycles = [t for t, out in enumerate(trace.outputs) if out.edge_valid]
        assert len(cycles) == edges
        assert cycles == list(range(cycles[0], cycles[0] + edges))
        # the burst is queued about 50 cycles ahead of its last vector
        last_accept = max(t for t, accepted in enumerate(trace.accepted) if accepted)
        assert 45 <= cycles[0] - 6 - last_accept <= 60
        assert trace.model.late_drops == 0 and trace.outputs[-1].status_late == 0
        # release 1.5's head buffer loses all but three edges of each burst
        before = run_segment(plan.segment)
        assert before.model.late_drops == edges - 3


def test_tap_timing_check_refuses_an_unsettled_read(period):
    plan = generate_cases.new_plan(2000, release=900)
    plan.action(generate_cases.OP_STATUS, 10, arg0=generate_cases.STATUS_IN_RESET,
                arg1=generate_cases.STATUS_IN_RESET)
    generate_cases.check_tap_timing(plan)
    try:
        generate_cases.synchronous_reset_flags = True
        # release 1.6's TAP sees rst_n only at the second tck edge, up to 15 cycles after it falls
        with pytest.raises(ValueError, match="needs core_in_reset at 1"):
            generate_cases.check_tap_timing(plan)
        plan = generate_cases.new_plan(500, release=21)
        plan.flags |= generate_cases.HEADER_TRST_TOGETHER
        plan.action(generate_cases.OP_POLICY, 45)
        # with trst_n the flag is held until four tck edges after it rises
        with pytest.raises(ValueError, match="needs core_in_reset at 0"):
            generate_cases.check_tap_timing(plan)
    finally:
        generate_cases.synchronous_reset_flags = False
    generate_cases.check_tap_timing(plan)


def test_clean_status_judges_refused_with_release_1_6_flags():
    assert not generate_cases.clean_status()[1] & generate_cases.STATUS_REFUSED
    try:
        generate_cases.synchronous_reset_flags = True
        assert generate_cases.clean_status()[1] & generate_cases.STATUS_REFUSED
    finally:
        generate_cases.synchronous_reset_flags = False
