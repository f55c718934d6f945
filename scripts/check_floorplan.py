#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from fractions import Fraction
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
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
EDGES = ("south", "east", "north", "west")
STITCH_STAGE = 6
SPARE_STAGE = 5
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
CELL_FUNCTION = re.compile(r"^([A-Z0-9]+?)x\d")
CLOCK_GATE = re.compile(r"^ICG")


def read_settings():
    # A configuration's own settings file is sourced by flow/settings.tcl from the environment. The flow runs
    # from the project root, so a relative name is taken from there rather than from the caller's folder.
    environment = dict(os.environ)
    overrides = environment.get("LAYOUT_SETTINGS", "")
    if overrides:
        path = Path(overrides) if Path(overrides).is_absolute() else ROOT / overrides
        if not path.is_file():
            raise FileNotFoundError(f"LAYOUT_SETTINGS names {overrides}, which is not a file")
        environment["LAYOUT_SETTINGS"] = str(path)
    # tclsh reading from its input reports an error and goes on with exit status 0, so each is caught here
    script = (
        "if {[catch {\n"
        "  package require json::write\n"
        f"  source {{{SETTINGS}}}\n"
        "} message]} {\n"
        "  puts stderr $message\n"
        "  exit 1\n"
        "}\n"
        "unset message\n"
        "set fields {}\n"
        "foreach name [info globals] {\n"
        "  if {![array exists ::$name] && ![string match tcl_* $name] && $name ni {argv argv0 argc errorCode errorInfo auto_path}} {\n"
        "    lappend fields $name [json::write string [set ::$name]]\n"
        "  }\n"
        "}\n"
        "puts [json::write object {*}$fields]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode:
        raise RuntimeError(f"settings could not be read: {result.stderr.strip()}")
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
    design["column_tracks"] = {layer: int(step) for step, layer in
                               re.findall(r"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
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


def to_microns(words, units):
    converted = []
    for index, word in enumerate(words):
        if re.fullmatch(r"-?\d+", word) and (index == 0 or words[index - 1] != "MASK"):
            converted.append(Fraction(int(word), units))
        else:
            converted.append(word)
    return tuple(converted)


def read_frame(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path} lacks its units, die area or pins")
    units = int(units.group(1))
    frame = {"die": to_microns(die.groups(), units), "rows": [], "pins": {}}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        frame["rows"].append((Fraction(x, units), Fraction(y, units), Fraction(count * step, units)))

    # each pin as its + clauses, with placement and shapes kept apart from the other attributes
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2)):
        words = entry.split()
        if not words:
            continue
        if words[-1] != ";":
            raise ValueError(f"{path}: pin entry not closed: {' '.join(words[:6])}")
        clauses = [[]]
        for word in words[:-1]:
            if word == "+":
                clauses.append([])
            else:
                clauses[-1].append(word)
        pin = {"location": None, "shapes": [], "attributes": []}
        for clause in clauses[1:]:
            if clause and clause[0] in ("PLACED", "FIXED", "COVER"):
                pin["location"] = to_microns(clause, units)
            elif clause and clause[0] in ("PORT", "LAYER", "POLYGON", "VIA"):
                pin["shapes"].append(to_microns(clause, units))
            else:
                pin["attributes"].append(tuple(clause))
        pin["shapes"] = tuple(pin["shapes"])
        pin["attributes"] = tuple(pin["attributes"])
        frame["pins"][unescape(clauses[0][0])] = pin
    if len(frame["pins"]) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} pins and lists {len(frame['pins'])}")
    return frame


def read_chain_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:2] != ["chain", "clock"]:
        raise ValueError(f"{path} has no chain table heading")
    chains = []
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        chains.append((int(words[0]), words[1]))
    return chains


def core_extent(rows, row_height):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)


def attempt(reader, path):
    try:
        return reader(path), None
    except (OSError, ValueError) as error:
        return None, f"could not read {path}: {error.strerror if isinstance(error, OSError) and error.strerror else error}"


def point(x, y):
    return f"({float(x):g}, {float(y):g})"


def pin_edge(location, die):
    x, y = location[2], location[3]
    distances = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
    return min(EDGES, key=lambda edge: distances[edge])


