#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def clip(rect, box):
    x1, y1 = max(rect[0], box[0]), max(rect[1], box[1])
    x2, y2 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def outline(die, notch):
    """The block as two rectangles: the full-width foot under the notch, and the part left of it."""
    if abs(notch[2] - die[2]) > 1e-3 or abs(notch[3] - die[3]) > 1e-3:
        fail(f"the notch {notch} is not at the top-right corner of the die {die}")
    return [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]


def rects(body):
    """(layer, rect) of every RECT in a PIN or OBS body."""
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        if re.match(r"\s*POLYGON\b", line):
            fail(f"a POLYGON on {layer} is not handled")
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect:
            yield layer, tuple(map(float, rect.groups()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="the router's abstract, with each used layer blocked over the die")
    parser.add_argument("--plan", required=True, help="the level's plan, with its die and notch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die, notch = plan["die"], plan.get("notch")
    if not notch:
        fail(f"{args.plan} has no notch")
    text = open(args.abstract).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != plan["level"]:
        fail(f"{args.abstract} has no MACRO {plan['level']}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size or abs(float(size.group(1)) - (die[2] - die[0])) > 1e-3 or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-3:
        fail(f"the abstract's SIZE is not the die {die}")
    if die[0] or die[1] or (origin and (float(origin.group(1)) or float(origin.group(2)))):
        fail("the die and the abstract must both start at the origin")

    # Supply and signal pins must lie on the block, never in the notch.
    for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.S | re.M):
        for layer, rect in rects(pin_body):
            if clip(rect, notch):
                fail(f"pin {pin} has a shape on {layer} in the notch: {rect}")

    obs = re.search(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$\n", body, re.S | re.M)
    if not obs:
        fail(f"{args.abstract} has no OBS")
    block = outline(die, notch)
    layers = {}
    for layer, rect in rects(obs.group(1)):
        layers.setdefault(layer, [])
        layers[layer] += [part for part in (clip(rect, box) for box in block) if part]
    if "OVERLAP" in layers:
        fail(f"{args.abstract} already has an OVERLAP shape")

    lines = ["  OBS", "    LAYER OVERLAP ;"]
    lines += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in block]
    for layer, parts in layers.items():
        if not parts:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in part)} ;" for part in parts]
    lines.append("  END\n")
    start = macro.start(2) + obs.start()
    end = macro.start(2) + obs.end()
    with open(args.out, "w") as stream:
        stream.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"{args.out}: OVERLAP and obstructions on {', '.join(layer for layer in layers if layers[layer])} "
          f"over the die less the notch {' '.join(number(value) for value in notch)}")


if __name__ == "__main__":
    main()
