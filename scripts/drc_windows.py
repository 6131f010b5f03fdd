#!/usr/bin/env python3
"""Runs the kit's DRC decks, the main rules and the extra rules, on the band between the core and the pad cells.

usage: drc_windows.py FINAL.gds OUT_DIR REPORT

The band holds the supply rings, the pad wires and the Activ and GatPoly fill that the GDS alone carries. It is
cut out of the GDS as four windows, one along each side of the core, which overlap at the corners. Each window
stops half a micron short of the core's cells and of the pad cells, so that no cell is cut. Each runs through
the kit's run_drc.py with its main and extra rules and without the density rules, which a window can't judge,
in DRC_WINDOW_PARTS processes (4 unless set) of one thread each. A marker that reaches within EDGE um of a
window's edge may come from the cut itself: it is counted by rule and not judged. Any other marker is a fault.
Every point of the band lies more than EDGE um inside some window, but for the band's first SHORT + EDGE um
beside the core's cells and beside the pad cells, which only the whole-die run of the main rules judges.
"""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from gds import IO_CELLS  # noqa: E402

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
EDGE = 2.0
SHORT = 0.5
PARTS = int(os.environ.get("DRC_WINDOW_PARTS", "4"))
TIMEOUT_S = 3600

# Rules whose presence in a window's report shows that both decks ran: the main deck's Activ:filler and
# Metal2 spacing, and the extra deck's fill spacing
REQUIRED = {"AFil.c1", "M2.b", "AFil.b", "GFil.c"}


def band_windows(layout, top):
    core = db.Box()
    pads = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(IO_CELLS):
            pads.append(instance.bbox())
        elif name.startswith("sg13g2_"):
            core += instance.bbox()
    if core.empty() or not pads:
        sys.exit("no core cells or no pad cells in the GDS")

    # The pad cells' inner edge on each side, from the pad cells beside the core on that side
    across = [box for box in pads if box.left < core.right and box.right > core.left]
    along = [box for box in pads if box.bottom < core.top and box.top > core.bottom]
    try:
        south = max(box.top for box in across if box.top <= core.bottom)
        north = min(box.bottom for box in across if box.bottom >= core.top)
        west = max(box.right for box in along if box.right <= core.left)
        east = min(box.left for box in along if box.left >= core.right)
    except ValueError:
        sys.exit("a side of the core has no pad cells")
    short = round(SHORT / layout.dbu)
    outer = db.Box(west + short, south + short, east - short, north - short)
    inner = core.enlarged(short, short)
    if not outer.contains(inner.p1) or not outer.contains(inner.p2):
        sys.exit("the pad cells' inner edge does not surround the core")
    return {"south": db.Box(outer.left, outer.bottom, outer.right, inner.bottom),
            "north": db.Box(outer.left, inner.top, outer.right, outer.top),
            "west": db.Box(outer.left, outer.bottom, inner.left, outer.top),
            "east": db.Box(inner.right, outer.bottom, outer.right, outer.top)}


def marker_boxes(item):
    boxes = []
    for value in item.each_value():
        for kind, getter in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge", "edge"),
                             ("is_edge_pair", "edge_pair"), ("is_path", "path"), ("is_text", "text")):
            if getattr(value, kind)():
                boxes.append(getattr(value, getter)().bbox())
                break
    return boxes


# A marker may lie in a cell below the window's top cell, in that cell's coordinates; each of the report's
# references of that cell places it in the window
def placements(database, item, top_name):
    cell = database.cell_by_id(item.cell_id())
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    return [reference.trans for reference in cell.each_reference()]


