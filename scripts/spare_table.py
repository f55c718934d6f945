#!/usr/bin/env python3
"""Table of a layout's spare-cell islands from its DEF: each island's region, grid site, centre and cells."""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    arguments = parser.parse_args()
    try:
        text = arguments.def_file.read_text()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        start = text.index("\nCOMPONENTS ")
        body = text[start:text.index("\nEND COMPONENTS", start)]
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_table could not run: {error}", file=sys.stderr)
        return 1

    islands = {}
    for match in re.finditer(r"^\s*-\s+(spare_\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        name, master = match.group(1), match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        parts = SPARE.match(name)
        if not parts or not place:
            print(f"spare_table: {name} is not a placed island cell", file=sys.stderr)
            return 1
        island = (parts.group(1), int(parts.group(2)), int(parts.group(3)))
        islands.setdefault(island, []).append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    if not islands:
        print(f"spare_table: no spare cells in {arguments.def_file}", file=sys.stderr)
        return 1

    print(f"# spare-cell islands of {arguments.def_file.name}, written by scripts/spare_table.py")
    print("# island region row column centre_x_um centre_y_um cells")
    print("#   cell master x_um y_um orientation")
    for (region, row, column), cells in sorted(islands.items()):
        x = sum(cell[2] for cell in cells) / len(cells) / units
        y = sum(cell[3] for cell in cells) / len(cells) / units
        print(f"spare_{region}_{row}_{column} {region} {row} {column} {x:.3f} {y:.3f} {len(cells)}")
        for name, master, cell_x, cell_y, orientation in sorted(cells):
            print(f"  {name} {master} {cell_x / units:.3f} {cell_y / units:.3f} {orientation}")
    print(f"# {len(islands)} islands, {sum(len(cells) for cells in islands.values())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
