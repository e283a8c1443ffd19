#!/usr/bin/env python3
# Layout netlist for the equivalence check
# Drops the scan outputs, which the RTL ties low and the chains drive, and the physical cells (taps, fill,
# decap) that have no function.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the scan outputs into a plain wire
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)

# Drop physical cells
physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\s*$", re.S | re.M)
text, dropped = physical.subn("", text)
open(target, "w").write(text)
print(f"equivalence: {dropped} physical cells dropped, scan_out removed")
