#!/usr/bin/env python3
"""Static IR drop picture"""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

NAME = "ir_picture"
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
TOLERANCE_MV = 0.05
TOLERANCE_PERCENT = 0.01

# Size the picture in pixels
PANEL_WIDTH = 620
PANEL_HEIGHT = 800
MARGIN = 20
AXIS_ROOM = 40
PANEL_GAP = 50
LEGEND_WIDTH = 520

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (205, 205, 205)
MARK = (0, 230, 255)
INFERNO = ((0.0, (0, 0, 4)), (0.25, (87, 16, 110)), (0.5, (188, 55, 84)),
           (0.75, (249, 142, 9)), (1.0, (252, 255, 164)))

# Draw text in glyphs of 3 x 5 pixels, one octal digit a row with the left pixel in bit 2
FONT = {
    "0": "75557", "1": "26227", "2": "71747", "3": "71717", "4": "55711",
    "5": "74717", "6": "74757", "7": "71222", "8": "75757", "9": "75717",
    "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647",
    "F": "74644", "G": "34553", "H": "55755", "I": "72227", "J": "11152",
    "K": "55655", "L": "44447", "M": "57755", "N": "65555", "O": "25552",
    "P": "65644", "Q": "25563", "R": "65655", "S": "34216", "T": "72222",
    "U": "55557", "V": "55552", "W": "55775", "X": "55255", "Y": "55222",
    "Z": "71247", " ": "00000", ".": "00002", ",": "00024", "-": "00700",
    "_": "00007", ":": "02020", "%": "51245", "(": "12221", ")": "42224",
    "/": "11244", "[": "32223", "]": "62226", "=": "07070", "+": "02720",
    "?": "71202",
}


