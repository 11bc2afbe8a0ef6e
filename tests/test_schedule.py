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
            assert steps["body_start"] == steps["response_start"] + schedule.BODY_LEN


def test_fft_hold_ends_when_body_sample_0_slot_is_reused():
    steps = schedule.schedule(24, 2)
    reuse = schedule.FRAME_CYCLES + schedule.arrival(schedule.HEADER_LEN + schedule.BUFFER_SPARE)
    assert round(reuse) == 96_270
    assert steps["fft_hold"] == reuse - schedule.BODY_LEN - steps["response_start"]
