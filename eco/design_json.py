#!/usr/bin/env python3
"""Writes the design file of a patched copy with paths from the project's root."""
import json
import sys

source, root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

prefix = root.rstrip("/") + "/"
design["files"] = [prefix + f for f in design["files"]]
design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]
design["model"] = prefix + design["model"]

text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as handle:
        handle.write(text)
