#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ec_model  # noqa: E402

BANDS = ec_model.BANDS
LANE_TAPS = 8


# Each segment starts from a clearing pass. Amplitudes vary per word from
# full scale down to a few LSB, so that some denominators stay at the floor
# and some taps saturate.
def random_words(generator, count, full_scale=False):
    if full_scale:
        real = generator.choice([-32768, 32767], count)
        imag = generator.choice([-32768, 32767], count)
        return ec_model.pack(real, imag)
    words = generator.integers(0, 1 << 32, count, dtype=np.int64)
    real, imag = ec_model.unpack(words)
    real = real >> generator.integers(0, 14, count)
    imag = imag >> generator.integers(0, 14, count)
    corner = generator.random(count) < 0.02
    real = np.where(corner, -32768, real)
    return ec_model.pack(real, imag)


def nlms_for(lanes):
    nlms = ec_model.Nlms()
    shape = (BANDS, LANE_TAPS * lanes)
    nlms.hist_re = np.zeros(shape, np.int64)
    nlms.hist_im = np.zeros(shape, np.int64)
    nlms.w_re = np.zeros(shape, np.int64)
    nlms.w_im = np.zeros(shape, np.int64)
    return nlms


def write_hex(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--segments", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mu", type=lambda text: int(text, 0), default=0xC000)
    parser.add_argument("--delta", type=lambda text: int(text, 0), default=0x10000)
    parser.add_argument("--full-scale", action="store_true",
                        help="reference samples at full scale only, for the largest shift")
    parser.add_argument("--zero-reference", action="store_true",
                        help="reference samples of zero, so that e = d and D = DELTA")
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    x_words = []
    d_words = []
    e_words = []
    g_words = []
    tap_words = []

    for _ in range(args.segments):
        nlms = nlms_for(args.lanes)
        # One frame more than is checked, for the pass that is cut off.
        for frame in range(args.frames + 1):
            x = random_words(generator, BANDS, args.full_scale)
            d = random_words(generator, BANDS)
            if args.zero_reference:
                x = np.zeros(BANDS, np.int64)
                # With MU = 1 and DELTA = 65535, e = +-16384 puts the step
                # exactly half way between two values.
                halves = ec_model.pack(generator.choice([16384, -16384], BANDS),
                                       generator.choice([16384, -16384], BANDS))
                d = np.where(generator.random(BANDS) < 0.5, halves, d)
            x_words.extend(x)
            d_words.extend(d)
            x_re, x_im = ec_model.unpack(x)
            d_re, d_im = ec_model.unpack(d)
            result = nlms.frame(x_re, x_im, d_re, d_im, args.mu, args.delta)
            if frame == args.frames:
                continue
            e_words.extend(ec_model.pack(*result["e"]))
            g_re, g_im = result["g"]
            g_words.extend((ec_model.pack(g_re, g_im) << 5) | result["sh"])
            # Lane j holds tap 8j + u of position k at word 8k + u.
            taps = ec_model.pack(nlms.w_re, nlms.w_im)
            for lane in range(args.lanes):
                tap_words.extend(taps[:, LANE_TAPS * lane:LANE_TAPS * (lane + 1)].reshape(-1))

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "x.hex"), x_words, 8)
    write_hex(os.path.join(args.out, "d.hex"), d_words, 8)
    write_hex(os.path.join(args.out, "e.hex"), e_words, 8)
    write_hex(os.path.join(args.out, "g.hex"), g_words, 10)
    write_hex(os.path.join(args.out, "taps.hex"), tap_words, 8)
    print(f"{len(e_words)} error words, {len(g_words)} steps and {len(tap_words)} taps for "
          f"{args.lanes} lanes, {args.segments} x {args.frames} frames")


if __name__ == "__main__":
    main()
