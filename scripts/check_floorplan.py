#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py PLACED.def SETTINGS.tcl LEF [LEF ...]

Prints one line per check and exits 1 when any fails or can't be judged.
"""

import re
import sys
from collections import defaultdict

# Floorplan targets of the specification
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
# Outline fixed at RTL freeze
FROZEN_CORE_UM = (2575.20, 1980.72)
FROZEN_DIE_UM = (3335.52, 2744.28)
MACRO_GAP_UM = 40.0
MACRO_HALO_UM = 5.0
CORNER_KEEPOUT_UM = 60.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"TopMetal1", "TopMetal2"}

# Signal pads by side, in the pinout's order (west and east from north to south,
# north and south from west to east)
PAD_SIDES = {
    "west": ["rmii_a_txd_1", "rmii_a_txd_0", "rmii_a_tx_en", "rmii_a_rxd_1", "rmii_a_rxd_0",
             "rmii_a_crs_dv", "rmii_a_rx_er", "rmii_b_txd_1", "rmii_b_txd_0", "rmii_b_tx_en",
             "rmii_b_rxd_1", "rmii_b_rxd_0", "rmii_b_crs_dv", "rmii_b_rx_er"],
    "north": ["rmii_ref_clk", "core_clk", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_tck",
              "jtag_trst_n"],
    "east": ["tdm_bclk", "tdm_fsync", "tdm_din_0", "tdm_din_1", "tdm_din_2", "tdm_din_3",
             "tdm_dout_0", "tdm_dout_1", "tdm_dout_2", "tdm_dout_3"],
    "south": ["rst_n", "test_mode", "scan_en", "mclk_ref", "ptp_pps", "status_3", "status_2",
              "status_1", "status_0"],
}
SUPPLY_PADS = {"west": 4, "north": 8, "east": 4, "south": 8}

# Scan chains: inputs, outputs and the flop that must end each chain
CHAINS = [("tdm_din_0", "tdm_dout_0", "u_playout.tdm_dout[0]"),
          ("tdm_din_1", "tdm_dout_1", "u_playout.tdm_dout[1]"),
          ("tdm_din_2", "tdm_dout_2", "u_playout.tdm_dout[2]"),
          ("tdm_din_3", "tdm_dout_3", "u_playout.tdm_dout[3]"),
          ("tdm_bclk", "status_1", "u_status_pins.status[1]"),
          ("tdm_fsync", "status_0", "u_status_pins.status[0]")]
CHAIN_BALANCE = 0.01

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "rows": [], "nets": defaultdict(list)}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif re.match(r"^(COMPONENTS|NETS)\s+\d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    store_statement(design, section, statement.strip())
                    statement = ""
    return design


def store_statement(design, section, text):
    if not text.startswith("- "):
        return
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), float(match.group(3)), float(match.group(4)), match.group(5))
    else:
        name = text.split()[1].replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]


def core_box(design):
    if not design["rows"]:
        return None
    xs0 = [row[0] for row in design["rows"]]
    ys0 = [row[1] for row in design["rows"]]
    xs1 = [row[0] + row[2] * row[3] for row in design["rows"]]
    return min(xs0), min(ys0), max(xs1), max(ys0)


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    def_path, settings_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_lef_sizes(lefs)
    design = read_def(def_path)
    settings = open(settings_path).read()
    dbu = design.get("dbu")
    if not dbu or "die" not in design or not design["components"]:
        print(f"FAIL read: {def_path} has no units, die or components")
        return 1
    row_height = sizes.get("CoreSite", (0, 3.78))[1] if "CoreSite" in sizes else 3.78

    # Core outline and utilization
    box = core_box(design)
    x0, y0, x1, y1 = box
    y1 += row_height * dbu
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    report("core aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
           f"{width:.1f} x {height:.1f} um, {aspect:.3f} against {ASPECT}")
    die_width = (design["die"][2] - design["die"][0]) / dbu
    die_height = (design["die"][3] - design["die"][1]) / dbu
    report("frozen outline",
           abs(width - FROZEN_CORE_UM[0]) < 0.005 and abs(height - FROZEN_CORE_UM[1]) < 0.005
           and abs(die_width - FROZEN_DIE_UM[0]) < 0.005 and abs(die_height - FROZEN_DIE_UM[1]) < 0.005,
           f"core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um against "
           f"{FROZEN_CORE_UM[0]:.2f} x {FROZEN_CORE_UM[1]:.2f} and {FROZEN_DIE_UM[0]:.2f} x {FROZEN_DIE_UM[1]:.2f}")

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    macros = {}
    pads = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += w * h
            macros[name] = (master, x / dbu, y / dbu, w, h, orient)
        elif master.startswith("sg13g2_IOPad"):
            pads[name] = (x / dbu, y / dbu, orient, master)
        elif master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill", "sg13g2_decap")):
            continue
        else:
            cell_area += w * h
    report("views", not missing, f"masters without a LEF size: {sorted(missing)[:5]}" if missing else "every master sized")
    utilization = (cell_area + macro_area) / (width * height)
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.2f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2) "
           f"against {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.1f} points")

    # Macros: count, orientation, gaps, corners, halos and places by function
    report("macro count", len(macros) == 11, f"{len(macros)} macros")
    core_um = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
    faults = []
    for name, (master, mx, my, w, h, orient) in macros.items():
        if orient != "N":
            faults.append(f"{name} is {orient}, pins must face the channel below")
        if mx < core_um[0] or my < core_um[1] or mx + w > core_um[2] or my + h > core_um[3]:
            faults.append(f"{name} leaves the core")
        near_x = min(mx - core_um[0], core_um[2] - mx - w)
        near_y = min(my - core_um[1], core_um[3] - my - h)
        if near_x < CORNER_KEEPOUT_UM and near_y < CORNER_KEEPOUT_UM:
            faults.append(f"{name} sits in a core corner")
    items = list(macros.items())
    for i, (name, (_, ax, ay, aw, ah, _o)) in enumerate(items):
        for other, (_, bx, by, bw, bh, _p) in items[i + 1:]:
            dx = max(bx - (ax + aw), ax - (bx + bw), 0.0)
            dy = max(by - (ay + ah), ay - (by + bh), 0.0)
            if max(dx, dy) < MACRO_GAP_UM - 0.01:
                faults.append(f"{name} and {other} are {max(dx, dy):.1f} um apart")
    report("macro placement", not faults, "; ".join(faults[:4]) if faults else "orientation N, 40 um gaps, corners clear")

    centre = (core_um[0] + core_um[2]) / 2
    places = []
    for bank in range(4):
        tx = [m for n, m in macros.items() if f"g_tx_bank[{bank}]" in n]
        jb = [m for n, m in macros.items() if f"g_jitter_bank[{bank}]" in n]
        if len(tx) != 1 or len(jb) != 1:
            places.append(f"bank {bank} not found")
            continue
        if not tx[0][1] + tx[0][3] <= centre + 1:
            places.append(f"transmit bank {bank} east of centre")
        if not jb[0][1] >= centre - 1:
            places.append(f"jitter bank {bank} west of centre")
        if abs(tx[0][2] - jb[0][2]) > 1:
            places.append(f"bank {bank} rows differ")
    banks_y = [m[2] for n, m in macros.items() if "g_tx_bank" in n]
    north = [m for n, m in macros.items() if "u_fifo_ram" in n or "u_template_ram" in n]
    if banks_y and any(m[2] < max(banks_y) for m in north):
        places.append("a frame FIFO or the template memory is below the banks")
    report("macro places", not places, "; ".join(places) if places else "transmit banks west, jitter banks east, FIFOs and templates north")

    # Keep-out: no standard cell within the halo of a macro
    halo_faults = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("RM_", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if master not in sizes:
            continue
        w, h = sizes[master]
        cx0, cy0 = x / dbu, y / dbu
        for mname, (_, mx, my, mw, mh, _o) in macros.items():
            if cx0 + w > mx - MACRO_HALO_UM and cx0 < mx + mw + MACRO_HALO_UM and \
               cy0 + h > my - MACRO_HALO_UM and cy0 < my + mh + MACRO_HALO_UM:
                halo_faults += 1
                break
    report("macro halos", halo_faults == 0, f"{halo_faults} cells within {MACRO_HALO_UM} um of a macro")

    # Pads: side and order
    die_w = (design["die"][2] - design["die"][0]) / dbu
    die_h = (design["die"][3] - design["die"][1]) / dbu
    def side_of(x, y):
        distances = {"west": x, "east": die_w - x, "south": y, "north": die_h - y}
        return min(distances, key=distances.get)
    pad_faults = []
    for side, names in PAD_SIDES.items():
        found = []
        for pad in names:
            entry = pads.get(f"u_pad_{pad}")
            if entry is None:
                pad_faults.append(f"{pad} missing")
                continue
            if side_of(entry[0], entry[1]) != side:
                pad_faults.append(f"{pad} on the {side_of(entry[0], entry[1])} side")
            found.append((entry[0], entry[1], pad))
        key = (lambda item: -item[1]) if side in ("west", "east") else (lambda item: item[0])
        order = [item[2] for item in sorted(found, key=key)]
        if order != [pad for pad in names if f"u_pad_{pad}" in pads]:
            pad_faults.append(f"{side} order {order}")
        supplies = [n for n, e in pads.items() if re.search(r"(vdd|vss)", n) and side_of(e[0], e[1]) == side]
        if len(supplies) != SUPPLY_PADS[side]:
            pad_faults.append(f"{side} has {len(supplies)} supply pads")
    north = sorted((e[0], n) for n, e in pads.items() if side_of(e[0], e[1]) == "north")
    order = [n for _, n in north]
    if "u_pad_jtag_tdo" in order and "u_pad_jtag_tck" in order and \
       abs(order.index("u_pad_jtag_tdo") - order.index("u_pad_jtag_tck")) != 1:
        pad_faults.append("jtag_tdo is not beside jtag_tck")
    report("pad sides", not pad_faults, "; ".join(pad_faults[:4]) if pad_faults else "40 signal pads on their sides in order, 24 supply pads")

    # Scan chains traced through the nets, across buffers and delay cells
    output_of = {}
    sinks = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            sinks[net].append((inst, pin))
            if pin in ("Q", "X", "Y", "p2c"):
                output_of[inst] = net

    def master_of(inst):
        return design["components"].get(inst, ("",))[0]

    # Loads reached through buffers, delay cells and pairs of inverters
    def loads(net, inverted=False, depth=0):
        found = []
        for inst, pin in sinks.get(net, []):
            master = master_of(inst)
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A" and depth < 40:
                found += loads(output_of.get(inst), inverted, depth + 1)
            elif master.startswith("sg13g2_inv") and pin == "A" and depth < 40:
                found += loads(output_of.get(inst), not inverted, depth + 1)
            elif not inverted:
                found.append((inst, pin))
        return found

    lengths = []
    chain_faults = []
    for scan_in, scan_out, last_flop in CHAINS:
        current = output_of.get(f"u_pad_{scan_in}")
        length = 0
        last = None
        seen = set()
        ends_at_pad = False
        while current and current not in seen:
            seen.add(current)
            reached = loads(current)
            if any(inst == f"u_pad_{scan_out}" for inst, pin in reached):
                ends_at_pad = True
            step = [(inst, pin) for inst, pin in reached
                    if (pin == "SCD" and master_of(inst).startswith("sg13g2_sdf"))
                    or (pin == "D" and master_of(inst).startswith("sg13g2_dllrq"))]
            if len(step) != 1:
                break
            inst = step[0][0]
            if master_of(inst).startswith("sg13g2_sdf"):
                length += 1
                last = inst
            current = output_of.get(inst)
        if not ends_at_pad:
            chain_faults.append(f"{scan_in} does not reach {scan_out}")
        if last is None or not last.startswith(f"u_core.{last_flop}"):
            chain_faults.append(f"{scan_in} ends on {last}")
        lengths.append(length)
    if not lengths or min(lengths) == 0 or (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
        chain_faults.append(f"unbalanced lengths {lengths}")
    report("scan chains", not chain_faults, "; ".join(chain_faults[:4]) if chain_faults else f"six chains of {lengths} flops")

    # Routing layers of the flow's settings
    signal = re.search(r"set\s+signal_layers\s+\{([^}]*)\}", settings)
    layers = signal.group(1).split() if signal else []
    report("routing layers", layers == SIGNAL_LAYERS, f"signal layers {layers}")
    supply = re.search(r"set\s+supply_layers\s+\{([^}]*)\}", settings)
    supply_layers = set(supply.group(1).split()) if supply else set()
    report("grid layers", SUPPLY_LAYERS <= supply_layers and "Metal5" in supply_layers,
           f"supply layers {sorted(supply_layers)}")

    print(f"{len(failures)} checks failed" if failures else "all floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
