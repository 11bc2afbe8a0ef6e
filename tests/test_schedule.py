import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import schedule  # noqa: E402


def test_committed_table_is_generated():
    committed = (ROOT / "doc" / "schedule_table.rst").read_text()
    assert committed == schedule.table(), "doc/schedule_table.rst is stale: run python3 scripts/schedule.py"


def test_response_follows_pass_b_and_pass_c():
    for lanes in schedule.LANE_COUNTS:
        for iterations in (2, 1):
            steps = schedule.schedule(lanes, iterations)
            assert steps["response_start"] >= max(steps["pass_b"], steps["pass_c"])


def test_body_word_0_follows_response_and_next_header_sample_0():
    next_sample_0 = schedule.FRAME_CYCLES + schedule.arrival(0)
    runs = [(lanes, iterations, schedule.schedule(lanes, iterations))
            for lanes in schedule.LANE_COUNTS for iterations in (2, 1)]
    for lanes, iterations, steps in runs:
        assert steps["body_start"] >= steps["response_start"] + schedule.BODY_LEN, (lanes, iterations)
        assert steps["body_start"] > next_sample_0, (lanes, iterations)
    for lanes, iterations, steps in runs:
        assert steps["body_start"] == max(steps["response_start"] + schedule.BODY_LEN,
                                          next_sample_0 + schedule.SPILL_SEND_LAG), (lanes, iterations)


def test_body_word_0_matches_rtl_with_one_iteration():
    # the RTL sends it at 75,011 at 24 and 40 lanes (run h3)
    for lanes in (24, 40):
        assert round(schedule.schedule(lanes, 1)["body_start"]) == 75_011


def test_fft_hold_ends_when_body_sample_0_slot_is_reused():
    steps = schedule.schedule(24, 2)
    reuse = schedule.FRAME_CYCLES + schedule.arrival(schedule.HEADER_LEN + schedule.BUFFER_SPARE)
    assert round(reuse) == 96_270
    assert steps["fft_hold"] == reuse - schedule.BODY_LEN - steps["response_start"]
