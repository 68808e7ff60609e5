import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_report import Design, Failure, read_lef, spares_of, tied

MARK_UM = 12.0
ROUTE_WIDTH_UM = 3.0
DIE, SRAM, CLUSTER, ROUTE, USED = range(5)
STYLES = {  # layer: (frame, fill, dither pattern)
    DIE: (0x808080, 0x000000, 1),
    SRAM: (0xb0b0b0, 0xe8e8e8, 0),
    CLUSTER: (0x707070, 0x909090, 0),
    ROUTE: (0x1f77b4, 0x1f77b4, 0),
    USED: (0xd62728, 0xd62728, 0),
}


def fail(message):
    print(f"FAIL metal picture: {message}")
    sys.exit(1)


def mark(box):
    """A box grown to at least the mark's size, so that it shows at the
    die's scale."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_width = max(box[2] - box[0], MARK_UM) / 2
    half_height = max(box[3] - box[1], MARK_UM) / 2
    return pya.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


def main():
    try:
        lef = read_lef(lefs.split())
        base = Design(base_file, nets=True)
        design = Design(def_file, nets=True)
    except Failure as error:
        fail(error)
    spares = spares_of(design)
    if not spares:
        fail(f"no spare cells in {def_file}")

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal")
    layer = {number: layout.layer(number, 0) for number in STYLES}
    top.shapes(layer[DIE]).insert(pya.DBox(*design.die))

    try:
        # SRAMs and clusters
        for name, (master, x, _, _) in design.cells.items():
            if x is not None and master in lef and lef[master][2].startswith("BLOCK"):
                top.shapes(layer[SRAM]).insert(pya.DBox(*design.box(name, lef)))
        clusters = {}
        for name, (cluster, _) in spares.items():
            if design.cells[name][1] is None:
                continue
            box = design.box(name, lef)
            if cluster in clusters:
                box = tuple(min(a, b) for a, b in zip(clusters[cluster][:2], box[:2])) + \
                    tuple(max(a, b) for a, b in zip(clusters[cluster][2:], box[2:]))
            clusters[cluster] = box
        for box in clusters.values():
            top.shapes(layer[CLUSTER]).insert(mark(box))

        # Used spares
        before = tied(base, spares_of(base), lef)
        now = tied(design, spares, lef)
        used = sorted(name for name in spares if before.get(name) and not now[name])
        for name in used:
            top.shapes(layer[USED]).insert(mark(design.box(name, lef)))
    except Failure as error:
        fail(error)

    # Routes of the nets whose pins changed
    changed = sorted(net for net, pins in design.nets.items() if sorted(pins) != sorted(base.nets.get(net, [])))
    length = 0.0
    unrouted = 0
    for net in changed:
        wires = design.wires(net)
        unrouted += not wires
        for _, points in wires:
            if len(points) < 2:
                continue
            top.shapes(layer[ROUTE]).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], ROUTE_WIDTH_UM))
            length += sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))

    view = pya.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (frame, fill, pattern) in STYLES.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(png, 1200, 800)
    print(f"Metal picture: {len(clusters)} clusters, {len(used)} used spares, {len(changed)} nets with changed pins "
          f"({length:,.0f} um of wire, {unrouted} without wires), written to {png}")


def_file = globals().get("def")
base_file = globals().get("base")
for variable in ("def_file", "base_file", "lefs", "png"):
    if globals().get(variable) is None:
        fail(f"-rd {variable.replace('_file', '')} is missing")
main()
