#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from harwich_model import FRAME_LEN, HEADER_LEN, config_fields, config_word, process_stream  # noqa: E402
from transmitter import PATH_GAIN, Channel, evm_db, qpsk, receive  # noqa: E402

COMMAND = "python3 scripts/gen_cases.py"


def polar(magnitude, degrees):
    return magnitude * np.exp(1j * np.deg2rad(degrees))


# CASES

WORKLOAD_TX1 = Channel({0: polar(500, 20), 4: polar(225, 130), 19: polar(125, -70), 61: polar(60, 200)})
WORKLOAD_TX2 = Channel({38: polar(400, -45), 45: polar(175, 80), 120: polar(75, 160), 197: polar(50, -120)})

CHANGES_TX1 = Channel({0: polar(480, 35), 7: polar(200, -100), 90: polar(100, 60)})
CHANGES_TX2 = Channel({150: polar(420, -15), 158: polar(150, 110), 210: polar(120, 200)})

TWOPATH_TX1 = Channel({0: polar(PATH_GAIN, 17)})
TWOPATH_TX2 = Channel({200: polar(PATH_GAIN, 80)})

SATURATION_TX1 = Channel({0: polar(2400, 45), 3: polar(1900, 200), 9: polar(1000, 30)})
SATURATION_TX2 = Channel({1: polar(2000, 225), 9: polar(1000, 30), 250: polar(1000, 10)})

FLOOR_TX1 = Channel({0: polar(PATH_GAIN, 10), 33: polar(PATH_GAIN, 190)})
FLOOR_TX2 = Channel({12: polar(300, 100)})

# A header held at full scale, as a front end that has lost its gain control delivers it, drives every
# tap of both transmitters into the 16-bit clamp (I and Q of opposite signs, swapped in frame 1). The
# rebuilt responses and spills then pass the 13-bit clamp of the canceller lanes in both directions, the
# combined response saturates, and the boxcar response has near-nulls where Z leaves 13 bits.
CLAMP_HEADERS = {0: (2047, -2048), 1: (-2048, 2047)}

CASES = {
    "workload": dict(
        frames=5, seed=11, noise=8.0, tx1=WORKLOAD_TX1, tx2=WORKLOAD_TX2,
        configs=[config_word(0x0010, 12, 0, 0)] * 5),
    "changes": dict(
        frames=5, seed=12, noise=8.0, tx1=CHANGES_TX1, tx2=CHANGES_TX2,
        configs=[config_word(floor, shift, one_iter, neg) for floor, shift, one_iter, neg in (
            (0x0010, 12, 0, 1),
            (0x0040, 10, 1, 0),
            (0x0008, 14, 0, 1),
            (0x0100, 9, 1, 0),
            (0x0020, 13, 0, 1))]),
    "twopath": dict(
        frames=4, seed=13, noise=0.0, tx1=TWOPATH_TX1, tx2=TWOPATH_TX2,
        configs=[config_word(0x0010, 12, 0, 0)] * 4),
    "floor": dict(
        frames=3, seed=14, noise=4.0, tx1=FLOOR_TX1, tx2=FLOOR_TX2,
        configs=[config_word(0x0080, 11, 0, 0)] * 3),
    "series": dict(
        frames=6, seed=16, noise=8.0, tx1=CHANGES_TX1, tx2=CHANGES_TX2,
        configs=[config_word(floor, shift, one_iter, neg) for floor, shift, one_iter, neg in (
            (0x0020, 11, 0, 0),
            (0x0080, 13, 0, 1),
            (0x0010, 12, 1, 1),
            (0x0040, 10, 0, 0),
            (0x0008, 12, 1, 1),
            (0x0030, 11, 0, 0))]),
    "saturation": dict(
        frames=3, seed=17, noise=8.0, tx1=SATURATION_TX1, tx2=SATURATION_TX2,
        configs=[config_word(0x0400, 16, 0, 0)] * 3),
    "oneiter": dict(
        frames=3, seed=15, noise=8.0, tx1=WORKLOAD_TX1, tx2=WORKLOAD_TX2,
        configs=[config_word(0x0010, 12, 1, 1)] * 3),
    "race": dict(
        frames=3, seed=19, noise=8.0, tx1=WORKLOAD_TX1, tx2=WORKLOAD_TX2,
        configs=[config_word(0x0200, 9, 0, 0), config_word(0x0010, 12, 0, 0), config_word(0x0010, 12, 0, 0)]),
    "wrap": dict(
        frames=14, seed=20, noise=8.0, tx1=WORKLOAD_TX1, tx2=WORKLOAD_TX2,
        configs=[config_word(0x0010, 12, 1, 0)] * 14),
    "clamp": dict(
        frames=3, seed=18, noise=8.0, tx1=WORKLOAD_TX1, tx2=WORKLOAD_TX2, headers=CLAMP_HEADERS,
        configs=[config_word(0x0000, 12, 0, 0)] * 3),
}


def build(name):
    case = CASES[name]
    rng = np.random.default_rng(case["seed"])
    symbols = qpsk(rng, case["frames"])
    samples, clipped = receive(symbols, case["configs"], case["tx1"], case["tx2"], case["noise"], rng)
    for frame, level in case.get("headers", {}).items():
        samples[frame * FRAME_LEN:frame * FRAME_LEN + HEADER_LEN] = level
    return symbols, samples, clipped


# FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def front_end_words(samples):
    words = ((samples[:, 0] & 0xFFF) << 12) | (samples[:, 1] & 0xFFF)
    words[::FRAME_LEN] |= 1 << 24
    return words


def write_case(name, folder):
    case = CASES[name]
    symbols, samples, clipped = build(name)
    stats = Counter()
    results = process_stream(samples, case["configs"], stats=stats)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "info.hex", [case["frames"], len(samples)], 8)
    write_lines(folder / "fe.hex", front_end_words(samples), 7)
    write_lines(folder / "cfg.hex", case["configs"], 8)
    write_lines(folder / "fft_out.hex", np.concatenate([r.fft_out() for r in results]), 9)
    write_lines(folder / "fft_in.hex", np.concatenate([r.fft_in() for r in results]), 9)
    write_lines(folder / "dm.hex", np.concatenate([r.dm() for r in results]), 9)
    (folder / "generated_by").write_text(f"{COMMAND} {name}\n")

    lines = [f"{name}: {case['frames']} frames, front-end clips {clipped}"]
    stages = ("correlation_1", "pass_a", "correlation_2", "pass_b", "pass_c", "response", "circular",
              "fft_h", "fft_y", "equalizer", "csi_clip")
    lines.append("  saturation " + " ".join(f"{stage} {stats[stage]}" for stage in stages))
    for f, result in enumerate(results):
        settings = config_fields(case["configs"][f])
        lines.append(
            f"  frame {f}: EVM {evm_db(result.z, result.csi, symbols[f]):6.2f} dB, floor hits "
            f"{int(result.floor_hit.sum())}, CSI 0 on {int((result.csi == 0).sum())}, CSI mean "
            f"{result.csi.mean():5.1f}, cfg {settings}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.cases:
        print("\n".join(write_case(name, args.out / name)))


if __name__ == "__main__":
    main()
