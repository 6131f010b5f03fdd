"""Streams a finished DEF to GDS with the kit's cell layouts and the seal ring, and completes the fill.

usage: gds.py merge FINISHED.def SEALRING.gds OUTPUT.gds
       gds.py finish FILLED.gds OUTPUT.gds
"""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def sram_view(name, kind):
    platform_file = os.path.join(platform, kind, f"{name}.{kind}")
    if os.path.exists(platform_file):
        return platform_file
    return os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


def merge(def_path, sealring_path, output_path):
    # Views: the same LEFs as the layout, and the kit's GDS for every cell
    lefs = [os.path.join(platform, "lef", name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [sram_view(name, "lef") for name in srams]
    layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
               os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
               os.path.join(platform, "gds", "bondpad_70x70.gds")]
    layouts += [sram_view(name, "gds") for name in srams]
    for path in lefs + layouts:
        if not os.path.exists(path):
            sys.exit(f"missing view {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Every cell must come with its drawn layout; an empty one means a view is missing
    empty = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

    # Seal ring shapes go flat into the top cell
    ring = db.Layout()
    ring.read(sealring_path)
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        target = layout.layer(info)
        region = db.Region(ring_top.begin_shapes_rec(index))
        top.shapes(target).insert(region.transformed(db.ICplxTrans(ring.dbu / layout.dbu)))

    layout.write(output_path)
    print(f"wrote {output_path}: top cell {top.name}, {layout.cells()} cells")


# Activ and GatPoly fill in the band between the core and the pad cells, where nothing else is drawn on
# those layers. The kit's own pattern sizes are kept, Activ in the inner half and GatPoly in the outer one,
# so that the two never cross.
FRONT_END_FILL = [((1, 22), 3.4, 3.4, 5.0, 5.0), ((5, 22), 5.0, 1.4, 10.0, 2.5)]
FRONT_END_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (46, 21)]
FRONT_END_CLEARANCE = 1.5
IO_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")


def front_end_fill(layout, top, core):
    micron = 1.0 / layout.dbu
    gap = None
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(IO_CELLS):
            box = instance.bbox()
            distance = max(box.left - core.right, core.left - box.right, box.bottom - core.top, core.bottom - box.top)
            gap = distance if gap is None else min(gap, distance)
    if gap is None or gap < 20 * micron:
        sys.exit("no room between the core and the pad cells for Activ fill")
    margin = int(3 * micron)
    middle = gap // 2

    # Each band is four strips along the core's sides, so that the search for drawn shapes stays near them
    def strips(inner, outer):
        box = core.enlarged(outer, outer)
        return [db.Box(box.left, box.bottom, box.right, core.bottom - inner),
                db.Box(box.left, core.top + inner, box.right, box.top),
                db.Box(box.left, core.bottom - inner, core.left - inner, core.top + inner),
                db.Box(core.right + inner, core.bottom - inner, box.right, core.top + inner)]

    bands = [strips(margin, middle - margin), strips(middle + margin, gap - margin)]
    added = []
    for band, (layer, width, height, step_x, step_y) in zip(bands, FRONT_END_FILL):
        count = 0
        for strip in band:
            drawn = db.Region()
            for source in FRONT_END_LAYERS:
                index = layout.find_layer(*source)
                if index is not None:
                    drawn += db.Region(top.begin_shapes_rec_overlapping(index, strip))
            allowed = db.Region(strip) - drawn.sized(int(FRONT_END_CLEARANCE * micron))
            boxes = db.Region()
            y = strip.bottom
            while y + height * micron <= strip.top:
                x = strip.left
                while x + width * micron <= strip.right:
                    boxes.insert(db.Box(x, y, x + int(width * micron), y + int(height * micron)))
                    x += int(step_x * micron)
                y += int(step_y * micron)
            shapes = boxes.inside(allowed)
            top.shapes(layout.layer(*layer)).insert(shapes)
            count += shapes.count()
        added.append(f"{count} on {layer[0]}/{layer[1]}")
    return ", ".join(added)


# Metal fill of our own on Metal2 to Metal5, added after the kit's. The kit places each square only where a
# free square as large as its pitch lies on a fixed grid, so it leaves the slots between routed wires and the
# rows between the Metal5 straps over the SRAMs nearly empty.
METAL_FILL_LAYERS = [(10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
FILL_WIDTH_MIN = 1.0
FILL_WIDTH_MAX = 5.0
FILL_SPACE = 0.42
FILL_TRANS_SPACE = 1.0
FILL_CUT = 0.02

# Each 100 um tile below 35%, the kit's minimum for a whole layer, is filled up to it where there is room.
# The 800 um windows then stay well above their own minimum of 25%.
FILL_TILE = 100.0
FILL_TARGET = 0.35


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = area


def tile_areas(region, origin, columns, rows, dbu):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 2
    processor.input("metal", region)
    processor.tile_size(FILL_TILE, FILL_TILE)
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
    for number, name in METAL_FILL_LAYERS:
        drawn = layer_region(layout, top, number, [0, 2, 22])
        drawn.merge()

        # Tiles below the target and the area each one lacks
        areas = tile_areas(drawn, chip.p1, columns, rows, layout.dbu)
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
        keep_out += no_fill + layer_region(layout, top, number, [23])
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
        top.shapes(layout.layer(number, 22)).insert(own)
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


# The kit's fill script places its shapes as instances of small cells in the top cell; they become
# shapes of the top cell, so that the cells left are exactly those of the database
def finish(filled_path, output_path):
    layout = db.Layout()
    layout.read(filled_path)
    top = layout.top_cell()
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
    if not fill_cells:
        sys.exit(f"no fill cells in {filled_path}")
    count = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(fill_cells)
        region = db.Region(shapes)
        top.shapes(index).insert(region)
        count += region.count()
    layout.delete_cells(fill_cells)

    core = db.Box()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("sg13g2_") and \
           not layout.cell(instance.cell_index).name.startswith(IO_CELLS):
            core += instance.bbox()
    front_end = front_end_fill(layout, top, core)
    metal = metal_fill(layout, top)

    layout.write(output_path)
    print(f"wrote {output_path}: {count} metal fill shapes flattened into {top.name}; front-end fill {front_end}")
    print(f"own metal fill: {metal}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "merge":
        merge(*sys.argv[2:5])
    elif len(sys.argv) == 4 and sys.argv[1] == "finish":
        finish(*sys.argv[2:4])
    else:
        sys.exit(__doc__)
