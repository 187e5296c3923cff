#!/usr/bin/env python3
# Design files of a revision tree

import json
import sys

tree, folder = sys.argv[1:3]
for name in ("pre_sketch", "wolffish_pre"):
    with open(f"{tree}/designs/{name}.json") as handle:
        design = json.load(handle)

    # Point every file at the revision's copy
    design["files"] = [f"{tree}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{tree}/{path}" for path in design["bench"]["files"]]

    # Search the tree first for included files
    # The bench includes tb/*.svh by paths from the repository root, which
    # would find the base's copies.
    design["inc"] = [tree] + [f"{tree}/{path}" for path in design.get("inc", [])]
    design["bench"]["inc"] = [tree] + [f"{tree}/{path}" for path in design["bench"].get("inc", [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = f"{tree}/{design[key]}"
    design["flow"]["config"] = f"{tree}/{design['flow']['config']}"
    design["flow"]["sdc"] = [f"{tree}/{path}" for path in design["flow"]["sdc"]]

    with open(f"{folder}/{name}.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_designs: {folder}/{name}.json, {len(design['files'])} RTL files from {tree}")
