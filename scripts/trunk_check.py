#!/usr/bin/env python3
import argparse
import os
import re
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_FACTOR = 2.0
# Wire below Metal4 on a trunk net counts as pin access only within this
# distance of one of the net's own pins; anything longer is a trunk run on the
# wrong layer.
PIN_ACCESS_UM = 2.0

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


# TECHNOLOGY LEF
def layer_rules(path):
    rules = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
        if width and (spacing or table):
            rules[name] = (float(width.group(1)), float(spacing.group(1) if spacing else table.group(1)))
    return rules


def via_pads(path, layers):
    """Metal shapes of the technology LEF's vias on the given layers, relative to the via's origin."""
    pads = {}
    text = open(path).read()
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer in layers:
                pads.setdefault(name, []).append((layer, *map(float, rect.groups())))
    return pads


# MACRO AND CELL VIEWS
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sequential_cells(path):
    text = open(path).read()
    cells = set()
    gates = set()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        # A clock gate passes the trunk on like a buffer.
        if "clock_gating_integrated_cell" in body:
            gates.add(match.group(1))
        elif re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            cells.add(match.group(1))
    return cells, gates


def pending_keys(path):
    keys = []
    for line in open(path):
        key = line.split()[0] if line.split() else ""
        if key and not key.startswith("#"):
            keys.append(key)
    return keys


# DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    rules = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section("NONDEFAULTRULES"), re.S):
        for layer, width, spacing in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", body):
            rules.setdefault(name, {})[layer] = (int(width) / units, int(spacing) / units if spacing else None)
    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = (master, (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None)
    pins = {}
    for entry in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        place = found and re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(2))
        if place:
            pins[found.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    vias = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section("VIAS"), re.S):
        values = {key: [int(value) for value in found.split()] for key, found in
                  re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+([\d\s]+?)\s*(?=\+|$)", body)}
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        if layers and all(key in values for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL")):
            rows, columns = values["ROWCOL"]
            width = (columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]) / units
            height = (rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]) / units
            bottom_x, bottom_y, top_x, top_y = (value / units for value in values["ENCLOSURE"])
            vias[name] = [(layers.group(1), -width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y),
                          (layers.group(2), -width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)]
    nets = {}
    neighbours = []
    for entry in re.split(r";\s*\n", section("NETS")):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        head, _, routes = rest.partition("+ ROUTED")
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
        wires = read_wires(routes, units) if routes else []
        if "+ USE CLOCK" in head:
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
            nets[name] = {"terms": terms, "rule": rule.group(1) if rule else None, "wires": wires}
        neighbours.append((name, rule.group(1) if rule else None, wires))
    special = []
    for entry in re.split(r";\s*\n", section("SPECIALNETS")):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            special.append((found.group(1), read_special(found.group(2), units)))
    return {"units": units, "rules": rules, "components": components, "pins": pins, "nets": nets,
            "neighbours": neighbours, "special": special, "vias": vias}


def read_special(routes, units):
    """Each special piece as (layer, width, points, via)."""
    pieces = []
    routes = re.sub(r"\+\s*USE\s+\w+", "", routes)
    for piece in re.split(r"\b(?:NEW|ROUTED)\b", routes)[1:]:
        head = re.match(r"\s*(\S+)\s+(\d+)", piece)
        if not head:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        via = re.search(r"\)\s+(\w+)\s*$", piece.strip())
        pieces.append((head.group(1), int(head.group(2)) / units, points, via.group(1) if via else None))
    return pieces


def read_wires(routes, units):
    """Each routed piece as (layer, x1, y1, x2, y2, kind, extra): kind is wire, taper, via (extra: its name)
    or patch (extra: its rectangle); a via or a patch has no length."""
    wires = []
    for piece in re.split(r"\bNEW\b", routes):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        patch = None
        kind = "taper" if "TAPER" in tokens else "wire"
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                patch = tuple(int(value) / units for value in tokens[index + 2:index + 6])
                index += 7
                continue
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                index = tokens.index(")", index) + 1
                continue
            index += 1
        via = tokens[-1] if tokens[-1] not in (")", ";") and len(points) == 1 and not patch else None
        for start, end in zip(points, points[1:]):
            wires.append((layer, *start, *end, kind, None))
        if len(points) == 1:
            if patch:
                wires.append((layer, *points[0], *points[0], "patch", patch))
            else:
                wires.append((layer, *points[0], *points[0], "via", via))
    return wires


