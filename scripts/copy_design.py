"""Prints the design description of a patched copy, with its RTL, bench and model paths under the copy's folder."""
import json
import os
import sys

folder = sys.argv[1]
design = json.load(open(os.path.join(folder, "design.json")))


def moved(path):
    return os.path.join(folder, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing from the copy")
print(json.dumps(design, indent=2))
