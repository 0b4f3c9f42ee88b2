#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import os
import re
import sys

LEVELS = ("clf_fitter", "clf_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
MODEL_CORNERS = {
    "slow": "slow, 1.08 V 125 C, end-of-life derates",
    "typ": "typ, 1.20 V 25 C",
    "fast": "fast, 1.32 V -40 C",
}
EXTRACTION_CORNERS = {"slow": "slow, maximum RC", "typ": "typ, nominal RC", "fast": "fast, minimum RC"}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# SDC FOR THE TIMING VIEWS
def drivers(args):
    kept = []
    dropped = 0
    continued = False
    for line in open(args.sdc):
        if continued or re.match(r"\s*set_driving_cell\b", line):
            dropped += 1
            continued = line.rstrip("\n").endswith("\\")
            continue
        kept.append(line)
    if not dropped:
        fail(f"{args.sdc} has no set_driving_cell line")
    with open(args.out, "w") as stream:
        stream.writelines(kept)
    print(f"{args.out}: {dropped} set_driving_cell lines left out of {args.sdc}")


# LIBERTY HEADER
def liberty_note(args):
    derates = [line.strip() for line in open(args.applied) if line.startswith("set_timing_derate")]
    if not derates:
        fail(f"{args.applied} applies no derate")
    kind = "end-of-life derates" if args.corner == "slow" else "derates"
    note = [f"/* {args.level} at the {args.corner} corner, functional mode (scan_en and test_mode at 0).",
            f"   Written from {args.sdc} without its set_driving_cell lines, with the {kind}",
            "   of this corner applied:"]
    note += [f"     {line}" for line in derates]
    note += ["   The check tables (setup, hold, pulse width, period) include them. The delay",
             "   tables do not, since the derates of the design that instantiates this cell",
             "   apply to its arcs.",
             "*/"]
    text = open(args.liberty).read().split("\n", 1)
    if len(text) < 2 or not text[1].startswith("library ("):
        fail(f"{args.liberty} does not start with one comment line and the library group")
    with open(args.liberty, "w") as stream:
        stream.write(text[0] + "\n" + "\n".join(note) + "\n" + text[1])


# SAME CONTENT
def content(path):
    """Lines of a view, less tool stamps, dates and the comments ahead of a Liberty library."""
    with open(path) as stream:
        head = True
        for line in stream:
            if "generated-by" in line or line.startswith("*DATE"):
                continue
            if head and path.endswith(".lib"):
                if line.startswith("library ("):
                    head = False
                else:
                    continue
            yield line


def same(args):
    for line, (left, right) in enumerate(itertools.zip_longest(content(args.first), content(args.second)), 1):
        if left != right:
            fail(f"same: {args.first} and {args.second} differ at line {line} of their content:"
                 f" {left!r} against {right!r}")
    print(f"PASS same: {args.first} holds what {args.second} holds")


# PLAN
def plan(args):
    found = json.load(open(args.plan)).get(args.key)
    if found is None and args.key != "notch":
        fail(f"{args.plan} has no {args.key}")
    print(" ".join(str(value) for value in found or []))


# MANIFEST
def entries():
    """(file, level, view, corner or mode, target, source) of every file that the hand-off can hold."""
    for level in LEVELS:
        target = f"{level}-handoff"
        yield f"{level}.gds", level, "layout", "", target, "database"
        yield f"{level}.lef", level, "abstract", "", target, "database"
        for corner in CORNERS:
            yield f"{level}_{corner}.lib", level, "timing model", MODEL_CORNERS[corner], target, "database"
        yield f"{level}.v", level, "netlist", "", target, "database"
        yield f"{level}_lvs.v", level, "netlist with supply pins", "", target, "database"
        for corner in CORNERS:
            yield f"{level}_{corner}.spef", level, "parasitics", EXTRACTION_CORNERS[corner], target, "database"
        for mode in MODES:
            yield f"{level}_{mode}.sdc", level, "constraints", f"{mode}, slow corner's derates", target, "database"
        yield f"{level}_trunk_nets.tsv", level, "trunk report", "", "handoff-trunk", "def"
        yield f"{level}_trunk.txt", level, "trunk check", "", "handoff-trunk", "def"
        yield f"{level}_grid_currents.tsv", level, "grid current report", "sign-off workload", "handoff-currents", "run"
        yield f"{level}_current.txt", level, "current density check", "sign-off workload", "handoff-currents", "run"
    yield "readback.txt", "both", "read-back checks", "", "handoff-check", "handoff"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def in_build(path, build):
    """The path relative to the build folder, which must hold it."""
    if not os.path.exists(path):
        fail(f"source {path} does not exist")
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(build))
    if relative.split(os.sep)[0] == os.pardir:
        fail(f"source {path} is not in the build folder {build}")
    return relative


