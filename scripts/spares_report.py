#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from statistics import median

SPARE = re.compile(r"spare_(c\d+)_(?:(tie)|([a-z0-9]+)_\d+)$")

# A spare flop's clock, scan enable and scan input belong to the tree and
# the chains, so they are never on the tie nets.
UNTIED_PINS = {"CLK", "SCE", "SCD"}
HIGH_PINS = {"RESET_B"}

# Placed standard cells are counted as scripts/eco_count.py counts them.
STANDARD = re.compile(r"sky130_fd_sc_hd__")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_")
ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


# FLOORPLAN TARGETS
def read_targets(path):
    """Spare kinds with their masters, the tie cell included, the SRAM
    keep-out and the farthest a logic cell may stand from a full cluster,
    from the floorplan targets."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    kinds = re.search(r"^set ::spare_kinds\s*\{(.*?)\}", text, re.M | re.S)
    tie = re.search(r"^set ::spare_tie\s+(\S+)", text, re.M)
    halo = re.search(r"^set ::macro_halo\s+([\d.]+)", text, re.M)
    limit = re.search(r"^set ::spare_limit\s+([\d.]+)", text, re.M)
    if not (kinds and tie and halo and limit) or len(kinds.group(1).split()) % 3:
        raise Failure(f"{path} sets no ::spare_kinds (kind, master and count), ::spare_tie, ::macro_halo "
                      f"or ::spare_limit")
    words = kinds.group(1).split()
    masters = dict(zip(words[0::3], words[1::3]))
    masters["tie"] = tie.group(1)
    return masters, float(halo.group(1)), float(limit.group(1))


# LEF
def read_lef(paths):
    """{master: (width, height, class, input pins)} from the MACRO blocks."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        for block in re.split(r"^MACRO\s+", text, flags=re.M)[1:]:
            name = block.split(None, 1)[0]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z_ ]+?)\s*;", block, re.M)
            if not size:
                continue
            inputs = {pin for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", block, re.M | re.S)
                      if re.search(r"DIRECTION\s+INPUT", body)}
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "", inputs)
    if not macros:
        raise Failure(f"no MACRO with a SIZE in {' '.join(paths)}")
    return macros


# DEF
class Design:
    def __init__(self, path, nets=False):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read DEF {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (units and die and section):
            raise Failure(f"{path}: no UNITS, DIEAREA or COMPONENTS")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M):
            self.rows.append((int(x) / self.scale, int(y) / self.scale, int(count) * int(step) / self.scale))

        # {instance: (master, x, y, orientation)}, x and y None when unplaced
        self.cells = {}
        statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
        if len(statements) != int(section.group(1)):
            raise Failure(f"{path}: COMPONENTS says {section.group(1)}, found {len(statements)}")
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise Failure(f"{path}: unparsed component '{statement[:80]}'")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              statement)
            if place:
                self.cells[match.group(1)] = (match.group(2), int(place.group(1)) / self.scale,
                                              int(place.group(2)) / self.scale, place.group(3))
            else:
                self.cells[match.group(1)] = (match.group(2), None, None, None)

        # {net: [(instance, pin), ...]} and each net's text, routing included
        self.nets = {}
        self.net_text = {}
        if nets:
            start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
            end = re.search(r"^END NETS", text, re.M)
            if not (start and end):
                raise Failure(f"{path}: no NETS section")
            body = text[start.end():end.start()]
            heads = list(re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", body, re.M))
            for index, head in enumerate(heads):
                self.nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
                stop = heads[index + 1].start() if index + 1 < len(heads) else len(body)
                self.net_text[head.group(1)] = (head.end(), stop)
            self.net_body = body

    def box(self, name, lef):
        """Outline of a placed instance in um."""
        master, x, y, orient = self.cells[name]
        if master not in lef:
            raise Failure(f"no LEF size for {master} ({name})")
        width, height = lef[master][:2]
        if orient in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    def wires(self, net):
        """[(layer, [(x, y), ...])] of a net's routed paths in um."""
        start, stop = self.net_text[net]
        text = self.net_body[start:stop]
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", text, re.S)
        if not routed:
            return []
        paths = []
        for segment in re.split(r"\bNEW\b", routed.group(1)):
            segment = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|SHAPE)\b|;", segment)[0]
            layer = segment.split(None, 1)[0] if segment.strip() else None
            segment = re.sub(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)", " ", segment)
            points = []
            x = y = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = x if match.group(1) == "*" else int(match.group(1)) / self.scale
                y = y if match.group(2) == "*" else int(match.group(2)) / self.scale
                points.append((x, y))
            if layer and points:
                paths.append((layer, points))
        return paths


# SPARES
def spares_of(design):
    """{instance: (cluster, kind)} of the spare cells."""
    spares = {}
    for name in design.cells:
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2) or match.group(3))
    return spares