def pin_order(frame):
    edges = {edge: [] for edge in EDGES}
    for name, pin in frame["pins"].items():
        if ("SPECIAL",) in pin["attributes"] or pin["location"] is None:
            continue
        edge = pin_edge(pin["location"], frame["die"])
        along = pin["location"][2] if edge in ("south", "north") else pin["location"][3]
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def pin_differences(design, reference):
    differences = []
    for name in design:
        if name not in reference:
            continue
        ours, theirs = design[name], reference[name]
        if ours["location"] != theirs["location"]:
            if ours["location"] and theirs["location"]:
                differences.append(f"{name} {ours['location'][0]} at {point(*ours['location'][2:4])} "
                                   f"{ours['location'][5]}, reference {theirs['location'][0]} at "
                                   f"{point(*theirs['location'][2:4])} {theirs['location'][5]}")
            else:
                differences.append(f"{name} {'placed' if ours['location'] else 'unplaced'} here only")
        elif ours["shapes"] != theirs["shapes"]:
            layers = sorted({clause[1] for clause in ours["shapes"] if clause[0] == "LAYER"})
            reference_layers = sorted({clause[1] for clause in theirs["shapes"] if clause[0] == "LAYER"})
            differences.append(f"{name} shapes on {layers}, reference on {reference_layers}"
                               if layers != reference_layers else f"{name} shapes differ on {layers}")
        elif ours["attributes"] != theirs["attributes"]:
            differences.append(f"{name} {' '.join(' '.join(clause) for clause in ours['attributes'])}, reference "
                               f"{' '.join(' '.join(clause) for clause in theirs['attributes'])}")
    return differences


