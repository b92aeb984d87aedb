#!/usr/bin/env python3
# ============================================================================
# excerpts.py
# Short excerpts of one sign-off run for run records
# ============================================================================

import argparse
import csv
import glob
import math
import os
import re
import struct
import sys
import zlib

GENERATOR = "excerpts.py"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
KINDS = ("setup", "hold")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")
CSV_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

RAMP = ((0, 0, 140), (0, 110, 255), (0, 215, 215), (245, 225, 0), (215, 0, 0))
LEVELS = 64
EMPTY = b"\xa0\xa0\xa0"
GAP = b"\xff\xff\xff"
GAP_WIDTH = 8
BAR_WIDTH = 16
PNG_LIMIT = 150 * 1024


def fail(message):
    sys.exit(f"{GENERATOR}: error: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


# ============================================================================
# Worst paths
# ============================================================================

def path_blocks(path):
    lines = read_lines(path)
    blocks = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            if start is not None:
                fail(f"{path}:{start + 1}: path has no slack line before the next Startpoint")
            start = number
            continue
        found = SLACK.match(line) if start is not None else None
        if found:
            blocks.append((float(found.group(1)), found.group(1), lines[start:number + 1]))
            start = None
    if start is not None:
        fail(f"{path}:{start + 1}: path is cut off before its slack line")
    if not blocks:
        fail(f"{path}: no path block (Startpoint through slack)")
    return blocks


def field(path, block, key):
    for line in block:
        if line.startswith(key) and line[len(key):].strip():
            return line[len(key):].strip()
    fail(f"{path}: worst path has no '{key}' line")


def worst_paths(signoff):
    files = {}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                path = os.path.join(signoff, "timing", mode, corner, f"{kind}.rpt")
                blocks = path_blocks(path)

                # report_checks lists its paths group by group, so the first
                # block is not always the worst one.
                index = min(range(len(blocks)), key=lambda i: blocks[i][0])
                slack, printed, block = blocks[index]
                heading = (f"# {GENERATOR}: worst {kind} path of {path}, "
                           f"block {index + 1} of {len(blocks)}")
                files[f"paths_{mode}_{corner}_{kind}.rpt"] = "\n".join([heading] + block) + "\n"

                rows.append([mode, corner, kind, field(path, block, "Path Group:").replace(" ", "_"),
                             printed, f"{slack * 1000:.1f}", field(path, block, "Startpoint:").split()[0],
                             field(path, block, "Endpoint:").split()[0]])

    # set_cmd_units -time ns in the sign-off STA script, so slack prints in ns
    header = ["mode", "corner", "kind", "group", "slack_ns", "slack_ps", "startpoint", "endpoint"]
    lines = [f"# {GENERATOR}: worst path of each report under {os.path.join(signoff, 'timing')}"]
    files["paths_summary.txt"] = "\n".join(lines + table(header, rows)) + "\n"
    return files


# ============================================================================
# IR drop pictures
# ============================================================================

def die_area(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    units = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) == 4 and numbers[:2] == [0, 0]:
                    return numbers[2] / units, numbers[3] / units
                break
            if number > 200:
                break
    fail(f"{path}: no UNITS and DIEAREA from origin in its header")


def bin_rail(path, rail, nominal, width, height, size):
    columns = math.ceil(width / size)

    # The grid is shifted down by a quarter bin so that the rails, every
    # half bin in y, never fall on a bin edge and leave a row of empty bins.
    shift = size / 4
    rows = math.ceil((height + shift) / size)
    worst = [None] * (columns * rows)
    points = 0
    peak = None

    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        try:
            header = next(reader, None)
            if header != CSV_HEADER:
                fail(f"{path}:1: header is not {','.join(CSV_HEADER)}")
            for record in reader:
                number = reader.line_num
                try:
                    instance, terminal, layer, x, y, volts = record
                    x, y, volts = float(x), float(y), float(volts)
                except ValueError:
                    fail(f"{path}:{number}: line does not parse: {','.join(record)!r}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    fail(f"{path}:{number}: value is not finite: {','.join(record)!r}")
                if not (0 <= x <= width and 0 <= y <= height):
                    fail(f"{path}:{number}: point ({x}, {y}) is outside the die")

                # VDD drops below nominal, VSS rises above ground
                drop = nominal - volts if rail == "VDD" else volts
                cell = min(int((y + shift) / size), rows - 1) * columns + min(int(x / size), columns - 1)
                if worst[cell] is None or drop > worst[cell]:
                    worst[cell] = drop
                if peak is None or drop > peak[0]:
                    peak = (drop, volts, x, y, instance)
                points += 1
        except csv.Error as error:
            fail(f"{path}:{reader.line_num}: line does not parse: {error}")
    if not points:
        fail(f"{path}: no data lines")
    return {"rail": rail, "columns": columns, "rows": rows, "worst": worst,
            "points": points, "peak": peak}


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(RAMP) - 1)
        index = min(int(position), len(RAMP) - 2)
        part = position - index
        colours.append(bytes(round(low + (high - low) * part)
                             for low, high in zip(RAMP[index], RAMP[index + 1])))
    return colours


def png(width, height, lines):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    # Up filter, because neighbouring pixel rows hold neighbouring rails
    raw = bytearray()
    previous = bytes(width * 3)
    for line in lines:
        raw.append(2)
        raw.extend((current - above) & 0xFF for current, above in zip(line, previous))
        previous = line
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def draw(binned):
    columns, rows, worst = binned["columns"], binned["rows"], binned["worst"]
    filled = [value for value in worst if value is not None]
    low, high = min(filled), max(filled)
    span = (high - low) or 1.0
    colours = palette()

    lines = []
    for row in range(rows - 1, -1, -1):
        line = bytearray()
        for value in worst[row * columns:(row + 1) * columns]:
            if value is None:
                line += EMPTY
            else:
                line += colours[round((value - low) / span * (LEVELS - 1))]
        line += GAP * GAP_WIDTH
        line += colours[round(row / max(rows - 1, 1) * (LEVELS - 1))] * BAR_WIDTH
        lines.append(bytes(line))
    image = png(columns + GAP_WIDTH + BAR_WIDTH, rows, lines)
    if len(image) > PNG_LIMIT:
        fail(f"{binned['rail']} picture is {len(image)} bytes, over {PNG_LIMIT}")
    return image, low, high, len(filled)


def ir_drop(signoff, nominal, size):
    width, height = die_area(os.path.join(signoff, "layout", "final.def"))
    files = {}
    rows = []
    grid = None
    for rail in ("VDD", "VSS"):
        path = os.path.join(signoff, "ir", f"{rail}.voltage.csv")
        binned = bin_rail(path, rail, nominal, width, height, size)
        image, low, high, filled = draw(binned)
        files[f"ir_{rail.lower()}.png"] = image
        grid = (binned["columns"], binned["rows"])

        drop, volts, x, y, instance = binned["peak"]
        rows.append([rail, binned["points"], filled, len(binned["worst"]) - filled,
                     f"{low * 1000:.2f}", f"{high * 1000:.2f}", f"{volts:.6f}",
                     f"{drop * 1000:.2f}", f"{drop / nominal * 100:.2f}",
                     f"{x:.3f}", f"{y:.3f}", instance])

    header = ["rail", "points", "bins", "empty", "scale_low_mV", "scale_high_mV",
              "worst_V", "drop_mV", "drop_%", "x_um", "y_um", "instance"]
    lines = [
        f"# {GENERATOR}: IR drop of {os.path.join(signoff, 'ir')} (VDD.voltage.csv, VSS.voltage.csv)",
        f"# {GENERATOR} drew ir_vdd.png and ir_vss.png, worst point per bin, y up",
        "# colour runs from blue (scale low) to red (scale high), grey bins hold no point",
        "# the bar at the right edge is the scale, low at the bottom",
        "",
        f"nominal   {nominal:.3f} V",
        f"die       {width:.3f} x {height:.3f} um",
        f"grid      {grid[0]} x {grid[1]} bins of {size:g} um",
        "",
    ]
    files["ir_summary.txt"] = "\n".join(lines + table(header, rows)) + "\n"
    return files


# ============================================================================
# Clock tree records
# ============================================================================

def clock_summary(checks):
    if not os.path.isdir(checks):
        fail(f"missing input directory {checks}")
    trees = sorted(glob.glob(os.path.join(checks, "clock_tree_*.txt")))
    if not trees:
        fail(f"no clock_tree_*.txt in {checks}")

    lines = [f"# {GENERATOR}: clock tree records from {checks}"]
    for path in trees:
        record = read_lines(path)
        if not record:
            fail(f"{path} is empty")
        lines += ["", f"---- {path}"] + record
    for path in sorted(glob.glob(os.path.join(checks, "clock_slew_*_*.pins"))):
        record = read_lines(path)
        lines += ["", f"---- {path}, first {min(25, len(record))} of {len(record)} lines"] + record[:25]
    return {"clock_summary.txt": "\n".join(lines) + "\n"}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nominal", type=float, default=0.7)

    # 0.54 um is the ASAP7 pitch of one rail, close to 2 pixels per um
    parser.add_argument("--bin", type=float, default=0.54)
    args = parser.parse_args()
    if args.nominal <= 0 or args.bin <= 0:
        fail("--nominal and --bin must be positive")

    # Every excerpt is built before the first one is written, so a bad
    # input never leaves a partial set behind.
    files = {}
    files.update(worst_paths(args.signoff))
    files.update(ir_drop(args.signoff, args.nominal, args.bin))
    files.update(clock_summary(args.checks))

    os.makedirs(args.out, exist_ok=True)
    for name, content in files.items():
        path = os.path.join(args.out, name)
        data = content.encode() if isinstance(content, str) else content
        with open(path + ".tmp", "wb") as handle:
            handle.write(data)
        os.replace(path + ".tmp", path)
        print(f"{path} {len(data)}")


if __name__ == "__main__":
    main()
