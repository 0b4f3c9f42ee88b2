#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SRAM_512 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_256 = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# FLOORPLAN TARGETS
PARTITION_UTILIZATION = 0.62   # standard cells over core minus macros, at the start
TOP_UTILIZATION = 0.50         # same, over region T and the band
TOP_MAX_UTILIZATION = 0.70
CHANNEL = 40.0                 # between partitions, wires and repeaters only
NOTCH_SHARE = 0.20             # of the bounding rectangle
MACRO_GAP = 40.0               # between neighbouring SRAMs
BACK_GAP = 20.0                # between SRAMs whose pin edges face away from each other
PIN_HALO = 20.0                # free rows in front of an SRAM's pin edge
SIDE_HALO = 10.0               # beside an SRAM's other edges
T_SIDE_CHANNEL = 80.0          # each side of T's SRAM stack, the only way across it below Metal5
PARTITION_MARGIN_X = 21 * SITE_WIDTH
PARTITION_MARGIN_Y = 3 * ROW_HEIGHT
TOP_MARGIN_X = 42 * SITE_WIDTH
TOP_MARGIN_Y = 5 * ROW_HEIGHT


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"plan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


# Flops are swapped for these after the floorplan, so the core is sized with them.
SCAN_FLOPS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
}


def liberty_areas(path):
    text = open(path).read()
    return {name: float(area) for name, area in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text)}


def tie_area(netlist, areas):
    """The flow gives every tied pin a tie cell of its own; count those pins."""
    text = open(netlist).read()
    added = 0.0
    for cell, net in re.findall(r"(sg13g2_tie(?:hi|lo))\s+\S+\s*\(\s*\.L_(?:HI|LO)\((\S+?)\)", text):
        pins = len(re.findall(r"\(%s\)" % re.escape(net), text)) - 1
        added += (pins - 1) * areas[cell]
    return added


def cell_area(report, liberty, netlist):
    """Standard-cell area after the scan swap and the tie cells, and macro area, from synthesis."""
    areas = liberty_areas(liberty)
    cells = macros = None
    macro_area = 0.0
    scan_growth = 0.0
    for line in open(report):
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not found:
            continue
        count, area, name = int(found.group(1)), float(found.group(2)), found.group(3)
        if name == "cells":
            cells = area
        elif name in SCAN_FLOPS:
            scan_growth += count * (areas[SCAN_FLOPS[name]] - areas[name])
        elif not name.startswith("sg13g2_"):
            macro_area += area
            macros = (macros or 0) + count
    if cells is None:
        sys.exit(f"plan: no cell total in {report}")
    return cells - macro_area + scan_growth + tie_area(netlist, areas), macro_area


def fitter(args):
    sram_w, sram_h = lef_size(args.sram512_lef, SRAM_512)
    std_area, macro_area = cell_area(args.cells, args.liberty, args.netlist)
    core_w = up(up(sram_w + MACRO_GAP, SITE_WIDTH) + sram_w, SITE_WIDTH)
    sram_area = 3 * sram_w * sram_h
    core_h = up((std_area / PARTITION_UTILIZATION + sram_area) / core_w, ROW_HEIGHT)
    core_h = max(core_h, up(2 * sram_h + 3 * PIN_HALO + 20 * ROW_HEIGHT, ROW_HEIGHT))
    die_w = core_w + 2 * PARTITION_MARGIN_X
    die_h = core_h + 2 * PARTITION_MARGIN_Y
    x0, y0 = PARTITION_MARGIN_X, PARTITION_MARGIN_Y
    table_y = y0 + down(core_h - sram_h, ROW_HEIGHT)
    plan = {
        "level": "clf_fitter",
        "die": [0.0, 0.0, die_w, die_h],
        "core": [x0, y0, x0 + core_w, y0 + core_h],
        "std_cell_area": std_area,
        "macro_area": sram_area,
        "utilization": std_area / (core_w * core_h - sram_area),
        "macros": {
            # tables along the edge away from the pins, pins (bottom edge in R0) facing the logic
            "table0": {"x": x0, "y": table_y, "orient": "R0"},
            "table1": {"x": x0 + up(sram_w + MACRO_GAP, SITE_WIDTH), "y": table_y, "orient": "R0"},
            # cluster buffer on the pin edge, left of the pins, flipped to face the logic
            "cluster": {"x": x0, "y": y0, "orient": "MX"},
        },
        "pins": {"side": "bottom", "from": x0 + sram_w + MACRO_GAP, "to": x0 + core_w},
        "sram": [sram_w, sram_h],
    }
    return plan


