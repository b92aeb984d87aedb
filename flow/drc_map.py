#!/usr/bin/env python3
# ============================================================================
# drc_map.py
# Count the detailed router's violation markers in square bins of the die
# ============================================================================
# Reads a marker report written by detailed_route -output_drc and prints the
# markers by type and layer, then a map of marker counts in bins of BIN um
# (x across, y up, lower-left corner of each bin). A report with text that
# is not a marker fails the run, so a changed format is never read as zero.
#
#   drc_map.py REPORT [--bin 20] [--layers M2,M3]

import argparse
import collections
import re
import sys

MARKER = re.compile(r"^violation type:\s*(.+?)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                  r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
OTHER = re.compile(r"^\s*(srcs:|cut_name|comment|$)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            found = MARKER.match(line)
            if found:
                if kind is not None:
                    sys.exit(f"{path}:{number}: marker '{kind}' has no bbox")
                kind = found.group(1)
                continue
            found = BBOX.match(line)
            if found and kind is not None:
                x1, y1, x2, y2 = (float(v) for v in found.group(1, 2, 3, 4))
                markers.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if not OTHER.match(line):
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: last marker '{kind}' has no bbox")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--layers", default="")
    args = parser.parse_args()

    markers = read_markers(args.report)
    if args.layers:
        wanted = set(args.layers.split(","))
        markers = [m for m in markers if m[1] in wanted]
    print(f"markers: {len(markers)}")
    if not markers:
        return

    by_kind = collections.Counter((m[0], m[1]) for m in markers)
    for (kind, layer), count in sorted(by_kind.items(), key=lambda i: -i[1]):
        print(f"  {kind:<24} {layer:<4} {count:>8}")

    bins = collections.Counter((int(m[2] // args.bin), int(m[3] // args.bin)) for m in markers)
    xs = range(min(b[0] for b in bins), max(b[0] for b in bins) + 1)
    ys = range(max(b[1] for b in bins), min(b[1] for b in bins) - 1, -1)
    print("y\\x  " + "".join(f"{x * args.bin:>7.0f}" for x in xs))
    for y in ys:
        print(f"{y * args.bin:>4.0f} " + "".join(f"{bins.get((x, y), 0):>7d}" for x in xs))


if __name__ == "__main__":
    main()
