#!/usr/bin/env python3
"""RTL copy whose lane configuration crossing is the open-loop one of release 1.0."""

# Copies the RTL with mkv_cross_config replaced by the crossing before the acknowledge (commit
# eca5799): the ring side flips its toggle at every update and once after its reset without
# waiting for the clk side, and the clk side loads the ring side's configuration register on a
# toggle change. While clk is stopped two flips cancel, so the first transfer after a reset is lost
# when an update follows it, and of two updates neither arrives. For the negative case of
# +test=ring, phases after_reset and last_update.

import argparse
import shutil
import sys
from pathlib import Path

OPEN_LOOP = """\
// Configuration crossing from the ring to clk, open loop (negative case config_open_loop)

module mkv_cross_config #(
  parameter int WIDTH = 5
) (
  input  logic             ring_clk,
  input  logic             ring_end_rst_n,
  input  logic [WIDTH-1:0] config_ring,
  input  logic             send,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_end_rst_n,
  output logic [WIDTH-1:0] config_bits,
  output logic             config_loaded
);

  logic started;
  logic toggle;
  logic toggle_in_clk;
  logic seen;
  logic load;

  // Flip the toggle after each update and once after the ring end leaves reset, whatever the
  // clk side has taken
  always_ff @(posedge ring_clk) begin
    if (!ring_end_rst_n) begin
      started <= 1'b0;
      toggle <= 1'b0;
    end else begin
      started <= 1'b1;
      if (send || !started) begin
        toggle <= ~toggle;
      end
    end
  end

  mkv_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_in_clk)
  );

  // Load the ring side's register on every toggle change
  assign load = clk_end_rst_n && (toggle_in_clk != seen);

  always_ff @(posedge clk) begin
    if (!clk_end_rst_n) begin
      seen <= 1'b0;
      config_loaded <= 1'b0;
    end else if (load) begin
      seen <= toggle_in_clk;
      config_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_bits <= '0;
    end else if (load) begin
      config_bits <= config_ring;
    end
  end

endmodule
"""

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--files", default="rtl/files.txt")
parser.add_argument("--out", default="build/bench/cases/config_open_loop/rtl")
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

# Replace the crossing, which must still be the module of that name and ports
target = out / "mkv_cross_config.sv"
if not target.exists():
    sys.exit(f"no mkv_cross_config.sv among the files of {args.files}")
text = target.read_text()
for port in ("ring_end_rst_n", "config_ring", "send", "clk_end_rst_n", "config_bits", "config_loaded"):
    if f" {port}" not in text:
        sys.exit(f"{target} has no port {port}, so the open-loop crossing would not fit")
if "module mkv_cross_config" not in text:
    sys.exit(f"{target} does not hold module mkv_cross_config")
target.write_text(OPEN_LOOP)
print(f"Wrote the open-loop crossing to {target}")

(out / "files.txt").write_text("\n".join(copies) + "\n")
print(f"Wrote {out / 'files.txt'}")
