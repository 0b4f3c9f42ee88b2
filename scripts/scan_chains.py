#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FITTERS = 4
FITTER_CHAINS = 8
TOP_CHAINS = 24


def read_chains(path, count):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    chains = {}
    for row in rows:
        try:
            chain = int(row["chain"])
            length = int(row["length"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"scan_chains: unparsed line in {path}: {row}")
        if chain in chains or length < 1:
            sys.exit(f"scan_chains: bad chain {chain} in {path}")
        chains[chain] = dict(row, length=length)
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan_chains: {path} lists chains {sorted(chains)}, expected 0 to {count - 1}")
    return chains


def lengths(args):
    fitter = read_chains(args.fitter, FITTER_CHAINS)
    table = {chain: row["length"] for chain, row in fitter.items()}
    if args.top:
        top = read_chains(args.top, TOP_CHAINS)
        table = {chain: row["length"] for chain, row in top.items()}
        # The top passes each fitter's chains straight to its own ports.
        for fitter_index in range(FITTERS):
            for chain, row in fitter.items():
                table[TOP_CHAINS + FITTER_CHAINS * fitter_index + chain] = row["length"]
    with open(args.out, "w") as handle:
        for chain in sorted(table):
            handle.write(f"{chain} {table[chain]}\n")


# Ties the scan input of one flop to its own output, which cuts the chain
# there. Used only to show that the shift check fails on a broken chain.
def break_chain(args):
    chains = read_chains(args.chains, args.count)
    name = chains[args.chain]["last"].replace("\\", "")
    text = open(args.netlist).read()
    instance = re.compile(r"^\s*sg13g2_sdfr\w+\s+\\" + re.escape(name) + r"\s+\((.*?)\);", re.S | re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"scan_chains: no scan flop {name} in {args.netlist}")
    pins = match.group(1)
    output = re.search(r"\.Q\((.*?)\)(?:,|$)", pins, re.S)
    scan_input = re.search(r"\.SCD\((.*?)\)(?:,|$)", pins, re.S)
    if not output or not scan_input:
        sys.exit(f"scan_chains: {name} has no Q or SCD connection")
    broken = pins[:scan_input.start(1)] + output.group(1) + pins[scan_input.end(1):]
    text = text[:match.start(1)] + broken + text[match.end(1):]
    open(args.out, "w").write(text)
    print(f"scan_chains: chain {args.chain} cut at {name}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("lengths")
    table.add_argument("--fitter", required=True)
    table.add_argument("--top")
    table.add_argument("--out", required=True)
    table.set_defaults(run=lengths)

    cut = commands.add_parser("break")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--count", type=int, default=FITTER_CHAINS)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=break_chain)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
