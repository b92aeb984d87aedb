#!/usr/bin/env python3
# ============================================================================
# layer_rc.py
# Per-layer wire RC fitted to an extracted layout
# ============================================================================
"""Fit the resistance and capacitance per micron of each routing layer, and
the resistance of each cut layer, to a routed DEF and its extracted SPEF,
and derive the placement wire RC from the routed layer mix.

    layer_rc.py ROUTED.def EXTRACTED.spef TECH.lef RULES OUT.tcl --run NAME --steiner FILE

Every signal net that is routed in the DEF and present in the SPEF gives one
equation: its total extracted capacitance against its wire length on each
layer, and its total resistance against its length on each layer and its
via cuts on each cut layer. Both are solved by non-negative least squares,
weighted so that long nets count as much as short ones. The written Tcl holds
set_layer_rc for every layer, the placement wire RC from the layer mix, and
the SHA-256 of the tech LEF and the extraction rules, so that a change of the
stack stops the flow until the fit is made again. The Steiner lengths come
from steiner_lengths.tcl on the same layout.
"""

import argparse
import hashlib
import math
import re
import sys

import numpy as np

ROUTING = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 9)]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_vias(lines):
    """Cut layer and cut count of each via defined in the DEF"""
    vias = {}
    text = " ".join(lines)
    for name, body in re.findall(r"-\s+(\S+)\s+(.*?);", text):
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
        layers = re.search(r"LAYERS\s+\S+\s+(V\d)\s+\S+", body)
        if layers:
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = (layers.group(1), cuts)
            continue
        rects = re.findall(r"RECT\s+(V\d)", body)
        if not rects:
            sys.exit(f"layer_rc: via {name} has no cut layer")
        vias[name] = (rects[0], len(rects))
    return vias


def tech_vias(path):
    """Cut layer and cut count of each fixed via in the tech LEF"""
    vias = {}
    name = None
    layers = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers = []
                cuts = 0
            elif name and words[0] == "LAYER":
                layers.append(words[1].rstrip(";"))
            elif name and words[0] == "RECT" and layers and layers[-1].startswith("V"):
                cuts += 1
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                cut = [layer for layer in layers if layer.startswith("V")]
                if cut:
                    vias[name] = (cut[0], max(cuts, 1))
                name = None
    return vias


