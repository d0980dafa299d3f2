#!/usr/bin/env python3
"""RTL copy whose status crossing keeps its acknowledge through the ring end's reset."""

# Copies the RTL with the clear of the ring side's acknowledge in mkv_ring_status removed. After
# ring_rst_n with clk stopped, an acknowledge left at 1 differs from the cleared request, so the
# ring side captures the stale held count, for the negative case of phase status_cleared in
# +test=ring.

import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--files", default="rtl/files.txt")
parser.add_argument("--out", default="build/bench/cases/status_acknowledge_kept/rtl")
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

# Keep the acknowledge through the reset
target = out / "mkv_ring_status.sv"
text = target.read_text()
old = "      acknowledge <= 1'b0;\n"
if text.count(old) != 1:
    sys.exit(f"expected one clear of the acknowledge in {target}, found {text.count(old)}")
target.write_text(text.replace(old, "      ;\n"))
print(f"Removed the clear of the acknowledge from {target}")

(out / "files.txt").write_text("\n".join(copies) + "\n")
print(f"Wrote {out / 'files.txt'}")
