#!/usr/bin/env python3
"""Copy of a layout netlist with each register named as the synthesis of the changed RTL names it.

Synthesis puts a register's reset value into its name (``$_SDFFE_PP1P_`` for a reset to 1), so a register
whose reset value a metal-only change alters keeps its old name in the layout. The equivalence checker pairs
registers by name first and found no pairing at all with the six such registers of the metal revision, so
the proof reads a copy in which they carry the new names. Only names that agree up to the '$' are changed,
and a register that the layout's repair cloned keeps its names.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+\\(\S+)\s+\(", re.M)


def registers(text):
    names = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if "$" in name:
            names.setdefault(name.split("$", 1)[0], set()).add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="netlist written from the layout")
    parser.add_argument("synthesis", type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    layout_text = arguments.netlist.read_text()
    placed = registers(layout_text)
    wanted = registers(arguments.synthesis.read_text())
    if not placed or not wanted:
        sys.exit("register_names: no registers read")

    renamed = []
    for key, names in sorted(placed.items()):
        target = wanted.get(key)
        if not target or target <= names:
            continue
        if len(names) != 1 or len(target) != 1:
            sys.exit(f"register_names: {key} is {sorted(names)} in the layout and {sorted(target)} in synthesis")
        old, new = next(iter(names)), next(iter(target))
        layout_text, count = re.subn(r"\\" + re.escape(old) + r"(?=\s)", lambda _: "\\" + new, layout_text)
        if count != 1:
            sys.exit(f"register_names: {old} found {count} times")
        renamed.append((old, new))

    arguments.output.write_text(layout_text)
    for old, new in renamed:
        print(f"renamed {old} to {new}")
    print(f"register_names: {len(renamed)} registers renamed, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