def cannot_run(reason):
    print(f"{NAME}: {reason}")
    print(f"{NAME}: FAIL (cannot run)")
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        cannot_run(f"missing file {path}")
    try:
        with open(path, encoding="utf-8", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


def read_report(path):
    """Return {rail: (percent, millivolts, place text)} from the ir check of report.json."""
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        cannot_run(f"cannot parse {path}: {error}")
    ir = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        cannot_run(f"{path} has no checks.ir.items")

    # Read the worst drop of each rail
    pattern = re.compile(r"^\s*([-+0-9.eE]+)\s*%.*?,\s*([-+0-9.eE]+)\s*mV\b\s*(.*)$")
    drops = {}
    for rail in RAILS:
        items = [item for item in ir["items"] if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
        if not items:
            cannot_run(f"{path} has no item drop/{rail} in checks.ir.items")
        text = str(items[0].get("text", ""))
        found = pattern.match(text)
        try:
            drops[rail] = (float(found.group(1)), float(found.group(2)), found.group(3).strip())
        except (AttributeError, ValueError):
            cannot_run(f"{path}: cannot read the drop in drop/{rail}: {text!r}")
    return drops


def resolve(token, variables):
    token = token.strip().rstrip("}").strip().strip('"')
    if token.startswith("${") and token.endswith("}"):
        token = "$" + token[2:-1]
    if token.startswith("$"):
        return variables.get(token[1:])
    return token


def read_supplies(path, rail):
    """Return the supply and ground voltages set by one analysis script, in volts."""
    text = read_text(path)

    # Collect the scalar variables
    variables = {}
    for found in re.finditer(r'^[ \t]*set[ \t]+(\S+)[ \t]+"?([^"\s\[\]]*)"?[ \t]*$', text, re.MULTILINE):
        variables[found.group(1)] = found.group(2)

    # Sort the net voltages into supply and ground
    supply = ground = None
    for line in text.splitlines():
        if "set_pdnsim_net_voltage" not in line:
            continue
        net = re.search(r"-net\s+(\S+)", line)
        volts = re.search(r"-voltage\s+(\S+)", line)
        if not net or not volts:
            cannot_run(f"{path}: cannot read the net voltage in {line.strip()!r}")
        value = resolve(volts.group(1), variables)
        try:
            value = float(value)
        except (TypeError, ValueError):
            cannot_run(f"{path}: cannot resolve the voltage {volts.group(1)!r} in {line.strip()!r}")
        net_name = resolve(net.group(1), variables)
        if '"POWER"' in line or net_name == "VDD":
            supply = value
        elif '"GROUND"' in line or net_name == "VSS":
            ground = value
    if supply is None or ground is None:
        cannot_run(f"{path} sets no {'supply' if supply is None else 'ground'} voltage with set_pdnsim_net_voltage")
    if supply <= ground:
        cannot_run(f"{path}: supply {supply} V is not above ground {ground} V")

    # Check that the script analyses this rail
    analysed = re.search(r"analyze_power_grid\s+.*?-net\s+(\S+)", text)
    if not analysed:
        cannot_run(f"{path} has no analyze_power_grid -net command")
    net_name = resolve(analysed.group(1), variables)
    if net_name != rail:
        cannot_run(f"{path} analyses net {net_name!r}, not {rail}")
    return supply, ground


def read_points(path, rail, supply, ground):
    """Return [(drop in mV, x, y, instance)] for every row of one voltage file."""
    if not os.path.isfile(path):
        cannot_run(f"missing file {path}")
    points = []
    with open(path, newline="", encoding="utf-8", errors="replace") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            cannot_run(f"{path} lacks the columns {', '.join(missing)} (header {header})")
        instance_at, x_at, y_at, volts_at = (header.index(name) for name in
                                             ("Instance", "X location", "Y location", "Voltage"))

        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields, {len(header)} expected")
                x, y, volts = float(row[x_at]), float(row[y_at]), float(row[volts_at])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("a value is not finite")
            except ValueError as error:
                cannot_run(f"{path} line {reader.line_num}: cannot parse {','.join(row)!r} ({error})")
            drop = (supply - volts) if rail == "VDD" else (volts - ground)
            points.append((drop * 1000.0, x, y, row[instance_at].replace("\\", "")))
    if not points:
        cannot_run(f"{path} has no rows")
    return points


def tick_step(span, count):
    raw = max(span, 1e-12) / count
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw * 0.999:
            return factor * power
    return 10 * power


def tick_label(value, step):
    places = max(0, -math.floor(math.log10(step) + 1e-9))
    return f"{value:.{places}f}"


def ticks(low, high, count):
    step = tick_step(high - low, count)
    value = math.ceil(low / step - 1e-9) * step
    found = []
    while value <= high + 1e-9:
        found.append((value, tick_label(value, step)))
        value += step
    return found


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, left, top, width, height, colour):
        left, right = max(0, left), min(self.width, left + width)
        if right <= left:
            return
        line = bytes(colour) * (right - left)
        for y in range(max(0, top), min(self.height, top + height)):
            start = (y * self.width + left) * 3
            self.pixels[start:start + len(line)] = line

    def row(self, left, y, line):
        start = (y * self.width + left) * 3
        self.pixels[start:start + len(line)] = line

    def frame(self, left, top, width, height, colour):
        self.fill(left - 1, top - 1, width + 2, 1, colour)
        self.fill(left - 1, top + height, width + 2, 1, colour)
        self.fill(left - 1, top - 1, 1, height + 2, colour)
        self.fill(left + width, top - 1, 1, height + 2, colour)

    def text(self, left, top, text, size=2, colour=BLACK):
        for index, char in enumerate(text.upper()):
            glyph = FONT.get(char, FONT["?"])
            for row, bits in enumerate(glyph):
                for column in range(3):
                    if int(bits) & (4 >> column):
                        self.fill(left + (index * 4 + column) * size, top + row * size, size, size, colour)

    def ring(self, centre_x, centre_y):
        for y in range(int(centre_y) - 12, int(centre_y) + 13):
            for x in range(int(centre_x) - 12, int(centre_x) + 13):
                distance = math.hypot(x - centre_x, y - centre_y)
                if 7.0 <= distance <= 9.5:
                    self.fill(x, y, 1, 1, MARK)
                elif 9.5 < distance <= 11.0 or 6.0 <= distance < 7.0:
                    self.fill(x, y, 1, 1, BLACK)


def text_width(text, size=2):
    return len(text) * 4 * size - size


def palette():
    colours = []
    for index in range(256):
        t = index / 255.0
        for (low, low_colour), (high, high_colour) in zip(INFERNO, INFERNO[1:]):
            if t <= high:
                share = (t - low) / (high - low)
                colours.append(bytes(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour)))
                break
    return colours


