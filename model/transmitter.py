from dataclasses import dataclass, field

import numpy as np

from harwich_model import BODY_LEN, FRAME_LEN, HEADER_LEN, config_fields, header_chips

# Subcarrier amplitude that makes the equalizer output 512 per axis: H carries 32 times the
# channel gain of a unit chip, and Z is 512 Y / H, so X = 32 per axis on a unit-chip scale.
SUBCARRIER_AMPLITUDE = 32

# Gain of one 0 dB path in sample units per unit chip. Two such paths keep h below 17,700 per
# axis, the header below 1,120 per axis and the body peaks about 5 sigma inside 12 bits.
PATH_GAIN = 560

SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


@dataclass
class Channel:
    taps: dict = field(default_factory=dict)

    def response(self):
        length = max(self.taps) + 1 if self.taps else 1
        h = np.zeros(length, dtype=np.complex128)
        for delay, gain in self.taps.items():
            h[delay] = gain
        return h


def qpsk(rng, frames):
    return (rng.choice([-1, 1], size=(frames, BODY_LEN)) + 1j * rng.choice([-1, 1], size=(frames, BODY_LEN)))


def transmit(symbols, configs, transmitter):
    frames = len(configs)
    signal = np.zeros(frames * FRAME_LEN, dtype=np.complex128)
    for f in range(frames):
        sign = -1 if config_fields(configs[f])["tx2_neg"] else 1
        start = f * FRAME_LEN
        signal[start:start + HEADER_LEN] = header_chips(transmitter, sign)
        signal[start + HEADER_LEN:start + FRAME_LEN] = np.fft.ifft(SUBCARRIER_AMPLITUDE * symbols[f])
    return signal


def receive(symbols, configs, channel1, channel2, noise_sigma=0.0, rng=None):
    """Front-end samples (n, 2) int64 and the count of saturated axis values."""
    total = len(configs) * FRAME_LEN
    signal = np.zeros(total, dtype=np.complex128)
    for transmitter, channel in ((1, channel1), (2, channel2)):
        if channel.taps:
            signal += np.convolve(transmit(symbols, configs, transmitter), channel.response())[:total]
    if noise_sigma:
        signal += noise_sigma * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    samples = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(np.int64)
    clipped = int(np.count_nonzero((samples > SAMPLE_MAX) | (samples < SAMPLE_MIN)))
    return np.clip(samples, SAMPLE_MIN, SAMPLE_MAX), clipped


def true_estimate(channel, taps=256):
    h = np.zeros(taps, dtype=np.complex128)
    for delay, gain in channel.taps.items():
        h[delay] = 32 * gain
    return h


def evm_db(z, csi, symbols):
    used = csi != 0
    if not np.any(used):
        return float("nan")
    received = z[used, 0] + 1j * z[used, 1]
    reference = 512 * symbols[used]
    return float(10 * np.log10(np.mean(np.abs(received - reference) ** 2) / np.mean(np.abs(reference) ** 2)))
