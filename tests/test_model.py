import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402
from harwich_model import (  # noqa: E402
    BODY_LEN, PN, PN_LEN, RECIPROCAL, equalize, header_chips, pn_bits, process_stream)
from transmitter import evm_db, true_estimate  # noqa: E402

# Measured -22.7 to -23.3 dB on the twopath case. Pass A's rebuilt response is linear (no chips
# before sample 0), so the window stays slightly aperiodic for taps below the 200-sample echo;
# that residue sets the figure. The limit keeps about 1.7 dB.
EVM_LIMIT_DB = -21.0

# Without y' - R' the first 200 body samples lack half the signal: 10 log10(2 * 3780 / 200).
UNCORRECTED_SIR_DB = 15.8
SIR_TOLERANCE_DB = 0.5
CORRECTED_SIR_MIN_DB = 30.0
UNCORRECTED_EVM_PENALTY_DB = 5.0


# PN SEQUENCES

def periodic_correlation(a, b, lag):
    return int(np.dot(a, np.roll(b, -lag)))


def test_pn_period_and_balance():
    bits = pn_bits(3 * PN_LEN)
    assert np.array_equal(bits[:PN_LEN], bits[PN_LEN:2 * PN_LEN])
    assert np.array_equal(bits[:PN_LEN], bits[2 * PN_LEN:])
    for period in (7, 73):
        assert not np.array_equal(bits[:PN_LEN - period], bits[period:PN_LEN])
    assert np.all(bits[:9] == 1)
    assert np.array_equal(bits[9:], bits[:-9] ^ bits[4:-5])
    assert int(bits[:PN_LEN].sum()) == 256
    assert int(PN.sum()) == -1
    assert PN[0] == -1


def test_pn_autocorrelation():
    assert periodic_correlation(PN, PN, 0) == PN_LEN
    for lag in range(1, PN_LEN):
        assert periodic_correlation(PN, PN, lag) == -1


@pytest.mark.parametrize("sign", [1, -1])
def test_pn_cross_correlation(sign):
    c1 = header_chips(1)
    c2 = header_chips(2, sign)
    assert np.array_equal(c1[:434], c1[511:])
    assert np.array_equal(c2[256:], sign * c1[:945 - 256])
    for start in (0, 179, 300, 434):
        w1 = c1[start:start + PN_LEN]
        w2 = c2[start:start + PN_LEN]
        for lag in range(PN_LEN):
            expected = sign * PN_LEN if lag == 256 else -sign
            assert periodic_correlation(w1, w2, lag) == expected


# EQUALIZER

def test_equalizer_scale_floor_and_csi():
    rng = np.random.default_rng(5)
    h = rng.integers(-3000, 3000, size=(BODY_LEN, 2))
    y = rng.integers(-3000, 3000, size=(BODY_LEN, 2))
    floor = 0x0400
    z, csi, floor_hit = equalize(h, y, floor, 12)
    power = (h ** 2).sum(axis=1)
    assert np.array_equal(floor_hit, power < floor * 256)
    assert np.array_equal(csi, np.where(floor_hit, 0, np.minimum(255, power >> 12)))

    hc = h[:, 0] + 1j * h[:, 1]
    ideal = 512 * (y[:, 0] + 1j * y[:, 1]) / hc
    used = ~floor_hit & (np.abs(ideal.real) < 2000) & (np.abs(ideal.imag) < 2000)
    error = np.abs(z[used, 0] + 1j * z[used, 1] - ideal[used])
    assert used.sum() > 3000
    assert np.all(error <= 0.012 * np.abs(ideal[used]) + 1.5)
    assert min(RECIPROCAL) == 128 and max(RECIPROCAL) == 255


# DR-3: CIRCULAR BODY

def twopath_run(circular):
    case = gen_cases.CASES["twopath"]
    symbols, samples, clipped = gen_cases.build("twopath")
    assert clipped == 0
    return case, symbols, process_stream(samples, case["configs"], circular=circular)


def body_sir_db(case, symbols, frame, words):
    channel = np.zeros(BODY_LEN, dtype=np.complex128)
    for transmitter in ("tx1", "tx2"):
        for delay, gain in case[transmitter].taps.items():
            channel[delay] += gain
    body = np.fft.ifft(32 * symbols[frame])
    ideal = np.fft.ifft(np.fft.fft(body) * np.fft.fft(channel))
    received = words[:, 0] + 1j * words[:, 1]
    return 10 * np.log10(np.sum(np.abs(ideal) ** 2) / np.sum(np.abs(received - ideal) ** 2))


def test_dr3_two_path_equalized_error():
    case, symbols, corrected = twopath_run(circular=True)
    _, _, uncorrected = twopath_run(circular=False)
    for frame, (good, bad) in enumerate(zip(corrected, uncorrected)):
        good_evm = evm_db(good.z, good.csi, symbols[frame])
        bad_evm = evm_db(bad.z, bad.csi, symbols[frame])
        assert good_evm < EVM_LIMIT_DB
        assert bad_evm > good_evm + UNCORRECTED_EVM_PENALTY_DB
        assert body_sir_db(case, symbols, frame, good.body_words) > CORRECTED_SIR_MIN_DB
        assert abs(body_sir_db(case, symbols, frame, bad.body_words) - UNCORRECTED_SIR_DB) < SIR_TOLERANCE_DB


# DR-4: SECOND ITERATION

def estimate_error(case, estimate):
    h1, h2 = estimate
    return (np.sum(np.abs(h1[:, 0] + 1j * h1[:, 1] - true_estimate(case["tx1"])) ** 2)
            + np.sum(np.abs(h2[:, 0] + 1j * h2[:, 1] - true_estimate(case["tx2"])) ** 2))


def test_dr4_second_iteration_improves_estimate():
    case, symbols, results = twopath_run(circular=True)
    for result in results[1:]:
        first, second = result.estimates
        assert estimate_error(case, second) < estimate_error(case, first)


# COMMITTED VECTORS

def test_committed_vectors_match_generator(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, tmp_path / name)
        for produced in sorted((tmp_path / name).iterdir()):
            committed = ROOT / "tests" / "cases" / name / produced.name
            assert committed.read_bytes() == produced.read_bytes(), committed
