"""Writes the design description of the patched copy, with its paths in the copy."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("patched")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.patched))


def moved(path):
    return f"{arguments.prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

released = json.load(open(arguments.released))
if released["top"] != design["top"] or released["macros"] != design["macros"]:
    sys.exit("FAIL the patched design changes its top or its macros")

json.dump(design, open(arguments.out, "w"), indent=2)
print(f"eco design: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs from {arguments.prefix}")
