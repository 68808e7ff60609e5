#!/usr/bin/env python3
import argparse
import os
import sys

# One thread for the prototype's linear algebra, so that it rounds the same
# way on every run.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import ec_model
import prototype

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TAPS_PER_LANE = 8
LATENCY_SLOTS = 160             # first out_slot is 2080 cycles after slot 0
FULL_SCALE = 32768

# mu = 0.75, so that the converge case settles within its 150 frames. At
# 0.25 it reaches only 10 dB there and needs about 1000 frames.
MU = 0xC000
DELTA = 0x00010000

# The slips case has odd settings and a strong desired signal, which keeps
# the error large, so that the low bits of the step product MU * r reach its
# outputs. With the workload's weak desired signal they flip no step at all.
SLIPS_MU = 0x4C6B
SLIPS_DELTA = 0x00123457
SLIPS_DESIRED_POWER_DB = -6.0

REF_POWER_DB = -12.0
DESIRED_POWER_DB = REF_POWER_DB - 30.0
COUPLING_GAIN_DB = -6.0
REF_SEED = 1
DESIRED_SEED = 2
SATURATE_SEED = 4

# delay in samples, relative amplitude, phase in radians
COUPLING_PATHS = [
    (160, 1.0, 0.6),
    (161, 0.35, -0.9),
    (655, 0.3, 2.1),
    (1290, 0.15, -2.5),
]

# slot, phase, stream, event, word
SLIPS = [
    (200, 0, "rx", "missing", None),
    (250, 0, "ref", "missing", None),
    (300, 6, "rx", "second valid, dropped", 0x7FFF7FFF),
    (350, 4, "ref", "second valid, dropped", 0x80008000),
    (400, 9, "rx", "late valid, taken", None),
    (450, 11, "ref", "late valid, taken", None),
]


# SIGNALS

def gaussian(seed, length, power_db):
    state = np.random.RandomState(seed)
    pairs = state.standard_normal((length, 2))
    return (pairs[:, 0] + 1j * pairs[:, 1]) * np.sqrt(10 ** (power_db / 10) / 2)


def coupling():
    response = np.zeros(max(delay for delay, _, _ in COUPLING_PATHS) + 1, complex)
    for delay, amplitude, phase in COUPLING_PATHS:
        response[delay] = amplitude * np.exp(1j * phase)
    return response * np.sqrt(10 ** (COUPLING_GAIN_DB / 10) / np.sum(np.abs(response) ** 2))


def to_words(signal):
    real = np.clip(np.round(signal.real * FULL_SCALE), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag * FULL_SCALE), -32768, 32767).astype(np.int64)
    return ec_model.pack(real, imag)


# The shorter cases take a prefix of the same draw.
def workload_signals(length, desired_power_db=DESIRED_POWER_DB):
    ref = gaussian(REF_SEED, length, REF_POWER_DB)
    desired = gaussian(DESIRED_SEED, length, desired_power_db)
    rx = desired + np.convolve(ref, coupling())[:length]
    return to_words(rx), to_words(ref)


def cancellation(rx, out, count):
    rx_re, rx_im = ec_model.unpack(rx)
    out_re, out_im = ec_model.unpack(out)
    last = np.arange(len(out) - count, len(out))
    rx_power = np.mean(rx_re[last - ec_model.DIRECT_DELAY] ** 2.0 + rx_im[last - ec_model.DIRECT_DELAY] ** 2.0)
    out_power = np.mean(out_re[last] ** 2.0 + out_im[last] ** 2.0)
    return 10 * np.log10(rx_power / out_power)


# CASES

def make_cases(coef, taps=ec_model.NLMS_TAPS):
    cases = {}

    slots = 48 * 40
    rx, ref = workload_signals(slots)
    cases["workload"] = dict(rx=rx, ref=ref, model_rx=rx, model_ref=ref, mu=MU, delta=DELTA)

    slots = 48 * 150
    rx, ref = workload_signals(slots)
    cases["converge"] = dict(rx=rx, ref=ref, model_rx=rx, model_ref=ref, mu=MU, delta=DELTA,
                             figure_outputs=48 * 20)

    slots = 48 * 20
    rx = np.zeros(slots, np.int64)
    rx[100] = 0x40000000
    ref = np.zeros(slots, np.int64)
    cases["impulse"] = dict(rx=rx, ref=ref, model_rx=rx, model_ref=ref, mu=0, delta=DELTA, impulse=100)

    slots = 48 * 24
    rx, ref = workload_signals(slots, SLIPS_DESIRED_POWER_DB)
    model_rx = rx.copy()
    model_ref = ref.copy()
    for slot, _, stream, event, _ in SLIPS:
        if event == "missing":
            (model_rx if stream == "rx" else model_ref)[slot] = 0
    cases["slips"] = dict(rx=rx, ref=ref, model_rx=model_rx, model_ref=model_ref, mu=SLIPS_MU, delta=SLIPS_DELTA)

    # Full-scale noise, constant runs and a long silence of ref drive every
    # clamp: window and stage sat16, sym16 of e, g and taps at their limits,
    # and the floor of D at 2^15 once P reaches zero.
    slots = 48 * 80
    state = np.random.RandomState(SATURATE_SEED)
    rx = ec_model.pack(state.randint(-32768, 32768, slots), state.randint(-32768, 32768, slots))
    ref = ec_model.pack(state.randint(-32768, 32768, slots), state.randint(-32768, 32768, slots))
    ref[400:520] = 0x7FFF7FFF
    ref[1000:] = 0
    rx[1500:1600] = 0x80008000
    rx[2200:2300] = 0x7FFF7FFF
    cases["saturate"] = dict(rx=rx, ref=ref, model_rx=rx, model_ref=ref, mu=0xFFFF, delta=0)

    for case in cases.values():
        outputs = len(case["rx"]) - LATENCY_SLOTS
        case["out"] = ec_model.run(case["model_rx"], case["model_ref"], case["mu"], case["delta"], coef, outputs,
                                   taps=taps)
        figure = 0
        if "figure_outputs" in case:
            figure = int(round(100 * cancellation(case["model_rx"], case["out"], case["figure_outputs"])))
            case["figure"] = figure / 100
        case["cfg"] = [case["mu"], case["delta"], len(case["rx"]), outputs, figure, case.get("impulse", 0)]
    return cases


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def summary_table(cases):
    rows = "".join(f"   * - {name}\n     - {case['cfg'][2]}\n     - {case['cfg'][3]}\n"
                   f"     - {case['mu']:04x}\n     - {format(case['figure'], '.2f') if 'figure' in case else ''}\n"
                   for name, case in cases.items())
    return f""".. list-table::
   :header-rows: 1

   * - Case
     - Slots N
     - Outputs M
     - MU
     - Cancellation (dB)
{rows}"""


