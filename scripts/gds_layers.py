import os
import re
import sys
from collections import Counter

import pya

THREADS = 4
TILE_UM = 500.0


def fail(message):
    print(f"FAIL GDS layers: {message}")
    sys.exit(1)


# LAYER NAMES
# Taken from the kit's KLayout layer properties, where each entry is named
# like "met1.drawing - 68/20".
def layer_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the layer properties {path}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*(\S+)\s+-\s+(\d+)/(\d+)\s*</name>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def raw_region(shapes):
    region = pya.Region(shapes)
    region.merged_semantics = False
    return region


def texts(shapes):
    labels = Counter()
    for shape in shapes.each(pya.Shapes.STexts):
        text = shape.text
        labels[(text.string, text.x, text.y)] += 1
    return labels


class Comparison:
    def __init__(self, path_a, path_b):
        self.a, self.top_a = read(path_a)
        self.b, self.top_b = read(path_b)
        if abs(self.a.dbu - self.b.dbu) > 1e-12:
            fail(f"database units differ ({self.a.dbu} and {self.b.dbu} um)")
        infos = {(info.layer, info.datatype) for layout in (self.a, self.b)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())}
        self.pairs = sorted(infos)
        self.index_a = {pair: self.a.layer(*pair) for pair in self.pairs}
        self.index_b = {pair: self.b.layer(*pair) for pair in self.pairs}
        self.same = {}

    # CELLS
    # Cells of one name are the same when their own shapes and texts match
    # exactly on every layer and their instances are of the same cells.
    def same_cell(self, name):
        if name in self.same:
            return self.same[name]
        cell_a, cell_b = self.a.cell(name), self.b.cell(name)
        same = cell_b is not None
        if same:
            for pair in self.pairs:
                shapes_a, shapes_b = cell_a.shapes(self.index_a[pair]), cell_b.shapes(self.index_b[pair])
                if shapes_a.size() != shapes_b.size():
                    same = False
                elif shapes_a.size() and (not raw_region(shapes_a).not_in(raw_region(shapes_b)).is_empty()
                                          or texts(shapes_a) != texts(shapes_b)):
                    same = False
                if not same:
                    break
        if same:
            children_a = Counter(self.key(self.a, instance) for instance in cell_a.each_inst())
            children_b = Counter(self.key(self.b, instance) for instance in cell_b.each_inst())
            same = children_a == children_b and all(self.same_cell(child[0]) for child in children_a)
        self.same[name] = same
        return same

    @staticmethod
    def key(layout, instance):
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        return layout.cell_name(instance.cell_index), str(instance.cplx_trans), array

    # SPLIT
    # Each top cell is split into a common part, the instances and shapes
    # found alike in both, and the rest. With A = C + A' and B = C + B' the
    # XOR of A and B is (A' XOR B') less C, and only C near that is read.
    def split(self):
        self.common = self.a.create_cell("GDS_LAYERS_COMMON")
        self.rest_a = self.a.create_cell("GDS_LAYERS_REST")
        self.rest_b = self.b.create_cell("GDS_LAYERS_REST")
        instances_a = [(self.key(self.a, instance), instance.cell_inst) for instance in self.top_a.each_inst()]
        instances_b = [(self.key(self.b, instance), instance.cell_inst) for instance in self.top_b.each_inst()]
        count_b = Counter(key for key, _ in instances_b)
        matched = Counter()
        # Without this each insertion updates the layout's hierarchy, which
        # made the split ten times slower.
        self.a.start_changes()
        self.b.start_changes()
        for key, array in instances_a:
            if matched[key] < count_b[key] and self.same_cell(key[0]):
                matched[key] += 1
                self.common.insert(array)
            else:
                self.rest_a.insert(array)
        taken = Counter()
        for key, array in instances_b:
            if taken[key] < matched[key]:
                taken[key] += 1
            else:
                self.rest_b.insert(array)
        self.a.end_changes()
        self.b.end_changes()
        self.instances = (len(instances_a), len(instances_b), sum(matched.values()))

        for pair in self.pairs:
            shapes_a = raw_region(self.top_a.shapes(self.index_a[pair]))
            shapes_b = raw_region(self.top_b.shapes(self.index_b[pair]))
            self.common.shapes(self.index_a[pair]).insert(shapes_a.in_(shapes_b))
            self.rest_a.shapes(self.index_a[pair]).insert(shapes_a.not_in(shapes_b))
            self.rest_b.shapes(self.index_b[pair]).insert(shapes_b.not_in(shapes_a))

    # XOR
    def xor(self):
        processor = pya.TilingProcessor()
        processor.tile_size(TILE_UM, TILE_UM)
        processor.threads = THREADS
        processor.dbu = self.a.dbu
        differences = {}
        for number, pair in enumerate(self.pairs):
            processor.input(f"a{number}", self.rest_a.begin_shapes_rec(self.index_a[pair]))
            processor.input(f"b{number}", self.rest_b.begin_shapes_rec(self.index_b[pair]))
            differences[pair] = pya.Region()
            processor.output(f"d{number}", differences[pair])
            processor.queue(f"_output(d{number}, a{number} ^ b{number}, true)")
        processor.execute("XOR of the differing parts")

        areas = {}
        for pair, difference in differences.items():
            if difference.is_empty():
                areas[pair] = 0.0
                continue
            nearby = self.common.begin_shapes_rec(self.index_a[pair])
            nearby.region = difference
            areas[pair] = (difference - pya.Region(nearby)).area() * self.a.dbu ** 2
        return areas

    # TEXTS
    # Labels are no shapes for the XOR, so they are counted apart: texts at
    # the top and in the differing instances, by string and position.
    def text_changes(self):
        changes = {}
        for pair in self.pairs:
            found = []
            for top, rest, index in ((self.top_a, self.rest_a, self.index_a[pair]),
                                     (self.top_b, self.rest_b, self.index_b[pair])):
                labels = texts(top.shapes(index))
                iterator = rest.begin_shapes_rec(index)
                iterator.shape_flags = pya.Shapes.STexts
                while not iterator.at_end():
                    text = iterator.shape().text.transformed(iterator.trans())
                    labels[(text.string, text.x, text.y)] += 1
                    iterator.next()
                found.append(labels)
            changes[pair] = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
        return changes


