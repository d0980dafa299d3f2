#!/usr/bin/env python3
"""RTL copy whose lane configuration crossing owes a transfer forever."""

# Copies the RTL with the owed bit of mkv_cross_config held once set. The ring side then sends
# transfers back to back, so an update waits for the transfer on its way and reaches the lane up
# to two ring_clk cycles late, for the negative case of phase update_timing in +test=ring.

import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--files", default="rtl/files.txt")
parser.add_argument("--out", default="build/bench/cases/config_owed_stuck/rtl")
args = parser.parse_args()

# Copy the listed files
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
copies = []
for line in Path(args.files).read_text().splitlines():
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    copy = out / Path(line).name
    shutil.copyfile(line, copy)
    copies.append(str(copy))

# Hold the owed bit
target = out / "mkv_cross_config.sv"
text = target.read_text()
old = "      owed <= send || (owed && !idle);\n"
if text.count(old) != 1:
    sys.exit(f"expected one line '{old.strip()}' in {target}, found {text.count(old)}")
target.write_text(text.replace(old, "      owed <= send || owed;\n"))
print(f"Held the owed bit of {target}")

(out / "files.txt").write_text("\n".join(copies) + "\n")
print(f"Wrote {out / 'files.txt'}")
