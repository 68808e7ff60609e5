#!/usr/bin/env python3
"""Power by group and by unit from sign-off's instance table, and the enable duty of each register bank."""
import argparse
import collections
import re
import sys


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line!r}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("gen_"):
        return ".".join(parts[:2])
    return parts[0]


def kind_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM macros"
    base = cell.replace("sky130_fd_sc_hd__", "")
    if base.startswith(("sdlclkp", "dlclkp")):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "sram_clock_")) or "clkbuf_" in name:
        return "clock buffers"
    if re.match(r"(s?e?dfx|sdfr|dfr|dfx|edf|sedf|dfbb|dfs)", base):
        return "registers"
    if base.startswith(("tap", "decap", "fill", "diode")):
        return "taps, fill and diodes"
    return "logic and repair buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    macros = []
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += total
        by_unit[unit_of(name)][kind] += total
        if kind == "SRAM macros":
            macros.append((name, cell, internal, switching, leakage, total))
        if kind == "registers":
            bank = re.sub(r"\[\d+\]", "", name.split("$")[0])
            duty = activity.get(name + ".DE")
            clock = activity.get(name + ".CLK")
            banks[bank][0] += 1
            banks[bank][1] += total
            if duty is not None:
                banks[bank][2] += duty[1]
            banks[bank][3].add("enable" if duty is not None else "none")

    total = sum(entry[3] for entry in by_kind.values())
    print("POWER BY KIND (mW)")
    print(f"{'kind':28} {'cells':>7} {'internal':>9} {'switching':>9} {'total':>9}")
    for kind, (count, internal, switching, power) in sorted(by_kind.items(), key=lambda item: -item[1][3]):
        print(f"{kind:28} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {power * 1e3:9.2f}")
    print(f"{'total of instances':28} {sum(e[0] for e in by_kind.values()):7d} {'':9} {'':9} {total * 1e3:9.2f}")

    print()
    print("POWER BY UNIT (mW)")
    kinds = ["SRAM macros", "registers", "clock gates", "clock buffers", "logic and repair buffers"]
    print(f"{'unit':18} " + " ".join(f"{kind.split()[0]:>9}" for kind in kinds) + f" {'total':>9}")
    for unit in sorted(by_unit):
        values = by_unit[unit]
        print(f"{unit:18} " + " ".join(f"{values[kind] * 1e3:9.2f}" for kind in kinds)
              + f" {sum(values.values()) * 1e3:9.2f}")

    print()
    print("SRAM MACROS (mW)")
    for name, cell, internal, switching, leakage, power in sorted(macros):
        clocks = []
        for pin in ("clk0", "clk1", "csb0", "csb1"):
            value = activity.get(f"{name}.{pin}")
            clocks.append("-" if value is None else f"{value[0] / 2e6:.1f}/{value[1]:.3f}")
        print(f"{name:36} {internal * 1e3:7.3f} {switching * 1e3:7.3f} {power * 1e3:7.3f}  "
              f"clk0 {clocks[0]} clk1 {clocks[1]} csb0 {clocks[2]} csb1 {clocks[3]}")
    print("(pin figures: million edges of one kind per second / duty high)")

    print()
    print(f"REGISTER BANKS BY POWER, FIRST {args.banks} (mW, mean enable duty)")
    ordered = sorted(banks.items(), key=lambda item: -item[1][1])
    for bank, (count, power, duty_sum, enables) in ordered[:args.banks]:
        duty = f"{duty_sum / count:6.3f}" if enables == {"enable"} else "  none"
        print(f"{bank:52} {count:5d} {power * 1e3:8.3f} {duty}")
    enabled = [b for b in banks.values() if b[3] == {"enable"}]
    print(f"banks with enables: {len(enabled)}, bits {sum(b[0] for b in enabled)}, "
          f"power {sum(b[1] for b in enabled) * 1e3:.2f} mW; "
          f"mean duty weighted by power {sum(b[2] / b[0] * b[1] for b in enabled) / max(sum(b[1] for b in enabled), 1e-30):.3f}")


if __name__ == "__main__":
    main()
