#!/usr/bin/env python3
"""Design file of the ECO's patched copy, with its paths from the project's root."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
