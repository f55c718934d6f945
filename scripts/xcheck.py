#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gate_sim import MACRO_MODELS, ROOT, cell_models, rvt_netlist, simulate

OUTPUTS = ["enc_pix_ready", "enc_cmp_valid", "enc_cmp_sof", "enc_cmp_eol", "dec_cmp_ready", "dec_pix_valid",
           "dec_pix_sof", "dec_pix_eol", "ring_out_valid"]
OUTPUT_LINE = re.compile(r"^output (\w+) (?:unknown in (\d+) samples, first at ([\d.]+) ns|known in every sample)$", re.M)
SAMPLES = re.compile(r"^samples core (\d+) ring (\d+) data_unknown (\d+)$", re.M)
TRAFFIC = re.compile(r"^traffic segments_in (\d+) words (\d+) segments_out (\d+) ring_beats (\d+)$", re.M)


# planted fault: the cell that drives dec_pix_valid drives a loose net instead, so the port floats
def cut_output(netlist, port="dec_pix_valid"):
    text = Path(netlist).read_text()
    drivers = list(re.finditer(r"\.(Y|Q|QN)\(" + port + r"\)", text))
    if len(drivers) != 1:
        raise RuntimeError(f"{port} has {len(drivers)} drivers in the netlist")
    driver = drivers[0]
    text = text[:driver.start()] + f".{driver.group(1)}({port}_cut)" + text[driver.end():]
    text = re.sub(r"^ wire ", f" wire {port}_cut;\n wire ", text, count=1, flags=re.M)
    Path(netlist).write_text(text)
    print(f"xcheck: fault planted, {port} left undriven")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output is unknown after reset.")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--fault", action="store_true", help="leave dec_pix_valid undriven in the copy first")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = rvt_netlist(arguments.netlist, folder)
    if arguments.fault:
        cut_output(netlist)
    sources = cell_models() + MACRO_MODELS + [netlist, ROOT / "scripts" / "xcheck_tb.sv"]
    status, log = simulate("xcheck_tb", sources, [], folder, arguments.timeout)

    found = {match.group(1): match for match in OUTPUT_LINE.finditer(log)}
    samples = SAMPLES.search(log)
    traffic = TRAFFIC.search(log)
    if sorted(found) != sorted(OUTPUTS) or not samples or not traffic:
        raise RuntimeError(f"the simulation gave no full summary (exit {status}), see {folder / 'simulation.log'}")

    failed = []
    for name in OUTPUTS:
        match = found[name]
        if match.group(2):
            print(f"{name:15s} unknown in {match.group(2)} samples, first at {match.group(3)} ns  FAIL")
            failed.append(name)
        else:
            print(f"{name:15s} known in every sample")
    core_samples, ring_samples, data_unknown = (int(value) for value in samples.groups())
    segments_in, words, segments_out, ring_beats = (int(value) for value in traffic.groups())
    print(f"samples: {core_samples} core_clk cycles, {ring_samples} ring_clk cycles")
    print(f"traffic: {segments_in} segments in, {words} words through the loop, {segments_out} segments out, "
          f"{ring_beats} ring beats out")
    # unreset data registers start unknown, so a run without a single unknown data sample was not four-state
    print(f"data outputs unknown in {data_unknown} core_clk samples")
    if not data_unknown:
        print("xcheck: the simulator showed no unknown value at all")
        failed.append("four states")
    if not (segments_in and words and segments_out and ring_beats):
        print("xcheck: a stream carried no traffic")
        failed.append("traffic")
    if status != 0:
        print(f"xcheck: the simulator exited with {status}, see {folder / 'simulation.log'}")
        failed.append("simulator")
    if failed:
        print(f"FAIL xcheck: {', '.join(failed)}")
        return 1
    print(f"PASS xcheck: {len(OUTPUTS)} control outputs known from reset on, through configuration and traffic")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL xcheck could not run: {type(error).__name__}: {error}")
        sys.exit(1)
