#!/usr/bin/env python3
"""Writes the design description of a patched copy with its paths taken from the project's root."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path, help="patched copy of the tree, relative to the project's root")
    parser.add_argument("output", type=Path)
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

    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
