# Power amplifier model

import numpy as np

FULL_SCALE = 32768

# Memory polynomial terms: (order, tap) -> coefficient
TERMS = {
    (1, 0): 0.92 + 0.00j,
    (1, 1): 0.06 - 0.03j,
    (1, 2): -0.015 + 0.01j,
    (3, 0): -0.11 + 0.05j,
    (3, 1): -0.025 - 0.01j,
    (5, 0): 0.035 - 0.02j,
}


def amplify(x, terms=TERMS):
    # The input is one period of a periodic signal, so the taps wrap around
    y = np.zeros(len(x), dtype=complex)
    for (order, tap), coefficient in terms.items():
        delayed = np.roll(x, tap)
        y += coefficient * delayed * np.abs(delayed) ** (order - 1)
    return y


def delay(x, samples):
    # Delay a periodic signal by any real number of samples in the frequency domain
    frequency = np.fft.fftfreq(len(x))
    return np.fft.ifft(np.fft.fft(x) * np.exp(-2j * np.pi * frequency * samples))


def quantize(z):
    """Q1.15 parts of each sample, rounded and saturated."""
    parts = np.stack([z.real, z.imag], axis=-1) * FULL_SCALE
    parts = np.clip(np.round(parts), -FULL_SCALE, FULL_SCALE - 1)
    return [(int(i), int(q)) for i, q in parts.astype(np.int64)]


def dequantize(parts):
    return np.array([complex(i, q) for i, q in parts]) / FULL_SCALE


def observe(reference, loop_delay, gain=1.0, terms=TERMS):
    """Observation samples of a path, one for every second actuator sample.

    The reference is one period of Q1.15 actuator samples, and the loop
    delay is counted in actuator samples from the actuator output to the
    observation ADC.
    """
    x = dequantize(reference)
    y = delay(amplify(x, terms), loop_delay) * gain
    return quantize(y[0::2])


def reference_signal(length, seed, bandwidth=0.08, peak=0.7):
    """A periodic band-limited test signal of random QPSK subcarriers."""
    generator = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(length)
    used = np.abs(frequency) < bandwidth / 2
    used[0] = False
    spectrum = np.zeros(length, dtype=complex)
    symbols = generator.integers(0, 4, size=int(used.sum()))
    spectrum[used] = np.exp(1j * (np.pi / 4 + np.pi / 2 * symbols))
    x = np.fft.ifft(spectrum)
    x *= peak / np.max(np.abs(x))
    return quantize(x)