def tied(design, spares, lef):
    """{spare: True while every input is on its cluster's tie nets}."""
    pins = defaultdict(dict)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins[instance][pin] = net
    states = {}
    for name, (cluster, kind) in spares.items():
        master = design.cells[name][0]
        inputs = lef[master][3] - UNTIED_PINS if master in lef else set()
        states[name] = all(pins[name].get(pin) == f"spare_{cluster}_{'hi' if pin in HIGH_PINS else 'lo'}"
                           for pin in inputs)
    return states


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(points, targets, bucket=100.0):
    """Largest Manhattan distance from a point to its nearest target, with
    the point and target indices. Targets are kept in square buckets, and
    rings of buckets are searched outwards until no closer target can be
    in the next ring. A target in ring r of buckets can stand as close as
    (r - 1) buckets, so the search goes on while the best so far is
    farther than that."""
    grid = defaultdict(list)
    for index, (x, y) in enumerate(targets):
        grid[(int(x // bucket), int(y // bucket))].append(index)
    worst = (-1.0, None, None)
    for point_index, (x, y) in enumerate(points):
        column, row = int(x // bucket), int(y // bucket)
        best, best_index, ring = float("inf"), None, 0
        while ring == 0 or best > (ring - 1) * bucket:
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
                keys += [(column + side, row + step) for step in range(1 - ring, ring) for side in (-ring, ring)]
            for key in keys:
                for index in grid.get(key, ()):
                    distance = abs(targets[index][0] - x) + abs(targets[index][1] - y)
                    if distance < best:
                        best, best_index = distance, index
            ring += 1
        if best > worst[0]:
            worst = (best, point_index, best_index)
    return worst


# UTILIZATION
def placement_area(design, lef, halo):
    """Core less the SRAMs and their keep-outs, with the keep-outs as the
    union of the haloed SRAMs within the core, as scripts/start_util.tcl
    works it out."""
    if not design.rows:
        raise Failure(f"{design.path}: no ROW statements")
    heights = sorted({row[1] for row in design.rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core = (min(row[0] for row in design.rows), heights[0],
            max(row[0] + row[2] for row in design.rows), heights[-1] + height)
    boxes = []
    for name, (master, x, y, _) in design.cells.items():
        if master in lef and lef[master][2].startswith("BLOCK") and x is not None:
            box = design.box(name, lef)
            boxes.append((max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                          min(core[2], box[2] + halo), min(core[3], box[3] + halo)))
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    union = 0.0
    for left, right in zip(xs, xs[1:]):
        reach, covered = -1e9, 0.0
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if high > reach:
                covered += high - max(low, reach)
                reach = high
        union += covered * (right - left)
    return (core[2] - core[0]) * (core[3] - core[1]) - union


def cell_area(design, lef, spares):
    """Standard-cell area without taps and fill, and the spares' share."""
    total = spare = 0.0
    for name, (master, *_) in design.cells.items():
        if master not in lef:
            raise Failure(f"no LEF size for {master} ({name})")
        width, height, kind, _ = lef[master]
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        total += width * height
        if name in spares:
            spare += width * height
    return total, spare


# REPORT
def report(args):
    failures = []
    kinds, halo, limit = read_targets(args.targets)
    if args.max_distance is None:
        args.max_distance = limit
    lef = read_lef(args.lefs.split())
    design = Design(args.def_file, nets=args.base is not None)
    spares = spares_of(design)
    print(f"Spare cells in {design.path}")
    if not spares:
        raise Failure(f"no spare cells (no instance named spare_c<N>_<kind>_<i>) in {design.path}")

    # Kinds and masters
    counts = defaultdict(int)
    members = defaultdict(list)
    for name, (cluster, kind) in sorted(spares.items()):
        master, x, _, _ = design.cells[name]
        if kind not in kinds:
            failures.append(f"{name} is of no known kind")
            continue
        if master != kinds[kind]:
            failures.append(f"{name} is {master}, {kind} spares are {kinds[kind]}")
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        counts[kind] += 1
        members[cluster].append((name, kind, centre(design.box(name, lef))))
    placed = [name for name, (master, x, _, _) in design.cells.items()
              if x is not None and STANDARD.match(master) and not PHYSICAL.match(master)]
    print(f"{'kind':<7} {'master':<28} {'cells':>6}")
    for kind, master in kinds.items():
        print(f"{kind:<7} {master:<28} {counts[kind]:>6}")
    total = sum(counts.values())
    print(f"{'total':<36} {total:>6}, {100.0 * total / len(placed):.2f}% of the {len(placed):,} placed standard "
          f"cells (spares included, fill, taps and decap left out)")

    # Clusters
    # A cluster stands at the median of its cells' centres, so that one
    # stray cell doesn't move it. A kind counts only within the reach.
    centres = {}
    lacking = {}
    farthest = (0.0, None)
    for cluster, cells in members.items():
        middle = (median(point[0] for _, _, point in cells), median(point[1] for _, _, point in cells))
        present, strays = set(), []
        for name, kind, (x, y) in cells:
            offset = abs(x - middle[0]) + abs(y - middle[1])
            farthest = max(farthest, (offset, name))
            if offset > args.cluster_reach:
                strays.append(f"{name} stands {offset:.1f} um from the centre")
            else:
                present.add(kind)
        centres[cluster] = middle
        missing = [kind for kind in kinds if kind not in present]
        if missing:
            lacking[cluster] = ", ".join(missing) + (f" ({'; '.join(strays)})" if strays else "")
    sizes = sorted(len(cells) for cells in members.values()) or [0]
    print(f"clusters: {len(members)}, {len(members) - len(lacking)} with every kind within {args.cluster_reach:g} um "
          f"of the centre, {sizes[0]}{f' to {sizes[-1]}' if sizes[-1] != sizes[0] else ''} cells each; "
          f"farthest cell {farthest[0]:.1f} um from its cluster's centre ({farthest[1]})")
    for cluster in sorted(lacking, key=lambda name: int(name[1:])):
        failures.append(f"cluster {cluster} lacks {lacking[cluster]}")

    # Distance from logic to the nearest full cluster
    names = sorted(cluster for cluster in centres if cluster not in lacking)
    targets = [centres[cluster] for cluster in names]
    logic = [name for name in placed if name not in spares]
    if not targets:
        failures.append("no cluster holds every kind, so no distance is measured")
    else:
        points = [centre(design.box(name, lef)) for name in logic]
        distance, point, target = nearest(points, targets)
        x, y = points[point]
        print(f"farthest logic cell from a full cluster: {distance:.1f} um, {logic[point]} at ({x:.1f}, {y:.1f}) "
              f"to {names[target]} at ({targets[target][0]:.1f}, {targets[target][1]:.1f}); "
              f"{len(logic):,} cells, limit {args.max_distance:g} um")
        if distance > args.max_distance:
            failures.append(f"{logic[point]} is {distance:.1f} um from the nearest full cluster ({names[target]}), "
                            f"over {args.max_distance:g} um")

    # Area and utilization
    free = placement_area(design, lef, halo)
    area, spare_area = cell_area(design, lef, spares)
    print(f"spare cell area: {spare_area:,.0f} um2")
    print(f"utilization, standard cells without taps and fill over the core less the SRAMs and their "
          f"{halo:g} um keep-outs:")
    if args.start:
        start = Design(args.start)
        start_area, start_spares = cell_area(start, lef, spares_of(start))
        start_free = placement_area(start, lef, halo)
        logic_area = start_area - start_spares
        print(f"  starting ({start.path}): {100 * logic_area / start_free:.1f}% without the spares, "
              f"{100 * (logic_area + spare_area) / start_free:.1f}% with them")
    print(f"  this DEF: {100 * (area - spare_area) / free:.1f}% without the spares, {100 * area / free:.1f}% with them")

    # Use against the base
    if args.base:
        base = Design(args.base, nets=True)
        base_spares = spares_of(base)
        if not base_spares:
            return failures + [f"no spare cells in the base {base.path}"]
        before = tied(base, base_spares, lef)
        now = tied(design, spares, lef)
        print(f"use against {base.path}:")
        print(f"{'kind':<7} {'base':>6} {'used':>6} {'left':>6}")
        for kind in kinds:
            names_of_kind = [name for name, (_, each) in base_spares.items() if each == kind]
            used = [name for name in names_of_kind if before[name] and name in now and not now[name]]
            left = [name for name in names_of_kind if now.get(name)]
            print(f"{kind:<7} {len(names_of_kind):>6} {len(used):>6} {len(left):>6}")
            if len(left) < args.min_left * len(names_of_kind):
                failures.append(f"{len(left)} of {len(names_of_kind)} {kind} spares left unused, "
                                f"under {100 * args.min_left:g}%")
        gone = sorted(base_spares.keys() - spares.keys())
        if gone:
            failures.append(f"{len(gone)} spares of the base are gone, such as {', '.join(gone[:5])}")
        already = sorted(name for name, state in before.items() if not state)
        if already:
            print(f"note: {len(already)} spares already off their tie nets in the base, such as "
                  f"{', '.join(already[:5])}, are counted neither used nor left")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reports the spare cells of a placed DEF.")
    parser.add_argument("def_file", metavar="DEF", help="DEF with the spare clusters")
    parser.add_argument("--lefs", required=True, help="LEF files with the cell and SRAM sizes, space-separated")
    parser.add_argument("--base", help="DEF that the spares started from, to count those used")
    parser.add_argument("--start", help="floorplan DEF for the starting utilization")
    parser.add_argument("--targets", required=True,
                        help="floorplan targets, for the spare kinds, the SRAM keep-out and the distance limit")
    parser.add_argument("--max-distance", type=float,
                        help="most Manhattan distance in um from a logic cell to a full cluster, "
                             "in place of the targets' ::spare_limit")
    parser.add_argument("--cluster-reach", type=float, default=50.0,
                        help="most Manhattan distance in um from a spare to its cluster's centre")
    parser.add_argument("--min-left", type=float, default=0.5,
                        help="least share of each kind that must remain unused against the base")
    args = parser.parse_args()
    try:
        failures = report(args)
    except Failure as error:
        print(f"FAIL spares: {error}")
        return 1
    for failure in failures:
        print(f"FAIL spares: {failure}")
    if failures:
        return 1
    print("PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