def check_reference(checks, layout, stage, reference, reference_stage, settings, chain_table):
    frame, frame_error = attempt(read_frame, layout / f"{stage}.def")
    other, other_error = attempt(read_frame, reference / f"{reference_stage}.def")
    floorplan, floorplan_error = attempt(read_frame, layout / "1_floorplan.def")
    other_floorplan, other_floorplan_error = attempt(read_frame, reference / "1_floorplan.def")
    error = frame_error or other_error

    # die and core
    if error:
        checks.check("reference die", False, error)
    else:
        checks.check("reference die", frame["die"] == other["die"],
                     f"die {point(*frame['die'][:2])} to {point(*frame['die'][2:])} um, reference "
                     f"{point(*other['die'][:2])} to {point(*other['die'][2:])}")
    core_error = floorplan_error or other_floorplan_error
    if not core_error and not (floorplan["rows"] and other_floorplan["rows"]):
        core_error = "no rows in a 1_floorplan.def"
    if core_error:
        checks.check("reference core", False, core_error)
    else:
        row_height = Fraction(settings["row_height"])
        core = core_extent(floorplan["rows"], row_height)
        other_core = core_extent(other_floorplan["rows"], row_height)
        checks.check("reference core", core == other_core,
                     f"rows span {point(*core[:2])} to {point(*core[2:])} um, reference "
                     f"{point(*other_core[:2])} to {point(*other_core[2:])}")

    # pins, their placement and their order along each edge
    if error:
        checks.check("reference pins", False, error)
        checks.check("reference pin order", False, error)
    else:
        missing = [name for name in other["pins"] if name not in frame["pins"]]
        extra = [name for name in frame["pins"] if name not in other["pins"]]
        differences = pin_differences(frame["pins"], other["pins"])
        examples = (([f"missing {missing[:3]}"] if missing else []) + ([f"extra {extra[:3]}"] if extra else [])
                    + differences[:3])
        checks.check("reference pins", other["pins"] and not missing and not extra and not differences,
                     f"{len(frame['pins'])} pins, reference {len(other['pins'])}, {len(missing)} missing, "
                     f"{len(extra)} extra, {len(differences)} differing in layer, shape, placement, direction or use" +
                     "".join(f"; {example}" for example in examples))
        order = pin_order(frame)
        other_order = pin_order(other)
        changed = []
        for edge in EDGES:
            if order[edge] != other_order[edge]:
                position, ours, theirs = next((index, first, second) for index, (first, second) in enumerate(
                    zip(order[edge] + [None] * len(other_order[edge]), other_order[edge] + [None] * len(order[edge])))
                    if first != second)
                changed.append(f"{edge} edge from position {position}: {ours}, reference {theirs}")
        checks.check("reference pin order", any(other_order.values()) and not changed,
                     ", ".join(f"{len(order[edge])} {edge}" for edge in EDGES) +
                     (" in the reference order" if not changed else "; " + "; ".join(changed)))

    # bump sites
    bumps, bumps_error = attempt(lambda path: Path(path).read_text().splitlines(), layout / "bump_sites.txt")
    other_bumps, other_bumps_error = attempt(lambda path: Path(path).read_text().splitlines(), reference / "bump_sites.txt")
    if bumps_error or other_bumps_error:
        checks.check("reference bump sites", False, bumps_error or other_bumps_error)
    else:
        line = next((index + 1 for index, (first, second) in enumerate(zip(bumps, other_bumps)) if first != second), None)
        if line is None and len(bumps) != len(other_bumps):
            line = min(len(bumps), len(other_bumps)) + 1
        checks.check("reference bump sites", other_bumps and line is None,
                     f"{len(bumps)} lines, reference {len(other_bumps)}" +
                     ("" if line is None else f", first difference on line {line}"))

    # scan ports and chains
    count = int(settings["scan_core_chains"]) + 1
    expected = {f"scan_{kind}[{index}]" for kind in ("in", "out") for index in range(count)}
    if error:
        checks.check("reference scan ports", False, error)
    else:
        ports = {name for name in frame["pins"] if name.startswith("scan_")}
        other_ports = {name for name in other["pins"] if name.startswith("scan_")}
        numbered = {name for name in ports if SCAN_PORT.match(name)}
        checks.check("reference scan ports", ports == other_ports and numbered == expected,
                     f"{len(ports)} scan ports, reference {len(other_ports)}, scan_in and scan_out 0 to {count - 1} "
                     f"{'present' if numbered == expected else 'not matched: ' + str(sorted(numbered ^ expected)[:3])}" +
                     ("" if ports == other_ports else f", differing {sorted(ports ^ other_ports)[:3]}"))
    # The chains are stitched at 6_stitch, so a placed layout before it has no chain table yet.
    stitched = re.match(r"(\d+)_", stage)
    if stitched and int(stitched.group(1)) < STITCH_STAGE:
        print(f"note reference scan chains: not compared, {stage} comes before the chains are stitched at "
              f"stage {STITCH_STAGE}")
        return
    chains, chains_error = attempt(read_chain_table, chain_table)
    other_chains, other_chains_error = attempt(read_chain_table, reference / "scan_chains.txt")
    if chains_error or other_chains_error:
        checks.check("reference scan chains", False, chains_error or other_chains_error)
    else:
        numbered = ([number for number, _ in chains] == list(range(count))
                    and [number for number, _ in other_chains] == list(range(count)))
        clocks = sorted({clock for _, clock in chains})
        detail = (f"{len(chains)} chains, reference {len(other_chains)}, {count} expected, "
                  f"numbered {'0 to ' + str(count - 1) if numbered else 'otherwise'}, " +
                  ", ".join(f"{sum(1 for _, chain_clock in chains if chain_clock == clock)} on {clock}" for clock in clocks))
        if chains != other_chains:
            ours, theirs = next((first, second) for first, second in zip(chains + [(None, None)] * len(other_chains),
                                                                           other_chains + [(None, None)] * len(chains))
                                if first != second)
            detail += f", first difference chain {ours[0]} on {ours[1]}, reference chain {theirs[0]} on {theirs[1]}"
        checks.check("reference scan chains", numbered and chains == other_chains, detail)


def round_half_up(value):
    return math.floor(value + 0.5)


