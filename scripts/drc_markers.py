#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="marker database of a KLayout DRC run")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {args.level}: cannot read {args.report}: {error}")
        return 1
    if root.tag != "report-database" or root.find("items") is None:
        print(f"FAIL {args.level}: {args.report} holds no marker list")
        return 1
    rules = collections.Counter()
    for item in root.find("items").findall("item"):
        category = item.findtext("category")
        if category is None:
            print(f"FAIL {args.level}: a marker without a rule in {args.report}")
            return 1
        rules[category.strip("'")] += 1
    checked = len(root.find("categories").findall("category")) if root.find("categories") is not None else 0
    print(f"{args.level}: {checked} rules checked, {sum(rules.values())} markers")
    for rule, count in sorted(rules.items()):
        print(f"MISS {args.level}: rule {rule}, {count} markers")
    return 1 if rules else 0


if __name__ == "__main__":
    sys.exit(main())
