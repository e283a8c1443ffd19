#!/usr/bin/env python3
# RTL file list of design.json
import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as design:
    print(" ".join(json.load(design)["files"]))
