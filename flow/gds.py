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