def footprint(master, place, sizes):
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def crosses(wire, box):
    _, x1, y1, x2, y2, _, _ = wire
    return min(x1, x2) < box[2] and box[0] < max(x1, x2) and min(y1, y2) < box[3] and box[1] < max(y1, y2)


BUCKET_UM = 5.0


def buckets(rect, margin=0.0):
    for bx in range(int((rect[0] - margin) // BUCKET_UM), int((rect[2] + margin) // BUCKET_UM) + 1):
        for by in range(int((rect[1] - margin) // BUCKET_UM), int((rect[3] + margin) // BUCKET_UM) + 1):
            yield bx, by


def gap(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def net_shapes(wires, rule, widths, pads, vias, layers):
    """Metal rectangles of a routed net on the given layers; wires end half a width past their points."""
    for layer, x1, y1, x2, y2, kind, extra in wires:
        if kind in ("wire", "taper") and layer in layers:
            half = (rule.get(layer, (widths[layer],))[0] if rule and kind == "wire" else widths[layer]) / 2
            yield layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), kind
        elif kind == "patch" and layer in layers:
            yield layer, (x1 + extra[0], y1 + extra[1], x1 + extra[2], y1 + extra[3]), kind
        elif kind == "via":
            for pad_layer, px1, py1, px2, py2 in pads.get(extra, []) + vias.get(extra, []):
                if pad_layer in layers:
                    yield pad_layer, (x1 + px1, y1 + py1, x1 + px2, y1 + py2), kind


def special_shapes(pieces, pads, vias, layers):
    """Supply stripes end at their points."""
    for layer, width, points, via in pieces:
        if via and points:
            x, y = points[-1]
            for pad_layer, px1, py1, px2, py2 in pads.get(via, []) + vias.get(via, []):
                if pad_layer in layers:
                    yield pad_layer, (x + px1, y + py1, x + px2, y + py2)
        if width > 0 and layer in layers:
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                horizontal = y1 == y2
                yield layer, (min(x1, x2), min(y1, y2) - half, max(x1, x2), max(y1, y2) + half) if horizontal else \
                    (min(x1, x2) - half, min(y1, y2), max(x1, x2) + half, max(y1, y2))


def measure_spacing(design, trunk, limits, widths, pads):
    """The least distance from each trunk net's Metal4 and Metal5 wires to any other net's metal."""
    layers = set(limits)
    mine = {}
    wanted = set()
    for name, net in trunk.items():
        rule = design["rules"].get(net["rule"], {})
        for layer, rect, kind in net_shapes(net["wires"], rule, widths, {}, {}, layers):
            if kind == "wire":
                mine.setdefault(name, []).append((layer, rect))
                wanted.update((layer, bucket) for bucket in buckets(rect, limits[layer][1]))
    index = {}

    def add(owner, layer, rect):
        for bucket in buckets(rect):
            if (layer, bucket) in wanted:
                index.setdefault((layer, bucket), []).append((owner, rect))

    for owner, rule_name, wires in design["neighbours"]:
        for layer, rect, _ in net_shapes(wires, design["rules"].get(rule_name, {}), widths, pads, design["vias"], layers):
            add(owner, layer, rect)
    for owner, pieces in design["special"]:
        for layer, rect in special_shapes(pieces, pads, design["vias"], layers):
            add(owner, layer, rect)
    least = {}
    for name, shapes in mine.items():
        for layer, rect in shapes:
            for bucket in buckets(rect, limits[layer][1]):
                for owner, other in index.get((layer, bucket), []):
                    if owner == name:
                        continue
                    apart = gap(rect, other)
                    if name not in least or apart < least[name][0]:
                        least[name] = (apart, layer, owner, rect)
    return least


def distance(point, box):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0.0)


def check(level, path, limits, widths, pads, sizes, cells, sequential, gates, sram_pattern, pending, report, runs_table):
    design = read_def(path)
    components = design["components"]
    srams = {name: footprint(master, place, sizes) for name, (master, place) in components.items()
             if re.match(sram_pattern, master) and place}

    def is_sink(owner):
        if owner == "PIN":
            return False
        master = components[owner][0]
        return master in sequential or master in sizes

    def pin_places(terms):
        places = []
        for owner, pin in terms:
            if owner == "PIN":
                if pin in design["pins"]:
                    places.append(design["pins"][pin] * 2)
            elif components[owner][1]:
                master, place = components[owner]
                places.append(footprint(master, place, cells if master in cells else sizes))
        return places

    trunk = {name: net for name, net in design["nets"].items() if not any(is_sink(owner) for owner, _ in net["terms"])}
    print(f"level {level}")
    print(f"clock_nets {len(design['nets'])}")
    print(f"clock_gates {sum(1 for master, _ in components.values() if master in gates)}")
    print(f"trunk_nets {len(trunk)}")

    # GATED TRUNK
    # The trunk nets that drive a clock gate or lie below one, through
    # buffers, inverters and further gates, down to the last buffer level
    # before the leaves. They are counted apart and judged on the rule with
    # the rest, unless the pending list has a row trunk:LEVEL:gated.
    net_of = {(owner, pin): name for name, net in design["nets"].items() for owner, pin in net["terms"]}
    todo = [net_of[(owner, "GCLK")] for owner, (master, _) in components.items()
            if master in gates and (owner, "GCLK") in net_of]
    below = set()
    while todo:
        name = todo.pop()
        if name in below:
            continue
        below.add(name)
        for owner, pin in design["nets"][name]["terms"]:
            if owner == "PIN":
                continue
            master = components[owner][0]
            if (pin == "A" and re.match(r"sg13g2_(buf|inv)_", master)) or (pin == "CLK" and master in gates):
                todo += [net_of[(owner, output)] for output in ("X", "Y", "GCLK") if (owner, output) in net_of]
    gated = {name for name in trunk if name in below or any(
        owner != "PIN" and pin == "CLK" and components[owner][0] in gates for owner, pin in trunk[name]["terms"])}
    gated_length = {}
    longest = (0.0, "")
    for name in gated:
        net_length = 0.0
        for layer, x1, y1, x2, y2, _, _ in trunk[name]["wires"]:
            gated_length[layer] = gated_length.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
            net_length += abs(x2 - x1) + abs(y2 - y1)
        longest = max(longest, (net_length, name))
    print(f"gated_trunk_nets {len(gated)}")
    print(f"gated_trunk_nets_on_the_rule {sum(1 for name in gated if trunk[name]['rule'])}")
    print(f"gated_trunk_wire_um {sum(gated_length.values()):.1f}")
    for layer in sorted(gated_length):
        print(f"gated_trunk_wire_{layer}_um {gated_length[layer]:.1f}")
    if gated:
        print(f"gated_trunk_longest_um {longest[0]:.1f} {longest[1]}")
    row = f"trunk:{level}:gated"
    if gated and row in pending:
        print(f"gated_trunk_judged no, listed as {row}")
        trunk = {name: net for name, net in trunk.items() if name not in gated}
    print(f"trunk_nets_judged {len(trunk)}")
    if not trunk:
        miss(f"{level}: no trunk net found among {len(design['nets'])} clock nets")
    length = {}
    low_runs = []
    over_sram = []
    for name, net in sorted(trunk.items()):
        rule = design["rules"].get(net["rule"]) if net["rule"] else None
        if rule is None:
            miss(f"{level}: trunk net {name} has no non-default rule")
        else:
            for layer, (width, spacing) in limits.items():
                have_width, have_spacing = rule.get(layer, (0.0, None))
                if have_width + 1e-6 < width or have_spacing is None or have_spacing + 1e-6 < spacing:
                    miss(f"{level}: rule {net['rule']} of {name} gives {layer} width {have_width} spacing {have_spacing}, "
                         f"not at least {width} and {spacing}")
        if not net["wires"]:
            miss(f"{level}: trunk net {name} is not routed")
        places = pin_places(net["terms"])
        owners = [(owner, pin) for owner, pin in net["terms"] if owner == "PIN" or components[owner][1]]
        for wire in net["wires"]:
            layer, x1, y1, x2, y2, kind, _ = wire
            run = abs(x2 - x1) + abs(y2 - y1)
            length[layer] = length.get(layer, 0.0) + run
            if layer in TRUNK_LAYERS:
                if layer == "Metal4":
                    over_sram += [(name, sram) for sram, box in srams.items() if crosses(wire, box)]
                continue
            far = max(min((distance(point, box) for box in places), default=1e9) for point in ((x1, y1), (x2, y2)))
            if run > 0 and far > PIN_ACCESS_UM:
                low_runs.append((run, name, layer))
                nearest = min(zip(places, owners), key=lambda item: min(distance(point, item[0]) for point in ((x1, y1), (x2, y2))))
                owner, pin = nearest[1]
                runs_table.write("\t".join([level, name, layer, f"{run:.2f}", kind, f"{x1:.2f}", f"{y1:.2f}", f"{x2:.2f}", f"{y2:.2f}",
                                             f"{owner}/{pin}", components[owner][0] if owner != "PIN" else "port",
                                             f"{min(distance(point, nearest[0]) for point in ((x1, y1), (x2, y2))):.2f}"]) + "\n")
    for layer in sorted(length):
        print(f"trunk_wire_{layer}_um {length[layer]:.1f}")
    print(f"trunk_runs_below_metal4 {len(low_runs)}")
    print(f"trunk_runs_below_metal4_um {sum(run for run, _, _ in low_runs):.1f}")
    for run, name, layer in sorted(low_runs, reverse=True)[:10]:
        miss(f"{level}: trunk net {name} runs {run:.1f} um on {layer}, away from its pins")
    if len(low_runs) > 10:
        miss(f"{level}: {len(low_runs) - 10} more trunk runs below Metal4")
    print(f"trunk_metal4_over_sram {len(over_sram)}")
    for name, sram in over_sram[:10]:
        miss(f"{level}: trunk net {name} runs on Metal4 over {sram}")

    # MEASURED SPACING
    least = measure_spacing(design, trunk, limits, widths, pads)
    close = sorted((found[0], name, found) for name, found in least.items() if found[0] + 1e-6 < limits[found[1]][1])
    nearest = min(least.values(), default=None)
    if nearest:
        print(f"trunk_least_spacing_um {nearest[0]:.3f} on {nearest[1]} to {nearest[2]}")
    print(f"trunk_nets_closer_than_rule {len(close)}")
    for apart, name, (_, layer, owner, rect) in close[:10]:
        miss(f"{level}: trunk net {name} is {apart:.3f} um from {owner} on {layer} at ({rect[0]:.2f}, {rect[1]:.2f}), "
             f"under {limits[layer][1]:.2f} um")
    if len(close) > 10:
        miss(f"{level}: {len(close) - 10} more trunk nets closer to another net than the rule")

    # REPORT BY NET
    for name, net in sorted(trunk.items()):
        runs = {}
        for layer, x1, y1, x2, y2, _, _ in net["wires"]:
            runs[layer] = runs.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
        rule = design["rules"].get(net["rule"], {})
        found = least.get(name)
        report.write("\t".join([level, name, net["rule"] or "none",
                                 " ".join(f"{layer}:{rule[layer][0]:g}/{rule[layer][1]}" for layer in limits if layer in rule),
                                 " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(runs.items()) if length > 0),
                                 f"{found[0]:.3f}" if found else "none", found[2] if found else ""]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, to tell registers")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--sram", default=r"^RM_IHPSG13_", help="pattern of SRAM masters")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--report", help="table of every trunk net")
    parser.add_argument("--runs", help="table of every trunk run below Metal4, with the pin nearest to it")
    parser.add_argument("--pending", required=True, help="the pending list")
    args = parser.parse_args()
    for path in [args.tech_lef, args.liberty, args.cell_lef, *args.macro_lef, args.pending, *(pair[1] for pair in args.level)]:
        if not os.path.isfile(path):
            miss(f"cannot read {path}")
    if misses:
        sys.exit(1)
    rules = layer_rules(args.tech_lef)
    limits = {}
    for layer in TRUNK_LAYERS:
        if layer not in rules:
            sys.exit(f"trunk_check: no width or spacing for {layer} in {args.tech_lef}")
        limits[layer] = (TRUNK_FACTOR * rules[layer][0], TRUNK_FACTOR * rules[layer][1])
        print(f"limit {layer} width_um {limits[layer][0]:.3f} spacing_um {limits[layer][1]:.3f}")
    sequential, gates = sequential_cells(args.liberty)
    if not sequential:
        sys.exit(f"trunk_check: no register found in {args.liberty}")
    pending = pending_keys(args.pending)
    sizes = macro_sizes(args.macro_lef)
    cells = macro_sizes([args.cell_lef])
    widths = {layer: values[0] for layer, values in rules.items()}
    pads = via_pads(args.tech_lef, set(TRUNK_LAYERS))
    report = open(args.report or os.devnull, "w")
    report.write("level\tnet\trule\twidth/spacing by layer (um)\twire by layer (um)\tleast spacing (um)\tnearest net\n")
    runs_table = open(args.runs or os.devnull, "w")
    runs_table.write("level\tnet\tlayer\tlength (um)\tkind\tx1\ty1\tx2\ty2\tnearest pin\tits master\tdistance to it (um)\n")
    for level, path in args.level:
        check(level, path, limits, widths, pads, sizes, cells, sequential, gates, args.sram, pending, report, runs_table)
    report.close()
    runs_table.close()
    if misses:
        print(f"TRUNK CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("TRUNK CHECK PASSED")


if __name__ == "__main__":
    main()
