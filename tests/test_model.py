# ----------------------------------------------------------------------
# test_model.py
# Tests of the reference model and its generated vectors
# ----------------------------------------------------------------------

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_vectors  # noqa: E402
import mcs_model as model  # noqa: E402
from mcs_model import ACT, PRE, REF, RD, WR, Command, Request  # noqa: E402

# Interface specification, Table 3, in mc_clk cycles
SPEC_DEFAULTS = {
    "t_rcd": 12, "t_rp": 12, "t_ras": 27, "t_rrd_s": 2, "t_rrd_l": 3, "t_faw": 12,
    "t_ccd_s": 1, "t_ccd_l": 2, "t_wtr_s": 8, "t_wtr_l": 10, "t_rtw": 6, "t_wrpre": 20,
    "t_rtp": 4, "t_rfcpb": 128, "t_rrefd": 6, "t_refi": 3120, "ref_wake": 2,
    "ref_urgent": 6, "wake_hold": 16,
}


def test_package_defaults_match_specification():
    assert model.default_params() == SPEC_DEFAULTS
    assert model.WINDOW_DEPTH in range(12, 25)
    assert model.PKG["QUIET_CYCLES"] == 256


# ----------------------------------------------------------------------
# Protocol checker
# ----------------------------------------------------------------------

def run_sequence(commands):
    checker = model.ProtocolChecker()
    return [checker.issue(command) for command in commands]


def test_checker_accepts_legal_sequence():
    found = run_sequence([
        Command(0, ACT, 0, 5),
        Command(3, ACT, 4, 6),
        Command(12, RD, 0, 5),
        Command(14, RD, 0, 5),
        Command(15, RD, 4, 6),
        Command(30, PRE, 0),
        Command(42, REF, 0),
    ])
    assert not any(found)


@pytest.mark.parametrize("sequence, rule", [
    ([Command(0, ACT, 0, 5), Command(11, RD, 0, 5)], "t_rcd"),
    ([Command(0, ACT, 0, 5), Command(26, PRE, 0)], "t_ras"),
    ([Command(0, PRE, 0), Command(11, ACT, 0, 1)], "t_rp"),
    ([Command(0, ACT, 0, 5), Command(2, ACT, 1, 5)], "t_rrd_l"),
    ([Command(0, ACT, 0, 5), Command(1, ACT, 4, 5)], "t_rrd_s"),
    ([Command(0, ACT, 0, 1), Command(3, ACT, 4, 1), Command(6, ACT, 8, 1), Command(9, ACT, 12, 1),
      Command(11, ACT, 1, 1)], "t_faw"),
    ([Command(0, ACT, 0, 5), Command(3, ACT, 1, 5), Command(15, RD, 0, 5), Command(16, RD, 1, 5)], "t_ccd_l"),
    ([Command(0, ACT, 0, 5), Command(3, ACT, 1, 5), Command(15, WR, 0, 5), Command(24, RD, 1, 5)], "t_wtr_l"),
    ([Command(0, ACT, 0, 5), Command(3, ACT, 4, 5), Command(15, WR, 0, 5), Command(22, RD, 4, 5)], "t_wtr_s"),
    ([Command(0, ACT, 0, 5), Command(3, ACT, 4, 5), Command(15, RD, 0, 5), Command(20, WR, 4, 5)], "t_rtw"),
    ([Command(0, ACT, 0, 5), Command(15, WR, 0, 5), Command(34, PRE, 0)], "t_wrpre"),
    ([Command(0, ACT, 0, 5), Command(30, RD, 0, 5), Command(33, PRE, 0)], "t_rtp"),
    ([Command(0, REF, 0), Command(127, ACT, 0, 1)], "t_rfcpb"),
    ([Command(0, REF, 0), Command(5, REF, 1)], "t_rrefd"),
])
def test_checker_flags_each_rule(sequence, rule):
    found = run_sequence(sequence)
    assert any(rule in text for text in found[-1]), found


def test_checker_flags_bank_state():
    assert run_sequence([Command(0, ACT, 0, 5), Command(40, REF, 0)])[-1]
    assert run_sequence([Command(0, ACT, 0, 5), Command(40, ACT, 0, 6)])[-1]
    assert run_sequence([Command(0, ACT, 0, 5), Command(20, RD, 0, 6)])[-1]