def spare_regions(design, masters, units, core, row_height):
    # the band below the line buffers, the gap between their rows, and what is kept clear: macros with their
    # halos, the channels and their soft blockages
    blocked = []
    line_buffers = []
    for component in design["components"].values():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters, units)
        halo = component["halo"] or (0, 0, 0, 0)
        grown = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        blocked.append(grown)
        if box[3] == core[3]:
            line_buffers.append(grown)
    if len(line_buffers) < 2:
        raise ValueError(f"{len(line_buffers)} macros on the north edge, two rows of line buffers expected")
    line_buffers.sort()
    lowest = min(box[1] for box in line_buffers)
    band_top = max((y + row_height for _, _, y, _ in design["rows"] if y + row_height <= lowest), default=None)
    if band_top is None:
        raise ValueError("no row lies below the line buffers")
    openings = sorted(((right[0] - left[2], left[2], right[0]) for left, right in zip(line_buffers, line_buffers[1:])
                       if right[0] > left[2]), reverse=True)
    if not openings:
        raise ValueError("the line buffers leave no gap")
    _, gap_left, gap_right = openings[0]
    channels = [(left, band_top, right, core[3]) for _, left, right in openings[1:]]
    channels += [box for soft, box in design["blockages"] if soft]
    regions = {"band": (core[0], core[1], core[2], band_top), "gap": (gap_left, band_top, gap_right, core[3])}
    return regions, blocked, channels


def spare_sites(region, pitch, units):
    left, bottom, right, top = region
    columns = max(1, round_half_up((right - left) / (pitch[0] * units)))
    rows = max(1, round_half_up((top - bottom) / (pitch[1] * units)))
    return {(row, column): (left + (column + 0.5) * (right - left) / columns, bottom + (row + 0.5) * (top - bottom) / rows)
            for row in range(rows) for column in range(columns)}


def read_chain_lengths(path):
    read_chain_table(path)
    lines = [line.split() for line in Path(path).read_text().splitlines()[1:] if line.strip()]
    return {int(words[0]): (words[1], int(words[2])) for words in lines}


