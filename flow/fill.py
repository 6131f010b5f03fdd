"""Draws the metal fill of a finished layout, as shapes for the database to carry.

usage: fill.py prepare UNFILLED.def SEALRING.gds KEEPOUT.txt OUTPUT.gds
       fill.py shapes FILLED.gds SHAPES.txt REPORT
"""

import sys

import klayout.db as db

from gds import flatten_cells, merge, srams

METAL_LAYERS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"),
                (126, "TopMetal1"), (134, "TopMetal2")]
FILL = 22
NO_FILL = 23

# At the kit's 0.42 um the fill raised the clock nets' capacitance by 17% and core_clk's insertion delay by
# 0.2 ns at the slow corner. Fill therefore stays 2 um from the wires of the clock nets and of near-critical
# paths on their own layer, and 1 um from them on the layers above and below, where it lies over them.
KEEPOUT_SAME = 2.0
KEEPOUT_ADJACENT = 1.0

# Metal fill of our own on Metal2 to Metal5, added after the kit's. The kit places each square only where a
# free square as large as its pitch lies on a fixed grid, so it leaves the slots between routed wires and the
# rows between the Metal5 straps over the SRAMs nearly empty.
OWN_FILL_LAYERS = [(10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
FILL_WIDTH_MIN = 1.0
FILL_WIDTH_MAX = 5.0
FILL_SPACE = 0.42
FILL_TRANS_SPACE = 1.0
FILL_CUT = 0.02

# Each 100 um tile below 35%, the kit's minimum for a whole layer, is filled up to it where there is room.
# The 800 um windows then stay well above their own minimum of 25%.
FILL_TILE = 100.0
FILL_TARGET = 0.35
WINDOW = 800.0


def read_boxes(path, dbu):
    boxes = {name: db.Region() for _, name in METAL_LAYERS}
    with open(path) as lines:
        units = lines.readline().split()
        if units[:1] != ["units"] or round(float(units[1]) * dbu, 9) != 1.0:
            sys.exit(f"{path} is not in units of {dbu} um")
        for line in lines:
            name, *corners = line.split()
            boxes[name].insert(db.Box(*map(int, corners)))
    return boxes


def prepare(def_path, sealring_path, keepout_path, output_path):
    layout, top = merge(def_path, sealring_path)
    wires = read_boxes(keepout_path, layout.dbu)
    for region in wires.values():
        region.merged_semantics = False
    micron = 1.0 / layout.dbu
    names = [name for _, name in METAL_LAYERS]

    # Keep-outs go on each layer's no-fill layer, which the kit's fill script and our own both obey. They stay
    # unmerged boxes, since merged ones exceed the vertex count of a GDS polygon.
    counts = []
    for position, (number, name) in enumerate(METAL_LAYERS):
        keep_out = wires[name].sized(round(KEEPOUT_SAME * micron))
        for neighbour in names[max(position - 1, 0):position] + names[position + 1:position + 2]:
            keep_out += wires[neighbour].sized(round(KEEPOUT_ADJACENT * micron))
        top.shapes(layout.layer(number, NO_FILL)).insert(keep_out)
        counts.append(f"{name} {wires[name].count()}")

    layout.write(output_path)
    print(f"wrote {output_path}: keep-outs around the wires of {', '.join(counts)}")


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = area


def tile_areas(region, origin, size, columns, rows, dbu):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 2
    processor.input("metal", region)
    processor.tile_size(size, size)
    processor.tile_origin(origin.x * dbu, origin.y * dbu)
    processor.tiles(columns, rows)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, metal.area(_tile.bbox))")
    processor.execute("metal density")
    return receiver.areas


def layer_region(layout, top, number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def metal_fill(layout, top):
    micron = 1.0 / layout.dbu
    half_space = round(FILL_SPACE * micron) // 2
    width_min = round(FILL_WIDTH_MIN * micron)
    tile = round(FILL_TILE * micron)

    inside = layer_region(layout, top, 39, [0]).holes()
    if inside.is_empty():
        sys.exit("no seal ring to fill inside")
    chip = inside.bbox()
    columns = -(-chip.width() // tile)
    rows = -(-chip.height() // tile)
    trans = layer_region(layout, top, 26, [0])
    no_fill = layer_region(layout, top, 160, [0])
    macros = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name in srams]

    # The free area is cut into cells by lines 20 nm wide, so that pieces in neighbouring cells stay apart.
    # Each piece shrinks by half the fill spacing at the end, which brings a whole cell down to 5 um.
    pitch = round((FILL_WIDTH_MAX + FILL_SPACE + FILL_CUT) * micron)
    cut = round(FILL_CUT * micron)
    cuts = db.Region()
    for x in range(chip.left, chip.right, pitch):
        cuts.insert(db.Box(x, chip.bottom, x + cut, chip.top))
    for y in range(chip.bottom, chip.top, pitch):
        cuts.insert(db.Box(chip.left, y, chip.right, y + cut))

    report = []
    for number, name in OWN_FILL_LAYERS:
        drawn = layer_region(layout, top, number, [0, 2, FILL])
        drawn.merge()

        # Tiles below the target and the area each one lacks
        areas = tile_areas(drawn, chip.p1, FILL_TILE, columns, rows, layout.dbu)
        lacking = {}
        low = db.Region()
        for (column, row), area in areas.items():
            box = db.Box(chip.left + column * tile, chip.bottom + row * tile,
                         chip.left + (column + 1) * tile, chip.bottom + (row + 1) * tile) & chip
            missing = FILL_TARGET * box.area() - area
            if missing > 0:
                lacking[(column, row)] = missing
                low.insert(box)

        # Free area, half a fill spacing clear of everything
        keep_out = drawn.sized(round(FILL_SPACE * micron) - half_space)
        keep_out += trans.sized(round(FILL_TRANS_SPACE * micron) - half_space)
        keep_out += no_fill + layer_region(layout, top, number, [NO_FILL])
        used = layout.find_layer(number, 0)
        covered = [instance.bbox() for instance in macros if not layout.cell(instance.cell_index).bbox(used).empty()]
        keep_out += db.Region(covered)
        free = (inside & low) - keep_out - cuts

        # Pieces at least a fill width plus a spacing across, cut into rectangles
        opening = width_min // 2 + half_space
        pieces = free.sized(-opening).sized(opening).decompose_convex_to_region(db.Polygon.PO_any)
        pieces.merged_semantics = False
        candidates = {}
        for polygon in pieces.sized(-half_space).each():
            box = polygon.bbox()
            if polygon.is_box() and box.width() >= width_min and box.height() >= width_min:
                key = ((box.center().x - chip.left) // tile, (box.center().y - chip.bottom) // tile)
                candidates.setdefault(key, []).append(box)

        # Largest pieces first, until each tile reaches the target
        own = db.Region()
        short = 0
        for key, missing in sorted(lacking.items()):
            for box in sorted(candidates.get(key, []), key=lambda box: (-box.area(), box.bottom, box.left)):
                if missing <= 0:
                    break
                own.insert(box)
                missing -= box.area()
            if missing > 0:
                short += 1

        problems = check_metal_fill(own, drawn, trans, macros, layout, used)
        if problems:
            sys.exit(f"{name} fill breaks the kit's fill rules: {'; '.join(problems)}")
        top.shapes(layout.layer(number, FILL)).insert(own)
        report.append(f"{name} {own.count()} shapes in {len(lacking)} tiles, {short} left below {FILL_TARGET:.0%}, "
                      f"{len(covered)} SRAMs kept clear")
    return ", ".join(report)


def check_metal_fill(own, drawn, trans, macros, layout, used):
    micron = 1.0 / layout.dbu
    width_min = round(FILL_WIDTH_MIN * micron)
    width_max = round(FILL_WIDTH_MAX * micron)
    grid = round(0.005 * micron)
    problems = []

    # MnFil.a1 and MnFil.a2 on every shape, and the 5 nm grid
    raw = own.dup()
    raw.merged_semantics = False
    odd = 0
    for polygon in raw.each():
        box = polygon.bbox()
        if not polygon.is_box() or not width_min <= min(box.width(), box.height()) or \
           max(box.width(), box.height()) > width_max or \
           any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            odd += 1
    if odd:
        problems.append(f"{odd} shapes off the fill sizes or the grid")
    if own.merged().count() != raw.count():
        problems.append("fill shapes touch or overlap")

    # MnFil.b, MnFil.c and MnFil.d
    space = round(FILL_SPACE * micron)
    checks = [("closer than the fill spacing", own.space_check(space).count()),
              ("near drawn metal or the kit's fill", own.separation_check(drawn, space).count()),
              ("over drawn metal or the kit's fill", (own & drawn).count()),
              ("near TRANS", own.separation_check(trans, round(FILL_TRANS_SPACE * micron)).count() +
               (own & trans).count())]

    # Over an SRAM only where it draws nothing on the layer
    covered = db.Region([instance.bbox() for instance in macros
                         if not layout.cell(instance.cell_index).bbox(used).empty()])
    checks.append(("over an SRAM that uses the layer", (own & covered).count()))
    problems += [f"{count} {what}" for what, count in checks if count]
    return problems


# Density of drawn metal and fill together: the whole die, and the emptiest 800 um window on a 400 um grid
# from the die's lower left corner. The kit's deck places its last row and column of windows against the
# top and right edges, so its figures there can differ a little.
def density(layout, top, number):
    die = top.bbox()
    step = round(WINDOW / 2 / layout.dbu)
    columns = -(-die.width() // step)
    rows = -(-die.height() // step)
    metal = layer_region(layout, top, number, [0, FILL])
    areas = tile_areas(metal, die.p1, WINDOW / 2, columns, rows, layout.dbu)
    lowest = None
    for column in range(max(columns - 1, 1)):
        for row in range(max(rows - 1, 1)):
            window = db.Box(die.left + column * step, die.bottom + row * step,
                            die.left + (column + 2) * step, die.bottom + (row + 2) * step) & die
            area = sum(areas.get((column + x, row + y), 0) for x in (0, 1) for y in (0, 1))
            share = area / window.area()
            if lowest is None or share < lowest[0]:
                lowest = (share, window.center().x * layout.dbu, window.center().y * layout.dbu)
    return sum(areas.values()) / die.area(), lowest


# The kit's fill script places its shapes as instances of small cells in the top cell; they become shapes of
# the top cell, and our own fill is added to them
def shapes(filled_path, shapes_path, report_path):
    layout = db.Layout()
    layout.read(filled_path)
    top = layout.top_cell()
    kit_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
    if not kit_cells:
        sys.exit(f"no fill cells in {filled_path}")
    kit_count = flatten_cells(layout, top, kit_cells)
    own = metal_fill(layout, top)

    lines = [f"{'layer':10} {'shapes':>8} {'fill um2':>10} {'density':>8} {'lowest window':>14}  at (um)"]
    total = 0
    with open(shapes_path, "w") as output:
        output.write(f"units {round(1.0 / layout.dbu)}\n")
        for number, name in METAL_LAYERS:
            fill = top.shapes(layout.layer(number, FILL))
            region = db.Region(fill)
            region.merged_semantics = False

            # Every fill shape a box, and none in a keep-out
            keep_out = layer_region(layout, top, number, [NO_FILL])
            inside = region.overlapping(keep_out).count() if not keep_out.is_empty() else 0
            if inside:
                sys.exit(f"{inside} {name} fill shapes lie in a keep-out")
            for shape in fill.each():
                polygon = shape.polygon
                if not polygon.is_box():
                    sys.exit(f"{name} fill shape {polygon} is not a box")
                box = polygon.bbox()
                output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            share, (lowest, x, y) = density(layout, top, number)
            lines.append(f"{name:10} {fill.size():8d} {region.area() * layout.dbu ** 2:10.0f} {share:8.1%} "
                         f"{lowest:14.1%}  ({x:.0f}, {y:.0f})")
            total += fill.size()

    text = "\n".join(lines) + f"\n{kit_count} shapes of the kit's fill, own fill: {own}\n"
    with open(report_path, "w") as report:
        report.write(text)
    print(text + f"wrote {shapes_path}: {total} fill shapes")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:6])
    elif len(sys.argv) == 5 and sys.argv[1] == "shapes":
        shapes(*sys.argv[2:5])
    else:
        sys.exit(__doc__)