def test_same_cycle_row_and_column():
    assert model.check_same_cycle([Command(7, PRE, 3), Command(7, RD, 3, 5)])
    assert not model.check_same_cycle([Command(7, PRE, 3), Command(7, RD, 4, 5)])


# ----------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------

def first_issue(commands, ident):
    return min(c.cycle for c in commands if c.request == ident)


def test_stream_sustains_column_rate():
    params = model.default_params()
    params["ref_wake"] = 1
    scheduler = model.Scheduler(params)
    commands = scheduler.run(model.stream_requests(5000), 4000)
    assert not scheduler.checker.violations
    assert not model.check_same_cycle(commands)
    assert any(c.kind == REF for c in commands if 800 <= c.cycle < 3800)
    assert model.column_rate(commands, 800, 3800) >= 0.95


def test_read_then_write_keep_order():
    # The write to the RD's address is ready first, the RD waits t_wtr_l
    requests = [
        Request(0, RD, 1, 0x10, 63, arrival=0),
        Request(1, RD, 2, 0x20, 63, arrival=0),
        Request(2, WR, 1, 0x10, 9, arrival=100),
        Request(3, RD, 2, 0x20, 10, arrival=100),
        Request(4, WR, 2, 0x20, 10, arrival=100),
    ]
    scheduler = model.Scheduler()
    commands = scheduler.run(requests, 300)
    assert scheduler.idle()
    assert not model.order_violations(requests, commands)
    assert first_issue(commands, 3) < first_issue(commands, 4)


def test_order_check_finds_a_swap():
    requests = [Request(0, RD, 2, 0x20, 10), Request(1, WR, 2, 0x20, 10, arrival=1)]
    commands = [Command(20, WR, 2, 0x20, 10, 1), Command(22, RD, 2, 0x20, 10, 0)]
    assert model.order_violations(requests, commands)


def test_oldest_row_miss_is_not_passed():
    requests = [Request(0, RD, 3, 5, 1, arrival=0), Request(1, RD, 3, 7, 2, arrival=60)]
    requests += [Request(2 + i, RD, 3, 5, 10 + i, arrival=60) for i in range(3)]
    scheduler = model.Scheduler()
    commands = scheduler.run(requests, 400)
    assert scheduler.idle()
    assert not scheduler.checker.violations
    assert not model.check_same_cycle(commands)
    miss = first_issue(commands, 1)
    assert all(first_issue(commands, 2 + i) > miss for i in range(3))


def test_replays_complete_and_keep_order():
    requests = [Request(i, WR if i % 2 else RD, i % 4, 0x40, 3, arrival=i, errors=1 + i % 2)
                for i in range(8)]
    scheduler = model.Scheduler()
    commands = scheduler.run(requests, 800)
    assert scheduler.idle()
    assert [len(r.issues) for r in requests] == [2 + i % 2 for i in range(8)]
    assert not model.order_violations(requests, commands)


def test_refresh_reaches_every_bank_under_row_hits():
    params = model.default_params()
    params.update(t_refi=300, ref_urgent=3)
    requests = [Request(i, RD, 6, 0x50, i % 64, arrival=i) for i in range(1500)]
    scheduler = model.Scheduler(params)
    commands = scheduler.run(requests, 2000)
    refreshed = {c.bank for c in commands if c.kind == REF}
    assert refreshed == set(range(model.NUM_BANKS))
    assert not scheduler.checker.violations


def test_urgent_level_above_debt_limit_still_refreshes():
    params = model.default_params()
    params.update(t_refi=640, ref_urgent=9)
    requests = [Request(i, RD, 6, 0x50, i % 64, arrival=i) for i in range(6400)]
    scheduler = model.Scheduler(params)
    commands = scheduler.run(requests, 6400)
    assert sum(1 for c in commands if c.kind == REF and c.bank == 6) >= 6400 // 640 - 8
    assert not scheduler.checker.violations


# ----------------------------------------------------------------------
# Generated vectors
# ----------------------------------------------------------------------

def test_generated_vectors_are_current():
    traffic, expect = gen_vectors.build()
    assert gen_vectors.TRAFFIC.read_text() == gen_vectors.render(
        traffic, "pc, errors, gap in noc_clk cycles, descriptor")
    assert gen_vectors.EXPECT.read_text() == gen_vectors.render(
        expect, "per pseudo-channel: reads, writes, replays")
    assert len(traffic) == gen_vectors.NUM_PCS * gen_vectors.REQUESTS_PER_PC + 1