def check_spares(checks, design, masters, settings, stage, chain_table, core, used=()):
    stage_number = re.match(r"(\d+)_", stage)
    if stage_number and int(stage_number.group(1)) < SPARE_STAGE:
        print(f"note spare cells: not judged, {stage} comes before the spares are placed at stage {SPARE_STAGE}")
        return
    units = design["units"]
    row_height = round(float(settings["row_height"]) * units)
    pitch = [float(value) for value in tcl_list(settings["spare_pitch"])]
    words = tcl_list(settings["spare_cells"])
    mix = {kind: (cell, int(count)) for kind, cell, count in zip(words[0::3], words[1::3], words[2::3])}
    clocks = dict(zip(tcl_list(settings["spare_clocks"])[0::2], tcl_list(settings["spare_clocks"])[1::2]))
    expected_islands = int(settings["spare_islands"])
    regions, blocked, channels = spare_regions(design, masters, units, core, row_height)
    first_pin, last_pin, hot_bottom, hot_top = tcl_list(settings["spare_hot_area"])
    hot_edges = []
    for name in (first_pin, last_pin):
        pin = design["pins"].get(name)
        if not pin or pin["x"] is None:
            raise ValueError(f"no placed pin {name} for the hot area")
        hot_edges.append(pin["x"])
    hot = (min(hot_edges), round(float(hot_bottom) * units), max(hot_edges), round(float(hot_top) * units))
    keep_clear = [("halo", box) for box in blocked] + [("channel", box) for box in channels] + [("hot area", hot)]

    # islands by name
    islands = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(1) not in regions or match.group(4) not in mix:
            strays.append(name)
            continue
        island = f"spare_{match.group(1)}_{match.group(2)}_{match.group(3)}"
        islands.setdefault(island, {"region": match.group(1), "site": (int(match.group(2)), int(match.group(3))),
                                    "cells": {}})["cells"][name] = (match.group(4), component)
    sites = {region: spare_sites(box, pitch, units) for region, box in regions.items()}
    empty = [f"{region}_{row}_{column}" for region in sites for row, column in sites[region]
             if f"spare_{region}_{row}_{column}" not in islands]
    wrong_mix = []
    for island, content in islands.items():
        found = {}
        for kind, component in content["cells"].values():
            function = CELL_FUNCTION.match(component["master"])
            wanted = CELL_FUNCTION.match(mix[kind][0])
            key = kind if function and wanted and function.group(1) == wanted.group(1) else f"{kind} as {component['master']}"
            found[key] = found.get(key, 0) + 1
        if found != {kind: count for kind, (_, count) in mix.items()}:
            wrong_mix.append(island)
    per_island = sum(count for _, count in mix.values())
    spare_count = sum(len(content["cells"]) for content in islands.values())
    by_region = {region: sum(1 for content in islands.values() if content["region"] == region) for region in regions}
    checks.check("spare islands", len(islands) == expected_islands and not wrong_mix and not strays,
                 f"{len(islands)} islands ({', '.join(f'{count} in the {region}' for region, count in by_region.items())}), "
                 f"{expected_islands} expected, {spare_count} spare cells, {len(wrong_mix)} without the mix of "
                 f"{per_island} cells" + (f", such as {wrong_mix[0]}" if wrong_mix else "") +
                 (f", {len(strays)} spare names outside the pattern, such as {strays[0]}" if strays else "") +
                 (f"; grid sites without an island: {', '.join(empty[:6])}" if empty else ""))

    # place: in its region, clear of halos, channels and the hot area, on its grid site, cells together
    radius = round(3.0 * units)
    misplaced = []
    centres = []
    for island, content in sorted(islands.items()):
        boxes = [box_of(component, masters, units) for _, component in content["cells"].values()]
        if any(component["x"] is None for _, component in content["cells"].values()):
            misplaced.append(f"{island} not placed")
            continue
        centre = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes), sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
        centres.append((content["region"], centre))
        region = regions[content["region"]]
        site = sites[content["region"]].get(content["site"])
        if any(box[0] < region[0] or box[1] < region[1] or box[2] > region[2] or box[3] > region[3] for box in boxes):
            misplaced.append(f"{island} outside the {content['region']}")
        clash = next((kind for kind, area in keep_clear for box in boxes if overlaps(box, area)), None)
        if clash:
            misplaced.append(f"{island} in a {clash}")
        if site is None or abs(centre[0] - site[0]) > pitch[0] * units / 4 or abs(centre[1] - site[1]) > pitch[1] * units / 4:
            misplaced.append(f"{island} off its grid site")
        if any(abs((box[0] + box[2]) / 2 - centre[0]) > radius or abs((box[1] + box[3]) / 2 - centre[1]) > radius for box in boxes):
            misplaced.append(f"{island} spread beyond {radius / units:g} um")
    checks.check("spare placement", islands and not misplaced,
                 f"{len(islands) - len({item.split()[0] for item in misplaced})} of {len(islands)} islands inside their "
                 f"region, clear of halos, channels and the hot area ({point(hot[0] / units, hot[1] / units)} to "
                 f"{point(hot[2] / units, hot[3] / units)} um), within a quarter pitch of their site and "
                 f"{radius / units:g} um of their centre" + (f"; {'; '.join(misplaced[:4])}" if misplaced else ""))

    # reach: Manhattan distance from each logic cell to the nearest island, by region
    if centres:
        import numpy as np
        islands_x = np.array([centre[0] for _, centre in centres])
        islands_y = np.array([centre[1] for _, centre in centres])
        reach = []
        for region, box in regions.items():
            points = []
            for name, component in design["components"].items():
                master = masters[component["master"]]
                if (component["x"] is None or name.startswith("spare_") or master["class"].startswith("BLOCK")
                        or "WELLTAP" in master["class"] or "SPACER" in master["class"] or "ENDCAP" in master["class"]):
                    continue
                cell = box_of(component, masters, units)
                x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    points.append((x, y))
            if not points:
                continue
            points = np.array(points)
            distance = (np.abs(points[:, 0:1] - islands_x) + np.abs(points[:, 1:2] - islands_y)).min(axis=1) / units
            reach.append(f"{region} {distance.max():.1f} um at most, {np.percentile(distance, 99):.1f} um for 99% of "
                         f"{len(points)} cells")
        print(f"note spare reach: Manhattan distance from a cell's centre to the nearest island's, {'; '.join(reach)}")

    # data inputs on the island's own tie nets, gate outputs open
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in design["components"]:
                pins_of[(instance, pin)] = net
    drivers = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = net
            component = design["components"].get(instance)
            if component and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
    tied = 0
    untied = []
    driven = []
    outputs = 0
    taken = []
    idle = [name for name in used if name not in design["components"]]
    for island, content in sorted(islands.items()):
        ties = {name for name, (kind, _) in content["cells"].items() if kind in ("tiehi", "tielo")}
        for name, (kind, component) in content["cells"].items():
            if kind in ("tiehi", "tielo"):
                continue
            directions = masters[component["master"]]["pins"]
            # a spare that a later change used drives its net, whatever its inputs
            if name in used:
                if all((name, pin) in pins_of for pin, direction in directions.items() if direction == "OUTPUT"):
                    taken.append(name)
                else:
                    idle.append(name)
                continue
            inputs = ["D"] if kind == "flop" else [pin for pin, direction in directions.items() if direction == "INPUT"]
            for pin in inputs:
                net = pins_of.get((name, pin))
                sources = drivers.get(net, [])
                if net and len(sources) == 1 and sources[0][0] in ties:
                    tied += 1
                else:
                    untied.append(f"{name}/{pin}")
            if kind != "flop":
                for pin in (pin for pin, direction in directions.items() if direction == "OUTPUT"):
                    outputs += 1
                    if (name, pin) in pins_of:
                        driven.append(f"{name}/{pin}")
    checks.check("spare ties", islands and tied and not untied and not driven and not idle,
                 f"{tied} data inputs on their island's own tie cells, {len(untied)} elsewhere, "
                 f"{outputs - len(driven)} of {outputs} gate outputs open" +
                 (f", {len(taken)} used by a later change and connected" if used else "") +
                 (f", listed as used but not connected: {', '.join(sorted(idle)[:3])}" if idle else "") +
                 (f", not tied: {', '.join(untied[:3])}" if untied else "") +
                 (f", connected: {', '.join(driven[:3])}" if driven else ""))

    # flip-flops: clocked from their domain's port with no clock gate, scan enable from scan_en
    def clock_source(net):
        gated = False
        for _ in range(64):
            ports = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
            if ports:
                return ports[0], gated
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return None, gated
            instance = sources[0][0]
            master = design["components"][instance]["master"]
            if CLOCK_GATE.match(master):
                gated = True
                net = pins_of.get((instance, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins_of.get((instance, "A"))
            else:
                return None, gated
        return None, gated

    flops = {name: content["region"] for content in islands.values()
             for name, (kind, _) in content["cells"].items() if kind == "flop"}
    wrong_clock = []
    unclocked = 0
    for name, region in sorted(flops.items()):
        port, gated = clock_source(pins_of.get((name, "CLK")))
        if port != clocks.get(region) or gated:
            wrong_clock.append(f"{name} on {port}{' through a clock gate' if gated else ''}")
            unclocked += 1
        if (name, "SE") not in pins_of or (name, "SI") not in pins_of:
            wrong_clock.append(f"{name} without its scan enable or scan input")
    detail = (f"{len(flops)} spare flip-flops, " +
              ", ".join(f"{sum(1 for region in flops.values() if region == name)} on {clock}" for name, clock in clocks.items()) +
              f", {len(flops) - unclocked} from their port without a clock gate")

    # chains, once stitched: each spare on a chain of its own clock, the core chains balanced
    chained = True
    if stage_number and int(stage_number.group(1)) >= STITCH_STAGE:
        lengths, lengths_error = attempt(read_chain_lengths, chain_table)
        if lengths_error:
            wrong_clock.append(lengths_error)
            lengths = {}
        on_chain = {}
        traced = {}
        for number in sorted(lengths):
            net = port_nets.get(f"scan_out[{number}]")
            count = 0
            for _ in range(100000):
                if net is None or ("PIN", f"scan_in[{number}]") in design["nets"].get(net, []):
                    break
                sources = drivers.get(net, [])
                if len(sources) != 1:
                    net = None
                    break
                instance = sources[0][0]
                master = design["components"][instance]["master"]
                if SCAN_FLOP.match(master):
                    count += 1
                    if instance in flops:
                        on_chain[instance] = number
                    net = pins_of.get((instance, "SI"))
                elif BUFFER.match(master) or INVERTER.match(master):
                    net = pins_of.get((instance, "A"))
                else:
                    net = None
            traced[number] = count if net is not None else None
        broken = [number for number in lengths if traced.get(number) != lengths[number][1]]
        off_chain = [name for name in flops if name not in on_chain]
        foreign = [name for name, number in on_chain.items() if lengths[number][0] != clocks.get(flops[name])]
        core_lengths = [length for clock, length in lengths.values() if clock == "core_clk"]
        balanced = bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1
        wrong_clock += ([f"chain {number} " + (f"traced as {traced[number]} flip-flops" if traced.get(number) is not None
                                               else "broken before its scan input") + f", table {lengths[number][1]}"
                         for number in broken] +
                        [f"{name} on no chain" for name in off_chain] +
                        [f"{name} on chain {on_chain[name]} of {lengths[on_chain[name]][0]}" for name in foreign])
        chained = balanced
        by_clock = {}
        for clock, length in lengths.values():
            by_clock.setdefault(clock, []).append(length)
        detail += (f"; on chains of their own clock: {len(flops) - len(off_chain) - len(foreign)} of {len(flops)}, "
                   f"{len(lengths)} chains traced, " +
                   ", ".join(f"{len(values)} on {clock} of {min(values)} to {max(values)} flip-flops"
                             for clock, values in sorted(by_clock.items())) +
                   ("" if balanced else ", core chains unbalanced"))
    checks.check("spare flops", flops and not wrong_clock and chained,
                 detail + (f"; {'; '.join(wrong_clock[:4])}" if wrong_clock else ""))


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
    parser.add_argument("--reference", metavar="DIR",
                        help="layout folder whose die, core, pins, bump sites and scan ports must be kept")
    parser.add_argument("--reference-stage", metavar="STAGE", help="stage of the reference, the same by default")
    parser.add_argument("--chains", metavar="FILE",
                        help="the layout's scan chain table, scan_chains.txt in the layout folder by default")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="cell counts of a metal-only change, whose spare_gate lines name the spares it connected")
    arguments = parser.parse_args()
    if arguments.reference_stage and not arguments.reference:
        parser.error("--reference-stage needs --reference")

    settings = read_settings()
    layout = Path(arguments.layout_dir)
    chain_table = Path(arguments.chains) if arguments.chains else layout / "scan_chains.txt"
    used = set()
    if arguments.spares_used:
        lines = Path(arguments.spares_used).read_text().splitlines()
        used = {line.split()[2] for line in lines if line.startswith("spare_gate ") and len(line.split()) == 4}
        if not used:
            raise ValueError(f"{arguments.spares_used} names no spare gate")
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

    # a frozen outline: the rows span exactly the frozen core, and the die adds the pin margin all round
    if "frozen_core_size" in settings:
        core_width, core_height = (Fraction(value) for value in tcl_list(settings["frozen_core_size"]))
        margin = Fraction(settings["pin_margin"])
        expected_core = tuple(round(value * units) for value in (margin, margin, margin + core_width, margin + core_height))
        expected_die = (0, 0, round((core_width + 2 * margin) * units), round((core_height + 2 * margin) * units))
        checks.check("frozen outline", core == expected_core and design["die"] == expected_die,
                     f"die {die_width:.3f} x {die_height:.3f} um, core rows {(core[2] - core[0]) / units:.3f} x "
                     f"{(core[3] - core[1]) / units:.3f} um from ({core[0] / units:g}, {core[1] / units:g}), frozen core "
                     f"{float(core_width):.3f} x {float(core_height):.3f} um inside a {float(margin):g} um margin")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"].values() if masters[c["master"]]["class"].startswith("BLOCK"))
    starting = (cell_area(floorplan, masters, True) + macro_area) / core_area
    target = float(settings["target_utilization"])
    checks.check("starting utilization", abs(starting - target) <= 0.01,
                 f"{100 * starting:.1f}% of the core at the floorplan, target {100 * target:.1f}%")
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
    # south pins at an even pitch across the core, alternating over the bus layers, and north pins in their
    # order at their own pitch about the centre; each pin lies on its layer's nearest track, so it may stand
    # half a track step from its place
    pin_layers = tcl_list(settings["bus_pin_layers"])
    missing_tracks = [layer for layer in pin_layers if layer not in design["column_tracks"]]
    if missing_tracks:
        raise ValueError(f"no vertical tracks on {missing_tracks} in {arguments.stage}.def")
    slack = max(design["column_tracks"][layer] for layer in pin_layers) / 2 + 0.5

    def spread(names, left, pitch):
        deviation = max(abs(placed_pins[name]["x"] - (left + (index + 0.5) * pitch)) for index, name in enumerate(names))
        wrong = [name for index, name in enumerate(names) if placed_pins[name]["layers"] != [pin_layers[index % len(pin_layers)]]]
        return deviation, wrong

    if on_south == south and len(south) > 1:
        pitch = (core[2] - core[0]) / len(south)
        deviation, wrong = spread(south, core[0], pitch)
        checks.check("south pin pitch", deviation <= slack and not wrong,
                     f"{pitch / units:.4f} um a pin from the core's west edge, within {deviation / units:.3f} um of "
                     f"place (half a track {(slack - 0.5) / units:.3f} um), {len(wrong)} pins off the alternation of {pin_layers}")
    else:
        checks.check("south pin pitch", False, "the south pins are not in the fabric's order")
    count = int(settings["scan_core_chains"]) + 1
    scan_in = [f"scan_in[{index}]" for index in range(count)]
    scan_out = [f"scan_out[{index}]" for index in range(count)]

    def bus(name):
        return sorted((pin for pin in signal_pins if pin.startswith(f"{name}[")), key=lambda pin: int(pin[len(name) + 1:-1]))
    half = count // 2
    north = (scan_in[:half] + scan_out[:half] + ["ring_in_valid"] + bus("ring_in_data") +
             ["ring_rst_n", "ring_clk", "core_clk", "core_rst_n", "ring_out_valid"] + bus("ring_out_data") +
             ["test_mode", "scan_en"] + scan_in[half:] + scan_out[half:])
    along_north = sorted(on_north, key=lambda name: placed_pins[name]["x"])
    if along_north == north:
        north_pitch = float(settings["north_pin_pitch"]) * units
        deviation, wrong = spread(north, (core[0] + core[2]) / 2 - len(north) * north_pitch / 2, north_pitch)
        checks.check("north pin order", deviation <= slack and not wrong,
                     f"{len(north)} pins in order at {settings['north_pin_pitch']} um about the centre, within "
                     f"{deviation / units:.3f} um of place, {len(wrong)} off the alternation of {pin_layers}")
    else:
        checks.check("north pin order", False, f"{len(along_north)} pins, {len(north)} expected, first out of order: "
                     f"{next((a, b) for a, b in zip(along_north + [''] * len(north), north + [''] * len(along_north)) if a != b)}")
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

    # chains, once stitched
    stitched = re.match(r"(\d+)_", arguments.stage)
    if stitched and int(stitched.group(1)) >= STITCH_STAGE:
        chains, chains_error = attempt(read_chain_table, chain_table)
        if chains_error:
            checks.check("scan chains", False, chains_error)
        else:
            clocks = sorted({clock for _, clock in chains})
            checks.check("scan chains", [number for number, _ in chains] == list(range(count)),
                         f"{len(chains)} chains numbered {[number for number, _ in chains][:1]} to "
                         f"{[number for number, _ in chains][-1:]}, {count} expected, " +
                         ", ".join(f"{sum(1 for _, chain_clock in chains if chain_clock == clock)} on {clock}" for clock in clocks))

    # spare cells, where the settings ask for them
    if "spare_cells" in settings:
        check_spares(checks, design, masters, settings, arguments.stage, chain_table, core, used)

    # drop-in replacement of a reference layout
    if arguments.reference:
        reference_stage = arguments.reference_stage or arguments.stage
        check_reference(checks, layout, arguments.stage, Path(arguments.reference), reference_stage, settings,
                        chain_table)

    failed = checks.failed()
    summary = f"check_floorplan: {len(checks.results) - len(failed)} passed, {len(failed)} failed"
    if arguments.reference:
        summary += f" against {arguments.reference} {reference_stage}" + (f": {', '.join(failed)}" if failed else "")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {type(error).__name__}: {error}")
        sys.exit(1)
