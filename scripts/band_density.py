#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from pathlib import Path

import numpy as np

ROTATED = ("E", "W", "FE", "FW")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NEIGHBOUR_PIN_LIMIT = 8
UNIT_ROWS = 10


class CheckError(Exception):
    pass


def read_lefs(paths, units):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif words[:1] == ["SITE"] and name is None and len(words) == 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                sites[site] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif site and words == ["END", site]:
                site = None
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"] and masters[name]["size"] is None:
                masters[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif name and words == ["END", name]:
                name = None
    return masters, sites


def statements(lines, end):
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", end]:
            if tokens:
                raise CheckError(f"unfinished statement before END {end}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise CheckError(f"file ends inside {end} (truncated)")


def read_def(path):
    design = {"units": None, "rows": [], "components": [], "nets": []}
    declared = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                design["components"] = list(statements(stream, "COMPONENTS"))
            elif words[0] == "NETS":
                declared["NETS"] = int(words[1])
                for tokens in statements(stream, "NETS"):
                    members = []
                    use = "SIGNAL"
                    position = 2
                    while position < len(tokens) and tokens[position] == "(":
                        if tokens[position + 1] != "PIN":
                            members.append(tokens[position + 1])
                        position = tokens.index(")", position) + 1
                    if "USE" in tokens[position:]:
                        use = tokens[tokens.index("USE", position) + 1]
                    design["nets"].append((members, use))
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not ended:
        raise CheckError(f"{path} has no END DESIGN (truncated)")
    if design["units"] is None:
        raise CheckError(f"{path} has no UNITS")
    if not design["rows"]:
        raise CheckError(f"{path} has no ROW")
    for section, found in (("COMPONENTS", len(design["components"])), ("NETS", len(design["nets"]))):
        if declared.get(section) != found:
            raise CheckError(f"{path} declares {declared.get(section)} {section.lower()} and lists {found}")
    return design


def unit_of(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if len(parts) < 2:
        return "(unnamed)"
    return ".".join(parts[:-1][:2])


def union_area(region, boxes):
    x1, y1, x2, y2 = region
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(a <= left and right <= c and b <= bottom and top <= d for a, b, c, d in clipped):
                area += (right - left) * (top - bottom)
    return area


def attribute_by_neighbours(names, nets, seeds):
    # Most cells of the flattened netlist carry generated names, so each takes the unit most common
    # among the named cells on its nets, round by round. Clock and wide nets are left out because
    # they cross every unit. The result is an estimate.
    index = {name: position for position, name in enumerate(names)}
    unit_names = sorted({unit for unit in seeds if unit != "(unnamed)"})
    unit_index = {unit: position for position, unit in enumerate(unit_names)}
    labels = np.array([unit_index.get(unit, -1) for unit in seeds])
    net_ids = []
    cell_ids = []
    for net, (members, use) in enumerate(nets):
        if use != "SIGNAL" or len(members) > NEIGHBOUR_PIN_LIMIT:
            continue
        for member in members:
            if member in index:
                net_ids.append(net)
                cell_ids.append(index[member])
    net_ids = np.array(net_ids, dtype=np.int64)
    cell_ids = np.array(cell_ids, dtype=np.int64)
    rounds = 0
    while True:
        known = labels[cell_ids] >= 0
        counts = np.zeros((len(nets), len(unit_names)))
        np.add.at(counts, (net_ids[known], labels[cell_ids[known]]), 1)
        open_pairs = ~known
        votes = np.zeros((len(names), len(unit_names)))
        for unit in range(len(unit_names)):
            votes[:, unit] = np.bincount(cell_ids[open_pairs], weights=counts[net_ids[open_pairs], unit],
                                         minlength=len(names))
        fresh = (labels < 0) & (votes.sum(axis=1) > 0)
        if not fresh.any():
            break
        labels[fresh] = votes[fresh].argmax(axis=1)
        rounds += 1
    attributed = [unit_names[label] if label >= 0 else "(unattributed)" for label in labels]
    return attributed, rounds


def read_project_settings():
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_floorplan import read_settings
    try:
        return read_settings()
    except (RuntimeError, OSError, ValueError) as error:
        raise CheckError(f"flow settings could not be read ({error}); --settings-free runs without them")


def run(arguments):
    settings = None if arguments.settings_free else read_project_settings()
    lefs = arguments.lef
    if not lefs and settings:
        lefs = settings["cell_lefs"].split() + settings["macro_lefs"].split()
    if not lefs:
        raise CheckError("no LEF given")
    design = read_def(arguments.def_file)
    units = design["units"]
    masters, sites = read_lefs(lefs, units)

    # core from the rows
    row_boxes = []
    for words in design["rows"]:
        site, x, y = words[2], int(words[3]), int(words[4])
        if site not in sites:
            raise CheckError(f"site {site} of row {words[1]} is in no LEF")
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = int(words[words.index("STEP") + 1]) if "STEP" in words else sites[site][0]
        row_boxes.append((x, y, x + (count - 1) * step + sites[site][0], y + sites[site][1]))
    row_boxes = np.array(row_boxes)
    core = (row_boxes[:, 0].min(), row_boxes[:, 1].min(), row_boxes[:, 2].max(), row_boxes[:, 3].max())

    # placed components
    macros = []
    cells = []
    unplaced = 0
    for tokens in design["components"]:
        name, master_name = tokens[1], tokens[2]
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise CheckError(f"master {master_name} of {name} is in no LEF")
        if "(" not in tokens:
            unplaced += 1
            continue
        at = tokens.index("(")
        x, y, orient = int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4]
        width, height = master["size"]
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            halo = [0, 0, 0, 0]
            if "HALO" in tokens:
                start = tokens.index("HALO") + 1
                if tokens[start] == "SOFT":
                    start += 1
                halo = [int(value) for value in tokens[start:start + 4]]
            macros.append({"name": name, "master": master_name, "box": box, "halo": halo,
                           "blocked": (x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3])})
        else:
            physical = master["class"] in PHYSICAL_CLASSES or master["class"].startswith("ENDCAP") \
                or bool(PHYSICAL_MASTERS.match(master_name))
            cells.append((name, box, physical))
    if unplaced:
        raise CheckError(f"{unplaced} components are not placed")
    if not cells:
        raise CheckError("the DEF holds no standard cell")

    if settings:
        expected = (round(float(settings["macro_halo_x"]) * units), round(float(settings["macro_halo_y"]) * units))
        differing = [macro["name"] for macro in macros if macro["halo"] != [expected[0], expected[1]] * 2]
        for name in differing:
            print(f"note: the halo of {name} differs from the settings' {expected[0] / units} x {expected[1] / units} um")
        if not differing:
            print(f"macro halos match the settings ({expected[0] / units} x {expected[1] / units} um)")

    # regions from the line buffers
    line_buffers = sorted((macro for macro in macros if macro["master"] == arguments.line_buffer),
                          key=lambda macro: macro["box"][0])
    if len(line_buffers) < 2:
        raise CheckError(f"{len(line_buffers)} line-buffer macros ({arguments.line_buffer}) found, two or more needed")
    threshold = min(macro["blocked"][1] for macro in line_buffers)
    tops = row_boxes[:, 3][row_boxes[:, 3] <= threshold]
    if not len(tops):
        raise CheckError("no row lies below the line buffers")
    band_top = int(tops.max())
    openings = [(line_buffers[position + 1]["blocked"][0] - line_buffers[position]["blocked"][2], position)
                for position in range(len(line_buffers) - 1)]
    widest = max(openings)[1]
    west, east = line_buffers[:widest + 1], line_buffers[widest + 1:]
    gap_left = max(macro["blocked"][2] for macro in west)
    gap_right = min(macro["blocked"][0] for macro in east)
    if gap_right <= gap_left:
        raise CheckError("the two line-buffer rows leave no gap")
    regions = {
        "band": [(core[0], core[1], core[2], band_top)],
        "gap": [(gap_left, band_top, gap_right, core[3])],
        "channels": [],
    }
    for group in (west, east):
        for first, second in zip(group, group[1:]):
            if second["blocked"][0] > first["blocked"][2]:
                regions["channels"].append((first["blocked"][2], band_top, second["blocked"][0], core[3]))

    # cell areas by overlap
    names = [cell[0] for cell in cells]
    boxes = np.array([cell[1] for cell in cells], dtype=np.int64)
    physical = np.array([cell[2] for cell in cells])
    seeds = [unit_of(name) for name in names]
    attributed, rounds = attribute_by_neighbours(names + [macro["name"] for macro in macros], design["nets"],
                                                 seeds + [unit_of(macro["name"]) for macro in macros])
    attributed = attributed[:len(names)]

    def overlap(rect):
        along_x = np.clip(np.minimum(boxes[:, 2], rect[2]) - np.maximum(boxes[:, 0], rect[0]), 0, None)
        along_y = np.clip(np.minimum(boxes[:, 3], rect[3]) - np.maximum(boxes[:, 1], rect[1]), 0, None)
        return (along_x * along_y).astype(float)

    square = units * units
    print(f"DEF {arguments.def_file}: core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um "
          f"at ({core[0] / units:.2f}, {core[1] / units:.2f}), {len(macros)} macros, {len(cells)} cells")
    print(f"line buffers ({arguments.line_buffer}): west " + " ".join(macro["name"] for macro in west))
    print(f"{'':14s}east " + " ".join(macro["name"] for macro in east))
    print(f"band top {band_top / units:.2f} um (highest row top below the line buffers' halo at "
          f"{threshold / units:.2f} um); gap {(gap_right - gap_left) / units:.2f} x {(core[3] - band_top) / units:.2f} "
          f"um; {len(regions['channels'])} channels")
    print()
    print(f"{'region':9s} {'area':>9s} {'macros':>9s} {'free':>9s} {'cells':>9s} {'taps':>7s} {'density':>8s} "
          f"{'w/ taps':>8s}  (um2)")
    densities = {}
    in_region = {}
    covered = np.zeros(len(cells))
    for region, rects in regions.items():
        area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        blocked = sum(union_area(rect, [macro["blocked"] for macro in macros]) for rect in rects)
        share = sum(overlap(rect) for rect in rects) if rects else np.zeros(len(cells))
        covered += share
        in_region[region] = share
        free = area - blocked
        logic = share[~physical].sum()
        taps = share[physical].sum()
        densities[region] = logic / free if free > 0 else float("nan")
        with_taps = (logic + taps) / free if free > 0 else float("nan")
        print(f"{region:9s} {area / square:9.1f} {blocked / square:9.1f} {free / square:9.1f} {logic / square:9.1f} "
              f"{taps / square:7.1f} {densities[region]:8.1%} {with_taps:8.1%}")
    total = ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).astype(float)
    outside = total - covered
    print(f"{'elsewhere':9s} {'':9s} {'':9s} {'':9s} {outside[~physical].sum() / square:9.1f} "
          f"{outside[physical].sum() / square:7.1f}")
    print("density = standard cells without taps / (region less macros and halos); cells are cut at region edges")

    # units by instance name and by net neighbours
    for region, limit in (("gap", UNIT_ROWS), ("band", UNIT_ROWS), ("channels", 5)):
        share = np.where(physical, 0.0, in_region[region])
        if share.sum() == 0:
            print(f"\n{region}: no standard cell")
            continue
        named = {}
        guessed = {}
        for position in np.nonzero(share)[0]:
            named[seeds[position]] = named.get(seeds[position], 0.0) + share[position]
            guessed[attributed[position]] = guessed.get(attributed[position], 0.0) + share[position]
        print(f"\n{region}: {share.sum() / square:.1f} um2 of cells, {named.get('(unnamed)', 0) / share.sum():.0%} of it "
              f"under generated names")
        print(f"  {'unit (by name)':28s} {'um2':>8s} {'share':>6s}    {'unit (by net neighbours)':28s} {'um2':>8s} {'share':>6s}")
        by_name = sorted(named.items(), key=lambda item: -item[1])[:limit]
        by_guess = sorted(guessed.items(), key=lambda item: -item[1])[:limit]
        for position in range(max(len(by_name), len(by_guess))):
            left = by_name[position] if position < len(by_name) else ("", 0.0)
            right = by_guess[position] if position < len(by_guess) else ("", 0.0)
            left_text = f"{left[0]:28s} {left[1] / square:8.1f} {left[1] / share.sum():6.1%}" if left[0] else " " * 44
            right_text = f"{right[0]:28s} {right[1] / square:8.1f} {right[1] / share.sum():6.1%}" if right[0] else ""
            print(f"  {left_text}    {right_text}")
    print(f"\nneighbour attribution took {rounds} rounds over nets of up to {NEIGHBOUR_PIN_LIMIT} pins; it is an estimate")
    return densities


def main():
    parser = argparse.ArgumentParser(description="Standard-cell density of the band, the gap and the channels.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--line-buffer", default="fakeram_256x128", help="master of the line-buffer SRAMs")
    parser.add_argument("--settings-free", action="store_true",
                        help="use only the DEF and the LEFs given, not the flow settings")
    arguments = parser.parse_args()

    start = time.time()
    try:
        densities = run(arguments)
    except CheckError as error:
        print(f"FAIL band_density could not run: {error}")
        return 1
    except Exception as error:
        print(f"FAIL band_density could not run: {type(error).__name__}: {error}")
        return 1
    if math.isnan(densities["channels"]):
        print("note: no channel between line buffers")
    print(f"run time {time.time() - start:.1f} s")
    print(f"PASS band_density: band {densities['band']:.1%}, gap {densities['gap']:.1%}, "
          f"channels {densities['channels']:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