def top(args):
    part_w, part_h = lef_size(args.fitter_lef, "clf_fitter")
    sram_w, sram_h = lef_size(args.sram256_lef, SRAM_256)
    std_area, macro_area = cell_area(args.cells, args.liberty, args.netlist)
    sram_area = 6 * sram_w * sram_h
    x0, y0 = TOP_MARGIN_X, TOP_MARGIN_Y
    row_w = 3 * part_w + 2 * CHANNEL
    t_min = sram_w + 2 * T_SIDE_CHANNEL
    band_min = 2 * sram_h + 3 * PIN_HALO
    needed = std_area / TOP_UTILIZATION + sram_area

    def shape(band):
        core_h = 2 * part_h + band
        notch_w = up(NOTCH_SHARE * row_w * core_h / part_h, SITE_WIDTH)
        t_w = row_w - part_w - CHANNEL - notch_w
        return notch_w, t_w, t_w * part_h + row_w * band

    # The band grows until the top's cells fit at the target, but the notch grows
    # with it and narrows T, so T's SRAMs set the band's limit.
    band = up(band_min, ROW_HEIGHT)
    while shape(band)[2] < needed and shape(band + ROW_HEIGHT)[1] >= t_min:
        band += ROW_HEIGHT
    notch_w, t_w, free = shape(band)
    if t_w < t_min:
        sys.exit(f"plan: region T is {t_w:.1f} um wide, under the {t_min:.1f} um that a stripe-buffer SRAM and its side channels need")
    if std_area / (free - sram_area) > TOP_MAX_UTILIZATION:
        sys.exit(f"plan: the top's cells fill {100 * std_area / (free - sram_area):.0f}% of T and the band")
    core_w = up(row_w, SITE_WIDTH)
    core_h = up(2 * part_h + band, ROW_HEIGHT)
    die_w = core_w + 2 * x0
    die_h = core_h + 2 * y0
    band_y = y0 + part_h
    top_y = band_y + band
    t_x = x0 + part_w + CHANNEL
    t_right = x0 + core_w - notch_w
    # the notch reaches to the die's corner
    notch = [t_right, top_y, die_w, die_h]
    macros = {}
    for index in range(3):
        macros[f"u_fitter{index}"] = {"x": x0 + index * (part_w + CHANNEL), "y": y0, "orient": "MX"}
    macros["u_fitter3"] = {"x": x0, "y": top_y, "orient": "R0"}
    # stripe buffer: two facing pairs at the head of T, the lower SRAM of each pair
    # flipped. The classifier and merger then sit at T's foot, open to the band.
    # The pairs stand back to back. Cells between them would reach the rest
    # only through that gap's two ends, on the horizontal layers, and with a
    # 40 um gap they overflowed its left end; the gap is kept narrow and empty.
    strip = up(4 * PIN_HALO, ROW_HEIGHT)
    pair_h = 2 * sram_h + strip
    pair_pitch = up(pair_h + BACK_GAP, ROW_HEIGHT)
    sram_x = t_x + down((t_right - t_x - sram_w) / 2, SITE_WIDTH)
    head = down(y0 + core_h - SIDE_HALO - pair_h - pair_pitch, ROW_HEIGHT)
    for pair in range(2):
        base = head + pair * pair_pitch
        macros[f"stripe{2 * pair}"] = {"x": sram_x, "y": base, "orient": "MX"}
        macros[f"stripe{2 * pair + 1}"] = {"x": sram_x, "y": base + sram_h + strip, "orient": "R0"}
    blocked = [[sram_x, head + pair_h, sram_x + sram_w, head + pair_pitch]]
    # labeler: both SRAMs side by side along the top of the band, pins down, right
    # of T and under the notch. Under T they would close T's foot, its only open
    # edge below Metal5.
    label_y = down(top_y - sram_h, ROW_HEIGHT)
    label_x = up(t_right + MACRO_GAP, SITE_WIDTH)
    macros["label0"] = {"x": label_x, "y": label_y, "orient": "R0"}
    macros["label1"] = {"x": label_x + up(sram_w + MACRO_GAP, SITE_WIDTH), "y": label_y, "orient": "R0"}
    if label_x + 2 * sram_w + MACRO_GAP > x0 + core_w:
        sys.exit("plan: the labeler's SRAMs do not fit between T and the core's right edge")
    channels = [[x0 + part_w + index * (part_w + CHANNEL), y0, x0 + part_w + index * (part_w + CHANNEL) + CHANNEL, band_y]
                for index in range(2)]
    # pixel input registers: in the band at the head of the channel that
    # carries their wires up from the pins
    pixel_registers = [channels[0][0] - CHANNEL, band_y, channels[0][2] + CHANNEL, band_y + 14 * ROW_HEIGHT]
    plan = {
        "level": "clf_top",
        "die": [0.0, 0.0, die_w, die_h],
        "core": [x0, y0, x0 + core_w, y0 + core_h],
        "bounding_box_area": die_w * die_h,
        "notch": notch,
        "notch_share": (notch[2] - notch[0]) * (notch[3] - notch[1]) / (die_w * die_h),
        "band": [x0, band_y, x0 + core_w, top_y],
        "region_t": [t_x, top_y, t_right, y0 + core_h],
        "channels": channels,
        "blocked": blocked,
        "pixel_registers": pixel_registers,
        "partition": [part_w, part_h],
        "std_cell_area": std_area,
        "macro_area": sram_area,
        "utilization": std_area / (t_w * part_h + row_w * band - sram_area),
        "macros": macros,
        "pins": {
            "pixel": {"side": "bottom", "from": channels[0][0], "to": channels[0][2]},
            "event": {"side": "top", "from": t_x, "to": t_right},
            "host": {"side": "left", "from": band_y, "to": top_y},
        },
        "sram": [sram_w, sram_h],
    }
    return plan


def rounded(value):
    if isinstance(value, float):
        return round(value, 3)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return str(value)


def write(plan, out):
    plan = rounded(plan)
    with open(out + ".tcl", "w") as handle:
        handle.write(f"set ::plan {tcl(plan)}\n")
    with open(out + ".json", "w") as handle:
        json.dump(plan, handle, indent=1)
    die = " ".join(f"{value:.2f}" for value in plan["die"])
    core = " ".join(f"{value:.2f}" for value in plan["core"])
    with open(out + ".mk", "w") as handle:
        handle.write(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["clf_fitter", "clf_top"])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram512-lef")
    parser.add_argument("--sram256-lef")
    parser.add_argument("--fitter-lef")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan = rounded(fitter(args) if args.level == "clf_fitter" else top(args))
    write(plan, args.out)
    print(json.dumps({key: value for key, value in plan.items() if key not in ("macros", "pins")}, indent=1))


if __name__ == "__main__":
    main()
