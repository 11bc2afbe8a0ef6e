import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases_a1  # noqa: E402
from harwich_model import config_fields, process_stream  # noqa: E402
from transmitter import qpsk, receive  # noqa: E402


def test_committed_a1_vectors_match_generator(tmp_path):
    for name in gen_cases_a1.CASES:
        gen_cases_a1.write_case(name, tmp_path / name)
        for produced in sorted((tmp_path / name).iterdir()):
            committed = ROOT / "tests" / "cases" / name / produced.name
            assert committed.read_bytes() == produced.read_bytes(), committed


def floor_hits(name):
    case = gen_cases_a1.CASES[name]
    sent = gen_cases_a1.on_air(case["configs"]) if case["alternating"] else case["configs"]
    rng = np.random.default_rng(case["seed"])
    symbols = qpsk(rng, case["frames"])
    samples, _ = receive(symbols, sent, case["tx1"], case["tx2"], case["noise"], rng)
    return [result.floor_hit for result in process_stream(samples, sent)]


def test_alternate_signs_and_floor_frames():
    # The register holds one TX2_NEG, TX2 alternates on air, and only frames 1 and 3 clamp, with 3,772
    # and 3,779 among the clamped subcarriers.
    configs = gen_cases_a1.CASES["alternate"]["configs"]
    assert len({config_fields(word)["tx2_neg"] for word in configs}) == 1
    signs = [config_fields(word)["tx2_neg"] for word in gen_cases_a1.on_air(configs)]
    assert signs == [1, 0, 1, 0, 1]
    floors = [config_fields(word)["floor"] for word in configs]
    assert floors[0] == 0 and floors[2] == 0 and floors[1] > 0 and floors[3] > 0
    hits = floor_hits("alternate")
    assert not hits[0].any() and not hits[2].any()
    assert hits[1][3772] and hits[1][3779] and hits[3][3772] and hits[3][3779]


def test_floor_seen_constant_sign_and_floor_frames():
    # TX2 keeps its sign on air, as the register gives it, and frames 1 and 3 clamp as in alternate.
    case = gen_cases_a1.CASES["floor_seen"]
    assert not case["alternating"]
    assert [config_fields(word)["tx2_neg"] for word in case["configs"]] == [0] * 5
    floors = [config_fields(word)["floor"] for word in case["configs"]]
    assert floors == [config_fields(word)["floor"] for word in gen_cases_a1.CASES["alternate"]["configs"]]
    hits = floor_hits("floor_seen")
    assert not hits[0].any() and not hits[2].any()
    assert hits[1][3772] and hits[1][3779] and hits[3][3772] and hits[3][3779]
