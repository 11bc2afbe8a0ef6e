#!/usr/bin/env python3
import argparse
import math
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FRAME_CYCLES = 75_000
FRAME_SAMPLES = 4_725
SAMPLE_CYCLES = FRAME_CYCLES / FRAME_SAMPLES
HEADER_LEN = 945
BODY_LEN = 3_780
SPILL_LEN = 255
TAPS = 256
PN_LEN = 511
BUFFER_SPARE = 395

# Correlation pass setup and drain beyond streaming and unload: broadcast tree, SRAM latency,
# rounding and IR write.
CORRELATION_OVERHEAD = 12

# Pass A or B on two MAC lanes: 32,640 chip MACs two per cycle plus per-output drain.
# The figure is an estimate, not a count from the RTL.
MAC_PASS_CYCLES = 17_150

PASS_C_OVERHEAD = 8

# Clk edges from taking the next header's sample n to a ready engine taking body word n, when that sample
# comes last: ingest's write, fft_link's written check, the y' and body reads with their latency, the queue
# and the output register. The RTL sends body word 0 at 75,011 (run h3).
SPILL_SEND_LAG = 11

LANE_COUNTS = (16, 24, 32, 40)
FRAMES = 8


def arrival(position):
    return position * SAMPLE_CYCLES


def correlation_cycles(lanes):
    per_pass = (PN_LEN + lanes - 1) + lanes + CORRELATION_OVERHEAD
    return 2 * math.ceil(TAPS / lanes) * per_pass


def pass_c_passes(lanes):
    return math.ceil(SPILL_LEN / lanes)


def pass_c_cycles(lanes):
    return pass_c_passes(lanes) * (2 * TAPS + 2 * lanes + PASS_C_OVERHEAD)


def frame_steps(lanes, iterations, correlator_free, canceller_free, next_start_gate):
    """Step times of one frame from its first header sample; the inputs carry the previous frame's state."""
    steps = {}
    iteration = correlation_cycles(lanes)
    start = max(arrival(HEADER_LEN), correlator_free, next_start_gate)
    steps["correlation_1"] = start + iteration
    last = steps["correlation_1"]
    if iterations == 2:
        steps["pass_a"] = max(last, canceller_free) + MAC_PASS_CYCLES
        steps["correlation_2"] = steps["pass_a"] + iteration
        last = steps["correlation_2"]
    steps["last_correlation"] = last

    # Pass B and pass C share the frame's IR bank, and the correlator has priority there, so
    # pass B is stretched by pass C's 512 tap reads a pass.
    spill_start = max(last, arrival(HEADER_LEN + SPILL_LEN - 1) + 1, canceller_free)
    steps["pass_c"] = spill_start + pass_c_cycles(lanes)
    steps["pass_b"] = spill_start + MAC_PASS_CYCLES + pass_c_passes(lanes) * 2 * TAPS

    # The response goes out once pass B and pass C are done. Body word n follows the response and, for
    # n < 255, the next header's sample n.
    steps["response_start"] = max(steps["pass_b"], steps["pass_c"])
    sent = steps["response_start"] + BODY_LEN - 1
    for n in range(SPILL_LEN):
        sent = max(sent + 1, FRAME_CYCLES + arrival(n) + SPILL_SEND_LAG)
        if n == 0:
            steps["body_start"] = sent
    steps["body_spill_sent"] = sent
    steps["body_end"] = sent + BODY_LEN - SPILL_LEN
    return steps


def schedule(lanes, iterations):
    """Second frame after lock, with the verdict over FRAMES frames."""
    correlator_free = 0.0
    canceller_free = 0.0
    gate = 0.0
    frames = []
    for _ in range(FRAMES):
        steps = frame_steps(lanes, iterations, correlator_free, canceller_free, gate)
        steps["header_margin"] = FRAME_CYCLES + arrival(BUFFER_SPARE) - steps["last_correlation"]
        # Body sample 0 holds the release point until it is read, after the whole response, and the next
        # frame's sample 1,340 reuses its slot.
        steps["fft_hold"] = FRAME_CYCLES + arrival(HEADER_LEN + BUFFER_SPARE) - BODY_LEN - steps["response_start"]
        frames.append(steps)
        correlator_free = max(steps["last_correlation"], steps["pass_c"]) - FRAME_CYCLES
        canceller_free = steps["pass_b"] - FRAME_CYCLES
        gate = steps["body_spill_sent"] - FRAME_CYCLES
    shown = frames[1]
    drift = frames[-1]["correlation_1"] - frames[-2]["correlation_1"]
    if drift > 0:
        shown["verdict"] = f"no, {cycles(drift)} later each frame"
    elif min(f["header_margin"] for f in frames) < 0:
        shown["verdict"] = "no, header overwritten"
    elif min(f["fft_hold"] for f in frames) < 0:
        shown["verdict"] = "no, body overwritten"
    else:
        shown["verdict"] = "yes"
    return shown


def cycles(value):
    return f"{round(value):,}"


def table():
    rows = []
    for lanes in LANE_COUNTS:
        for iterations in (2, 1):
            s = schedule(lanes, iterations)
            corr = cycles(s["correlation_1"])
            if iterations == 2:
                corr += f" / {cycles(s['correlation_2'])}"
            rows.append([
                str(lanes), str(iterations), cycles(correlation_cycles(lanes)), corr,
                cycles(s["pass_a"]) if iterations == 2 else "",
                cycles(s["pass_b"]), cycles(s["pass_c"]),
                f"{cycles(s['body_start'])} to {cycles(s['body_end'])}",
                cycles(s["header_margin"]), s["verdict"], cycles(s["fft_hold"])])
    header = ["lanes", "iterations", "correlation per iteration", "correlations end", "pass A ends",
              "pass B ends", "pass C ends", "body stream", "header margin", "fits 75,000", "FFT hold"]
    lines = [
        ".. Generated by scripts/schedule.py from the frame schedule formulas. Do not edit.",
        "",
        ".. list-table:: Frame schedule in cycles from the frame's first header sample (estimates)",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "schedule_table.rst")
    args = parser.parse_args()
    text = table()
    args.out.write_text(text)
    print(text)


if __name__ == "__main__":
    main()
