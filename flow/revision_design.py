#!/usr/bin/env python3
# ==========================================================================
# revision_design.py : design description of a patched source copy
# ==========================================================================
"""Write the design JSON of an ECO revision: the patched copy's JSON with
each file pattern, include folder and the specification moved into the
copy, relative to the repository root."""

import json
import os
import sys


def main():
    source, folder, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(folder, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    if "model" in design:
        design["model"] = moved(design["model"])
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
