#!/usr/bin/env python3
import re
import sys

# The cells that the kit update bans, and their swaps.
BANNED = {
    "sky130_fd_sc_hd__mux2_1": "sky130_fd_sc_hd__mux2_2",
    "sky130_fd_sc_hd__mux2i_1": "sky130_fd_sc_hd__mux2i_2",
    "sky130_fd_sc_hd__mux4_1": "sky130_fd_sc_hd__mux4_2",
    "sky130_fd_sc_hd__clkbuf_1": "sky130_fd_sc_hd__clkbuf_2",
    "sky130_fd_sc_hd__dlygate4sd1_1": "sky130_fd_sc_hd__dlygate4sd2_1",
    "sky130_fd_sc_hd__dlymetal6s2s_1": "sky130_fd_sc_hd__dlymetal6s4s_1",
}


# Instances by master, from a DEF's COMPONENTS section.
def count_def(path, counts):
    components = None
    in_section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_section = True
                components = 0
                continue
            if line.startswith("END COMPONENTS"):
                in_section = False
                continue
            if in_section:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    components += 1
                    if match.group(1) in counts:
                        counts[match.group(1)] += 1
    return components


# Kit cell instances of a flat Verilog netlist, one per line that names a
# sky130 master and then an instance.
def count_netlist(path, counts):
    components = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sky130_\w+)\s+\S+\s*\(", line)
            if match:
                components += 1
                if match.group(1) in counts:
                    counts[match.group(1)] += 1
    return components


def main():
    args = sys.argv[1:]
    limit = None
    if len(args) == 3 and args[1] == "--max":
        limit = int(args[2])
        args = args[:1]
    if len(args) != 1:
        print("usage: banned_cells.py DEF|NETLIST.v [--max N]")
        return 2
    counts = {name: 0 for name in BANNED}
    if args[0].endswith(".v"):
        components = count_netlist(args[0], counts)
        if not components:
            print(f"FAIL banned cells: no cell instance in {args[0]}")
            return 1
    else:
        components = count_def(args[0], counts)
        if not components:
            print(f"FAIL banned cells: no COMPONENTS section in {args[0]}")
            return 1
    total = sum(counts.values())
    for name, count in counts.items():
        print(f"{name:36s} {count:6d}  (swap to {BANNED[name]})")
    print(f"banned cells: {total} of {components} instances")
    if limit is not None and total > limit:
        print(f"FAIL banned cells: {total} over the limit of {limit}")
        return 1
    print("PASS banned cells" if limit is not None else "banned cells counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