def write_png(path, canvas, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    stride = canvas.width * 3
    raw = b"".join(b"\x00" + bytes(canvas.pixels[y * stride:(y + 1) * stride]) for y in range(canvas.height))
    header = struct.pack(">IIBBBBB", canvas.width, canvas.height, 8, 2, 0, 0, 0)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace"))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(data)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one sign-off level as a PNG.")
    parser.add_argument("--report-dir", required=True, help="output folder of one signoff run")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--title", help="title line of the picture")
    args = parser.parse_args()

    folder = os.path.basename(os.path.normpath(os.path.abspath(args.report_dir)))
    if not os.path.isdir(args.report_dir):
        cannot_run(f"missing folder {args.report_dir}")

    # Read the drops in the report
    report_path = os.path.join(args.report_dir, "report.json")
    print(f"{NAME}: reading {report_path}")
    reported = read_report(report_path)

    # Read the supply voltages of both analyses
    supplies = {}
    for rail in RAILS:
        script = os.path.join(args.report_dir, "ir", f"{rail}.tcl")
        supplies[rail] = read_supplies(script, rail)
        print(f"{NAME}: {rail} analysis {script}: supply {supplies[rail][0]:g} V, ground {supplies[rail][1]:g} V")
    if supplies["VDD"] != supplies["VSS"]:
        cannot_run(f"the VDD and VSS analyses set different voltages: {supplies['VDD']} and {supplies['VSS']}")
    supply, ground = supplies["VDD"]
    nominal_mv = (supply - ground) * 1000.0

    # Read the pin voltages
    points = {}
    for rail in RAILS:
        path = os.path.join(args.report_dir, "ir", f"{rail}.voltage.csv")
        print(f"{NAME}: reading {path}")
        points[rail] = read_points(path, rail, supply, ground)
        print(f"{NAME}: {rail} {len(points[rail])} points")

    # Find the worst point of each rail
    worst = {rail: max(points[rail], key=lambda point: point[0]) for rail in RAILS}
    high = max(max(worst[rail][0] for rail in RAILS), 1e-6)

    # Size the grid from the points of both rails
    low_x = min(point[1] for rail in RAILS for point in points[rail])
    high_x = max(point[1] for rail in RAILS for point in points[rail])
    low_y = min(point[2] for rail in RAILS for point in points[rail])
    high_y = max(point[2] for rail in RAILS for point in points[rail])
    cell = 1.0
    while (high_x - low_x) / cell >= PANEL_WIDTH or (high_y - low_y) / cell >= PANEL_HEIGHT:
        cell += 1.0
    origin_x = math.floor(low_x / cell) * cell
    origin_y = math.floor(low_y / cell) * cell
    columns = int((high_x - origin_x) // cell) + 1
    rows = int((high_y - origin_y) // cell) + 1
    scale = max(1, min(PANEL_WIDTH // columns, PANEL_HEIGHT // rows))

    # Keep the worst drop of each cell
    grids = {}
    for rail in RAILS:
        grid = [None] * (columns * rows)
        for drop, x, y, _ in points[rail]:
            index = int((y - origin_y) // cell) * columns + int((x - origin_x) // cell)
            if grid[index] is None or drop > grid[index]:
                grid[index] = drop
        grids[rail] = grid
        print(f"{NAME}: {rail} binned into {sum(value is not None for value in grid)} of {columns * rows} cells")

    # Lay out the picture
    panel_width, panel_height = columns * scale, rows * scale
    panel_top = MARGIN + 24 + 36
    lefts = {"VDD": MARGIN + AXIS_ROOM, "VSS": MARGIN + AXIS_ROOM + panel_width + PANEL_GAP}
    width = max(lefts["VSS"] + panel_width + MARGIN, 1000)
    legend_top = panel_top + panel_height + 44
    height = legend_top + 80
    canvas = Canvas(width, height)
    print(f"{NAME}: grid {columns} x {rows} cells of {cell:g} um, {scale} px a cell, picture {width} x {height} px")

    # Draw the title
    title = args.title if args.title else f"{folder} static IR drop"
    canvas.text(MARGIN, MARGIN, title, size=3)

    # Draw each rail's panel with its axes
    colours = palette()
    for rail in RAILS:
        left = lefts[rail]
        drop, x, y, instance = worst[rail]
        canvas.text(left, panel_top - 32, f"{rail}  worst {drop:.2f} mV, {drop / nominal_mv * 100:.3f} %")
        canvas.text(left, panel_top - 16, f"{instance} at {x:.2f}, {y:.2f}")
        for row in range(rows):
            line = b"".join((colours[min(255, max(0, round(value / high * 255)))] if value is not None
                             else bytes(EMPTY)) * scale for value in grids[rail][row * columns:(row + 1) * columns])
            for offset in range(scale):
                canvas.row(left, panel_top + (rows - 1 - row) * scale + offset, line)
        canvas.frame(left, panel_top, panel_width, panel_height, BLACK)

        for value, label in ticks(origin_x, origin_x + columns * cell, 6):
            pixel = left + round((value - origin_x) / cell * scale)
            canvas.fill(pixel, panel_top + panel_height + 1, 1, 5, BLACK)
            canvas.text(pixel - text_width(label) // 2, panel_top + panel_height + 9, label)
        for value, label in ticks(origin_y, origin_y + rows * cell, 6):
            pixel = panel_top + panel_height - round((value - origin_y) / cell * scale)
            canvas.fill(left - 6, pixel, 5, 1, BLACK)
            canvas.text(left - 9 - text_width(label), pixel - 5, label)

        # Mark the worst point
        canvas.ring(left + (x - origin_x) / cell * scale, panel_top + panel_height - (y - origin_y) / cell * scale)

    # Draw the colour scale in mV
    legend_left = (width - LEGEND_WIDTH) // 2
    canvas.text(legend_left - 8 - text_width("drop, mV"), legend_top + 3, "drop, mV")
    for offset in range(LEGEND_WIDTH):
        canvas.fill(legend_left + offset, legend_top, 1, 16, colours[round(offset / (LEGEND_WIDTH - 1) * 255)])
    canvas.frame(legend_left, legend_top, LEGEND_WIDTH, 16, BLACK)
    for value, label in ticks(0.0, high, 6):
        pixel = legend_left + round(value / high * (LEGEND_WIDTH - 1))
        canvas.fill(pixel, legend_top + 17, 1, 5, BLACK)
        canvas.text(pixel - text_width(label) // 2, legend_top + 25, label)
    canvas.fill(legend_left + LEGEND_WIDTH + 16, legend_top, 16, 16, EMPTY)
    canvas.frame(legend_left + LEGEND_WIDTH + 16, legend_top, 16, 16, BLACK)
    canvas.text(legend_left + LEGEND_WIDTH + 40, legend_top + 3, "no pin")
    canvas.text(MARGIN, legend_top + 48,
                f"Axes in um. Each cell of {cell:g} um shows its worst drop. Supply {supply:g} V. Rings mark the worst points.")

    # Compare the worst points with the report
    disagree = []
    for rail in RAILS:
        drop, x, y, instance = worst[rail]
        percent = drop / nominal_mv * 100.0
        report_percent, report_mv, report_place = reported[rail]
        agrees = (abs(drop - report_mv) <= TOLERANCE_MV + 1e-9
                  or abs(percent - report_percent) <= TOLERANCE_PERCENT + 1e-9)
        print(f"{NAME}: {rail} worst drop {drop:.3f} mV, {percent:.4f} % of {nominal_mv:g} mV, "
              f"at ({x:.3f}, {y:.3f}) um, {instance}; report {report_mv:g} mV, {report_percent:g} % {report_place}, "
              f"{'agrees' if agrees else 'DISAGREES'}")
        if not agrees:
            disagree.append(rail)
    if disagree:
        cannot_run(f"the drop of {' and '.join(disagree)} differs from report.json by more than "
                   f"{TOLERANCE_MV} mV and {TOLERANCE_PERCENT} percentage points")

    # Write the picture
    comment = (f"Generated by scripts/ir_picture.py from the files of the sign-off folder {folder} "
               f"(ir/VDD.voltage.csv, ir/VSS.voltage.csv, ir/VDD.tcl, ir/VSS.tcl, report.json).\n"
               + "\n".join(f"{rail} worst drop {worst[rail][0]:.3f} mV at ({worst[rail][1]:.3f}, {worst[rail][2]:.3f}) um, "
                           f"{worst[rail][3]}" for rail in RAILS))
    write_png(args.out, canvas, comment)
    print(f"{NAME}: wrote {args.out}")


if __name__ == "__main__":
    # Turn a crash into a check that could not run, so that it never reads as a miss
    try:
        main()
    except Exception as error:
        cannot_run(f"stopped on {type(error).__name__}: {error}")
