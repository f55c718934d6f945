#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

GUIDE_RECT = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
ROUTER_BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
ROUTER_COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)")
COLOUR_STOPS = [
    (0.00, (0, 0, 90)),
    (0.25, (0, 90, 220)),
    (0.50, (0, 170, 60)),
    (0.75, (240, 220, 0)),
    (1.00, (220, 0, 0)),
]
MAP_WIDTH = 800


class CheckError(Exception):
    pass


def read_tech_lef(path):
    directions = {}
    order = []
    layer = None
    kind = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, kind = words[1], None
        elif layer and words[:1] == ["TYPE"]:
            kind = words[1]
        elif layer and kind == "ROUTING" and words[:1] == ["DIRECTION"] and layer not in directions:
            directions[layer] = words[1]
            order.append(layer)
        elif layer and words == ["END", layer]:
            layer = None
    if not order:
        raise CheckError(f"{path} defines no routing layer")
    return order, directions


def read_macro_lefs(paths, units):
    masters = {}
    for path in paths:
        name = None
        obstruction = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None, "obstructions": []}
            elif name and words == ["OBS"]:
                obstruction = True
            elif obstruction and words[:1] == ["LAYER"]:
                layer = words[1]
            elif obstruction and words[:1] == ["RECT"] and layer:
                corners = [round(float(word) * units) for word in words[1:5]]
                masters[name]["obstructions"].append((layer, corners))
            elif obstruction and words == ["END"]:
                obstruction = layer = None
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"] and masters[name]["size"] is None:
                masters[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif name and words == ["END", name]:
                name = None
    return masters


def placed_box(corners, size, x, y, orient):
    width, height = size
    points = []
    for local_x, local_y in ((corners[0], corners[1]), (corners[2], corners[3])):
        points.append({
            "N": (local_x, local_y), "S": (width - local_x, height - local_y),
            "FN": (width - local_x, local_y), "FS": (local_x, height - local_y),
            "E": (local_y, width - local_x), "W": (height - local_y, local_x),
            "FE": (local_y, local_x), "FW": (height - local_y, width - local_x),
        }[orient])
    xs = [x + point[0] for point in points]
    ys = [y + point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def placed_macros(design, masters):
    macros = []
    for tokens in design["components"]:
        master = masters.get(tokens[2])
        if not master or not master["class"].startswith("BLOCK") or "(" not in tokens:
            continue
        if master["size"] is None:
            raise CheckError(f"macro {tokens[2]} has no SIZE in the LEFs")
        at = tokens.index("(")
        x, y, orient = int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4]
        if orient not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
            raise CheckError(f"macro {tokens[1]} has orientation {orient}")
        outline = placed_box((0, 0) + master["size"], master["size"], x, y, orient)
        blocked = [(layer, placed_box(corners, master["size"], x, y, orient))
                   for layer, corners in master["obstructions"]]
        macros.append({"name": tokens[1], "outline": outline, "obstructions": blocked})
    return macros


def covered_fraction(box, x_edges, y_edges):
    x1, y1, x2, y2 = box
    along_x = np.clip(np.minimum(x2, x_edges[1:]) - np.maximum(x1, x_edges[:-1]), 0, None) / np.diff(x_edges)
    along_y = np.clip(np.minimum(y2, y_edges[1:]) - np.maximum(y1, y_edges[:-1]), 0, None) / np.diff(y_edges)
    return along_y[:, None] * along_x[None, :]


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
    design = {"units": None, "die": None, "tracks": {}, "gcell_steps": set(), "components": [], "net_pins": {}}
    declared = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:words.index(";")]:
                    coordinates = design["tracks"].setdefault((layer, words[1]), set())
                    coordinates.update(range(start, start + count * step, step))
            elif words[0] == "GCELLGRID":
                design["gcell_steps"].add(int(words[6]))
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = int(words[1])
                for tokens in statements(stream, "COMPONENTS"):
                    design["components"].append(tokens)
            elif words[0] == "NETS":
                declared["NETS"] = int(words[1])
                for tokens in statements(stream, "NETS"):
                    pins = 0
                    for token in tokens[2:]:
                        if token == "+":
                            break
                        pins += token == "("
                    design["net_pins"][tokens[1]] = pins
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not ended:
        raise CheckError(f"{path} has no END DESIGN (truncated)")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not design["tracks"]:
        raise CheckError(f"{path} has no TRACKS")
    if declared.get("COMPONENTS") != len(design["components"]):
        raise CheckError(f"{path} declares {declared.get('COMPONENTS')} components and lists {len(design['components'])}")
    if declared.get("NETS") != len(design["net_pins"]):
        raise CheckError(f"{path} declares {declared.get('NETS')} nets and lists {len(design['net_pins'])}")
    return design


