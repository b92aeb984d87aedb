#!/usr/bin/env python3
# ============================================================================
# saif_window.py
# Pin activity of one window from two SAIF files
# ============================================================================
"""Subtract the SAIF written at a window's start from the one written at its
end, and write the result per cell pin, which is what OpenSTA's read_saif
annotates. The simulator writes nets of the block scope only, because it
inlines the cells."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# SAIF reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse(path):
    """The file as nested lists, one a parenthesis."""
    with open(path) as stream:
        tokens = TOKEN.findall(re.sub(r"^\s*//.*$", "", stream.read(), flags=re.M))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                sys.exit(f"saif_window: {path} closes more than it opens")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        sys.exit(f"saif_window: {path} is no complete SAIF file")
    return stack[0][0]


def find_scope(node, path):
    """The INSTANCE list at the end of path, a list of instance names."""
    for child in node:
        if isinstance(child, list) and child[:1] == ["INSTANCE"] and child[1] == path[0]:
            return child if len(path) == 1 else find_scope(child, path[1:])
    return None


def read_saif(path, scope):
    """Duration and {net: (T0, T1, TC)} of the nets right inside scope."""
    tree = parse(path)
    header = {child[0]: child[1:] for child in tree if isinstance(child, list) and child[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"] or "DURATION" not in header:
        sys.exit(f"saif_window: {path} has no DURATION or a time scale other than 1ps")
    instance = find_scope(tree, scope.split("/"))
    if instance is None:
        sys.exit(f"saif_window: {path} has no instance {scope}")
    nets = {}
    for child in instance:
        if isinstance(child, list) and child[:1] == ["NET"]:
            for entry in child[1:]:
                values = {item[0]: int(item[1]) for item in entry[1:]}
                nets[entry[0].replace("\\", "")] = (values.get("T0", 0), values.get("T1", 0), values.get("TC", 0))
    if not nets:
        sys.exit(f"saif_window: {path} has no net in the scope {scope}")
    return int(header["DURATION"][0]), nets


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(rf'^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(rf'\.(\w+)\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


PORT = re.compile(r'^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', re.M)


def read_netlist(path):
    """Port bits and [(instance, [(pin, net)])] of the flat module, names unescaped."""
    with open(path) as stream:
        text = stream.read()
    ports = []
    for high, low, name in PORT.findall(text):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            ports.append(name)
    instances = []
    for match in INSTANCE.finditer(text):
        if match[1] in KEYWORDS:
            continue
        pins = []
        for pin, net in CONNECTION.findall(match[3]):
            if net:
                pins.append((pin, unescape(net)))
        instances.append((unescape(match[2]), pins))
    if not instances or not ports:
        sys.exit(f"saif_window: no port or cell instance found in {path}")
    return ports, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def saif_name(name):
    """Brackets escaped, as OpenSTA names the database's instances."""
    return re.sub(r"([\[\]])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the block in the SAIF files")
    parser.add_argument("--start", help="SAIF written at the window's start; none for a window from time zero")
    parser.add_argument("--end", required=True, help="SAIF written at the window's end")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True, help="name of the block")
    arguments = parser.parse_args()

    end_duration, end_nets = read_saif(arguments.end, arguments.scope)
    start_duration, start_nets = 0, {}
    if arguments.start:
        start_duration, start_nets = read_saif(arguments.start, arguments.scope)
    duration = end_duration - start_duration
    if duration <= 0:
        sys.exit(f"saif_window: the window is {duration} ps long")

    # Activity of each net in the window
    window = {}
    for net, (zero, one, toggles) in end_nets.items():
        before = start_nets.get(net, (0, 0, 0))
        if arguments.start and net not in start_nets:
            sys.exit(f"saif_window: {net} is in {arguments.end} but not in {arguments.start}")
        values = (zero - before[0], one - before[1], toggles - before[2])
        if min(values) < 0:
            sys.exit(f"saif_window: {net} counts less at the end than at the start")
        window[net] = values

    ports, instances = read_netlist(arguments.netlist)
    pins = 0
    missing = set()
    with open(arguments.output, "w") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
                     "(PROGRAM_NAME \"checks/saif_window.py\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n")
        stream.write(f"(DURATION {duration})\n(INSTANCE {arguments.top}\n  (NET\n")
        for port in ports:
            if port in window:
                zero, one, toggles = window[port]
                stream.write(f"    ({saif_name(port)} (T0 {zero}) (T1 {one}) (TC {toggles}))\n")
        stream.write("  )\n")
        for instance, connections in instances:
            entries = []
            for pin, net in connections:
                if net not in window:
                    missing.add(net)
                    continue
                zero, one, toggles = window[net]
                entries.append(f"      ({pin} (T0 {zero}) (T1 {one}) (TC {toggles}))\n")
            if entries:
                pins += len(entries)
                stream.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n{''.join(entries)}    )\n  )\n")
        stream.write(")\n)\n")
    print(f"saif_window: {duration / 1000:.1f} ns, {len(window)} nets, {pins} pins written, "
          f"{len(missing)} nets without activity")
    if missing:
        print("saif_window: without activity, first: " + ", ".join(sorted(missing)[:5]))


if __name__ == "__main__":
    main()
