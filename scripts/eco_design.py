#!/usr/bin/env python3
"""The design description of the patched copy, with its paths taken from the project's root."""

import json
import sys

source, prefix, output = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, open(output, "w"), indent=2)
