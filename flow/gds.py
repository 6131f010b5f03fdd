"""Streams a finished DEF, metal fill included, to GDS with the kit's cell layouts and the seal ring, and adds
the front-end fill.

usage: gds.py FINISHED.def SEALRING.gds OUTPUT.gds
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


def merge(def_path, sealring_path):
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
    return layout, top


# Activ and GatPoly fill in the band between the core and the pad cells, where nothing else is drawn on
# those layers. The kit's own pattern sizes are kept, Activ in the inner half and GatPoly in the outer one,
# so that the two never cross. Each band is four strips along the core's sides, each with its own grid from
# its lower left corner. The south and north strips run the band's whole width, and where a west or east
# strip meets them, its squares or bars closer than the pattern's space to theirs are left out.
FRONT_END_FILL = [((1, 22), 3.4, 3.4, 5.0, 5.0), ((5, 22), 5.0, 1.4, 10.0, 2.5)]
FRONT_END_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                    (46, 21)]
FRONT_END_CLEARANCE = 1.5
IO_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

# The kit's rules on the fill itself, in um (least width, greatest width, least space): Activ:filler AFil.a1,
# AFil.a and AFil.b, GatPoly:filler GFil.b, GFil.a and GFil.c. A space of at least FRONT_END_CLEARANCE to
# every layer of FRONT_END_LAYERS covers AFil.c, AFil.c1, AFil.d, AFil.e, AFil.i, GFil.d, GFil.e and GFil.f.
# GFil.j asks GatPoly fill over Activ fill to extend beyond it; the two bands never meet.
FRONT_END_RULES = {(1, 22): (1.0, 5.0, 0.42), (5, 22): (0.7, 5.0, 0.8)}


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
    clearance = int(FRONT_END_CLEARANCE * micron)

    # South, north, west and east strips between two rings around the core
    def strips(inner, outer):
        outside = core.enlarged(outer, outer)
        inside = core.enlarged(inner, inner)
        return [db.Box(outside.left, outside.bottom, outside.right, inside.bottom),
                db.Box(outside.left, inside.top, outside.right, outside.top),
                db.Box(outside.left, inside.bottom, inside.left, inside.top),
                db.Box(inside.right, inside.bottom, outside.right, inside.top)]

    added = []
    searched = []
    for band, (layer, width, height, step_x, step_y) in \
            zip([strips(margin, middle - margin), strips(middle + margin, gap - margin)], FRONT_END_FILL):
        space = round(FRONT_END_RULES[layer][2] * micron)
        w, h = round(width * micron), round(height * micron)
        sx, sy = round(step_x * micron), round(step_y * micron)
        placed = []
        for strip in band:
            # The search for drawn shapes reaches the clearance beyond the strip, and stays near it
            search = strip.enlarged(clearance, clearance)
            searched.append(search)
            drawn = db.Region()
            for source in FRONT_END_LAYERS:
                index = layout.find_layer(*source)
                if index is not None:
                    drawn += db.Region(top.begin_shapes_rec_overlapping(index, search))
            allowed = db.Region(strip) - drawn.sized(clearance)
            boxes = db.Region()
            for y in range(strip.bottom, strip.top - h + 1, sy):
                for x in range(strip.left, strip.right - w + 1, sx):
                    boxes.insert(db.Box(x, y, x + w, y + h))
            boxes.merged_semantics = False
            placed.append(boxes.inside(allowed))

        # West and east strips clear of the south and north strips' shapes by the pattern's space
        south_north = db.Region([box.enlarged(space - 1, space - 1) for region in placed[:2]
                                 for box in (polygon.bbox() for polygon in region.each())])
        shapes = placed[0] + placed[1]
        for region in placed[2:]:
            shapes += region.not_interacting(south_north)
        top.shapes(layout.layer(*layer)).insert(shapes)
        added.append(f"{shapes.count()} on {layer[0]}/{layer[1]}")

    problems = check_front_end_fill(layout, top, searched)
    if problems:
        sys.exit(f"front-end fill breaks the kit's fill rules: {'; '.join(problems)}")
    return ", ".join(added)


# Each fill shape against the rules above; drawn shapes are searched for in the given boxes, which hold the fill
def check_front_end_fill(layout, top, searched):
    micron = 1.0 / layout.dbu
    problems = []
    fills = {}
    for layer, (width_min, width_max, space) in FRONT_END_RULES.items():
        fill = layer_region(layout, top, *layer)
        fills[layer] = fill
        raw = fill.dup()
        raw.merged_semantics = False
        odd = sum(1 for polygon in raw.each() if not polygon.is_box() or
                  min(polygon.bbox().width(), polygon.bbox().height()) < round(width_min * micron) or
                  min(polygon.bbox().width(), polygon.bbox().height()) > round(width_max * micron))
        name = f"{layer[0]}/{layer[1]}"
        if odd:
            problems.append(f"{odd} {name} shapes not boxes of {width_min} to {width_max} um")
        if fill.merged().count() != raw.count():
            problems.append(f"{name} shapes touch or overlap")
        close = fill.space_check(round(space * micron)).count()
        if close:
            problems.append(f"{close} {name} pairs closer than {space} um")
        outside = fill.dup()
        for search in searched:
            outside -= db.Region(search)
        if not outside.is_empty():
            problems.append(f"{outside.count()} {name} shapes outside the boxes searched")
        for source in FRONT_END_LAYERS:
            index = layout.find_layer(*source)
            if index is None:
                continue
            drawn = db.Region()
            for search in searched:
                drawn += db.Region(top.begin_shapes_rec_overlapping(index, search))
            if not drawn.is_empty():
                near = fill.separation_check(drawn, round(FRONT_END_CLEARANCE * micron)).count() + \
                    (fill & drawn).count()
                if near:
                    problems.append(f"{near} {name} shapes within {FRONT_END_CLEARANCE} um of {source[0]}/{source[1]}")
    overlap = (fills[(1, 22)] & fills[(5, 22)]).count()
    if overlap:
        problems.append(f"{overlap} GatPoly fill shapes over Activ fill")
    return problems


def layer_region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()


def flatten_cells(layout, top, cells):
    count = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
        region = db.Region(shapes)
        top.shapes(index).insert(region)
        count += region.count()
    layout.delete_cells(cells)
    return count


def def_fill_count(def_path):
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("FILLS "):
                return int(line.split()[1])
            if line.startswith(("SPECIALNETS ", "NETS ")):
                break
    return 0


# The DEF's fill arrives in a cell of its own and becomes shapes of the top cell, so that the cells left are
# exactly those of the database
def stream(def_path, sealring_path, output_path):
    layout, top = merge(def_path, sealring_path)
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
    expected = def_fill_count(def_path)
    count = flatten_cells(layout, top, fill_cells) if fill_cells else 0
    if expected == 0 or count != expected:
        sys.exit(f"{def_path} holds {expected} fill shapes and the GDS {count}")

    core = db.Box()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("sg13g2_") and \
           not layout.cell(instance.cell_index).name.startswith(IO_CELLS):
            core += instance.bbox()
    front_end = front_end_fill(layout, top, core)

    layout.write(output_path)
    cells = sum(1 for _ in layout.each_cell())
    print(f"wrote {output_path}: top cell {top.name}, {cells} cells, {count} metal fill shapes from the DEF, "
          f"front-end fill {front_end}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stream(*sys.argv[1:4])
