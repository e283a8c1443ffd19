# Digests of a released revision: its inputs and its final geometry
#
# Usage: digest.py write REVISION GDS DEF DIGEST
#        digest.py check REVISION GDS DEF DIGEST
#
# REVISION is a0, b0, c0, d0 or e0. The digest holds one line for each input file that the revision's stages read
# (sources, constraints, layout and synthesis scripts, stage rules, configurations and the kit's cell
# views), one line for the placed cells of the DEF (name, master, place and orientation), and one line
# for each GDS layer (every shape of the layer, through the cell hierarchy, with no date or file name).
# 'check' recomputes them and names each input, the cells or each layer that differs; it exits non-zero
# on any difference, on a missing file and on a digest that can't be read.

import glob
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as db

DESIGN = "nannygai_acq"
FLAVORS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x256")

# Files of the project that the stages of A0 read, besides the RTL that design.json lists
A0_FILES = [
    "design.json", "a0.mk", "views.mk", "tools/tools.mk", "tools/synth.tcl",
    "scripts/stamp.sh", "scripts/design_files.py", "scripts/log_check.py",
    "signoff/nannygai_acq.toml", "signoff/nannygai_acq.common.toml",
    "signoff/nannygai_acq.limits.toml", "signoff/nannygai_acq.power.toml",
]
A0_FOLDERS = ["constraints", "flow"]
# B0 reads all of A0's and its own patches, sources copy and configuration; every later revision reads the
# second patch too
B0_FILES = ["b0.mk", "eco/b0.patch", "eco/list_overrun.patch", "scripts/b0_sources.py",
            "signoff/nannygai_acq_b0.toml"]
B0_FOLDERS = ["tb"]
# C0 reads all of B0's, its own stage rules, sources and layout scripts, and its configurations
C0_FILES = ["c0.mk", "signoff/nannygai_acq_c0.toml", "signoff/nannygai_acq_c0.limits.toml"]
C0_FOLDERS = ["c0"]
D0_FILES = ["d0.mk", "tools/d0.mk", "tools/d0_synth.tcl", "signoff/nannygai_acq_d0.toml",
            "signoff/nannygai_acq_d0.limits.toml", "signoff/nannygai_acq_d0.common.toml"]
D0_FOLDERS = ["d0"]
# E0 reads all of C0's, its own stage rules and scripts, and its configuration and power sources
E0_FILES = ["e0.mk", "signoff/nannygai_acq_e0.toml", "signoff/nannygai_acq_e0.limits.toml",
            "signoff/nannygai_acq_e0.power.toml"]
E0_FOLDERS = ["e0"]
REVISIONS = ("a0", "b0", "c0", "d0", "e0")


def fail(text):
    print(f"digest: {text}", flush=True)
    sys.exit(1)