def read_guides(path, layer_index):
    nets = []
    rows = []
    name = None
    state = "name"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if state == "name":
                name, state = text, "open"
            elif state == "open":
                if text != "(":
                    raise CheckError(f"{path}:{number}: expected '(' after net {name}, read '{text}'")
                nets.append(name)
                state = "rects"
            elif text == ")":
                state = "name"
            else:
                match = GUIDE_RECT.match(text)
                if not match or not line.endswith("\n"):
                    raise CheckError(f"{path}:{number}: unparsed guide line '{text}'")
                if match.group(5) not in layer_index:
                    raise CheckError(f"{path}:{number}: layer {match.group(5)} is no routing layer")
                x1, y1, x2, y2 = (int(match.group(index)) for index in range(1, 5))
                rows.append((len(nets) - 1, layer_index[match.group(5)], x1, y1, x2, y2))
    if state != "name":
        raise CheckError(f"{path} ends inside the guides of net {name} (truncated)")
    if not rows:
        raise CheckError(f"{path} holds no guide")
    return nets, np.array(rows, dtype=np.int64)


def read_router_report(path):
    entries = []
    direction = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            direction = "H" if "Horizontal" in text else "V" if "Vertical" in text else None
            if direction is None:
                raise CheckError(f"{path}:{number}: unknown violation type '{text}'")
            entries.append({"direction": direction})
        elif text.startswith("srcs:"):
            continue
        elif text.startswith("comment:"):
            match = ROUTER_COMMENT.search(text)
            if not match or not entries:
                raise CheckError(f"{path}:{number}: unparsed line '{text}'")
            entries[-1]["capacity"], entries[-1]["usage"] = int(match.group(1)), int(match.group(2))
        elif text.startswith("bbox"):
            match = ROUTER_BBOX.search(text)
            if not match or not entries:
                raise CheckError(f"{path}:{number}: unparsed line '{text}'")
            entries[-1]["bbox"] = tuple(float(match.group(index)) for index in range(1, 5))
        elif text:
            raise CheckError(f"{path}:{number}: unparsed line '{text}'")
    for entry in entries:
        if "bbox" not in entry or "usage" not in entry:
            raise CheckError(f"{path} has an entry without bbox or comment")
    return entries


def parse_layer_range(text, order):
    ends = text.split("-")
    if len(ends) > 2 or any(end not in order for end in ends):
        raise CheckError(f"layer range {text} names no routing layers of the tech LEF")
    first, last = order.index(ends[0]), order.index(ends[-1])
    if first > last:
        raise CheckError(f"layer range {text} runs downwards")
    return order[first:last + 1]


def gcell_edges(low, high, size):
    # the remainder past the last whole gcell is merged into the last one, as the router does
    count = (high - low) // size
    edges = low + size * np.arange(count + 1, dtype=np.int64)
    edges[-1] = high
    return edges


