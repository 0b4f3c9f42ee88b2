#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Long-life settings of the specification; each only tightens the kit.
MAX_TRANSITION_DATA = 1.0
MAX_TRANSITION_CLOCK = 0.5
TRUNK_FACTOR = 2.0
TRUNK_LAYERS = ("Metal4", "Metal5")
CURRENT_SHARE = 0.5


def layers(lef_text):
    found = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", lef_text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S)
        current = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        resistance = re.search(r"^\s*RESISTANCE\s+([\d.]+)\s*;", body, re.M)
        found[name] = {
            "type": kind.group(1) if kind else None,
            "width": float(width.group(1)) if width else None,
            "spacing": float(spacing.group(1)) if spacing else (float(table.group(1)) if table else None),
            "dc_current_density": float(current.group(1)) if current else None,
            "cut_resistance": float(resistance.group(1)) if resistance and kind and kind.group(1) == "CUT" else None,
        }
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="stem of the .json and .tcl files")
    args = parser.parse_args()
    for path in (args.tech_lef, args.liberty):
        if not os.path.isfile(path):
            sys.exit(f"kit_limits: cannot read {path}")
    kit = layers(open(args.tech_lef).read())
    liberty = open(args.liberty).read()
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)", liberty)
    if not default:
        sys.exit("kit_limits: the Liberty file has no default_max_transition")
    kit_transition = float(default.group(1))
    limits = {
        "max_transition_data_ns": min(MAX_TRANSITION_DATA, kit_transition),
        "max_transition_clock_ns": min(MAX_TRANSITION_CLOCK, kit_transition),
        "trunk": {},
        "current_density": {},
        "cut_resistance_ohm": {name: layer["cut_resistance"] for name, layer in kit.items()
                               if layer["cut_resistance"] is not None},
    }
    if not limits["cut_resistance_ohm"]:
        sys.exit(f"kit_limits: no cut resistance in {args.tech_lef}")
    for name in TRUNK_LAYERS:
        layer = kit.get(name)
        if not layer or layer["width"] is None or layer["spacing"] is None:
            sys.exit(f"kit_limits: no width or spacing for {name} in {args.tech_lef}")
        limits["trunk"][name] = {"width_um": TRUNK_FACTOR * layer["width"], "spacing_um": TRUNK_FACTOR * layer["spacing"]}
    for name, layer in kit.items():
        if layer["dc_current_density"] is not None:
            unit = "mA_per_cut" if layer["type"] == "CUT" else "mA_per_um"
            limits["current_density"][name] = {unit: CURRENT_SHARE * layer["dc_current_density"]}
    with open(args.out + ".json", "w") as handle:
        json.dump(limits, handle, indent=1)
    with open(args.out + ".tcl", "w") as handle:
        handle.write(f"set ::max_transition_data {limits['max_transition_data_ns']}\n")
        handle.write(f"set ::max_transition_clock {limits['max_transition_clock_ns']}\n")
        widths = " ".join(f"{name} {values['width_um']}" for name, values in limits["trunk"].items())
        spacings = " ".join(f"{name} {values['spacing_um']}" for name, values in limits["trunk"].items())
        handle.write(f"set ::trunk_widths {{{widths}}}\n")
        handle.write(f"set ::trunk_spacings {{{spacings}}}\n")
        cuts = " ".join(f"{name} {ohms}" for name, ohms in limits["cut_resistance_ohm"].items())
        handle.write(f"set ::cut_resistances {{{cuts}}}\n")
    print(json.dumps(limits, indent=1))


if __name__ == "__main__":
    main()
