#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

failures = []


def result(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {label}: {text}")
    if not ok:
        failures.append(text)


# LAYER MAP
def layer_map(path, tech_lef):
    """GDS layer numbers of the routing and cut layers, the label layer of each routing layer, and the die marker."""
    kinds = dict(re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\w+)", open(tech_lef).read(), re.S | re.M))
    metal = {}
    labels = {}
    die = None
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-len("/PIN")]] = (number, datatype)
        elif name == "DIEAREA":
            die = (number, datatype)
        elif kinds.get(name) in ("ROUTING", "CUT"):
            metal[number] = name
    return metal, labels, die


# LEF PINS
def lef_macro(path, name):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL {path} has no MACRO {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for pin, body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", macro.group(1), re.S | re.M):
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                pins.setdefault(pin, []).append((layer, *map(float, rect.groups())))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--map", required=True, help="the platform's GDS layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--notch", nargs=4, type=float, help="x1 y1 x2 y2 of the notch in um")
    # Wells and implants of the cells at the row ends stand a little past the
    # cells' own outline, so they may reach this far into the notch.
    parser.add_argument("--edge-reach", type=float, default=0.5, help="um")
    args = parser.parse_args()
    label = f"gds/{args.top}"

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], f"top cells {tops}")
    if tops != [args.top]:
        sys.exit(1)
    top = layout.top_cell()
    (width, height), pins = lef_macro(args.lef, args.top)
    box = top.dbbox()
    result(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6 and abs(box.right - width) < 1e-6 and abs(box.top - height) < 1e-6,
           f"bounding box {box} against the abstract's {width} x {height} um")
    children = {}
    for instance in top.each_inst():
        if not instance.cell.name.startswith(("sg13g2_", "VIA_")):
            children[instance.cell.name] = children.get(instance.cell.name, 0) + 1
    print(f"{label}: blocks placed in the top cell: {children}")

    # Every pin of the abstract has its label in the top cell, on the label
    # layer of the pin's own layer and inside one of its shapes.
    metal, label_layers, die_layer = layer_map(args.map, args.tech_lef)
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.dtext.position()
            texts.setdefault(shape.text_string, []).append(((info.layer, info.datatype), position.x, position.y))
    unlabelled = []
    for pin, shapes in sorted(pins.items()):
        if not any(layer == label_layers.get(shape[0]) and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                   for shape in shapes for layer, x, y in texts.get(pin, [])):
            unlabelled.append(pin)
    result(not unlabelled, f"{len(pins)} pins of the abstract, {len(unlabelled)} without a label on their shape {unlabelled[:5]}")

    # NOTCH
    if args.notch:
        notch = db.DBox(*args.notch)
        search = notch.to_itype(layout.dbu)
        metal_found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            inside = db.Region(db.RecursiveShapeIterator(layout, top, index, search, True)) & db.Region(search)
            if inside.is_empty():
                continue
            area = inside.area() * layout.dbu ** 2
            if (info.layer, info.datatype) == die_layer:
                print(f"{label}: the die marker {info} covers the notch ({area:.1f} um2), as the die is a rectangle")
            elif info.layer in metal:
                metal_found.append(f"{metal[info.layer]} ({info}) {area:.3f} um2")
            else:
                reach = max(min(piece.bbox().right - search.left, piece.bbox().top - search.bottom)
                            for piece in inside.merged().each()) * layout.dbu
                result(reach <= args.edge_reach, f"layer {info} reaches {reach:.3f} um into the notch ({area:.1f} um2)")
        result(not metal_found, f"metal and vias in the notch {args.notch}: {metal_found or 'none'}")

    if failures:
        print(f"{label}: {len(failures)} checks failed")
        sys.exit(1)
    print(f"{label}: every check passed")


if __name__ == "__main__":
    main()
