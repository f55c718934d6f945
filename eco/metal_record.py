#!/usr/bin/env python3
"""Figures of the metal stage for its run record: the spare gate used for each gate of the change, the
routed length of each new net, the nets whose wiring changed, and the GDS layers with any difference from
the start."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def routed_nets(path):
    """Each routed net's wiring as a set of statements, with its wire length in microns."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        statement = match.group(2)
        routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
        segments = [" ".join(item.split()) for item in re.split(r"\bNEW\b", routing) if item.strip()]
        length = 0
        for segment in segments:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    length += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        nets[name] = (frozenset(segments), length / units)
    if not nets:
        raise ValueError(f"no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, type=Path)
    parser.add_argument("--stage-def", required=True, type=Path)
    parser.add_argument("--start-gds", required=True, type=Path)
    parser.add_argument("--stage-gds", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="the stage's cell counts and spare gates")
    parser.add_argument("--paths", required=True, type=Path, help="the stage's slack of the changed registers")
    parser.add_argument("--prefix", default="metal_")
    arguments = parser.parse_args()

    try:
        start = routed_nets(arguments.start_def)
        stage = routed_nets(arguments.stage_def)
        cells = arguments.cells.read_text().splitlines()
        paths = arguments.paths.read_text().splitlines()
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL metal_record could not run: {error}")
        return 1

    print("spare gates used (gate of the change, spare cell, master)")
    gates = [line.split()[1:] for line in cells if line.startswith("spare_gate ")]
    for gate in gates:
        print(f"  {gate[0]:28s} {gate[1]:36s} {gate[2]}")

    print("new nets and their routed length, um")
    new = sorted(name for name in stage if name not in start)
    for name in new:
        print(f"  {name:36s} {stage[name][1]:8.2f}")
    unrouted = [name for name in new if not stage[name][0]]

    rerouted = sorted(name for name in stage if name in start and stage[name][0] != start[name][0])
    removed = sorted(name for name in start if name not in stage)
    print(f"nets rerouted {len(rerouted)} (wiring differs from the start)")
    for name in rerouted:
        print(f"  {name:36s} {start[name][1]:8.2f} -> {stage[name][1]:8.2f} um")
    print(f"nets removed {len(removed)}")

    print("slack of the changed registers")
    for line in paths:
        print(f"  {line}")

    print("GDS layers that differ from the start")
    layers = subprocess.run([sys.executable, "scripts/fingerprint.py", "layers", str(arguments.start_gds),
                             str(arguments.stage_gds)], capture_output=True, text=True)
    print(layers.stdout, end="")
    if layers.returncode not in (0, 1) or not layers.stdout.strip():
        print(f"FAIL metal_record could not compare the GDS layers: {layers.stderr.strip()}")
        return 1

    if unrouted or removed or not gates or len(gates) != len([line for line in cells if line.startswith("spare_gate ")]):
        print(f"FAIL metal_record: {len(unrouted)} new nets unrouted, {len(removed)} nets removed, {len(gates)} gates")
        return 1
    print(f"PASS metal_record: {len(gates)} spare gates, {len(new)} new nets, {len(rerouted)} nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
