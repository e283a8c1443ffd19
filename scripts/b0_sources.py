#!/usr/bin/env python3
# Design file of the revision B0 copy
import json
import os
import sys


def rewrite(paths, prefix):
    changed = []
    for path in paths:
        if path.startswith(("rtl/", "tb/")):
            changed.append(f"{prefix}/{path}")
        else:
            changed.append(path)
    return changed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: b0_sources.py COPY_DESIGN_JSON COPY_FOLDER OUTPUT")
    source, folder, output = sys.argv[1:]
    with open(source) as stream:
        design = json.load(stream)

    # Take the copy's path relative to the root, also for a build folder outside it
    prefix = os.path.relpath(os.path.abspath(folder), os.getcwd())

    # Rewrite the RTL and bench lists
    for group in (design, design["bench"]):
        for key in ("files", "inc"):
            group[key] = rewrite(group.get(key) or [], prefix)

    # Check that every rewritten path exists
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"b0 sources: missing in the copy: {' '.join(missing)}")

    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"b0 sources: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}, "
          f"{len(design['bench']['plusargs'])} bench runs, written to {output}")


if __name__ == "__main__":
    main()
