#!/usr/bin/env python3
import hashlib
import sys


def fail(message):
    print(f"FAIL DEF body: {message}")
    sys.exit(1)


# The header, up to DIEAREA, and comment lines carry the writer's version
# and settings; the rest is the layout.
def body(path):
    digest = hashlib.sha256()
    lines = 0
    started = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                if not started:
                    if not line.startswith("DIEAREA"):
                        continue
                    started = True
                digest.update(line.encode())
                lines += 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not started or lines < 2:
        fail(f"{path} has no DIEAREA or nothing after it")
    return digest.hexdigest(), lines


def first_difference(path_a, path_b):
    with open(path_a) as a, open(path_b) as b:
        lines_a = (line for line in a if not line.startswith("#"))
        lines_b = (line for line in b if not line.startswith("#"))
        for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
            if line_a != line_b and number > 5:
                return line_a.strip()[:120], line_b.strip()[:120]
    return None


if len(sys.argv) != 3:
    fail("two DEF files are needed")
reference, candidate = sys.argv[1:]
digest_a, lines_a = body(reference)
digest_b, lines_b = body(candidate)
if digest_a != digest_b:
    difference = first_difference(reference, candidate)
    detail = f"; first difference: '{difference[0]}' against '{difference[1]}'" if difference else ""
    fail(f"{candidate} ({lines_b:,} lines) differs from {reference} ({lines_a:,} lines) after the header{detail}")
print(f"PASS DEF body: {candidate} equals {reference} after the header ({lines_a:,} lines, sha256 {digest_a[:16]})")
