#!/usr/bin/env python3
import argparse
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import ec_model
import gen_cases
import prototype

# case folder, taps per subband and the least cancellation of the converge case
PRODUCTS = {
    4: (gen_cases.CASES, 32, 18.0),
    2: (os.path.join(gen_cases.CASES, "lanes2"), 16, 14.5),
}
CASES, TAPS, CONVERGED_DB = PRODUCTS[4]


def read_words(name):
    with open(os.path.join(CASES, name)) as handle:
        return [[int(field, 16) for field in line.split()] for line in handle if line.strip()]


def load_case(name):
    pairs = np.array(read_words(f"{name}_in.hex"), np.int64)
    out = np.array(read_words(f"{name}_out.hex"), np.int64)[:, 0]
    cfg = [row[0] for row in read_words(f"{name}_cfg.hex")]
    return pairs[:, 0], pairs[:, 1], out, cfg


def first_mismatch(got, expected):
    if len(got) != len(expected):
        return min(len(got), len(expected))
    differ = np.nonzero(np.asarray(got) != np.asarray(expected))[0]
    return int(differ[0]) if len(differ) else None


def model_inputs(name, rx, ref):
    if name != "slips":
        return rx, ref
    rx = rx.copy()
    ref = ref.copy()
    for slot, _, stream, event, _ in gen_cases.SLIPS:
        if event == "missing":
            (rx if stream == "rx" else ref)[slot] = 0
    return rx, ref


# CHECKS

def check_fft():
    state = np.random.RandomState(11)
    value = state.randint(-8000, 8001, size=(200, ec_model.BANDS, 2))
    signal = value[..., 0] + 1j * value[..., 1]
    worst = 0.0
    for inverse, expected in ((False, np.fft.fft(signal, axis=1) / 8),
                              (True, np.fft.ifft(signal, axis=1) * 8)):
        real, imag = ec_model.fft64(value[..., 0], value[..., 1], inverse)
        got = (real + 1j * imag)[:, ec_model.POSITION]
        worst = max(worst, np.abs(got - expected).max())
    return worst <= 4.0, f"largest error against numpy {worst:.2f} LSB (limit 4)"


def check_prototype():
    coef = prototype.prototype()
    words = [row[0] for row in read_words("coef.hex")]
    same = words == prototype.coefficient_words(coef)
    figure = prototype.figures(coef)
    good = (same and figure["max polyphase sum"] < 1.4 and abs(figure["gain"] - 1) < 1e-3
            and figure["distortion and alias terms (dB)"] < -60)
    return good, (f"coef.hex {'matches' if same else 'differs from'} the design, "
                  f"distortion {figure['distortion and alias terms (dB)']:.1f} dB, "
                  f"max polyphase sum {figure['max polyphase sum']:.4f}")


def check_impulse():
    rx, ref, expected, cfg = load_case("impulse")
    out = ec_model.run(rx, ref, cfg[0], cfg[1], prototype.prototype(), cfg[3], taps=TAPS)
    real, imag = ec_model.unpack(out)
    magnitude = np.hypot(real, imag)
    peak = int(np.argmax(magnitude))
    rest = np.delete(magnitude, peak).max()
    good = (peak == cfg[5] + ec_model.DIRECT_DELAY and abs(real[peak] - 0x4000) <= 8
            and imag[peak] == 0 and rest <= 32)
    return good, f"peak out[{peak}] = {real[peak]}, largest other {rest:.1f}"


def check_reconstruction():
    slots = 48 * 100
    state = np.random.RandomState(3)
    value = np.clip(np.round(state.standard_normal((slots, 2)) * 0.1776 * 32768), -32768, 32767).astype(np.int64)
    words = ec_model.pack(value[:, 0], value[:, 1])
    out = ec_model.run(words, words, 0, 0x10000, prototype.prototype(), slots - 160)
    real, imag = ec_model.unpack(out)
    settled = np.arange(1000, len(out))
    sent = value[settled - ec_model.DIRECT_DELAY, 0] + 1j * value[settled - ec_model.DIRECT_DELAY, 1]
    received = real[settled] + 1j * imag[settled]
    gain = abs(np.vdot(sent, received) / np.vdot(sent, sent))
    snr = 10 * np.log10(np.mean(np.abs(sent) ** 2) / np.mean(np.abs(received - sent) ** 2))
    return snr > 60 and abs(gain - 1) < 1e-3, f"SNR {snr:.2f} dB, gain {gain:.5f}"


def check_vectors():
    coef = prototype.prototype()
    faults = []
    for name in ("workload", "converge", "impulse", "slips", "saturate"):
        rx, ref, expected, cfg = load_case(name)
        rx, ref = model_inputs(name, rx, ref)
        out = ec_model.run(rx, ref, cfg[0], cfg[1], coef, cfg[3], taps=TAPS)
        if cfg[2] != len(rx) or cfg[3] != len(rx) - gen_cases.LATENCY_SLOTS:
            faults.append(f"{name} sizes")
        where = first_mismatch(out, expected)
        if where is not None:
            faults.append(f"{name} out[{where}]")
    return not faults, "every case reproduced" if not faults else "mismatch: " + ", ".join(faults)


def check_convergence():
    rx, ref, _, cfg = load_case("converge")
    coef = prototype.prototype()
    count = 48 * 20
    adapted = gen_cases.cancellation(rx, ec_model.run(rx, ref, cfg[0], cfg[1], coef, cfg[3], taps=TAPS), count)
    frozen = gen_cases.cancellation(rx, ec_model.run(rx, ref, 0, cfg[1], coef, cfg[3], taps=TAPS), count)
    good = adapted >= CONVERGED_DB and round(adapted * 100) == cfg[4] and frozen < 1.0
    return good, f"cancellation {adapted:.2f} dB (cfg {cfg[4] / 100:.2f}), {frozen:.2f} dB with MU = 0"


# The comparison must see a single flipped bit of one input word.
def check_corruption():
    rx, ref, expected, cfg = load_case("workload")
    rx = rx.copy()
    rx[1000] ^= 1 << 20
    out = ec_model.run(rx, ref, cfg[0], cfg[1], prototype.prototype(), cfg[3], taps=TAPS)
    where = first_mismatch(out, expected)
    return where is not None and where >= 1000, f"corrupted rx[1000] first shows at out[{where}]"


def main():
    global CASES, TAPS, CONVERGED_DB
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=sorted(PRODUCTS), default=4)
    CASES, TAPS, CONVERGED_DB = PRODUCTS[parser.parse_args().lanes]

    failed = 0
    start = time.time()
    for check in (check_fft, check_prototype, check_impulse, check_reconstruction,
                  check_vectors, check_convergence, check_corruption):
        good, message = check()
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {check.__name__[6:]:15s} {message}")
    print(f"{failed} failed, {time.time() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
