#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
MAX_CHANNEL = 40.0
MAX_CHAIN = 1000
PIN_STRIP = 20.0
NOTCH_SHARE = (0.18, 0.22)
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = {"clf_fitter": "TopMetal1", "clf_top": "TopMetal2"}
CHAINS = {"clf_fitter": {"clk": 8}, "clf_top": {"clk": 23, "pclk": 1}}
FLIPS = {"N": (False, False), "FS": (False, True), "FN": (True, False), "S": (True, True)}
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
SYNCHRONIZER = re.compile(r"\.(stage|capture)(\\?\[|\$)")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_THROUGH = {"sg13g2_slgcp_1": ("GCLK", "CLK")}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def figure(name, value):
    print(f"{name} {value}")


# LEF
def read_lef(paths):
    """Size, pin directions and the pin-edge side in R0 of every macro in the files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            edges = {"bottom": 0, "top": 0, "left": 0, "right": 0}
            width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    x1, y1, x2, y2 = map(float, rect)
                    distances = {"bottom": y1, "top": height - y2, "left": x1, "right": width - x2}
                    edges[min(distances, key=distances.get)] += 1
            side = max(edges, key=edges.get) if any(edges.values()) else None
            masters[name] = {"size": (width, height), "pins": pins, "pin_side": side}
    return masters


# DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        x, y, count, _, step = map(int, row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for entry in section("BLOCKAGES").split(";"):
        rects = [tuple(int(value) / units for value in rect)
                 for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        layer = re.search(r"LAYER\s+(\S+)", entry)
        kind = "layer" if layer else ("soft" if "SOFT" in entry else "placement")
        for rect in rects:
            design["blockages"].append((kind, layer.group(1) if layer else None, rect))
    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        rest = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# UTILIZATION
def check_utilization(level, design, masters, plan, start):
    core = plan["core"]
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            miss(f"no LEF for {component['master']}")
            continue
        width, height = master["size"]
        if component["master"].startswith("sg13g2_"):
            if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += width * height
        else:
            macro_area += width * height
    free = area(core) - macro_area
    if "notch" in plan:
        notch = plan["notch"]
        free -= max(0.0, min(notch[2], core[2]) - notch[0]) * max(0.0, min(notch[3], core[3]) - notch[1])
    utilization = cell_area / free
    figure("cell_area_um2", f"{cell_area:.0f}")
    figure("macro_area_um2", f"{macro_area:.0f}")
    figure("utilization_pct", f"{100 * utilization:.1f}")
    if start and level == "clf_fitter" and abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"starting utilization {100 * utilization:.1f}% is not {100 * TARGET_UTILIZATION:.0f}%")
    return utilization


# MACROS
def check_macros(level, design, masters, plan):
    core = plan["core"]
    placed = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or component["master"].startswith("sg13g2_"):
            continue
        if component["at"] is None:
            miss(f"macro {name} is not placed")
            continue
        if component["orient"] not in FLIPS:
            miss(f"macro {name} is turned ({component['orient']}); macros and partitions are only flipped")
            continue
        placed[name] = box_of(component, masters)
    figure("macros", len(placed))
    for name, box in placed.items():
        component = design["components"][name]
        side = masters[component["master"]]["pin_side"]
        flip_x, flip_y = FLIPS[component["orient"]]
        if flip_y and side in ("bottom", "top"):
            side = "top" if side == "bottom" else "bottom"
        if flip_x and side in ("left", "right"):
            side = "right" if side == "left" else "left"
        strip = {
            "bottom": (box[0], box[1] - PIN_STRIP, box[2], box[1]),
            "top": (box[0], box[3], box[2], box[3] + PIN_STRIP),
            "left": (box[0] - PIN_STRIP, box[1], box[0], box[3]),
            "right": (box[2], box[1], box[2] + PIN_STRIP, box[3]),
        }[side]
        print(f"macro {name} {component['orient']} pins {side}")
        if not (inside(strip[:2], core) and inside(strip[2:], core)):
            miss(f"macro {name} has its pins ({side}) toward the core's edge, not the logic")
        for other, other_box in placed.items():
            if other != name and overlaps(strip, other_box):
                miss(f"macro {name} has its pins ({side}) against {other}")
        if "notch" in plan and overlaps(strip, plan["notch"]):
            miss(f"macro {name} has its pins ({side}) toward the notch")
        if "notch" in plan and overlaps(box, plan["notch"]):
            miss(f"macro {name} lies in the notch")
        for other, other_box in placed.items():
            if other < name and overlaps(box, other_box):
                miss(f"macros {name} and {other} overlap")
    return placed


# KEEP-OUTS
def check_keepouts(level, design, masters, plan, placed):
    if level != "clf_top":
        return
    notch = plan["notch"]
    share = area(notch) / area(plan["die"])
    figure("notch_share_pct", f"{100 * share:.1f}")
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        miss(f"the notch is {100 * share:.1f}% of the bounding box, not a fifth")
    layers = {layer for kind, layer, rect in design["blockages"]
              if kind == "layer" and rect[0] <= notch[0] + 1e-3 and rect[1] <= notch[1] + 1e-3
              and rect[2] >= notch[2] - 1e-3 and rect[3] >= notch[3] - 1e-3}
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
    if not wanted <= layers:
        miss(f"the notch is open to routing on {' '.join(sorted(wanted - layers))}")
    if not any(kind == "placement" and overlaps(rect, notch) for kind, layer, rect in design["blockages"]):
        miss("the notch has no placement blockage")
    for x1, y, x2 in design["rows"]:
        if overlaps((x1, y, x2, y + 1.0), notch):
            miss(f"a row at y {y:.2f} reaches into the notch")
            break
    in_notch = [name for name, component in design["components"].items()
                if component["at"] and inside(component["at"], notch, -1e-3)]
    figure("cells_in_notch", len(in_notch))
    if in_notch:
        miss(f"{len(in_notch)} cells in the notch, such as {in_notch[0]}")
    for index, channel in enumerate(plan["channels"]):
        width = channel[2] - channel[0]
        figure(f"channel{index}_width_um", f"{width:.1f}")
        if width > MAX_CHANNEL + 1e-3:
            miss(f"channel {index} is {width:.1f} um wide")
        logic = [name for name, component in design["components"].items()
                 if component["at"] and inside(component["at"], channel, -1e-3)
                 and component["master"].startswith("sg13g2_") and not REPEATER.match(component["master"])]
        figure(f"channel{index}_logic_cells", len(logic))
        if logic:
            miss(f"channel {index} holds {len(logic)} cells that are not repeaters, such as {logic[0]}")
    bottom = sorted((box for name, box in placed.items() if design["components"][name]["master"] == "clf_fitter"
                     and box[1] < plan["band"][1]), key=lambda box: box[0])
    for left, right in zip(bottom, bottom[1:]):
        gap = right[0] - left[2]
        if gap > MAX_CHANNEL + 1e-3:
            miss(f"partitions {gap:.1f} um apart, over the {MAX_CHANNEL:.0f} um channel")


# PINS
def pin_side(point, die):
    distances = {"bottom": point[1] - die[1], "top": die[3] - point[1],
                 "left": point[0] - die[0], "right": die[2] - point[0]}
    return min(distances, key=distances.get)


def check_pins(level, design, plan):
    die = design["die"]
    if [round(value, 2) for value in die] != [round(value, 2) for value in plan["die"]]:
        miss(f"die {die} is not the planned {plan['die']}")
    groups = []
    if level == "clf_fitter":
        groups.append(("bottom", plan["pins"]["from"], plan["pins"]["to"], lambda name: True))
    else:
        pixel, event, host = plan["pins"]["pixel"], plan["pins"]["event"], plan["pins"]["host"]
        groups.append(("bottom", pixel["from"], pixel["to"], lambda name: name in ("clk", "rst_n") or name.startswith("pix_")))
        groups.append(("top", event["from"], event["to"], lambda name: name.startswith("evt_")))
        groups.append(("left", host["from"], host["to"], lambda name: True))
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bare = name.replace("\\", "")
        if pin["at"] is None:
            miss(f"pin {bare} is not placed")
            continue
        side, low, high, _ = next(group for group in groups if group[3](bare))
        where = pin_side(pin["at"], die)
        along = pin["at"][0] if side in ("bottom", "top") else pin["at"][1]
        if where != side or not low - 1e-3 <= along <= high + 1e-3:
            miss(f"pin {bare} is on the {where} edge at {along:.2f}, not on the {side} edge within {low:.2f} to {high:.2f}")
        layer = pin["layer"] or ""
        if layer.startswith("TopMetal"):
            miss(f"pin {bare} is on {layer}, above the signal layers")
        counted += 1
    figure("signal_pins", counted)


# SCAN CHAINS
def check_chains(level, design, masters):
    nets = design["nets"]
    components = design["components"]
    loads = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            loads.setdefault(net, []).append((owner, pin))
    pin_net = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("use", "SIGNAL") and pin in design["pins"]:
                    direction = "INPUT"
                    return ("PIN", pin)
            else:
                master = masters.get(components[owner]["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    return (owner, pin)
        return None

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = None
            for owner, pin in nets.get(net, []):
                if owner == "PIN":
                    source = ("PIN", pin)
            if source:
                return source[1]
            found = driver(net)
            if found is None:
                return None
            owner, pin = found
            master = components[owner]["master"]
            if master in CLOCK_THROUGH:
                net = pin_net.get((owner, CLOCK_THROUGH[master][1]))
            elif REPEATER.match(master):
                net = pin_net.get((owner, "A"))
            else:
                return None
        return None

    def reach(net):
        """Loads of a net, followed through the buffers and inverters that repair put in."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in nets.get(current, []):
                if owner != "PIN" and REPEATER.match(components[owner]["master"]) and pin == "A":
                    master = components[owner]["master"]
                    output = pin_net.get((owner, "X" if master.startswith("sg13g2_buf") else "Y"))
                    if output:
                        todo.append(output)
                else:
                    found.append((owner, pin))
        return found

    expected = CHAINS[level]
    first = 0
    seen = set()
    for clock, count in expected.items():
        for chain in range(first, first + count):
            start = pin_net.get(("PIN", f"scan_in[{chain}]"))
            if start is None:
                miss(f"scan_in[{chain}] drives nothing")
                continue
            length = 0
            net = start
            flop = None
            clocks = set()
            while True:
                ends = reach(net)
                nxt = [owner for owner, pin in ends if pin == "SCD" and owner != "PIN"]
                if ("PIN", f"scan_out[{chain}]") in ends and not nxt:
                    break
                if len(nxt) != 1:
                    miss(f"chain {chain} forks or breaks after {length} flops on net {net}")
                    break
                flop = nxt[0]
                if flop in seen:
                    miss(f"chain {chain} loops at {flop}")
                    break
                seen.add(flop)
                length += 1
                clocks.add(clock_of(flop))
                net = pin_net.get((flop, "Q"))
                if net is None:
                    miss(f"chain {chain} ends at {flop}, whose output drives nothing")
                    break
                if ("PIN", f"scan_out[{chain}]") in reach(net):
                    break
            print(f"chain {chain} clock {' '.join(sorted(str(name) for name in clocks))} length {length}")
            if length == 0:
                miss(f"chain {chain} holds no flop")
            if length > MAX_CHAIN:
                miss(f"chain {chain} holds {length} flops, over {MAX_CHAIN}")
            if clocks != {clock}:
                miss(f"chain {chain} is clocked by {sorted(str(name) for name in clocks)}, not {clock} alone")
            if flop and SYNCHRONIZER.search(flop):
                miss(f"chain {chain} ends on the synchronizer stage {flop}")
        first += count
    flops = [name for name, component in components.items() if component["master"] in SCAN_FLOPS]
    figure("scan_flops", len(flops))
    figure("chained_flops", len(seen))
    if len(seen) != len(flops):
        miss(f"{len(flops) - len(seen)} scan flops are on no chain")
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_dfrbp", component["master"])]
    if plain:
        miss(f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")


# ROUTING LAYERS
def check_layers(level, design, settings):
    text = open(settings).read()
    top = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", text)
    figure("top_signal_layer", top.group(1) if top else "none")
    if not top or top.group(1) != TOP_SIGNAL_LAYER:
        miss(f"signals may route above {TOP_SIGNAL_LAYER}")
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    figure("supply_pin_layers", " ".join(sorted(str(layer) for layer in supply)) or "none")
    if supply != {SUPPLY_PIN_LAYER[level]}:
        miss(f"supply pins on {sorted(str(layer) for layer in supply)}, not on {SUPPLY_PIN_LAYER[level]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["clf_fitter", "clf_top"])
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    for path in [args.floorplan, args.placed, args.plan, args.settings, *args.lef]:
        if not os.path.isfile(path):
            miss(f"cannot read {path}")
    if misses:
        sys.exit(1)
    plan = json.load(open(args.plan))
    masters = read_lef(args.lef)
    print(f"level {args.level}")
    print("# at the floorplan")
    start = read_def(args.floorplan)
    check_utilization(args.level, start, masters, plan, True)
    print("# after placement")
    design = read_def(args.placed)
    check_utilization(args.level, design, masters, plan, False)
    placed = check_macros(args.level, design, masters, plan)
    check_keepouts(args.level, design, masters, plan, placed)
    check_pins(args.level, design, plan)
    check_chains(args.level, design, masters)
    check_layers(args.level, design, args.settings)
    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
