#!/usr/bin/env python3
"""Runs the testbench's split_config run at several core periods and writes the run record.

Each run names a project tree (the committed tree or a patched copy, with its RTL, testbench and cases), a core
period and the outcome that it must have. The testbench is compiled two-state, as the sign-off command runs
it, with scripts/split_config_probe.sv bound into it; the probe prints each cycle at which the core domain
takes a posted configuration. From each passing run the record gives the cycle of the decoder's ARM write,
of the feed's release, of the post in the core domain and of the write's return, each with the decoder's
segment position in the stored frame's second replay.

  split_config_periods.py --build DIR --out FILE.rst --run LABEL:TREE:PERIOD_NS:pass|fail ...

The compile command and the program's path come from BENCH_BUILD_COMMAND and BENCH_PROGRAM ({top}, {files},
{build}). The script exits 1 if a run's outcome differs from the one named, if a passing run lacks one of the
lines read below, or if a tool fails; it writes the record only when every run is as named.
"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "scripts" / "split_config_probe.sv"
TOP = "tulip_fbc_tb"

ISSUED = re.compile(r"^ARM for the decoder issued at cycle (\d+), with the decoder out to segment (\d+) of (\d+) "
                    r"of the second replay \(from segment (\d+) of the run\) and the feed held after (\d+) of its (\d+) words")
RELEASED = re.compile(r"^feed let go at cycle (\d+),")
TAKEN = re.compile(r"^probe: configuration taken in the core domain at cycle (\d+), decoder out to segment (\d+)")
RETURNED = re.compile(r"^ARM write executed and its beats drained by cycle (\d+), with the decoder out to segment (\d+) of")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
ERROR = re.compile(r"ERROR[^:]*:\s*(.*)")


def parse_run(text):
    spec = text.split(":")
    if len(spec) != 4 or spec[3] not in ("pass", "fail"):
        raise SystemExit(f"split_config_periods: a run is LABEL:TREE:PERIOD_NS:pass|fail, not {text}")
    return {"label": spec[0], "tree": Path(spec[1]), "period": float(spec[2]), "expect": spec[3].upper()}


def compile_tree(tree, build):
    design = json.loads((tree / "design.json").read_text())
    sources = [str(path) for path in cell_models()]
    sources += [str(path) for path in sorted((tree / "tb" / "macros").glob("*.sv"))]
    sources += [str((tree / name).resolve()) for name in design["files"] + design["bench"]["files"]]
    sources.append(str(PROBE))
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    template = os.environ.get("BENCH_BUILD_COMMAND", "")
    program = os.environ.get("BENCH_PROGRAM", "")
    if "{files}" not in template or "{build}" not in template or "{build}" not in program:
        raise SystemExit("split_config_periods: BENCH_BUILD_COMMAND and BENCH_PROGRAM must be set, with {files} and {build}")
    objects = build / "objects"
    command = shlex.split(template.format(top=TOP, files=file_list, build=objects))
    with open(build / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    executable = Path(program.format(top=TOP, build=objects))
    if result.returncode != 0 or not executable.is_file():
        raise SystemExit(f"split_config_periods: compiling {tree} failed (exit {result.returncode}), see {build}/compile.log")
    return executable


def simulate(executable, tree, period, log_path):
    command = [str(executable), "+test=split_config", f"+period_ns={period}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=tree, timeout=600)
    return result.returncode, log_path.read_text().splitlines()


def read_log(lines):
    """The run's verdict, its first error, and the ARM write's events with the decoder's positions."""
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    errors = [match.group(1) for match in map(ERROR.search, lines) if match]
    events = {}
    for index, line in enumerate(lines):
        match = ISSUED.match(line)
        if match and "issued" not in events:
            cycle, position, _, base, _, _ = map(int, match.groups())
            events["issued"] = (cycle, position)
            for later in lines[index + 1:]:
                for key, pattern in (("released", RELEASED), ("taken", TAKEN), ("returned", RETURNED)):
                    found = pattern.match(later)
                    if found and key not in events:
                        values = tuple(map(int, found.groups()))
                        events[key] = (values[0], values[1] - base) if key == "taken" else values
    return verdicts, errors, events


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True, action="append", type=parse_run)
    parser.add_argument("--title", default="split_config at several core periods")
    parser.add_argument("--generator", default="make split-config-periods")
    args = parser.parse_args()
    args.build = args.build.resolve()

    programs = {}
    rows = []
    problems = []
    for number, run in enumerate(args.run):
        tree = run["tree"].resolve()
        if tree not in programs:
            programs[tree] = compile_tree(tree, args.build / f"tree{len(programs)}")
        log_path = args.build / f"run{number}_{run['label'].replace(' ', '_')}_{run['period']}.log"
        code, lines = simulate(programs[tree], tree, run["period"], log_path)
        verdicts, errors, events = read_log(lines)
        outcome = "PASS" if code == 0 and verdicts == ["PASS"] and not errors else "FAIL"
        if outcome == "PASS":
            missing = [key for key in ("issued", "released", "taken", "returned") if key not in events]
            if missing:
                problems.append(f"{run['label']} at {run['period']} ns passed without the lines {missing} ({log_path})")
        elif not verdicts and not errors:
            problems.append(f"{run['label']} at {run['period']} ns gave no verdict and no error (exit {code}, {log_path})")
        if outcome != run["expect"]:
            problems.append(f"{run['label']} at {run['period']} ns: {outcome}, expected {run['expect']} ({log_path})")
        rows.append((run, outcome, errors[0] if errors else "", events))
        print(f"{run['label']} at {run['period']} ns: {outcome} (expected {run['expect']})", flush=True)

    for problem in problems:
        print(f"split_config_periods: {problem}")
    if problems:
        return 1

    out = [f".. generated by scripts/split_config_periods.py ({args.generator}); do not edit", "",
           args.title, "=" * len(args.title), "",
           "Cycles count core clock edges from the start of the run. A segment is the decoder's position in the",
           "stored frame's second replay (256 segments): how many of its segments had left the decoder at that",
           "cycle. ARM is issued with the feed held; the feed is let go once the write's first beat is on the",
           "ring; the post is the core domain's take of the posted configuration (the probe); the return is",
           "when the ring agent has seen the write executed and its beats drained, where the run checks that",
           "the decoder has not finished the replay.", ""]
    header = ("Tree", "Period (ps)", "Result", "ARM issued", "Feed let go", "ARM posted in core", "Write returned")
    table = []
    for run, outcome, error, events in rows:
        def at(key):
            if key not in events:
                return "-"
            value = events[key]
            return f"cycle {value[0]}" if key == "released" else f"cycle {value[0]}, segment {value[1]}"
        result = outcome if outcome == "PASS" else f"{outcome}: {error}" if error else outcome
        table.append((run["label"], f"{run['period'] * 1000:g}", result, at("issued"), at("released"), at("taken"), at("returned")))
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out += [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    out += [rule, ""]
    args.out.write_text("\n".join(out))
    print(f"split_config_periods: {len(rows)} runs as named, record in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
