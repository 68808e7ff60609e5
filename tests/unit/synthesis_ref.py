#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import ec_model  # noqa: E402

FRAME = 624
FIRST_SLOT = 2080


def random_sample(rng, scale):
    limit = 32767 if rng.random() < 0.02 else scale
    return rng.randint(-limit, limit), rng.randint(-limit, limit)


def expected_outputs(e_frames, coefficients):
    synthesis = ec_model.Synthesis(coefficients, ec_model.HOP * len(e_frames))
    for number, frame in enumerate(e_frames):
        synthesis.frame(number, np.array([v[0] for v in frame]), np.array([v[1] for v in frame]))
    outputs = ec_model.HOP * len(e_frames)
    return ec_model.pack(synthesis.out_re[:outputs], synthesis.out_im[:outputs])


def write_words(path, words):
    path.write_text("".join(f"{int(word) & 0xFFFFFFFF:08x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected tx_data for synthesis_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", default="13,3,3,3,3,3", help="checked frames of each phase")
    parser.add_argument("--out", required=True, help="folder for the hex files")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # COEFFICIENTS
    coefficients = [rng.randint(-32768, 32767) for _ in range(ec_model.TAPS)]
    for index in rng.sample(range(ec_model.TAPS), 8):
        coefficients[index] = rng.choice((-32768, 32767))
    write_words(folder / "coef.hex", ec_model.pack(coefficients[1::2], coefficients[0::2]))

    # PHASES
    # The plan holds the phase count, then for each phase its frames, how it
    # ends (0 bench, 1 disable, 2 reset), the grid cycle of the end and the
    # idle cycles between clearing and the grid.
    phase_frames = [int(frames) for frames in args.frames.split(",")]
    plan = [len(phase_frames)]
    for number, frames in enumerate(phase_frames):
        # One frame more than is checked, because the last checked slot
        # fetches the first word of the next frame.
        e_frames = []
        for _ in range(frames + 1):
            scale = rng.choice((32767, 12000, 4000, 600))
            e_frames.append([random_sample(rng, scale) for _ in range(ec_model.BANDS)])
        write_words(folder / f"e_{number}.hex", [ec_model.pack(*value) for frame in e_frames for value in frame])
        write_words(folder / f"out_{number}.hex", expected_outputs(e_frames[:frames], coefficients))

        last_checked = FIRST_SLOT + FRAME * frames
        if number == len(phase_frames) - 1:
            plan += [frames, 0, last_checked + 40]
        else:
            # Somewhere in the transform or windowing of the extra frame, and
            # for some disables in the cycle of an out_slot.
            kind = rng.choice((1, 2))
            if kind == 1 and rng.random() < 0.5:
                end = FIRST_SLOT + 13 * rng.randint(48 * frames - 61, 48 * frames - 2)
            else:
                end = last_checked + rng.randint(-800, 300)
            plan += [frames, kind, end]
        plan.append(rng.randint(0, 40))
    write_words(folder / "plan.hex", plan)


if __name__ == "__main__":
    main()
