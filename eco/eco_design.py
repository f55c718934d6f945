#!/usr/bin/env python3
"""Writes the design description of a patched copy with its paths taken from the project's root, and for a
speed grade its core clock and func constraints."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="patched copy of the tree, relative to the project's root")
    parser.add_argument("output", type=Path)
    parser.add_argument("--core-period-ns", type=float, help="the core clock's period, for a speed grade")
    parser.add_argument("--flow-sdc", help="the flow's func constraints, relative to the project's root")
    arguments = parser.parse_args()

    copy = arguments.copy.as_posix().rstrip("/")
    design = json.loads((arguments.copy / "design.json").read_text())

    def inside(path):
        if not (arguments.copy / path).exists():
            raise SystemExit(f"{path} of {copy}/design.json does not exist")
        return f"{copy}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    design["flow"]["config"] = inside(design["flow"]["config"])
    design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]

    # The bench reads its cases from tests/cases unless +cases names another folder.
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    if bench["data"] != [f"{copy}/tests/cases"]:
        raise SystemExit(f"the bench of {copy} reads {bench['data']}, not its tests/cases")
    if any("+cases=" in run for run in bench["plusargs"]):
        raise SystemExit(f"a run of {copy} names its cases already")
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]

    # a speed grade: the core clock's period and target, and the grade's own func constraints
    if arguments.core_period_ns is not None:
        cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(cores) != 1:
            raise SystemExit(f"{copy}/design.json has {len(cores)} core_clk entries")
        cores[0]["period_ns"] = arguments.core_period_ns
        cores[0]["target_ns"] = arguments.core_period_ns
    if arguments.flow_sdc is not None:
        if not Path(arguments.flow_sdc).exists():
            raise SystemExit(f"{arguments.flow_sdc} does not exist")
        design["flow"]["sdc"] = [arguments.flow_sdc]

    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