def main(path_a, path_b, properties):
    names = layer_names(properties)
    comparison = Comparison(path_a, path_b)
    comparison.split()
    areas = comparison.xor()
    changes = comparison.text_changes()
    total_a, total_b, matched = comparison.instances
    print(f"GDS layers of {path_b} against {path_a}")
    print(f"top instances {total_a:,} and {total_b:,}, {matched:,} alike; XOR on {TILE_UM:g} um tiles, "
          f"{THREADS} threads")
    print(f"{'layer':<8} {'name':<18} {'XOR um2':>12} {'texts':>6}")
    differing = []
    for pair in comparison.pairs:
        label = f"{pair[0]}/{pair[1]}"
        name = names.get(pair, "-")
        print(f"{label:<8} {name:<18} {areas[pair]:>12.3f} {changes[pair]:>6}")
        if areas[pair] > 0 or changes[pair] > 0:
            differing.append(f"{name} {label}" if name != "-" else label)
    if differing:
        print(f"GDS layers differ: {len(differing)} of {len(comparison.pairs)}: {', '.join(differing)}")
    else:
        print(f"GDS layers differ: none of {len(comparison.pairs)}")

    # A metal-only change may touch only the layers named in
    # GDS_LAYERS_ALLOWED; any other layer that differs fails the run.
    allowed = os.environ.get("GDS_LAYERS_ALLOWED")
    if allowed is not None:
        allowed = set(allowed.split())
        outside = [entry for entry in differing if entry.split()[0] not in allowed]
        if outside:
            fail(f"{len(outside)} layers differ outside {' '.join(sorted(allowed))}: {', '.join(outside)}")
        print(f"PASS GDS layers: every layer that differs is one of {' '.join(sorted(allowed))}")


# Run as klayout -zz -rd a=A.gds -rd b=B.gds [-rd lyp=FILE] -r scripts/gds_layers.py,
# or as python3 scripts/gds_layers.py A.gds B.gds [FILE] with the klayout module.
if globals().get("a") is not None:
    arguments = [globals()["a"], globals().get("b"), globals().get("lyp")]
elif __name__ == "__main__" and len(sys.argv) in (3, 4):
    arguments = sys.argv[1:] + [None] * (4 - len(sys.argv))
else:
    fail("two GDS files are needed (-rd a=A.gds -rd b=B.gds)")
if arguments[1] is None:
    fail("-rd b is missing")
if arguments[2] is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the kit's layer names are not found")
    arguments[2] = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.lyp")
main(*arguments)
