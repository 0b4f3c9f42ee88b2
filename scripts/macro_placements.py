#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the macro's own GDS")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--orientations", required=True, help="comma-separated, r0 or m0 (mirrored about x)")
    parser.add_argument("--top", default="macro_placements")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    macro = layout.cell(args.cell)
    if macro is None:
        raise SystemExit(f"no cell {args.cell} in {args.gds}")
    height = macro.dbbox().height()
    top = layout.create_cell(args.top)

    # One row of instances with a 20 um gap, so no shape of one reaches another
    offset = 0.0
    for orientation in args.orientations.split(","):
        if orientation not in ("r0", "m0"):
            raise SystemExit(f"unknown orientation {orientation}")
        mirror = orientation == "m0"
        shift = offset + (height if mirror else 0.0)
        top.insert(db.DCellInstArray(macro.cell_index(), db.DCplxTrans(1, 0, mirror, db.DVector(0, shift))))
        offset += height + 20.0

    layout.write(args.out)
    print(f"{args.out}: {args.cell} placed {args.orientations} under {args.top}")


if __name__ == "__main__":
    main()
