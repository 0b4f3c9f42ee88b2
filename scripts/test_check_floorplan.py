#!/usr/bin/env python3
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")


def run(arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"test: pattern not found: {pattern}")
    return changed


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: test_check_floorplan.py WORK_DIR -- CHECK ARGUMENTS")
    work = Path(sys.argv[1])
    arguments = sys.argv[sys.argv.index("--") + 1:]
    level = arguments[0]
    placed = Path(arguments[arguments.index("--placed") + 1])
    settings = Path(arguments[arguments.index("--settings") + 1])
    work.mkdir(parents=True, exist_ok=True)
    text = placed.read_text()
    mutants = []

    # a macro turned by 90 degrees
    turned = replace_once(text, r"^(\s+- \S+ (?:RM_IHPSG13_\S+|clf_fitter) \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) (N|FS)\b", r"\1 W")
    mutants.append(("turned macro", "placed", turned, "only flipped"))

    # a signal pin moved from its edge to the opposite one
    pin, far = ("lnk_valid", 999999999) if level == "clf_fitter" else ("evt_valid", 0)

    def move_pin(found):
        return f"{found.group(1)}( {found.group(2)} {far} ) N"
    moved = re.sub(r"(- %s \+ NET .*?\+ PLACED )\( (-?\d+) -?\d+ \) \w+" % pin, move_pin, text, count=1, flags=re.S)
    if moved == text:
        sys.exit(f"test: no pin {pin} to move")
    mutants.append(("pin on the wrong edge", "placed", moved, f"pin {pin} is on the"))

    # a broken scan chain: one flop's scan input taken off its net
    nets = text.index("\nNETS ")
    broken = text[:nets] + replace_once(text[nets:], r"\( \S+ SCD \)", "")
    mutants.append(("broken chain", "placed", broken, "forks or breaks"))

    # signals allowed on TopMetal1
    loose = settings.read_text().replace("MAX_ROUTING_LAYER = Metal5", "MAX_ROUTING_LAYER = TopMetal1")
    mutants.append(("routing above Metal5", "settings", loose, "may route above"))

    if level == "clf_fitter":
        # a starting floorplan whose cells fill far more than the target
        floorplan = Path(arguments[arguments.index("--floorplan") + 1]).read_text()
        crowded = re.sub(r" sg13g2_inv_1 ", " sg13g2_buf_16 ", floorplan)
        mutants.append(("crowded start", "floorplan", crowded, "starting utilization"))

    if level == "clf_top":
        # a cell dropped into the middle of the notch
        plan = json.loads(Path(arguments[arguments.index("--plan") + 1]).read_text())
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x1, y1, x2, y2 = plan["notch"]
        spot = f"{int(units * (x1 + x2) / 2)} {int(units * (y1 + y2) / 2)}"
        notch = replace_once(text, r"^(\s+- \S+ sg13g2_\w+ \+ PLACED \( )-?\d+ -?\d+( \) \w+)", r"\g<1>%s\2" % spot)
        mutants.append(("cell in the notch", "placed", notch, "cells in the notch"))

    # The clean layout may miss for reasons of its own; a bad input counts as
    # caught when it fails with its expected miss, which the clean layout lacks.
    failures = 0
    code, clean = run(arguments)
    print(f"clean layout: exit {code}, {sum(line.startswith('MISS') for line in clean.splitlines())} misses of its own")
    for name, kind, content, expected in mutants:
        path = work / (name.replace(" ", "_") + (".mk" if kind == "settings" else ".def"))
        path.write_text(content)
        changed = list(arguments)
        changed[changed.index("--" + kind) + 1] = str(path)
        code, output = run(changed)
        found = [line for line in output.splitlines() if line.startswith("MISS") and expected in line]
        caught = code != 0 and found and not any(line in clean.splitlines() for line in found)
        print(f"{name}: exit {code}, {'caught' if caught else 'NOT CAUGHT'}")
        if found:
            print(f"  {found[0]}")
        if not caught:
            failures += 1
    shutil.rmtree(work)
    if failures:
        print(f"CHECK TEST FAILED: {failures}")
        sys.exit(1)
    print("CHECK TEST PASSED")


if __name__ == "__main__":
    main()