def read_def(path, lef_vias):
    """Length per routing layer (um) and cuts per cut layer of every net"""
    nets = {}
    vias = dict(lef_vias)
    with open(path) as channel:
        units = None
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                block = []
                for line in channel:
                    if line.startswith("END VIAS"):
                        break
                    block.append(line.strip())
                vias.update(read_vias(block))
            elif line.startswith("NETS "):
                break
        if units is None:
            sys.exit("layer_rc: no UNITS in the DEF")

        statement = []
        for line in channel:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split(None, 2)
            if len(head) < 2 or head[0] != "-":
                sys.exit(f"layer_rc: unparsed DEF net statement: {text[:80]}")
            name = head[1].replace("\\", "")
            if "+ USE CLOCK" in text:
                use = "clock"
            elif "+ USE SIGNAL" in text or "+ USE" not in text:
                use = "signal"
            else:
                continue
            if "+ ROUTED" not in text:
                continue
            lengths = dict.fromkeys(ROUTING, 0.0)
            cuts = dict.fromkeys(CUTS, 0.0)
            routing = text.split("+ ROUTED", 1)[1]
            for segment in re.split(r"\bNEW\b", routing):
                words = segment.split()
                if not words:
                    continue
                layer = words[0]
                if layer not in lengths:
                    sys.exit(f"layer_rc: net {name} routes on unknown layer {layer}")
                if "RECT" in words:
                    continue
                points = POINT.findall(segment)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
                tail = segment.split(")")[-1].split()
                if tail and tail[0] not in (";", "+"):
                    via = tail[0]
                    if via not in vias:
                        sys.exit(f"layer_rc: net {name} uses unknown via {via}")
                    cut, count = vias[via]
                    cuts[cut] += 1.0 / count
            nets[name] = (use, lengths, cuts)
    return nets


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net"""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    with open(path) as channel:
        net = None
        section = None
        for line in channel:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for line in channel:
                    words = line.split()
                    if not words:
                        break
                    names[words[0]] = words[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) < 4:
                    sys.exit(f"layer_rc: unparsed SPEF resistor: {line.strip()}")
                nets[net][1] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit("layer_rc: the SPEF has no *C_UNIT or *R_UNIT")
    return nets


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def nnls(matrix, target):
    """Non-negative least squares by active set (Lawson and Hanson)"""
    columns = matrix.shape[1]
    solution = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(10 * columns):
        if passive.all() or gradient[~passive].max() <= 1e-12 * abs(gradient).max():
            break
        index = np.where(~passive, gradient, -np.inf).argmax()
        passive[index] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            mask = passive & (trial <= 0)
            step = np.min(solution[mask] / (solution[mask] - trial[mask]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("spef_path")
    parser.add_argument("tech_lef")
    parser.add_argument("rules")
    parser.add_argument("out")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--min-length", type=float, default=5.0,
                        help="shortest net fitted, um")
    parser.add_argument("--steiner", required=True,
                        help="placement Steiner length of each net, from steiner_lengths.tcl")
    arguments = parser.parse_args()

    routed = read_def(arguments.def_path, tech_vias(arguments.tech_lef))
    extracted = read_spef(arguments.spef_path)

    rows = []
    for name, (use, lengths, cuts) in routed.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < arguments.min_length:
            continue
        rows.append((use, lengths, cuts, *extracted[name], total))
    if len(rows) < 1000:
        sys.exit(f"layer_rc: only {len(rows)} nets match between the DEF and the SPEF")
    missing = sum(1 for name in routed if name not in extracted)

    layers = [layer for layer in ROUTING if any(row[1][layer] > 0 for row in rows)]
    cut_layers = [cut for cut in CUTS if any(row[2][cut] > 0 for row in rows)]
    length = np.array([[row[1][layer] for layer in layers] for row in rows])
    cut = np.array([[row[2][name] for name in cut_layers] for row in rows])
    cap = np.array([row[3] for row in rows])
    res = np.array([row[4] for row in rows])
    total = np.array([row[5] for row in rows])

    # Relative error per net, so that the many short nets do not swamp the fit
    weight = 1.0 / total
    cap_fit = nnls(length * weight[:, None], cap * weight)
    res_matrix = np.hstack([length, cut])
    res_fit = nnls(res_matrix * weight[:, None], res * weight)
    layer_res = res_fit[:len(layers)]
    cut_res = res_fit[len(layers):]

    cap_model = length @ cap_fit
    res_model = res_matrix @ res_fit
    cap_error = np.abs(cap_model - cap) / cap
    res_error = np.abs(res_model - res) / np.maximum(res, 1e-9)

    # Routed length over the placement estimate's Steiner length
    steiner = {}
    with open(arguments.steiner) as channel:
        for line in channel:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"layer_rc: unparsed Steiner length line: {line.strip()}")
            steiner[words[0].replace("\\", "")] = float(words[1])
    routed_sum = 0.0
    steiner_sum = 0.0
    for name, (use, lengths, cuts) in routed.items():
        total = sum(lengths.values())
        if use != "signal" or total < arguments.min_length:
            continue
        if name not in steiner:
            sys.exit(f"layer_rc: net {name} has no Steiner length")
        routed_sum += total
        steiner_sum += steiner[name]
    detour = routed_sum / steiner_sum

    # Placement wire RC from the routed layer mix of each use, stretched by
    # the detour for signals
    mix = {}
    for use in ("signal", "clock"):
        chosen = np.array([row[0] == use for row in rows])
        share = length[chosen].sum(axis=0) / length[chosen].sum()
        capacitance = float(share @ cap_fit)
        if use == "signal":
            resistance = float(share @ layer_res + cut[chosen].sum(axis=0) @ cut_res / length[chosen].sum())
            resistance *= detour
            capacitance *= detour
        else:
            resistance = float(share @ layer_res)
        mix[use] = (share, resistance, capacitance)

    with open(arguments.out, "w") as channel:
        write = lambda text="": print(text, file=channel)
        write("# " + "=" * 76)
        write(f"# {arguments.out.rsplit('/', 1)[-1]}")
        write("# Per-layer wire RC fitted to an extracted layout")
        write("# " + "=" * 76)
        write(f"# Generated by flow/lib/layer_rc.py from run {arguments.run}: its routed DEF and")
        write("# its SS SPEF from the sign-off extraction. Do not edit; run the script again.")
        write(f"# {len(rows)} nets fitted ({missing} routed nets not in the SPEF, nets under"
              f" {arguments.min_length:g} um left out)")
        write(f"# capacitance: median error {100 * np.median(cap_error):.1f}%,"
              f" 90th percentile {100 * np.percentile(cap_error, 90):.1f}%")
        write(f"# resistance:  median error {100 * np.median(res_error):.1f}%,"
              f" 90th percentile {100 * np.percentile(res_error, 90):.1f}%")
        write()
        write("# Stack the fit holds for")
        write(f"set layer_rc_tech_sha256  {sha256(arguments.tech_lef)}")
        write(f"set layer_rc_rules_sha256 {sha256(arguments.rules)}")
        write()
        write("# Layers: kohm/um and fF/um, as the Liberty units give them")
        for layer, resistance, capacitance in zip(layers, layer_res, cap_fit):
            write(f"set_layer_rc -layer {layer:<3} -resistance {resistance / 1e3:.5E}"
                  f" -capacitance {max(capacitance, 1e-4):.5E}")
        write()
        write("# Cuts: kohm per via")
        for name, resistance in zip(cut_layers, cut_res):
            write(f"set_layer_rc -via {name:<3} -resistance {max(resistance, 1e-4) / 1e3:.5E}")
        write()
        write("# Placement: routed layer mix. Signal nets, mostly of two or three pins, take")
        write("# their vias in series and are stretched by the detour: they are")
        write(f"# {detour:.3f} times longer routed than their placement Steiner trees. A clock")
        write("# net's sinks take their own vias in parallel, so clock wires carry none.")
        for use in ("signal", "clock"):
            share, resistance, capacitance = mix[use]
            shares = " ".join(f"{layer} {100 * value:.1f}%" for layer, value in zip(layers, share) if value >= 0.005)
            write(f"# {use}: {shares}")
            write(f"set_wire_rc -{use} -resistance {resistance / 1e3:.5E} -capacitance {capacitance:.5E}")

    print(f"layer_rc: {len(rows)} nets, capacitance median error {100 * np.median(cap_error):.1f}%,"
          f" resistance median error {100 * np.median(res_error):.1f}%")
    for layer, resistance, capacitance in zip(layers, layer_res, cap_fit):
        print(f"  {layer:<3} {resistance:8.2f} ohm/um {capacitance:8.4f} fF/um")
    for name, resistance in zip(cut_layers, cut_res):
        print(f"  {name:<3} {resistance:8.2f} ohm")
    for use in ("signal", "clock"):
        print(f"  {use:<6} {mix[use][1]:8.2f} ohm/um {mix[use][2]:8.4f} fF/um")
    print(f"  detour {detour:.3f}")


if __name__ == "__main__":
    main()
