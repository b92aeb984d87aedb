#!/usr/bin/env python3
# ============================================================================
# power_activity.py
# Workload and idle activity from the netlist simulation
# ============================================================================
"""Runs the bench's workload on the netlist, once in full and once ending at
each window edge that the run prints, and writes workload.saif, idle.saif
and run.saif (the whole run) per cell pin."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif_window  # noqa: E402

WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns"),
           "run": (None, None)}
SCOPE = "crx_power_tb/bench/dut"


def simulate(program, arguments, log, minutes):
    command = [program, *arguments]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=60 * minutes)
    except subprocess.TimeoutExpired:
        sys.exit(f"power_activity: {' '.join(command)} ran past {minutes} minutes, see {log}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        sys.exit(f"power_activity: {' '.join(command)} exited with {result.returncode}, see {log}")
    return text


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="the built crx_power_tb")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="+test=workload +period_ns=1.176")
    parser.add_argument("--minutes", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=1, help="simulations run side by side")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    plusargs = arguments.plusargs.split()

    # Full run: it must pass and print every window edge
    text = simulate(arguments.simulator, plusargs, os.path.join(arguments.work, "full.log"), arguments.minutes)
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"power_activity: the workload fails on the netlist, see {arguments.work}/full.log")
    found = figures(text)
    names = [name for pair in WINDOWS.values() for name in pair if name]
    absent = [name for name in names if name not in found]
    if absent:
        sys.exit(f"power_activity: the workload prints no {', '.join(absent)}")

    # One run ending at each edge, and one to the end of the bench. Each must
    # print the same figures up to its end, and the last must pass again.
    edges = ["end"] + sorted({found[name] for name in names}, reverse=True)

    def record(edge):
        saif = os.path.join(arguments.work, f"stop_{edge}.saif")
        log = os.path.join(arguments.work, f"stop_{edge}.log")
        stop = [] if edge == "end" else [f"+stop_ns={edge}"]
        text = simulate(arguments.simulator, [*plusargs, f"+saif={saif}", *stop], log, arguments.minutes)
        for name, value in figures(text).items():
            if found.get(name) != value:
                sys.exit(f"power_activity: {name} is {value} in {log} and {found.get(name)} in the full run")
        if edge == "end" and not re.search(r"^BENCH PASS$", text, re.M):
            sys.exit(f"power_activity: the run to the end does not pass, see {log}")
        if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
            sys.exit(f"power_activity: the run ending at {edge} wrote no SAIF")
        return saif

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        saif = dict(zip(edges, pool.map(record, edges)))

    for window, (start, end) in WINDOWS.items():
        first = saif[found[start]] if start else None
        last = saif[found[end]] if end else saif["end"]
        sys.argv = ["saif_window", "--netlist", arguments.netlist, "--scope", SCOPE, "--top", "comber_rxo",
                    "--end", last, "--output", os.path.join(arguments.work, f"{window}.saif")]
        if first:
            sys.argv += ["--start", first]
        until = f"{found[end]} ns" if end else "the end"
        print(f"power_activity: {window} from {found[start] if start else 0} ns to {until}")
        saif_window.main()


if __name__ == "__main__":
    main()
