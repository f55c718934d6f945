#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings.tcl"
PLAIN_FLOP = re.compile(r"^DFF[HL]Q(N?)x\d+_ASAP7_75t_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
NORTH_PINS = re.compile(r"^(ring_|core_clk$|core_rst_n$|scan_|test_mode$)")
LAYER_LEVEL = re.compile(r"^M(\d+)$")


def read_settings():
    script = (
        "package require json::write\n"
        f"source {{{SETTINGS}}}\n"
        "set fields {}\n"
        "foreach name [info globals] {\n"
        "  if {![array exists ::$name] && ![string match tcl_* $name] && $name ni {argv argv0 argc errorCode errorInfo auto_path}} {\n"
        "    lappend fields $name [json::write string [set ::$name]]\n"
        "  }\n"
        "}\n"
        "puts [json::write object {*}$fields]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return json.loads(result.stdout)


def tcl_list(text):
    return text.split()


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        name, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((name, int(x), int(y), int(count_x) * int(step_x)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        if "+" in words:
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                     orient=words[index + 5])
                elif word == "HALO":
                    offset = 2 if words[index + 1] == "SOFT" else 1
                    component["halo"] = tuple(int(value) for value in words[index + offset:index + offset + 4])
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        words = entry.split()
        if not words or words[0] == "":
            continue
        pin = {"special": "SPECIAL" in words, "layers": [], "status": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and index + 3 < len(words) and words[index + 1] == "(":
                pin.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]))
        design["pins"][unescape(words[0])] = pin

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                box = (int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7]))
                design["blockages"].append(("SOFT" in words, box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        design["nets"][unescape(match.group(1))] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            design["routed_layers"].add(layer)
    return design


class Checks:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, bool(passed), detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_area(design, masters, skip_physical):
    total = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if skip_physical and ("WELLTAP" in master["class"] or "ENDCAP" in master["class"]):
            continue
        total += master["size"][0] * master["size"][1]
    return total


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("layout_dir")
    parser.add_argument("stage", help="stage whose DEF is checked, such as 5_place")
    arguments = parser.parse_args()

    settings = read_settings()
    layout = Path(arguments.layout_dir)
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    masters = read_lefs(lefs)
    design = read_def(layout / f"{arguments.stage}.def")
    floorplan = read_def(layout / "1_floorplan.def")
    units = design["units"]
    checks = Checks()

    # outline
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = (die_right - die_left) / units
    die_height = (die_top - die_bottom) / units
    aspect = float(settings["die_aspect"])
    checks.check("outline", die_width > die_height and abs(die_width / die_height - aspect) <= 0.01 * aspect,
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.3f} to 1, long edge south")

    # utilization at the floorplan and after placement
    rows = design["rows"]
    core = (min(row[1] for row in floorplan["rows"]), min(row[2] for row in floorplan["rows"]),
            max(row[1] + row[3] for row in floorplan["rows"]),
            max(row[2] for row in floorplan["rows"]) + round(float(settings["row_height"]) * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"].values() if masters[c["master"]]["class"].startswith("BLOCK"))
    starting = (cell_area(floorplan, masters, True) + macro_area) / core_area
    target = float(settings["target_utilization"])
    checks.check("starting utilization", abs(starting - target) <= 0.01,
                 f"{100 * starting:.1f}% of the core at the floorplan, target {100 * target:.0f}%")
    placed = (cell_area(design, masters, False) + macro_area) / core_area
    ceiling = float(settings["placed_utilization_limit"])
    checks.check("placed utilization", placed <= ceiling,
                 f"{100 * placed:.1f}% with taps and repairs, limit {100 * ceiling:.0f}%")

    # macros
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    expected = {"fakeram_256x128": 8, "fakeram7_256x32": 2, "fakeregfile_128x64": 4}
    counts = {master: sum(1 for c in macros.values() if c["master"] == master) for master in expected}
    checks.check("macro count", counts == expected, ", ".join(f"{count} {master}" for master, count in counts.items()))
    wrong = [name for name, c in macros.items() if c["status"] != "FIXED" or c["orient"] not in ("N", "FN")]
    checks.check("macro orientation", not wrong and macros,
                 f"{len(macros) - len(wrong)} of {len(macros)} fixed in R0 or MY" + (f", not {wrong[:3]}" if wrong else ""))
    boxes = {name: box_of(c, masters, units) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    clashes = [(first, second) for first in boxes for second in boxes if first < second and overlaps(boxes[first], boxes[second])]
    checks.check("macro legality", not outside and not clashes,
                 f"{len(outside)} outside the core, {len(clashes)} overlapping pairs")
    track = round(0.048 * units)
    off_track = [name for name, c in macros.items() if c["y"] % track]
    checks.check("macro grid", not off_track, f"{len(macros) - len(off_track)} of {len(macros)} with their M4 pins on track")
    halo = (round(float(settings["macro_halo_x"]) * units), round(float(settings["macro_halo_y"]) * units))
    short_halo = [name for name, c in macros.items()
                  if not c["halo"] or min(c["halo"][0], c["halo"][2]) < halo[0] or min(c["halo"][1], c["halo"][3]) < halo[1]]
    checks.check("macro halos", not short_halo, f"{len(macros) - len(short_halo)} of {len(macros)} keep "
                 f"{settings['macro_halo_x']} x {settings['macro_halo_y']} um")

    # the encoder in the west half and the decoder mirrored in the east
    centre = (die_left + die_right) / 2
    misplaced = [name for name, box in boxes.items()
                 if (name.startswith("u_enc") and box[2] > centre) or (name.startswith("u_dec") and box[0] < centre)]
    banks = {half: [macros[name]["orient"] for name in sorted(boxes, key=lambda n: boxes[n][0])
                    if name.startswith(half) and "u_line_buffer" in name] for half in ("u_enc", "u_dec")}
    facing = banks["u_enc"] == banks["u_dec"] == ["FN", "N", "FN", "N"]
    north = all(boxes[name][3] == core[3] for name in boxes if "u_line_buffer" in name)
    checks.check("macro arrangement", not misplaced and facing and north,
                 f"halves {'kept' if not misplaced else misplaced[:2]}, line buffers "
                 f"{'in facing pairs' if facing else banks} {'on' if north else 'off'} the north edge")

    # rows, keep-outs and channel blockages
    short = [name for name, x, y, length in rows if length < float(settings["shortest_row"]) * units]
    checks.check("row length", rows and not short,
                 f"{len(rows)} rows, {len(short)} under {settings['shortest_row']} um, which would get no tap")
    keepouts = {name: (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for name, box in boxes.items()}
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        box = box_of(component, masters, units)
        if any(overlaps(box, keepout) for keepout in keepouts.values()):
            intruders.append(name)
    checks.check("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo" +
                 (f", such as {intruders[0]}" if intruders else ""))
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    between = [box for box in soft if sum(1 for macro in boxes.values()
                                          if macro[1] <= box[1] and macro[3] >= box[3]
                                          and (macro[2] == box[0] or macro[0] == box[2])) == 2]
    checks.check("channel blockages", len(between) == 4 and len(soft) == 4,
                 f"{len(between)} soft blockages between facing line buffers, {len(soft)} in all")

    # pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in signal_pins.items() if pin["status"] is None]
    checks.check("pins placed", signal_pins and not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    south = []
    for group in tcl_list(settings["bus_groups"]):
        south += [f"{group}_{signal}" for signal in ("valid", "ready", "sof", "eol")]
        width = sum(1 for name in signal_pins if name.startswith(f"{group}_data["))
        south += [f"{group}_data[{bit}]" for bit in range(width)]
    edge = units
    placed_pins = {name: pin for name, pin in signal_pins.items() if pin["status"]}
    on_south = sorted((name for name, pin in placed_pins.items() if pin["y"] - die_bottom < edge),
                      key=lambda name: placed_pins[name]["x"])
    checks.check("south pins", on_south == south and len(south) == 752,
                 f"{len(on_south)} on the south edge, {len(south)} expected in the fabric's order" +
                 ("" if on_south == south else f", first out of order: "
                  f"{next((a, b) for a, b in zip(on_south + [''] * len(south), south + [''] * len(on_south)) if a != b)}"))
    on_north = [name for name, pin in placed_pins.items() if die_top - pin["y"] < edge]
    wrong_north = [name for name in on_north if not NORTH_PINS.match(name)]
    missing_north = [name for name in placed_pins if NORTH_PINS.match(name) and name not in on_north]
    checks.check("north pins", on_north and not wrong_north and not missing_north,
                 f"{len(on_north)} ring, clock, reset and test pins on the north edge" +
                 (f", misplaced {(wrong_north + missing_north)[:3]}" if wrong_north or missing_north else ""))
    other = [name for name in placed_pins if name not in on_south and name not in on_north]
    bus_layers = set(tcl_list(settings["bus_pin_layers"]))
    wrong_layer = [name for name in south if name in placed_pins and not set(placed_pins[name]["layers"]) <= bus_layers]
    checks.check("pin sides and layers", not other and not wrong_layer,
                 f"{len(other)} pins on the east or west edge, {len(wrong_layer)} bus pins off {sorted(bus_layers)}")

    # routing layers
    def top_level(layers):
        return max(int(LAYER_LEVEL.match(layer).group(1)) for layer in layers)
    signal_top = top_level(settings["signal_layers"].split("-"))
    clock_top = top_level(settings["clock_layers"].split("-"))
    pin_top = max(top_level(pin["layers"]) for pin in placed_pins.values())
    routed_top = top_level(design["routed_layers"]) if design["routed_layers"] else 0
    checks.check("routing layers", max(signal_top, clock_top, pin_top, routed_top) <= 7,
                 f"signals up to M{signal_top}, clocks up to M{clock_top}, pins up to M{pin_top}" +
                 (f", wires up to M{routed_top}" if routed_top else ", no signal wires yet"))
    supply_layers = {layer for name, pin in design["pins"].items() if pin["special"] for layer in pin["layers"]}
    checks.check("supply layers", supply_layers and supply_layers <= {"M8", "M9"},
                 f"supply pins on {sorted(supply_layers)}")

    # scan flip-flops
    exceptions = tcl_list(settings["scan_exceptions"])

    def excepted(name):
        return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in exceptions)

    registers = {name: c["master"] for name, c in design["components"].items() if REGISTER.match(c["master"])}
    plain = [name for name, master in registers.items() if not SCAN_FLOP.match(master) and not excepted(name)]
    scan = [name for name, master in registers.items() if SCAN_FLOP.match(master)]
    checks.check("scan flops", scan and not plain,
                 f"{len(scan)} scan flip-flops, {len(plain)} other registers outside the exceptions" +
                 (f", such as {plain[0]} ({registers[plain[0]]})" if plain else ""))

    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" and pin in design["pins"]:
                driver[net] = ("PIN", pin)
            elif instance in design["components"]:
                master = masters[design["components"][instance]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    driver[net] = (instance, pin)

    def reaches_scan_enable(net):
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            if source == ("PIN", "scan_en"):
                return inversions % 2 == 0
            master = design["components"][source[0]]["master"]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return False
            net = pins_of.get((source[0], "A"))
        return False

    unreached = [name for name in scan if not reaches_scan_enable(pins_of.get((name, "SE")))]
    loose = [name for name in scan if (name, "SI") not in pins_of]
    checks.check("scan enable", scan and not unreached and not loose,
                 f"{len(scan) - len(unreached)} of {len(scan)} scan enables from scan_en through buffers, "
                 f"{len(loose)} scan inputs unconnected")

    failed = checks.failed()
    print(f"check_floorplan: {len(checks.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {type(error).__name__}: {error}")
        sys.exit(1)
