#!/usr/bin/env python3
"""Write the design description of ECO 1: the release's, with its RTL and testbench taken from the patched copies."""
import json
import sys

source, copies = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def patched(path):
    return f"{copies}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
