#!/usr/bin/env python3
import re
import sys


# Our own rows have keys without a colon. A key of another product starts
# with that product's name and a hyphen (lanes2-util), since check names
# hold no hyphen.
def pending_keys(path, prefix):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            if ":" in key:
                continue
            if prefix and key.startswith(prefix):
                keys[key[len(prefix):]] = line[len(key):].strip()
            elif not prefix and "-" not in key:
                keys[key] = line[len(key):].strip()
    return keys


def main():
    args = sys.argv[1:]
    expected = []
    prefix = ""
    while len(args) >= 2 and args[0] in ("--expect", "--prefix"):
        if args[0] == "--expect":
            expected = [name.strip().replace(" ", "_") for name in args[1].split(",")]
        else:
            prefix = args[1]
        args = args[2:]
    if len(args) < 2:
        print("usage: own_checks.py [--expect NAME,...] [--prefix PRODUCT-] PENDING LOG...")
        return 2
    keys = pending_keys(args[0], prefix)
    failed = []
    passed = []
    for log in args[1:]:
        with open(log) as handle:
            text = handle.read()
        results = re.findall(r"^(PASS|FAIL) ([^:(\n]+?)(?::|\s*\(|$)", text, re.M)
        if not results:
            print(f"FAIL {log}: no check result found, so the check did not run")
            return 1
        for verdict, name in results:
            key = name.strip().replace(" ", "_")
            (failed if verdict == "FAIL" else passed).append((key, log))

    status = 0
    seen = {name for name, _ in passed + failed}
    for name in expected:
        if name not in seen:
            print(f"FAIL {name}: no result, so the check did not run")
            status = 1
    for key, log in failed:
        if key in keys:
            print(f"OPEN {prefix}{key}: {keys[key]}")
        else:
            print(f"FAIL {key} ({log}) is not listed in {args[0]}")
            status = 1
    for key in keys:
        if key in (name for name, _ in passed) and key not in (name for name, _ in failed):
            print(f"FAIL {prefix}{key} passes, so its pending row must go")
            status = 1
    print(f"own checks: {len(passed)} passed, {len(failed)} failed, "
          f"{sum(1 for key, _ in failed if key in keys)} of them pending")
    return status


if __name__ == "__main__":
    sys.exit(main())
