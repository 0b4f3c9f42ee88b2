#!/usr/bin/env python3
import argparse
import re
import sys

# Extraction rules for one corner: coupling and fringe capacitance of every
# pattern table scaled, resistance kept. Sign-off takes its maximum and minimum
# RC as the nominal capacitance times 1.12 and 0.88.

HEADER = re.compile(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|END DensityModel|WIDTH Table|END DIST)\b")
TABLE = re.compile(r"^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
COUNT = re.compile(r"^DIST count \d+ width ")


def scale_rules(text, factor):
    kind = None
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        table = TABLE.match(line)
        if table:
            kind = table.group(1)
        elif not fields or HEADER.match(line) or COUNT.match(line):
            pass
        elif len(fields) == 4 and kind:
            values = [float(field) for field in fields]
            if kind != "RESOVER":
                values[1] *= factor
                values[2] *= factor
                line = " ".join(f"{value:.6g}" for value in values)
        else:
            raise ValueError(f"line {number} not understood: {line!r}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.rules) as source:
            scaled = scale_rules(source.read(), args.factor)
    except (OSError, ValueError) as error:
        print(f"corner rules: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as target:
        target.write(scaled)
    print(f"corner rules: capacitance times {args.factor} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
