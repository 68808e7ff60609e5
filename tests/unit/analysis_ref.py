#!/usr/bin/env python3
"""Stimulus and expected lane values for tests/unit/analysis_tb.sv.

The bench runs twice with the same coefficients and a clearing pass between,
each run from a cleared delay line. Expected values come from the reference
model's windowing and forward transform.
"""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import ec_model  # noqa: E402

RUNS = (("a", 14), ("b", 6))   # run name and frames of samples


def coefficients(rng):
    values = []
    for index in range(512):
        if rng.random() < 0.05:
            values.append(rng.choice((-32768, 32767, rng.randint(-32768, 32767))))
        else:
            values.append(rng.randint(-6000, 6000))
    return np.array(values, dtype=np.int64)


def samples(rng, count):
    real = []
    imag = []
    for index in range(count):
        frame = index // ec_model.HOP
        if frame % 5 == 3:
            real.append(rng.choice((-32768, 32767)))
            imag.append(rng.choice((-32768, 32767)))
        else:
            real.append(rng.randint(-32768, 32767))
            imag.append(rng.randint(-32768, 32767))
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def write_words(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join("%08x" % (int(word) & 0xFFFFFFFF) for word in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    outdir = pathlib.Path(args.outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    coef = coefficients(rng)
    words = ec_model.pack(coef[1::2], coef[0::2])
    write_words(outdir / "coef.hex", [[word] for word in words])
    for name, frames in RUNS:
        count = frames * ec_model.HOP
        rx_re, rx_im = samples(rng, count)
        ref_re, ref_im = samples(rng, count)
        rx = ec_model.analysis(rx_re, rx_im, coef, frames)["x"]
        ref = ec_model.analysis(ref_re, ref_im, coef, frames)["x"]

        write_words(outdir / ("samples_%s.hex" % name),
                    zip(ec_model.pack(rx_re, rx_im), ec_model.pack(ref_re, ref_im)))
        xref = ec_model.pack(*ref).reshape(-1)
        dsub = ec_model.pack(*rx).reshape(-1)
        write_words(outdir / ("lanes_%s.hex" % name), zip(xref, dsub))


if __name__ == "__main__":
    main()