def readme(cases):
    rows = "".join(f"   * - {slot}\n     - {stream}\n     - {phase}\n     - {event}\n     - "
                   f"{'' if word is None else f'{word:08x}'}\n"
                   for slot, phase, stream, event, word in SLIPS)
    return f"""Test vectors
============

Every file in this folder is generated by ``python3 model/gen_cases.py``
from the reference model and must not be edited by hand.

{summary_table(cases)}
Files
-----

All words are 8 hex digits, one value per line, with no prefix or comment.

- ``coef.hex`` holds the 256 prototype words. Word ``a`` is
  ``{{c[2a+1], c[2a]}}`` with ``c[2a]`` in bits 15:0.
- ``NAME_in.hex`` has one line per slot ``q``, ``RX REF``: the rx word and
  the ref word driven in that slot, separated by one space.
- ``NAME_out.hex`` has one line per output ``out[p]``, p = 0 to M-1. out[p]
  is on tx_data at cycle 2080 + 13p after the first slot.
- ``NAME_cfg.hex`` has six lines: MU, DELTA, N, M, the cancellation figure
  in units of 0.01 dB (0 if none) and the impulse slot (0 if none).

The cancellation figure is ``10 log10(mean |rx[p-464]|^2 / mean |out[p]|^2)``
over the last {cases['converge']['figure_outputs']} outputs. A testbench
passes when every output matches exactly.

Slips
-----

The slips case drives the workload signals with the following events.
Phase is the clk cycle within the 13-cycle slot at which valid is driven,
and every other slot is driven at phase 0. A missing sample is still listed
in ``slips_in.hex`` but is not driven, and the model takes it as zero. A
dropped second valid carries the word given here. Over slots 0 to N-1,
RX_MISSING, RX_EXTRA, REF_MISSING and REF_EXTRA each count one event.

.. list-table::
   :header-rows: 1

   * - Slot
     - Stream
     - Phase
     - Event
     - Word
{rows}
Two-lane derivative
-------------------

The folder ``lanes2`` holds the same cases for the two-lane derivative,
generated by ``python3 model/gen_cases.py --lanes 2``, in which the model
filters each subband with 16 taps instead of 32. Inputs, settings and
coefficients are the ones above, so only the expected outputs and the
cancellation figure differ. ``make lanes2-vectors-check`` generates them
again and compares them with the files in that folder.
"""


def readme_lanes2(cases):
    return f"""Two-lane test vectors
=====================

Every file in this folder is generated by ``python3 model/gen_cases.py
--lanes 2`` from the reference model with 16 taps per subband, and must not
be edited by hand. Formats, inputs and the slips events are those of the
four-lane vectors one folder up.

{summary_table(cases)}"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(4, 2), default=4)
    parser.add_argument("--out", help="folder for the files (default: the product's folder in tests/cases)")
    options = parser.parse_args()
    folder = options.out or (CASES if options.lanes == 4 else os.path.join(CASES, "lanes2"))

    os.makedirs(folder, exist_ok=True)
    coef = prototype.prototype()
    write_lines(os.path.join(folder, "coef.hex"), [f"{word:08x}" for word in prototype.coefficient_words(coef)])

    cases = make_cases(coef, TAPS_PER_LANE * options.lanes)
    for name, case in cases.items():
        write_lines(os.path.join(folder, f"{name}_in.hex"),
                    [f"{int(rx):08x} {int(ref):08x}" for rx, ref in zip(case["rx"], case["ref"])])
        write_lines(os.path.join(folder, f"{name}_out.hex"), [f"{int(word):08x}" for word in case["out"]])
        write_lines(os.path.join(folder, f"{name}_cfg.hex"), [f"{int(value) & 0xFFFFFFFF:08x}" for value in case["cfg"]])
        if "figure" in case:
            print(f"{name}: cancellation {case['figure']:.2f} dB")

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(cases) if options.lanes == 4 else readme_lanes2(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
