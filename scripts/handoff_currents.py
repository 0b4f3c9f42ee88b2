#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as checker  # noqa: E402

HEADER = ["net", "layer", "x1 (um)", "y1 (um)", "x2 (um)", "y2 (um)", "current (mA)", "width (um) or cuts",
          "density", "unit", "limit", "ratio", "shape"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CHECKER'S OWN FIGURES
def checker_worst(path, level):
    """{(net, layer): ratio} and {net: (segments, vias)} as the current density check printed them."""
    worst, judged, net = {}, {}, None
    for line in open(path):
        found = re.match(r"level (\S+) net (\S+) rows \d+: judged (\d+) segments and (\d+) of", line)
        if found:
            net = found.group(2) if found.group(1) == level else None
            if net:
                judged[net] = (int(found.group(3)), int(found.group(4)))
            continue
        found = re.match(r"\s+(\S+)\s+worst .* ratio ([\d.]+) at", line)
        if found and net:
            worst[(net, found.group(1))] = found.group(2)
    return worst, judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--level", nargs=3, required=True, metavar=("NAME", "RUN", "DEF"))
    parser.add_argument("--gds", required=True, help="the level's GDS as handed off")
    parser.add_argument("--check", required=True, help="the current density check's output for this level")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    level, run, def_path = args.level

    # The currents must come from a sign-off run of this very layout.
    try:
        inputs = json.load(open(os.path.join(run, "report.json")))["inputs"]
    except (OSError, ValueError, KeyError):
        fail(f"{level}: no readable sign-off report in {run}; run make signoff first")
    for path, name in ((def_path, "final.def"), (args.gds, "final.gds")):
        digest = sha256(path)
        if not any(key.endswith(f"/{name}") and value == digest for key, value in inputs.items()):
            fail(f"{level}: the sign-off run in {run} was not made on {path}")
        print(f"{level}: the sign-off run in {run} judged {path} (sha256 {digest[:12]})")

    limits, between, cut_rects = checker.technology(args.tech_lef)
    masters = checker.macro_pins(args.macro_lef)
    shapes, vias, placed_vias, macros = checker.read_def(def_path, masters)
    files = sorted(glob.glob(os.path.join(run, "ir", "*.current.csv")))
    if not files:
        fail(f"{level}: no per-segment currents in {run}/ir")
    expected, counts = checker_worst(args.check, level)
    worst = {}
    with open(args.report, "w", newline="") as stream:
        table = csv.writer(stream, delimiter="\t", lineterminator="\n")
        table.writerow(HEADER)
        for path in files:
            net = os.path.basename(path)[:-len(".current.csv")]
            grid = checker.grid_of(net, shapes, macros, masters)
            cut_index = checker.via_index(net, placed_vias, vias, cut_rects)
            segments = 0
            via_currents = {}
            with open(path) as source:
                reader = csv.reader(source)
                next(reader)
                for row in reader:
                    lower, x1, y1, upper, x2, y2 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    milliamperes = 1e3 * abs(float(row[6]))
                    place = [f"{x1:g}", f"{y1:g}", f"{x2:g}", f"{y2:g}"]
                    if lower == upper:
                        shape = grid.get(lower) and grid[lower].at((x1 + x2) / 2, (y1 + y2) / 2)
                        if not shape or lower not in limits:
                            note = "cell supply pin, not judged" if lower == "Metal1" else "on no grid shape"
                            table.writerow([net, lower, *place, f"{milliamperes:.6g}", "", "", "", "", "", note])
                            continue
                        density = milliamperes / shape[0][4]
                        ratio = density / limits[lower]
                        segments += 1
                        worst[(net, lower)] = max(worst.get((net, lower), 0.0), ratio)
                        table.writerow([net, lower, *place, f"{milliamperes:.6g}", f"{shape[0][4]:g}", f"{density:.6g}",
                                        "mA/um", f"{limits[lower]:g}", f"{ratio:.6f}", shape[1]])
                        continue
                    cut = between.get((lower, upper))
                    shape = cut and checker.find_via(cut, cut_index, grid, lower, x1, y1, upper, x2, y2)
                    if not shape or cut not in limits:
                        table.writerow([net, f"{lower} to {upper}", *place, f"{milliamperes:.6g}", "", "", "", "", "",
                                        "on no via"])
                        continue
                    key = (cut, shape[0])
                    via_currents[key] = (via_currents.get(key, (0.0, ""))[0] + milliamperes, shape[1])

            # Parallel rows of one via array are summed, as the check does.
            for (cut, rect), (milliamperes, via) in sorted(via_currents.items(), key=lambda item: (item[0][0], item[0][1][:2])):
                density = milliamperes / rect[4]
                ratio = density / limits[cut]
                worst[(net, cut)] = max(worst.get((net, cut), 0.0), ratio)
                center = [f"{(rect[0] + rect[2]) / 2:g}", f"{(rect[1] + rect[3]) / 2:g}"]
                table.writerow([net, cut, *center, *center, f"{milliamperes:.6g}", f"{rect[4]:g}", f"{density:.6g}",
                                "mA/cut", f"{limits[cut]:g}", f"{ratio:.6f}", via])
            if counts.get(net) != (segments, len(via_currents)):
                fail(f"{level}: {net} has {segments} segments and {len(via_currents)} via arrays in the table,"
                     f" the check judged {counts.get(net)}")
            print(f"{level} {net}: {segments} segments and {len(via_currents)} via arrays judged")

    # The table's worst ratio on each layer must be the check's.
    for key, ratio in sorted(worst.items()):
        if f"{ratio:.3f}" != expected.get(key):
            fail(f"{level}: worst ratio of {key[0]} on {key[1]} is {ratio:.3f} in the table, {expected.get(key)} in {args.check}")
        print(f"{level} {key[0]} {key[1]}: worst ratio {ratio:.3f}")
    if set(expected) != set(worst):
        fail(f"{level}: the check judged layers {sorted(set(expected) - set(worst))} that the table lacks")
    print(f"{args.report}: agrees with {args.check}")


if __name__ == "__main__":
    main()