def read_markers(report_path, window, dbu, top_name, cut_rules):
    database = rdb.ReportDatabase("")
    database.load(str(report_path))
    inside = db.DBox(window.left * dbu + EDGE, window.bottom * dbu + EDGE,
                     window.right * dbu - EDGE, window.top * dbu - EDGE)
    faults, at_cut = [], 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        shapes = marker_boxes(item)
        where = placements(database, item, top_name)
        if not shapes or not where:
            faults.append((category, "a marker with no shape or no place"))
            continue
        for trans in where:
            box = db.DBox()
            for shape in shapes:
                box += shape.transformed(trans)
            if inside.contains(box.p1) and inside.contains(box.p2):
                faults.append((category, f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"))
            else:
                at_cut += 1
                cut_rules[category] = cut_rules.get(category, 0) + 1
    return faults, at_cut


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    given = sys.argv[1]
    gds_path, out_dir, report_path = (Path(argument).resolve() for argument in sys.argv[1:4])
    if not (DECKS / "run_drc.py").is_file():
        sys.exit(f"the kit's DRC runner {DECKS / 'run_drc.py'} is missing")
    out_dir.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    windows = band_windows(layout, top)

    lines = [f"The kit's main and extra DRC rules on the band between the core and the pad cells of {given}",
             f"{'window':6} {'box (um)':>44} {'rules':>6} {'faults':>6} {'at cut':>6}"]
    all_faults = []
    cut_rules = {}
    for side, window in windows.items():
        folder = out_dir / side
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.lyrdb"):
            old.unlink()
        clip = layout.clip(top.cell_index(), window)
        layout.rename_cell(clip, f"band_{side}")
        window_gds = folder / f"band_{side}.gds"
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(str(window_gds), options)

        command = [sys.executable, str(DECKS / "run_drc.py"), f"--path={window_gds}", f"--topcell=band_{side}",
                   f"--run_dir={folder}", f"--mp={PARTS}", "--density_thr=1", "--no_density"]
        with open(folder / "run_drc.log", "w") as log:
            try:
                subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S, cwd=folder)
            except subprocess.TimeoutExpired:
                sys.exit(f"drc-windows: FAIL (the {side} window ran past {TIMEOUT_S} s, see {folder}/run_drc.log)")
        # The runner merges its decks' reports into one; its exit status only says whether markers were found
        reports = list(folder.glob("*_full.lyrdb"))
        if len(reports) != 1:
            sys.exit(f"drc-windows: FAIL (the {side} window left no merged report, see {folder}/run_drc.log)")
        log_text = (folder / "run_drc.log").read_text(errors="replace")
        if "Traceback" in log_text or "generated an exception" in log_text:
            sys.exit(f"drc-windows: FAIL (a deck stopped in the {side} window, see {folder}/run_drc.log)")
        categories = rdb.ReportDatabase("")
        categories.load(str(reports[0]))
        names = {category.name() for category in categories.each_category()}
        missing = sorted(REQUIRED - names)
        if missing:
            sys.exit(f"drc-windows: FAIL (the {side} window's report lacks the rules {', '.join(missing)}, "
                     f"see {folder}/run_drc.log)")
        rules = len(names)
        faults, at_cut = read_markers(reports[0], window, layout.dbu, f"band_{side}", cut_rules)
        box = f"({window.left * layout.dbu:.1f}, {window.bottom * layout.dbu:.1f}) to " \
              f"({window.right * layout.dbu:.1f}, {window.top * layout.dbu:.1f})"
        lines.append(f"{side:6} {box:>44} {rules:6d} {len(faults):6d} {at_cut:6d}")
        all_faults += [(side, rule, where) for rule, where in faults]

    lines.append("markers at the cut, by rule: " +
                 (", ".join(f"{rule} {count}" for rule, count in sorted(cut_rules.items(), key=lambda x: (-x[1], x[0])))
                  or "none"))

    # A marker where two windows overlap is listed once, with both windows
    distinct = {}
    for side, rule, where in all_faults:
        distinct.setdefault((rule, where), []).append(side)
    for (rule, where), sides in list(distinct.items())[:50]:
        lines.append(f"fault: {rule} at {where}, {' and '.join(sides)} window{'s' if len(sides) > 1 else ''}")
    if len(distinct) > 50:
        lines.append(f"... and {len(distinct) - 50} more")
    verdict = "FAIL" if all_faults else "PASS"
    lines.append(f"drc-windows: {verdict} ({len(distinct)} markers of the kit's rules in the band)")
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if all_faults else 0)


if __name__ == "__main__":
    main()
