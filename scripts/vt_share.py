#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_lefs, read_settings, tcl_list

SLVT_LIMIT = 0.35
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{path} has no COMPONENTS section")
    masters = [match.group(2) for match in map(COMPONENT.match, section.group(2).splitlines()) if match]
    if len(masters) != int(section.group(1)):
        raise RuntimeError(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells of a DEF.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    settings = read_settings()
    lefs = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    masters = read_components(arguments.def_file)

    # Macros and the cells without a function (taps, fill and decaps) are left out of the share.
    counts = Counter()
    skipped = Counter()
    for master in masters:
        if master not in lefs:
            raise RuntimeError(f"master {master} is in no LEF")
        kind = lefs[master]["class"]
        if kind.startswith("BLOCK"):
            skipped["macros"] += 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            skipped["taps, fill and decaps"] += 1
            continue
        flavour = MASTER_VT.search(master)
        if not flavour:
            raise RuntimeError(f"no threshold voltage in the name of {master}")
        counts[FLAVOURS[flavour.group(1)]] += 1

    total = sum(counts.values())
    if not total:
        raise RuntimeError(f"{arguments.def_file} holds no standard cell with a function")
    for flavour in FLAVOURS.values():
        print(f"{flavour:5s} {counts[flavour]:7d} cells  {100 * counts[flavour] / total:5.1f}%")
    print(f"total {total:7d} cells, besides " + ", ".join(f"{count} {name}" for name, count in skipped.items()))
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} vt_share: SLVT {100 * share:.1f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL vt_share could not run: {type(error).__name__}: {error}")
        sys.exit(1)
