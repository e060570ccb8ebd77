#!/usr/bin/env python3
"""Writes a level's design description for the patched sources of an ECO revision."""
import json
import sys

design_path, source_dir, out_path = sys.argv[1:4]
with open(design_path) as handle:
    design = json.load(handle)


def patched(path):
    return f"{source_dir}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