def file_sha(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_files(folder):
    # Python's bytecode caches are no input: a run may leave them beside a script that another one imports
    found = []
    for base, folders, names in os.walk(folder):
        folders[:] = [name for name in folders if name != "__pycache__"]
        found += [os.path.join(base, name) for name in names]
    if not found:
        fail(f"no files in {folder}")
    return sorted(found)


def project_inputs(revision):
    files = list(A0_FILES)
    rtl = subprocess.run(["python3", "scripts/design_files.py", "design.json"], capture_output=True, text=True)
    if rtl.returncode != 0 or not rtl.stdout.split():
        fail("design_files.py gave no RTL files")
    files += rtl.stdout.split()
    for folder in A0_FOLDERS:
        files += folder_files(folder)
    if revision in ("b0", "c0", "d0", "e0"):
        files += B0_FILES
        for folder in B0_FOLDERS:
            files += folder_files(folder)
    if revision in ("c0", "d0", "e0"):
        files += C0_FILES
        for folder in C0_FOLDERS:
            files += folder_files(folder)
    if revision == "d0":
        files += D0_FILES
        for folder in D0_FOLDERS:
            files += folder_files(folder)
    if revision == "e0":
        files += E0_FILES
        for folder in E0_FOLDERS:
            files += folder_files(folder)
    return sorted(set(files))


def kit_inputs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    names = ["lef/asap7_tech_1x_201209.lef", "KLayout/asap7.lyt", "KLayout/asap7.lyp", "setRC.tcl"]
    names += [f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    names += [f"gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in FLAVORS]
    names += [f"lef/{macro}.lef" for macro in MACROS]
    names += [f"lib/NLDM/{macro}.lib" for macro in MACROS]
    for flavor in FLAVORS:
        for corner in CORNERS:
            names.append(f"lib/NLDM/asap7sc7p5t_SEQ_{flavor}VT_{corner}_nldm_220123.lib")
            for kind in ("AO", "INVBUF", "OA", "SIMPLE"):
                matches = glob.glob(os.path.join(platform, "lib", "NLDM",
                                                 f"asap7sc7p5t_{kind}_{flavor}VT_{corner}_nldm_*.lib.gz"))
                # The stages read every match of the pattern (two for SIMPLE RVT at FF)
                if not matches:
                    fail(f"no kit file for {kind} {flavor}VT {corner}")
                names += [os.path.relpath(match, platform) for match in matches]
    return [(name, os.path.join(platform, name)) for name in sorted(names)]


def def_cells(path):
    # Name, master, status, place and orientation of every component, in file order
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    digest = hashlib.sha256()
    count = 0
    inside = False
    record = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                text = " ".join(record.split())
                if not text.startswith("- "):
                    fail(f"unparsed component record in {path}: {text[:80]}")
                digest.update(text.encode() + b"\n")
                count += 1
                record = ""
    if count == 0:
        fail(f"no components in {path}")
    return count, digest.hexdigest()


def gds_layers(path):
    # One digest for each layer: the cell's own shapes, sorted, and for each child cell with shapes on the
    # layer its name, its own digest on the layer and the sorted transformations of its instances
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        fail(f"{path} has top cells {[cell.name for cell in tops]}")
    top = tops[0]
    memo = {}
    # Instances of each cell, grouped by child cell, read once
    placements = {}

    def children_of(cell):
        if cell.cell_index() not in placements:
            grouped = {}
            for instance in cell.each_inst():
                grouped.setdefault(instance.cell_index, []).append(
                    f"{instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}")
            placements[cell.cell_index()] = sorted(
                (layout.cell(index).name, index, sorted(places)) for index, places in grouped.items())
        return placements[cell.cell_index()]

    def cell_digest(cell, index):
        key = (cell.cell_index(), index)
        if key in memo:
            return memo[key]
        digest = hashlib.sha256()
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        for text in shapes:
            digest.update(text.encode() + b"\n")
        count = len(shapes)
        for name, child_index, places in children_of(cell):
            child = layout.cell(child_index)
            if child.bbox_per_layer(index).empty():
                continue
            child_count, child_sha = cell_digest(child, index)
            digest.update(f"cell {name} {child_sha}\n".encode())
            digest.update(("\n".join(places) + "\n").encode())
            count += child_count * len(places)
        memo[key] = (count, digest.hexdigest())
        return memo[key]

    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        count, sha = cell_digest(top, index)
        layers.append((f"{info.layer}/{info.datatype}", count, sha))
    if not layers:
        fail(f"no shapes in {path}")
    return sorted(layers, key=lambda item: tuple(int(part) for part in item[0].split("/")))


def layer_names():
    # Layer names of the kit's layer properties, for the messages
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
    with open(path) as handle:
        return {f"layer {match.group(1)}/{match.group(2)}": f"{match.group(3)} {match.group(4)}"
                for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read())}


def compute(revision, gds, def_path):
    lines = {}
    for name in project_inputs(revision):
        lines[f"input {name}"] = file_sha(name)
    for name, path in kit_inputs():
        lines[f"kit {name}"] = file_sha(path)
    if gds is None:
        return lines
    count, sha = def_cells(def_path)
    lines["cells"] = f"{count} {sha}"
    for layer, count, sha in gds_layers(gds):
        lines[f"layer {layer}"] = f"{count} {sha}"
    return lines


def read_digest(path):
    lines = {}
    if not os.path.isfile(path):
        fail(f"missing digest {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^(input \S+|kit \S+|cells|layer \d+/\d+) (.+)$", line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            lines[match.group(1)] = match.group(2)
    if not any(key.startswith("layer ") for key in lines) or "cells" not in lines:
        fail(f"{path} holds no geometry")
    return lines


def main():
    # The inputs mode compares the inputs and kit files alone, for a revision that is not rebuilt
    if len(sys.argv) == 4 and sys.argv[1] == "inputs" and sys.argv[2] in REVISIONS:
        mode, revision, digest_path = sys.argv[1:4]
        gds = def_path = None
    elif len(sys.argv) == 6 and sys.argv[1] in ("write", "check") and sys.argv[2] in REVISIONS:
        mode, revision, gds, def_path, digest_path = sys.argv[1:6]
    else:
        fail("usage: digest.py write|check a0|b0|c0|d0 GDS DEF DIGEST, or digest.py inputs a0|b0|c0|d0 DIGEST")
    lines = compute(revision, gds, def_path)
    if mode == "write":
        with open(digest_path, "w") as handle:
            handle.write(f"# Digest of revision {revision.upper()} as released: inputs, placed cells and layers\n")
            handle.write("# Generated by scripts/digest.py (make digests) from the revision's final GDS and DEF "
                         "of a clean build; do not edit\n")
            for key in sorted(lines):
                handle.write(f"{key} {lines[key]}\n")
        print(f"digest: {revision}: wrote {len(lines)} lines to {digest_path}")
        return 0
    expected = read_digest(digest_path)
    if mode == "inputs":
        expected = {key: value for key, value in expected.items() if key.startswith(("input ", "kit "))}
    differences = []
    names = layer_names()
    for key in sorted(set(expected) | set(lines)):
        label = f"{key} ({names[key]})" if key in names else key
        if key not in lines:
            differences.append(f"{label}: in the digest, not in this build")
        elif key not in expected:
            differences.append(f"{label}: in this build, not in the digest")
        elif expected[key] != lines[key]:
            differences.append(f"{label}: differs ({lines[key][:24]}, released {expected[key][:24]})")
    for text in differences:
        print(f"digest: {revision}: {text}")
    inputs = sum(1 for key in lines if key.startswith(("input ", "kit ")))
    layers = sum(1 for key in lines if key.startswith("layer "))
    if differences:
        print(f"digest: {revision}: FAIL, {len(differences)} of {len(set(expected) | set(lines))} lines differ")
        return 1
    if mode == "inputs":
        print(f"digest: {revision}: PASS, {inputs} inputs equal the release (placed cells and layers not rebuilt "
              f"here, so not compared)")
        return 0
    print(f"digest: {revision}: PASS, {inputs} inputs, the placed cells and {layers} layers equal the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
