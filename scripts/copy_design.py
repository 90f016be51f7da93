"""Prints the design description of a patched copy, with its RTL, bench and model paths under the copy's folder.

A speed grade's copy also gets its core clock period, which sign-off gives every run of the bench as +period_ns, so
that the workload's power window counts the grade's cycles, and the grade's own modules that the released RTL lacks
(--add), which go ahead of the top's file, and the constraints that the grade's flow reads (--sdc).
"""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--period-ns", type=float, help="the core clock period of a speed grade")
parser.add_argument("--add", nargs="*", default=[], help="RTL files of the copy that the released list lacks")
parser.add_argument("--sdc", nargs="*", help="the constraints that the copy's flow reads")
args = parser.parse_args()
folder = args.folder
design = json.load(open(os.path.join(folder, "design.json")))


def moved(path):
    return os.path.join(folder, path)


files = design["files"]
for path in args.add:
    if path in files:
        sys.exit(f"FAIL {path} is in the released file list already")
    files.insert(len(files) - 1, path)
design["files"] = [moved(path) for path in files]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.period_ns is not None:
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1:
        sys.exit("FAIL the design description has no single core clock")
    core[0]["period_ns"] = core[0]["target_ns"] = args.period_ns
if args.sdc:
    design["flow"]["sdc"] = args.sdc
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing from the copy")
print(json.dumps(design, indent=2))