def colour_map(ratio):
    positions = [stop[0] for stop in COLOUR_STOPS]
    clipped = np.clip(np.nan_to_num(ratio, nan=0.0), 0.0, 1.0)
    channels = [np.interp(clipped, positions, [stop[1][channel] for stop in COLOUR_STOPS]) for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, image, title):
    height, width, _ = image.shape

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    if title:
        png += chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace"))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def run(arguments):
    order, directions = read_tech_lef(arguments.tech_lef)
    layers = parse_layer_range(arguments.layers, order)
    design = read_def(arguments.def_file)
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    masters = read_macro_lefs(arguments.lef, units)
    macros = placed_macros(design, masters)

    nets, guides = read_guides(arguments.guides, {layer: index for index, layer in enumerate(order)})

    # stale or cut-short guides
    guided = set(nets)
    unknown = [name for name in nets if name not in design["net_pins"]]
    if unknown:
        raise CheckError(f"{len(unknown)} guided nets are not in the DEF (first {unknown[0]})")
    unguided = [name for name, pins in design["net_pins"].items() if pins >= 2 and name not in guided]
    if unguided:
        raise CheckError(f"{len(unguided)} nets with two or more pins have no guide (first {unguided[0]})")

    # gcell size from the data
    widths = guides[:, 4] - guides[:, 2]
    heights = guides[:, 5] - guides[:, 3]
    if widths.min() <= 0 or heights.min() <= 0:
        raise CheckError("a guide has no area")
    size = int(min(widths.min(), heights.min()))
    x_edges = gcell_edges(die_x1, die_x2, size)
    y_edges = gcell_edges(die_y1, die_y2, size)
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    for axis, low, high in ((2, die_x1, die_x2), (3, die_y1, die_y2)):
        for offset in (0, 2):
            values = guides[:, axis + offset]
            if np.any(((values - low) % size != 0) & (values != high)):
                raise CheckError(f"guides are off a {size}-unit gcell grid")

    selected = np.isin(guides[:, 1], [order.index(layer) for layer in layers])
    guides = guides[selected]
    if not len(guides):
        raise CheckError(f"no guide on layers {arguments.layers}")

    # expand every guide into the gcells that it covers
    column_low = np.minimum((guides[:, 2] - die_x1) // size, columns - 1)
    column_high = np.maximum(np.minimum(-(-(guides[:, 4] - die_x1) // size), columns), column_low + 1)
    row_low = np.minimum((guides[:, 3] - die_y1) // size, rows - 1)
    row_high = np.maximum(np.minimum(-(-(guides[:, 5] - die_y1) // size), rows), row_low + 1)
    spans_x = column_high - column_low
    spans_y = row_high - row_low
    cells = spans_x * spans_y
    owner = np.repeat(np.arange(len(guides)), cells)
    local = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    gx = column_low[owner] + local % spans_x[owner]
    gy = row_low[owner] + local // spans_x[owner]
    layer_of = guides[owner, 1]

    # Each net takes one track per gcell on a layer, however many of its guides overlap there, so the
    # one-gcell via and pin-access guides that sit under a segment guide are not counted twice. A net
    # that only changes layer in a gcell still takes a track on each layer, which is an estimate.
    keys = ((guides[owner, 0] * len(order) + layer_of) * rows + gy) * columns + gx
    keys = np.unique(keys)
    flat = keys % (rows * columns)
    layer_of = (keys // (rows * columns)) % len(order)

    wrong_way = {}
    usage = {}
    capacity = {}
    track_span = {}
    for layer in layers:
        index = order.index(layer)
        usage[layer] = np.bincount(flat[layer_of == index], minlength=rows * columns).reshape(rows, columns).astype(float)
        on_layer = guides[:, 1] == index
        horizontal = directions[layer] == "HORIZONTAL"
        across = spans_y if horizontal else spans_x
        wrong_way[layer] = int(np.count_nonzero(on_layer & (across > 1)))
        tracks = design["tracks"].get((layer, "Y" if horizontal else "X"))
        if not tracks:
            raise CheckError(f"the DEF has no {'Y' if horizontal else 'X'} TRACKS for {layer}")
        coordinates = np.array(sorted(tracks))
        edges = y_edges if horizontal else x_edges
        per_gcell = np.diff(np.searchsorted(coordinates, edges, side="left"))
        track_span[layer] = (int(per_gcell.min()), int(per_gcell.max()))
        full = per_gcell[:, None] * np.ones((1, columns)) if horizontal else np.ones((rows, 1)) * per_gcell[None, :]
        blocked = np.zeros((rows, columns))
        for macro in macros:
            for obstruction_layer, box in macro["obstructions"]:
                if obstruction_layer == layer:
                    blocked += covered_fraction(box, x_edges, y_edges)
        capacity[layer] = full * (1.0 - np.minimum(blocked, 1.0)) * (1.0 - arguments.adjustment)

    def locate(ratio):
        row, column = np.unravel_index(np.nanargmax(ratio), ratio.shape)
        x = (x_edges[column] + x_edges[column + 1]) / 2 / units
        y = (y_edges[row] + y_edges[row + 1]) / 2 / units
        return float(ratio[row, column]), x, y

    def ratio_of(demand, supply):
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = demand / supply
        ratio[(supply == 0) & (demand > 0)] = np.inf
        ratio[(supply == 0) & (demand == 0)] = 0.0
        return ratio

    print(f"guides {arguments.guides}: {len(nets)} nets, {len(guides)} guides on {arguments.layers}")
    grid_note = ", DEF GCELLGRID step " + "/".join(map(str, sorted(design["gcell_steps"]))) if design["gcell_steps"] else ""
    print(f"gcell {size} units ({size / units:.3f} um, smallest guide edge{grid_note}), grid {columns} x {rows}, "
          f"adjustment {arguments.adjustment:.2f}")
    print()
    print(f"{'layer':8s} {'dir':3s} {'tracks':>7s} {'capacity':>8s} {'usage':>9s} {'mean':>6s} "
          f"{'>90%':>6s} {'>100%':>6s} {'worst':>7s}  {'at (um)':16s} {'wrong-way':>9s}")
    results = {}
    for layer in layers:
        ratio = ratio_of(usage[layer], capacity[layer])
        worst, x, y = locate(ratio)
        low, high = track_span[layer]
        print(f"{layer:8s} {directions[layer][0]:3s} {f'{low}-{high}':>7s} {capacity[layer].mean():8.1f} "
              f"{int(usage[layer].sum()):9d} {ratio[np.isfinite(ratio)].mean():6.1%} "
              f"{int(np.count_nonzero(ratio > 0.9)):6d} {int(np.count_nonzero(ratio > 1.0)):6d} "
              f"{worst:7.1%}  ({x:6.2f}, {y:6.2f}) {wrong_way[layer]:9d}")
        if np.isinf(ratio).any():
            print(f"{'':8s} {int(np.isinf(ratio).sum())} gcells of {layer} have demand and no capacity")
    for direction, label in (("HORIZONTAL", "H sum"), ("VERTICAL", "V sum")):
        group = [layer for layer in layers if directions[layer] == direction]
        if not group:
            continue
        ratio = ratio_of(sum(usage[layer] for layer in group), sum(capacity[layer] for layer in group))
        worst, x, y = locate(ratio)
        results[label] = {"ratio": ratio, "over": int(np.count_nonzero(ratio > 1.0)),
                          "near": int(np.count_nonzero(ratio > 0.9)), "worst": worst, "at": (x, y)}
        print(f"{label:8s} {direction[0]:3s} {'':>7s} {sum(capacity[layer] for layer in group).mean():8.1f} "
              f"{int(sum(usage[layer].sum() for layer in group)):9d} {ratio[np.isfinite(ratio)].mean():6.1%} "
              f"{results[label]['near']:6d} {results[label]['over']:6d} {worst:7.1%}  ({x:6.2f}, {y:6.2f})")
    if not results:
        raise CheckError("no layer of either direction in range")
    print("capacity counts the DEF tracks less the area of macro obstructions (LEF OBS); "
          "power straps and rails are not taken off")

    # router cross-check
    if arguments.router_report:
        entries = read_router_report(arguments.router_report)
        print()
        print(f"router report {arguments.router_report}: {len(entries)} gcell edges over capacity "
              f"({sum(entry['direction'] == 'H' for entry in entries)} H, "
              f"{sum(entry['direction'] == 'V' for entry in entries)} V)")
        for direction, label in (("H", "H sum"), ("V", "V sum")):
            chosen = [entry for entry in entries if entry["direction"] == direction]
            if not chosen or label not in results:
                continue
            ours = []
            for entry in chosen:
                x = (entry["bbox"][0] + entry["bbox"][2]) / 2 * units
                y = (entry["bbox"][1] + entry["bbox"][3]) / 2 * units
                column = min(max(int(np.searchsorted(x_edges, x, side="right")) - 1, 0), columns - 1)
                row = min(max(int(np.searchsorted(y_edges, y, side="right")) - 1, 0), rows - 1)
                ours.append(results[label]["ratio"][row, column])
            ours = np.array(ours)
            router_capacity = np.mean([entry["capacity"] for entry in chosen])
            router_usage = np.mean([entry["usage"] for entry in chosen])
            print(f"  {direction}: router mean capacity {router_capacity:.1f}, usage {router_usage:.1f}; "
                  f"this map there: median {np.median(ours):.1%}, {int(np.count_nonzero(ours > 0.9))} of "
                  f"{len(ours)} above 90%, {int(np.count_nonzero(ours > 1.0))} above 100%")

    # map of the worse direction
    ratio = np.maximum(results.get("H sum", {"ratio": 0})["ratio"], results.get("V sum", {"ratio": 0})["ratio"])
    width = MAP_WIDTH
    height = max(1, round(width * (die_y2 - die_y1) / (die_x2 - die_x1)))
    pixel_x = die_x1 + (np.arange(width) + 0.5) * (die_x2 - die_x1) / width
    pixel_y = die_y2 - (np.arange(height) + 0.5) * (die_y2 - die_y1) / height
    column = np.clip(np.searchsorted(x_edges, pixel_x, side="right") - 1, 0, columns - 1)
    row = np.clip(np.searchsorted(y_edges, pixel_y, side="right") - 1, 0, rows - 1)
    image = colour_map(ratio[row[:, None], column[None, :]])

    for macro in macros:
        x1, y1, x2, y2 = macro["outline"]
        left = int((x1 - die_x1) * width / (die_x2 - die_x1))
        right = min(int((x2 - die_x1) * width / (die_x2 - die_x1)), width - 1)
        top = int((die_y2 - y2) * height / (die_y2 - die_y1))
        bottom = min(int((die_y2 - y1) * height / (die_y2 - die_y1)), height - 1)
        image[top:bottom + 1, [left, right]] = 255
        image[[top, bottom], left:right + 1] = 255
    if not macros:
        print("note: no macro of the LEFs is placed in the DEF, so none is outlined")
    write_png(arguments.out, image, arguments.title)
    print()
    print(f"map {arguments.out}: {width} x {height} px, colour = worse of H-sum and V-sum usage/capacity "
          f"per gcell, dark blue 0% to red >= 100%, {len(macros)} macros outlined in white")
    return size, units, results


def main():
    parser = argparse.ArgumentParser(description="Gcell usage against capacity from global routing guides.")
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="macro and cell LEF, repeatable")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--title", default="")
    parser.add_argument("--router-report", help="the router's congestion report, for a cross-check")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if not 0.0 <= arguments.adjustment < 1.0:
            raise CheckError(f"adjustment {arguments.adjustment} is outside 0 to 1")
        size, units, results = run(arguments)
    except CheckError as error:
        print(f"FAIL congestion_map could not run: {error}")
        return 1
    except Exception as error:
        print(f"FAIL congestion_map could not run: {type(error).__name__}: {error}")
        return 1

    # the PASS below says only that the map was built, not that the congestion is acceptable
    figures = "; ".join(
        f"{label} >100% {result['over']}, >90% {result['near']}, worst {result['worst']:.0%} at "
        f"({result['at'][0]:.2f}, {result['at'][1]:.2f})" for label, result in results.items())
    title = f"{arguments.title}: " if arguments.title else ""
    print(f"run time {time.time() - start:.1f} s")
    print(f"PASS congestion_map: {title}gcell {size / units:.2f} um; {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
