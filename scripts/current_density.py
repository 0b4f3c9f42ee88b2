#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import sys

CURRENT_SHARE = 0.5
BUCKET_UM = 20.0
NODE_SHIFT_UM = 10.0
FLIPS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


# TECHNOLOGY LEF
def technology(path):
    """Half the DC current limit of each layer, and the cut layer between each pair of routing layers."""
    text = open(path).read()
    limits = {}
    order = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append((name, kind.group(1)))
        current = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
        if current:
            limits[name] = CURRENT_SHARE * float(current.group(1))
        elif "DCCURRENTDENSITY" in body:
            sys.exit(f"current_density: cannot read the current limit of {name} in {path}")
    between = {}
    for index, (name, kind) in enumerate(order):
        if kind == "CUT" and 0 < index < len(order) - 1:
            below, above = order[index - 1][0], order[index + 1][0]
            between[(below, above)] = between[(above, below)] = name
    cut_rects = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        for layer_name, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            if any(layer_name == cut for cut, kind in order if kind == "CUT"):
                cut_rects[name] = (layer_name, len(re.findall(r"RECT", rects)))
    return limits, between, cut_rects


# MACRO SUPPLY PINS
def macro_pins(paths):
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            shapes = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect and layer:
                        shapes.append((layer, *map(float, rect.groups())))
            masters[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), shapes)
    return masters


# DEF
def read_def(path, masters):
    """Grid shapes by layer as (x1, y1, x2, y2, width), and via arrays as (cut layer, x, y, cuts, reach)."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    vias = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section("VIAS"), re.S):
        layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body)
        if layers and size and spacing:
            # The DEF writer leaves out ROWCOL for a single cut.
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / units
            height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / units
            vias[name] = (layers.group(1), rows * columns, max(width, height) / 2 + 0.5)
    shapes = {}
    placed_vias = {}
    for net_entry in re.split(r";\s*\n", section("SPECIALNETS")):
        found = re.match(r"\s*-\s+(\S+)", net_entry)
        if not found:
            continue
        net = found.group(1)
        net_entry = re.sub(r"\+\s*USE\s+\w+", "", net_entry)
        for piece in re.split(r"\b(?:NEW|ROUTED)\b", net_entry)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", piece)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / units
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            tail = re.search(r"\)\s+(\w+)\s*$", piece.strip())
            if tail and points:
                via = tail.group(1)
                placed_vias.setdefault(net, []).append((via, *points[-1]))
            if width > 0:
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes.setdefault(net, {}).setdefault(layer, []).append(
                        (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, width))
    macros = []
    for entry in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found or found.group(2) not in masters:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        if place:
            macros.append((found.group(1), found.group(2), int(place.group(1)) / units, int(place.group(2)) / units,
                           place.group(3)))
    return shapes, vias, placed_vias, macros


class Shapes:
    """Rectangles of one net and layer, found by point through square buckets."""

    def __init__(self):
        self.buckets = {}

    def add(self, rect, kind):
        for bx in range(int(rect[0] // BUCKET_UM), int(rect[2] // BUCKET_UM) + 1):
            for by in range(int(rect[1] // BUCKET_UM), int(rect[3] // BUCKET_UM) + 1):
                self.buckets.setdefault((bx, by), []).append((rect, kind))

    def covering(self, x, y, slack=1e-3):
        return [(rect, kind) for rect, kind in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
                if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack]

    def at(self, x, y, slack=1e-3):
        found = self.covering(x, y, slack)
        return max(found, key=lambda item: item[0][4]) if found else None


def grid_of(net, shapes, macros, masters):
    layers = {}
    for layer, rects in shapes.get(net, {}).items():
        index = layers.setdefault(layer, Shapes())
        for rect in rects:
            index.add(rect, "grid")
    for name, master, x, y, orient in macros:
        (width, height), pins = masters[master]
        flip_x, flip_y = FLIPS.get(orient, (False, False))
        for layer, x1, y1, x2, y2 in pins:
            if flip_x:
                x1, x2 = width - x2, width - x1
            if flip_y:
                y1, y2 = height - y2, height - y1
            rect = (x + x1, y + y1, x + x2, y + y2, min(x2 - x1, y2 - y1))
            layers.setdefault(layer, Shapes()).add(rect, f"pin of {name}")
    return layers


def via_index(net, placed_vias, vias, cut_rects):
    index = {}
    undefined = {}
    for via, x, y in placed_vias.get(net, []):
        if via in vias:
            cut, cuts, reach = vias[via]
        elif via in cut_rects:
            cut, cuts = cut_rects[via]
            reach = 0.5
        else:
            undefined[via] = undefined.get(via, 0) + 1
            continue
        index.setdefault(cut, Shapes()).add((x - reach, y - reach, x + reach, y + reach, cuts), via)
    for via, count in sorted(undefined.items()):
        miss(f"via {via} of {net}, placed {count} times, has no definition the check can read")
    return index


def find_via(cut, cut_index, grid, lower, x1, y1, upper, x2, y2):
    """The via array that joins two nodes of the sign-off's grid."""
    if cut not in cut_index:
        return None
    found = cut_index[cut].at(x1, y1) or cut_index[cut].at(x2, y2)
    if found:
        return found

    # The sign-off may move each end of a via to a nearby node on that end's own
    # shape, so the via is then found where the two shapes cross. It counts only
    # when both shapes cover it and neither node is more than NODE_SHIFT_UM away.
    for x, y in ((x1, y2), (x2, y1)):
        found = cut_index[cut].at(x, y)
        if not found:
            continue
        rect = found[0]
        center = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if all(layer in grid and math.dist(node, center) <= NODE_SHIFT_UM and
               any(shape[0] <= center[0] <= shape[2] and shape[1] <= center[1] <= shape[3]
                   for shape, _ in grid[layer].covering(*node))
               for layer, node in ((lower, (x1, y1)), (upper, (x2, y2)))):
            return found
    return None


