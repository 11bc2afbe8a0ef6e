#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

from gen_cases import front_end_words, polar, write_lines  # noqa: E402
from harwich_model import BODY_LEN, config_fields, config_word, process_stream  # noqa: E402
from transmitter import PATH_GAIN, Channel, evm_db, qpsk, receive  # noqa: E402

COMMAND = "python3 scripts/gen_cases_a1.py"


def on_air(configs):
    # Revision A1: TX2 sends the opposite of TX2_NEG on odd frames, counted from lock (frame 0 here).
    return [word ^ (frame & 1) for frame, word in enumerate(configs)]


# CASES

# Equal paths one sample apart, turned so that the combined response has its null on subcarrier 3,779.
# FLOOR 1 then clamps the subcarriers around it and FLOOR 0 none. Without noise the null stays in place,
# so subcarrier 3,779 and subcarrier 3,772, whose H the equalizer's pipeline takes up again while it
# drains after a frame, are both below the floor, and floor_hit stays 1 while the equalizer idles.
NULL_TX1 = Channel({0: polar(PATH_GAIN, 10)})
NULL_TX2 = Channel({1: polar(PATH_GAIN, 190 - 360 / BODY_LEN)})

# alternate holds TX2_NEG at 1 while TX2 alternates on air, so it needs change 1. floor_seen is the same
# stream with TX2 at +1 in every frame, as A0 and change 2 alone expect, and the same floors.
CASES = {
    "alternate": dict(
        frames=5, seed=21, noise=0.0, tx1=NULL_TX1, tx2=NULL_TX2, alternating=True,
        configs=[config_word(floor, 11, 0, 1) for floor in (0x0000, 0x0001, 0x0000, 0x0001, 0x0000)]),
    "floor_seen": dict(
        frames=5, seed=21, noise=0.0, tx1=NULL_TX1, tx2=NULL_TX2, alternating=False,
        configs=[config_word(floor, 11, 0, 0) for floor in (0x0000, 0x0001, 0x0000, 0x0001, 0x0000)]),
}


def write_case(name, folder):
    case = CASES[name]
    sent = on_air(case["configs"]) if case["alternating"] else case["configs"]
    rng = np.random.default_rng(case["seed"])
    symbols = qpsk(rng, case["frames"])
    samples, clipped = receive(symbols, sent, case["tx1"], case["tx2"], case["noise"], rng)
    stats = Counter()
    results = process_stream(samples, sent, stats=stats)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "info.hex", [case["frames"], len(samples)], 8)
    write_lines(folder / "fe.hex", front_end_words(samples), 7)
    write_lines(folder / "cfg.hex", case["configs"], 8)
    write_lines(folder / "fft_out.hex", np.concatenate([r.fft_out() for r in results]), 9)
    write_lines(folder / "fft_in.hex", np.concatenate([r.fft_in() for r in results]), 9)
    write_lines(folder / "dm.hex", np.concatenate([r.dm() for r in results]), 9)
    (folder / "generated_by").write_text(f"{COMMAND} {name}\n")

    lines = [f"{name}: {case['frames']} frames, front-end clips {clipped}"]
    lines.append("  saturation " + " ".join(f"{stage} {count}" for stage, count in sorted(stats.items())))
    for frame, result in enumerate(results):
        hits = np.flatnonzero(result.floor_hit)
        span = f"{hits.min()} to {hits.max()}" if len(hits) else "none"
        lines.append(
            f"  frame {frame}: TX2 sign {-1 if config_fields(sent[frame])['tx2_neg'] else 1:+d}, EVM "
            f"{evm_db(result.z, result.csi, symbols[frame]):6.2f} dB, floor hits {len(hits)} ({span}), "
            f"3,772 and 3,779 hit {bool(result.floor_hit[3772])} {bool(result.floor_hit[3779])}, "
            f"cfg {config_fields(case['configs'][frame])}")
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