def source(args, name, level, kind):
    """(release, source) of one file, from the levels and runs given on the command line."""
    given = {found[0]: found[1:] for found in args.level}
    runs = dict(args.run)
    levels = LEVELS if level == "both" else (level,)
    for each in levels:
        if each not in given:
            fail(f"{name}: no source given for {each} (--level {each} RELEASE DATABASE DEF)")
    release = ", ".join(sorted({given[each][0] for each in levels}))
    if kind == "handoff":
        return release, in_build(args.dir, args.build)
    if kind == "run":
        if level not in runs:
            fail(f"{name}: no sign-off run given for {level} (--run {level} RUN)")
        return release, in_build(runs[level], args.build)
    return release, in_build(given[level][1 if kind == "database" else 2], args.build)


def manifest(args):
    known = list(entries())
    names = {entry[0] for entry in known}
    stray = sorted(name for name in os.listdir(args.dir) if name not in names and name != "manifest.tsv")
    if stray:
        fail(f"{args.dir} holds files that the manifest does not know: {', '.join(stray)}")
    rows = []
    for name, level, view, setting, target, kind in known:
        path = os.path.join(args.dir, name)
        if not os.path.exists(path):
            if target in args.require:
                fail(f"{path} is missing (made by make {target})")
            continue
        if os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        release, origin = source(args, name, level, kind)
        rows.append([name, level, view, setting, release, origin, target, str(os.path.getsize(path)), sha256(path)])
    with open(os.path.join(args.dir, "manifest.tsv"), "w") as stream:
        stream.write("file\tlevel\tview\tcorner or mode\trelease\tsource\tmake target\tbytes\tsha256\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"{args.dir}/manifest.tsv: {len(rows)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("drivers", help="the constraints without their set_driving_cell lines")
    command.add_argument("sdc")
    command.add_argument("out")
    command = commands.add_parser("liberty-note", help="name the corner, mode and derates ahead of the library")
    command.add_argument("liberty")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", required=True, choices=CORNERS)
    command.add_argument("--sdc", required=True, help="the committed constraints")
    command.add_argument("--applied", required=True, help="the constraints as the model's session wrote them")
    command = commands.add_parser("same", help="two views hold the same content")
    command.add_argument("first")
    command.add_argument("second")
    command = commands.add_parser("plan", help="the die or notch of a level's plan, in um")
    command.add_argument("plan")
    command.add_argument("key", choices=("die", "notch"))
    command = commands.add_parser("manifest")
    command.add_argument("dir")
    command.add_argument("--build", required=True, help="the build folder, which the sources are named from")
    command.add_argument("--level", nargs=4, action="append", default=[], metavar=("NAME", "RELEASE", "DATABASE", "DEF"),
                         help="a level's release, the database of its views and the DEF of its trunk report")
    command.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "RUN"),
                         help="the sign-off run of a level's grid current report")
    command.add_argument("--require", nargs="*", default=[], help="targets whose files must all be there")
    args = parser.parse_args()
    {"drivers": drivers, "liberty-note": liberty_note, "same": same, "plan": plan, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
