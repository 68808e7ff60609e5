#!/usr/bin/env python3
import os

# One thread for the linear algebra, so that the design rounds the same way
# on every run.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

TAPS = 512
BANDS = 64
HOP = 48
HALF = TAPS // 2
LAGS = TAPS // BANDS            # lags 64m, m = 0..7
STOP_EDGE = 1.0 / 96            # half the decimated rate
STOP_WEIGHT = 0.003
ITERATIONS = 40
ONE = 1 << 15


def mirror(half):
    return np.concatenate([half, half[::-1]])


# RECONSTRUCTION TERMS

# With subbands passed unchanged, out[p] holds x[p - 464 + 64m] with weight
# T(r, m), the sum of c[i] c[i + 64m] over i = r mod 48, r = p mod 48.
# Unit gain and no distortion need T(r, 0) = 1 and T(r, m) = 0 otherwise.
def term_sets():
    sets = []
    for lag in range(LAGS):
        for phase in range(HOP):
            index = np.arange(phase, TAPS - BANDS * lag, HOP)
            sets.append((lag, index))
    return sets


TERMS = term_sets()


def terms(c):
    return np.array([np.dot(c[index], c[index + BANDS * lag]) for lag, index in TERMS])


def term_residuals(c):
    target = np.array([1.0 if lag == 0 else 0.0 for lag, _ in TERMS])
    return terms(c) - target


def term_jacobian(c):
    jacobian = np.zeros((len(TERMS), TAPS))
    for row, (lag, index) in enumerate(TERMS):
        np.add.at(jacobian[row], index, c[index + BANDS * lag])
        np.add.at(jacobian[row], index + BANDS * lag, c[index])
    return jacobian[:, :HALF] + jacobian[:, ::-1][:, :HALF]


# STOPBAND ENERGY

# Energy of the zero-phase response A(f) = 2 sum h[i] cos(2 pi f a[i]) over
# [low, 0.5], as a quadratic form in the first half h of the taps.
def band_energy(low):
    offset = np.arange(HALF) - (TAPS - 1) / 2
    difference = offset[:, None] - offset[None, :]
    total = offset[:, None] + offset[None, :]

    def integral(x):
        result = np.full(x.shape, 0.5 - low)
        nonzero = np.abs(x) > 1e-12
        angle = 2 * np.pi * x[nonzero]
        result[nonzero] = (np.sin(angle * 0.5) - np.sin(angle * low)) / angle
        return result

    return 2 * (integral(difference) + integral(total))


def square_root(form):
    values, vectors = np.linalg.eigh(form)
    return (vectors * np.sqrt(np.maximum(values, 0.0))).T


# DESIGN

# Levenberg-Marquardt on the reconstruction terms plus a weighted stopband
# energy, from a Kaiser-windowed sinc with its cutoff at half a band.
def design():
    offset = np.arange(TAPS) - (TAPS - 1) / 2
    start = np.sinc(offset / BANDS) * np.kaiser(TAPS, 4.0)
    start *= np.sqrt(HOP / np.sum(start ** 2))
    half = start[:HALF].copy()
    stopband = np.sqrt(STOP_WEIGHT) * square_root(band_energy(STOP_EDGE))

    def residuals(half):
        c = mirror(half)
        vector = np.concatenate([term_residuals(c), stopband @ half])
        matrix = np.vstack([term_jacobian(c), stopband])
        return vector, matrix

    damping = 1e-2
    vector, matrix = residuals(half)
    cost = vector @ vector
    for _ in range(ITERATIONS):
        normal = matrix.T @ matrix
        step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), -(matrix.T @ vector))
        trial_vector, trial_matrix = residuals(half + step)
        trial_cost = trial_vector @ trial_vector
        if trial_cost < cost:
            half = half + step
            vector, matrix, cost = trial_vector, trial_matrix, trial_cost
            damping = max(damping / 3, 1e-7)
        else:
            damping *= 4
    return mirror(half)


# QUANTIZATION

# Every transform stage scales by 32767/65536 rather than one half, so the
# taps are raised by (32768/32767)^3 to bring the six stages back to unit gain.
def quantize(c):
    scale = np.sqrt(HOP / np.sum(c ** 2)) * (32768 / 32767) ** 3
    return np.round(c * scale * ONE).astype(np.int64)


_cache = []


def prototype():
    if not _cache:
        _cache.append(quantize(design()))
    return _cache[0].copy()


def coefficient_words(c):
    return [((int(c[2 * a + 1]) & 0xFFFF) << 16) | (int(c[2 * a]) & 0xFFFF) for a in range(TAPS // 2)]


# FIGURES

def figures(c):
    c = np.asarray(c, dtype=np.float64) / ONE
    term = terms(c)
    flat = np.array([lag == 0 for lag, _ in TERMS])
    gain = term[flat].mean()
    error = term - gain * flat
    polyphase = max(np.sum(np.abs(c[k::BANDS])) for k in range(BANDS))
    lags = np.array([np.dot(c[:TAPS - BANDS * m], c[BANDS * m:]) for m in range(1, LAGS)])

    points = 1 << 16
    response = np.abs(np.fft.fft(c, points))
    frequency = np.abs(np.fft.fftfreq(points))
    folded = response[frequency >= 1.0 / HOP - 0.5 / BANDS].max() / response[0]
    beyond_edge = response[frequency >= STOP_EDGE].max() / response[0]
    inside = np.sum(response[frequency < STOP_EDGE] ** 2)
    outside = np.sum(response[frequency >= STOP_EDGE] ** 2)

    return {
        "gain": gain,
        "hop energy ripple (dB)": 10 * np.log10(term[flat].max() / term[flat].min()),
        "distortion and alias terms (dB)": 10 * np.log10(np.sum(error ** 2) / HOP / gain ** 2),
        "autocorrelation at 64m, worst (dB)": 20 * np.log10(np.abs(lags).max() / np.sum(c ** 2)),
        "max polyphase sum": polyphase,
        "peak coefficient": np.abs(c).max(),
        "stopband peak from 1/96 (dB)": 20 * np.log10(beyond_edge),
        "alias peak from 1/48 - 1/128 (dB)": 20 * np.log10(folded),
        "signal to alias energy (dB)": 10 * np.log10(inside / outside),
    }


if __name__ == "__main__":
    for name, value in figures(prototype()).items():
        print(f"{name:36s} {value:9.4f}")
