from collections import Counter
from dataclasses import dataclass, field
from math import gcd

import numpy as np

HEADER_LEN = 945
BODY_LEN = 3780
FRAME_LEN = HEADER_LEN + BODY_LEN
PN_LEN = 511
TAPS = 256
SPILL_LEN = 255
WINDOW_FIRST = 179
WINDOW_LAST = 689
FFT_SHIFT = 6

RECIPROCAL = [2**24 // (65536 + 256 * m + 128) for m in range(256)]


# PN SEQUENCES

def pn_bits(length=PN_LEN):
    state = 0x1FF
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = (state ^ (state >> 4)) & 1
        state = (feedback << 8) | (state >> 1)
    return np.array(bits, dtype=np.int64)


PN = 1 - 2 * pn_bits()


def header_chips(transmitter, sign=1):
    n = np.arange(HEADER_LEN)
    if transmitter == 1:
        return PN[(n + 294) % PN_LEN].copy()
    return sign * PN[(n + 38) % PN_LEN]


# FIXED-POINT HELPERS

def round_shift(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, width, stats=None, stage=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if stats is not None:
        stats[stage] += int(np.count_nonzero((x < low) | (x > high)))
    return np.clip(x, low, high)


def check_accumulator(x):
    # The lanes hold 28 bits. 12-bit samples over 511 chips and 16-bit taps over 512 terms stay far
    # inside, so an overflow here is a fault of the model and not a saturation.
    if np.any(np.abs(x) >= 1 << 27):
        raise OverflowError("28-bit accumulator overflow")


def config_fields(word):
    return {
        "floor": (word >> 16) & 0xFFFF,
        "csi_shift": (word >> 8) & 0x1F,
        "one_iter": (word >> 1) & 1,
        "tx2_neg": word & 1,
    }


def config_word(floor, csi_shift, one_iter, tx2_neg):
    return ((floor & 0xFFFF) << 16) | ((csi_shift & 0x1F) << 8) | ((one_iter & 1) << 1) | (tx2_neg & 1)


# CORRELATION

def correlate(header, sign, stats=None, stage="correlation"):
    window = np.lib.stride_tricks.sliding_window_view(header[WINDOW_FIRST:], PN_LEN, axis=0)
    estimates = []
    for transmitter in (1, 2):
        # Shifted reference c - s: without it every tap carries minus the sum of all gains over 16.
        reference_sign = 1 if transmitter == 1 else sign
        chips = header_chips(transmitter, sign)[WINDOW_FIRST:WINDOW_LAST + 1] - reference_sign
        acc = window @ chips
        check_accumulator(acc)
        estimates.append(saturate(round_shift(acc, 4), 16, stats, stage))
    estimates[1][TAPS - 1] = 0
    return estimates[0], estimates[1]


# REBUILD PASSES

def rebuild(h1, h2, sign):
    # Full convolution of both estimates with their header chips: index n < 255 is
    # pass A's R[n], index 945 + n is pass B's S[n].
    total = np.zeros((TAPS + HEADER_LEN - 1, 2), dtype=np.int64)
    for h, chips in ((h1, header_chips(1)), (h2, header_chips(2, sign))):
        for axis in range(2):
            total[:, axis] += np.convolve(h[:, axis], chips)
    check_accumulator(total)
    return total


def pass_a(h1, h2, sign):
    return rebuild(h1, h2, sign)[:SPILL_LEN]


def pass_b(h1, h2, sign):
    return rebuild(h1, h2, sign)[HEADER_LEN:HEADER_LEN + SPILL_LEN]


# FFT STAND-IN

def _twelfth_table():
    # 2 cos and 2 sin of 30 i degrees as (a, b) meaning a + b sqrt(3)
    cos2 = [(2, 0), (0, 1), (1, 0), (0, 0), (-1, 0), (0, -1), (-2, 0), (0, -1), (-1, 0), (0, 0), (1, 0), (0, 1)]
    sin2 = [(0, 0), (1, 0), (0, 1), (2, 0), (0, 1), (1, 0), (0, 0), (-1, 0), (0, -1), (-2, 0), (0, -1), (-1, 0)]
    return np.array(cos2, dtype=np.int64), np.array(sin2, dtype=np.int64)


COS2, SIN2 = _twelfth_table()
EXACT_BINS = [k for k in range(BODY_LEN) if 12 % (BODY_LEN // gcd(BODY_LEN, k)) == 0]


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def _exact_bin(words, k):
    # Bins whose twiddles are multiples of 30 degrees can land exactly on a rounding tie,
    # so they are summed in integers as a + b sqrt(3).
    n = np.arange(BODY_LEN, dtype=np.int64)
    twelfths = (n * k % BODY_LEN) * 12 // BODY_LEN
    c = COS2[twelfths]
    s = SIN2[twelfths]
    xi = words[:, 0]
    xq = words[:, 1]
    out = []
    for rational, irrational in (
        (xi @ c[:, 0] + xq @ s[:, 0], xi @ c[:, 1] + xq @ s[:, 1]),
        (xq @ c[:, 0] - xi @ s[:, 0], xq @ c[:, 1] - xi @ s[:, 1]),
    ):
        scale = 2 << FFT_SHIFT
        if irrational == 0:
            magnitude = (abs(int(rational)) + scale // 2) // scale
            out.append(magnitude if rational >= 0 else -magnitude)
        else:
            out.append(int(round_half_away((rational + irrational * np.sqrt(3.0)) / scale)))
    return out


def fft_standin(words, stats=None, stage="fft"):
    x = words[:, 0].astype(np.float64) + 1j * words[:, 1].astype(np.float64)
    spectrum = np.fft.fft(x) * 2.0**-FFT_SHIFT
    result = np.stack([round_half_away(spectrum.real), round_half_away(spectrum.imag)], axis=1).astype(np.int64)
    for k in EXACT_BINS:
        result[k] = _exact_bin(words, k)
    return saturate(result, 16, stats, stage)


# EQUALIZER

def equalize(spectrum_h, spectrum_y, floor, csi_shift, stats=None):
    z = np.zeros((BODY_LEN, 2), dtype=np.int64)
    csi = np.zeros(BODY_LEN, dtype=np.int64)
    floor_hit = np.zeros(BODY_LEN, dtype=bool)
    threshold = floor * 256
    for k in range(BODY_LEN):
        hi, hq = int(spectrum_h[k, 0]), int(spectrum_h[k, 1])
        yi, yq = int(spectrum_y[k, 0]), int(spectrum_y[k, 1])
        power = hi * hi + hq * hq
        hit = power < threshold
        clamped = threshold if hit else power
        exponent = clamped.bit_length() - 1 if clamped else 0
        mantissa = ((clamped << 8) >> exponent) & 0xFF
        reciprocal = RECIPROCAL[mantissa]
        weighted = (yi * hi + yq * hq, yq * hi - yi * hq)
        for axis, w in enumerate(weighted):
            v = w * reciprocal
            if exponent >= 2:
                v = (v + (1 << (exponent - 2))) >> (exponent - 1)
            elif exponent == 0:
                v = v << 1
            z[k, axis] = v
        floor_hit[k] = hit
        csi[k] = 0 if hit else power >> csi_shift
    if stats is not None:
        stats["csi_clip"] += int(np.count_nonzero(csi > 255))
    csi = np.minimum(csi, 255)
    return saturate(z, 12, stats, "equalizer"), csi, floor_hit


# WORD PACKING

def pack_complex(words):
    return ((words[:, 0] & 0xFFFF) << 16) | (words[:, 1] & 0xFFFF)


def pack_demapper(z, csi):
    return ((z[:, 0] & 0xFFF) << 20) | ((z[:, 1] & 0xFFF) << 8) | csi


def with_last(words):
    out = np.array(words, dtype=np.int64)
    out[-1] |= 1 << 32
    return out


# FRAME

@dataclass
class FrameResult:
    estimates: list = field(default_factory=list)
    cleaned_header: np.ndarray = None
    corrected_body: np.ndarray = None
    next_response: np.ndarray = None
    response_words: np.ndarray = None
    body_words: np.ndarray = None
    spectrum_h: np.ndarray = None
    spectrum_y: np.ndarray = None
    z: np.ndarray = None
    csi: np.ndarray = None
    floor_hit: np.ndarray = None

    def fft_out(self):
        return np.concatenate([with_last(pack_complex(self.response_words)), with_last(pack_complex(self.body_words))])

    def fft_in(self):
        return np.concatenate([with_last(pack_complex(self.spectrum_h)), with_last(pack_complex(self.spectrum_y))])

    def dm(self):
        return with_last(pack_demapper(self.z, self.csi))


def process_frame(header, body, next_header, config, next_tx2_neg, circular=True, stats=None):
    """Samples are int arrays of shape (n, 2), I then Q. ``circular`` False drops y' - R' (analysis only)."""
    if stats is None:
        stats = Counter()
    settings = config_fields(config)
    sign = -1 if settings["tx2_neg"] else 1
    next_sign = -1 if next_tx2_neg else 1
    result = FrameResult()
    header = np.array(header, dtype=np.int64)
    body = np.array(body, dtype=np.int64)
    next_header = np.array(next_header[:SPILL_LEN], dtype=np.int64)

    # iteration 1
    h1, h2 = correlate(header, sign, stats, "correlation_1")
    result.estimates.append((h1, h2))

    # pass A and iteration 2
    if not settings["one_iter"]:
        own = pass_a(h1, h2, sign)
        header = header.copy()
        header[:SPILL_LEN] = saturate(round_shift(own, 5), 12, stats, "pass_a")
        h1, h2 = correlate(header, sign, stats, "correlation_2")
        result.estimates.append((h1, h2))
    result.cleaned_header = header

    # pass B
    spill = pass_b(h1, h2, sign)
    body = body.copy()
    body[:SPILL_LEN] = saturate(body[:SPILL_LEN] - round_shift(spill, 5), 12, stats, "pass_b")
    result.corrected_body = body

    # pass C
    next_own = pass_a(h1, h2, next_sign)
    result.next_response = saturate(round_shift(next_own, 5), 16, stats, "pass_c")

    # streams to the FFT engine
    response = np.zeros((BODY_LEN, 2), dtype=np.int64)
    response[:TAPS] = saturate(h1 + h2, 16, stats, "response")
    result.response_words = response
    words = body.copy()
    if circular:
        words[:SPILL_LEN] = saturate(body[:SPILL_LEN] + next_header - result.next_response, 12, stats, "circular")
    result.body_words = words

    # FFT engine
    result.spectrum_h = fft_standin(response, stats, "fft_h")
    result.spectrum_y = fft_standin(words, stats, "fft_y")

    # equalizer
    result.z, result.csi, result.floor_hit = equalize(
        result.spectrum_h, result.spectrum_y, settings["floor"], settings["csi_shift"], stats)
    return result


def process_stream(samples, configs, circular=True, stats=None):
    """Frames 0 .. K-2 of a stream of K frames starting at a frame start."""
    frames = len(configs)
    results = []
    for f in range(frames - 1):
        start = f * FRAME_LEN
        header = samples[start:start + HEADER_LEN]
        body = samples[start + HEADER_LEN:start + FRAME_LEN]
        next_header = samples[start + FRAME_LEN:start + FRAME_LEN + SPILL_LEN]
        next_tx2_neg = config_fields(configs[f + 1])["tx2_neg"]
        results.append(process_frame(header, body, next_header, configs[f], next_tx2_neg, circular, stats))
    return results
