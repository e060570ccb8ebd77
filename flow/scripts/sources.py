#!/usr/bin/env python3
"""Lists the RTL files that a level uses: the package, its top and every module below it."""
import os
import re
import sys

top = sys.argv[1]
files = sys.argv[2:]

# One module per file, named as the file
modules = {os.path.splitext(os.path.basename(path))[0]: path for path in files}
packages = [path for name, path in modules.items() if name.endswith("_pkg")]

used = []
pending = [top]
while pending:
    name = pending.pop()
    if name in used or name not in modules:
        continue
    used.append(name)
    with open(modules[name]) as handle:
        words = set(re.findall(r"\b\w+\b", re.sub(r"//.*", "", handle.read())))
    pending.extend(sorted(words & set(modules) - {name}))

if top not in modules:
    sys.exit(f"sources: no file for {top}")
print(" ".join(packages + sorted(modules[name] for name in used if modules[name] not in packages)))
