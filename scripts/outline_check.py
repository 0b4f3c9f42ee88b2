#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import MAX_CHANNEL, NOTCH_SHARE, area, box_of, figure, miss, misses  # noqa: E402


def notch_of(design):
    """The placement blockage in the die's top-right corner."""
    die = design["die"]
    corners = [rect for kind, _, rect in design["blockages"]
               if kind == "placement" and abs(rect[2] - die[2]) < 1e-3 and abs(rect[3] - die[3]) < 1e-3]
    return max(corners, key=area) if corners else None


def partition(args, masters):
    plan = json.load(open(args.partition_plan))
    print("level clf_fitter")
    start = floorplan.read_def(args.partition_floorplan)
    final = floorplan.read_def(args.partition_def)
    die = final["die"]
    figure("partition_size_um", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    figure("partition_area_mm2", f"{area(die) / 1e6:.3f}")
    print("# at the floorplan")
    floorplan.check_utilization("clf_fitter", start, masters, plan, True)
    print("# final")
    floorplan.check_utilization("clf_fitter", final, masters, plan, False)
    return die


def top(args, masters, partition_die):
    plan = json.load(open(args.top_plan))
    print("level clf_top")
    final = floorplan.read_def(args.top_def)
    die = final["die"]
    figure("bounding_box_um", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    figure("bounding_box_mm2", f"{area(die) / 1e6:.3f}")
    notch = notch_of(final)
    if notch is None:
        miss("clf_top: no placement blockage in the top-right corner, so no notch")
        return
    share = area(notch) / area(die)
    figure("notch_um", f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f}")
    figure("notch_share_pct", f"{100 * share:.1f}")
    figure("outline_area_mm2", f"{(area(die) - area(notch)) / 1e6:.3f}")
    if not NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1]:
        miss(f"clf_top: the notch is {100 * share:.1f}% of the bounding box, not a fifth")
    plan["notch"] = notch
    floorplan.check_utilization("clf_top", final, masters, plan, False)

    # PARTITIONS AND CHANNELS
    boxes = {}
    for name, component in sorted(final["components"].items()):
        if component["master"] != "clf_fitter":
            continue
        if component["at"] is None:
            miss(f"clf_top: partition {name} is not placed")
            continue
        box = box_of(component, masters)
        boxes[name] = box
        print(f"partition {name} {component['orient']} at {box[0]:.2f} {box[1]:.2f}")
        if abs((box[2] - box[0]) - (partition_die[2] - partition_die[0])) > 1e-3 or \
                abs((box[3] - box[1]) - (partition_die[3] - partition_die[1])) > 1e-3:
            miss(f"clf_top: {name} is not the size of the partition's own layout")
    figure("partitions", len(boxes))
    if not boxes:
        miss("clf_top: no partition placed")
    channels = 0
    for name, box in boxes.items():
        row = [(other[0] - box[2], other_name) for other_name, other in boxes.items()
               if other_name != name and other[0] >= box[2] - 1e-3 and other[1] < box[3] and box[1] < other[3]]
        if not row:
            continue
        gap, neighbour = min(row)
        channels += 1
        figure(f"channel_{name}_{neighbour}_um", f"{gap:.2f}")
        if gap > MAX_CHANNEL + 1e-3:
            miss(f"clf_top: the channel between {name} and {neighbour} is {gap:.2f} um, over {MAX_CHANNEL:.0f} um")
    figure("channels", channels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-floorplan", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-plan", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--max-channel", type=float, help="tighter channel limit, for the bad-input test")
    args = parser.parse_args()
    for path in [*args.lef, args.partition_floorplan, args.partition_def, args.partition_plan, args.top_def, args.top_plan]:
        if not os.path.isfile(path):
            miss(f"cannot read {path}")
    if misses:
        sys.exit(1)
    if args.max_channel is not None:
        global MAX_CHANNEL
        MAX_CHANNEL = args.max_channel
    masters = floorplan.read_lef(args.lef)
    partition_die = partition(args, masters)
    top(args, masters, partition_die)
    if misses:
        print(f"OUTLINE CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("OUTLINE CHECK PASSED")


if __name__ == "__main__":
    main()
