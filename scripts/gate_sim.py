import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
OTHER_VT = re.compile(r"_ASAP7_75t_(?:SL|L)\b")


# The kit's behavioural models come from the RVT files alone (the ICG and scan flops are in the SEQ file), and
# empty.v declares the fill, decap and tap cells. dff.v is left out, because it declares the DFFHQN cells again.
def cell_models():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in models if not path.is_file()]
    if missing or not any("SEQ" in path.name for path in models):
        raise RuntimeError(f"cell models missing in {folder}: {missing or 'no SEQ file'}")
    return models


# The kit models RVT cells only, so the LVT and SLVT cells of a copy of the netlist are renamed to their RVT
# twins, which have the same function and pins.
def rvt_netlist(netlist, folder):
    text = Path(netlist).read_text()
    if not re.search(r"^module tulip_fbc\b", text, re.M):
        raise RuntimeError(f"{netlist} holds no module tulip_fbc")
    copy = Path(folder) / "netlist_rvt.v"
    copy.write_text(OTHER_VT.sub("_ASAP7_75t_R", text))
    return copy


def simulate(top, sources, plusargs, folder, timeout):
    template = os.environ.get("SIMULATION_COMMAND", "")
    if "{top}" not in template or "{files}" not in template:
        raise RuntimeError("SIMULATION_COMMAND must be set, with {top} and {files} in it")
    file_list = Path(folder) / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = shlex.split(template.format(top=top, files=file_list)) + plusargs
    log = Path(folder) / "simulation.log"
    with open(log, "w") as channel:
        channel.write(" ".join(command) + "\n")
        channel.flush()
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
    return result.returncode, log.read_text()
