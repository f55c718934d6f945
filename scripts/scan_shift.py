#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gate_sim import MACRO_MODELS, ROOT, cell_models, rvt_netlist, simulate

CHAINS = 17
RESULT = re.compile(r"^chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) first (-?\d+)$", re.M)


def read_chains(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        raise RuntimeError(f"{path} has no chain table")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6 or not words[0].isdigit():
            raise RuntimeError(f"{path}: unparsed line '{line}'")
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "first": words[3].replace("\\", ""),
                                 "last": words[4].replace("\\", ""), "inversions": int(words[5])}
    if sorted(chains) != list(range(CHAINS)):
        raise RuntimeError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_input(text, instance):
    match = re.search(r"^ \S+ " + re.escape("\\" + instance) + r" \s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise RuntimeError(f"no instance {instance} in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match, pin


# planted fault: the first flop of chain 3 takes its scan input from the net that feeds chain 4's first flop
def rewire_chain(netlist, chains):
    text = Path(netlist).read_text()
    victim, victim_pin = scan_input(text, chains[3]["first"])
    _, source_pin = scan_input(text, chains[4]["first"])
    start = victim.start(1) + victim_pin.start(1)
    end = victim.start(1) + victim_pin.end(1)
    Path(netlist).write_text(text[:start] + source_pin.group(1) + text[end:])
    print(f"scan shift: fault planted, {chains[3]['first']}/SI now on {source_pin.group(1)}, "
          f"was {victim_pin.group(1)}")


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table of the layout (scan_chains.txt)")
    parser.add_argument("folder")
    parser.add_argument("--fault", action="store_true", help="rewire one scan input in the copy first")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    netlist = rvt_netlist(arguments.netlist, folder)

    # a table from another stitch names flops that this netlist may lack
    instances = set(re.findall(r"^ SDF[HL]x\w+ \\?(\S+) ", netlist.read_text(), re.M))
    strangers = [name for entry in chains.values() for name in (entry["first"], entry["last"]) if name not in instances]
    if strangers:
        raise RuntimeError(f"{len(strangers)} chain ends are no scan flops of the netlist, such as {strangers[0]}")
    if arguments.fault:
        rewire_chain(netlist, chains)

    plusargs = []
    for chain, entry in chains.items():
        plusargs += [f"+length{chain}={entry['length']}", f"+parity{chain}={entry['inversions'] % 2}"]
    sources = cell_models() + MACRO_MODELS + [netlist, ROOT / "scripts" / "scan_shift_tb.sv"]
    status, log = simulate("scan_shift_tb", sources, plusargs, folder, arguments.timeout)

    results = {int(match.group(1)): match for match in RESULT.finditer(log)}
    failed = []
    for chain, entry in chains.items():
        match = results.get(chain)
        if match is None:
            print(f"chain {chain:2d}: no result")
            failed.append(chain)
            continue
        compared, mismatches, first = int(match.group(4)), int(match.group(5)), int(match.group(6))
        passed = mismatches == 0 and compared >= 256
        print(f"chain {chain:2d} {entry['clock']}: length {entry['length']}, parity {entry['inversions'] % 2}, "
              f"{compared} bits compared, {mismatches} wrong" + (f" from edge {first}" if first >= 0 else "")
              + ("" if passed else "  FAIL"))
        if not passed:
            failed.append(chain)
    if status != 0 and not failed:
        print(f"scan shift: the simulator exited with {status}, see {folder / 'simulation.log'}")
        failed.append("simulator")
    if failed:
        print(f"FAIL scan_shift: {len(failed)} of {CHAINS} chains failed")
        return 1
    print(f"PASS scan_shift: all {CHAINS} chains shift their pattern through with the recorded length and parity")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan_shift could not run: {type(error).__name__}: {error}")
        sys.exit(1)