def check_level(level, run, def_path, limits, between, cut_rects, masters):
    files = sorted(glob.glob(os.path.join(run, "ir", "*.current.csv")))
    if not files:
        miss(f"{level}: no per-segment currents in {run}/ir")
        return
    shapes, vias, placed_vias, macros = read_def(def_path, masters)
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        if net not in shapes:
            miss(f"{level}: {net} has no special wiring in {def_path}")
            continue
        grid = grid_of(net, shapes, macros, masters)
        cut_index = via_index(net, placed_vias, vias, cut_rects)
        worst = {}
        unmatched = []
        cell_pins = [0, 0.0]
        rows = 0
        judged = {"segments": 0, "vias": 0}
        via_rows = 0
        via_currents = {}

        def judge(layer, density, unit, where, kind):
            judged[kind] += 1
            ratio = density / limits[layer]
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, where)

        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                miss(f"{level}: {path} does not start with the expected header")
                continue
            for row in reader:
                if len(row) != 7:
                    miss(f"{level}: {path} line {reader.line_num} is not a segment: {','.join(row)}")
                    break
                try:
                    lower, x1, y1, upper, x2, y2, amperes = row[0], float(row[1]), float(row[2]), row[3], \
                        float(row[4]), float(row[5]), abs(float(row[6]))
                except ValueError:
                    miss(f"{level}: {path} line {reader.line_num} does not parse: {','.join(row)}")
                    break
                rows += 1
                milliamperes = 1e3 * amperes
                if lower == upper:
                    layer = lower
                    shape = grid.get(layer) and grid[layer].at((x1 + x2) / 2, (y1 + y2) / 2)
                    if not shape:
                        # Supply pins inside standard cells are the cells' own, not the grid's.
                        if layer == "Metal1":
                            cell_pins[0] += 1
                            cell_pins[1] = max(cell_pins[1], milliamperes)
                        else:
                            unmatched.append(f"{layer} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})")
                        continue
                else:
                    layer = between.get((lower, upper))
                    shape = layer and find_via(layer, cut_index, grid, lower, x1, y1, upper, x2, y2)
                    if not shape:
                        unmatched.append(f"{lower} to {upper} at ({x1:g}, {y1:g}) and ({x2:g}, {y2:g})")
                        continue
                if layer not in limits:
                    unmatched.append(f"{layer} has no current limit")
                    continue
                if lower == upper:
                    judge(layer, milliamperes / shape[0][4], "mA/um", f"({x1:g}, {y1:g}) {shape[1]}", "segments")
                    continue

                # The sign-off can split one via array into parallel rows to different
                # nodes, so the rows' currents are summed for each array.
                via_rows += 1
                key = (layer, shape[0])
                via_currents[key] = (via_currents.get(key, (0.0, ""))[0] + milliamperes, shape[1])

        for (layer, rect), (milliamperes, via) in via_currents.items():
            where = f"({(rect[0] + rect[2]) / 2:g}, {(rect[1] + rect[3]) / 2:g}) {via} of {rect[4]} cuts"
            judge(layer, milliamperes / rect[4], "mA/cut", where, "vias")
        print(f"level {level} net {net} rows {rows}: judged {judged['segments']} segments and {judged['vias']} of"
              f" {len(placed_vias.get(net, []))} placed vias ({via_rows} rows), unmatched {len(unmatched)}")
        if rows == 0:
            miss(f"{level}: {path} holds no segment")
        for layer, (ratio, density, unit, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
            print(f"  {layer:9s} worst {density:.4g} {unit} against {limits[layer]:g}, ratio {ratio:.3f} at {where}")
            if ratio > 1.0:
                miss(f"{level}: {net} on {layer} carries {density:.4g} {unit}, over {limits[layer]:g} at {where}")
        if worst:
            layer, (ratio, *_) = max(worst.items(), key=lambda item: item[1][0])
            print(f"current_ratio {level} {net} {ratio:.3f} {layer}")
        print(f"  cell supply pins not judged: {cell_pins[0]} segments, at most {cell_pins[1]:.4g} mA")
        if unmatched:
            miss(f"{level}: {len(unmatched)} segments of {net} lie on no grid shape or via, such as {unmatched[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "RUN", "DEF"), required=True)
    args = parser.parse_args()
    for path in [args.tech_lef, *args.macro_lef, *(level[2] for level in args.level)]:
        if not os.path.isfile(path):
            miss(f"cannot read {path}")
    if misses:
        print(f"CURRENT DENSITY CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    limits, between, cut_rects = technology(args.tech_lef)
    for layer, limit in limits.items():
        print(f"limit {layer} {limit:g}")
    masters = macro_pins(args.macro_lef)
    for name, run, def_path in args.level:
        check_level(name, run, def_path, limits, between, cut_rects, masters)
    if misses:
        print(f"CURRENT DENSITY CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("CURRENT DENSITY CHECK PASSED")


if __name__ == "__main__":
    main()
