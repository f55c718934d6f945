#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

try:
    import klayout.db as db
except ImportError:
    db = None

# GDS layer numbers of the platform's KLayout layer map
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LAYER_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "GCut", 11: "active", 12: "Nselect",
    13: "Pselect", 16: "LIG", 17: "LISD", 29: "V0 label", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "boundary", 101: "text", 110: "SRAMVT", 235: "die area", **METALS, **VIAS,
}
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}

# M1 and V0 are base layers, since routing starts at M2 and the cells' own M1 and V0 never change. The
# router's and the grid's via cells are left out of M1: a reroute adds and removes their M1 enclosures,
# which lie on the cells' pins and the rails, and besides them the grid draws only the rails on M1.
ROUTING_LAYERS = (set(METALS) | set(VIAS)) - {18, 19}
VIA_ENCLOSED_LAYER = 19

ROWS_SHOWN = 5


class FingerprintError(Exception):
    pass


def layer_name(layer, datatype):
    name = LAYER_NAMES.get(layer)
    if name is None:
        return "not in the layer map"
    return f"{name} {PURPOSES.get(datatype, f'datatype {datatype}')}"


# placed instances

def read_components(def_path):
    path = Path(def_path)
    try:
        with path.open("rb") as handle:
            handle.seek(0, 2)
            size = handle.tell()
            handle.seek(max(0, size - 4096))
            tail = handle.read().decode("ascii", "replace")
    except OSError as error:
        raise FingerprintError(f"could not read {def_path}: {error.strerror}")
    if "END DESIGN" not in tail:
        raise FingerprintError(f"{def_path} has no END DESIGN, so it is cut short")

    design = None
    units = None
    declared = None
    records = []
    tokens = []
    with path.open("r", encoding="ascii", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                records.append(component_record(tokens, def_path))
                tokens = []
        else:
            raise FingerprintError(f"{def_path} has no complete COMPONENTS section")
    if design is None or units is None:
        raise FingerprintError(f"{def_path} has no DESIGN or no UNITS DISTANCE MICRONS line")
    if tokens:
        raise FingerprintError(f"{def_path}: component entry without its closing semicolon: {' '.join(tokens[:6])}")
    if len(records) != declared:
        raise FingerprintError(f"{def_path} declares {declared} components and lists {len(records)}")
    if not records:
        raise FingerprintError(f"{def_path} places no components")
    names = Counter(record[0] for record in records)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise FingerprintError(f"{def_path} lists component {repeated[0]} more than once")
    return (design, str(units)), records


def component_record(tokens, def_path):
    if tokens[0] != "-" or len(tokens) < 3:
        raise FingerprintError(f"{def_path}: unparsed component entry: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            place = tokens[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise FingerprintError(f"{def_path}: unparsed placement of {name}: {' '.join(place)}")
            return name, master, place[1], place[2], place[4].rstrip(";")
        if token == "UNPLACED":
            return name, master, "-", "-", "-"
    raise FingerprintError(f"{def_path}: component {name} has no placement")


def instance_digests(records):
    ordered = [" ".join(record) + "\n" for record in sorted(records)]
    lines = defaultdict(list)
    for record, line in zip(sorted(records), ordered):
        lines[record[3]].append(line)
    whole = hashlib.sha256("".join(ordered).encode())
    rows = {row: (len(found), hashlib.sha256("".join(found).encode()).hexdigest()) for row, found in lines.items()}
    return whole.hexdigest(), rows


# base layers of the GDS

def transform_matrices():
    matrices = numpy.zeros((8, 2, 2), dtype=numpy.int64)
    for code in range(8):
        trans = db.Trans(code % 4, code >= 4, 0, 0)
        for column, unit in enumerate((db.Point(1, 0), db.Point(0, 1))):
            image = trans * unit
            matrices[code, :, column] = (image.x, image.y)
    return matrices


class Layout:
    def __init__(self, gds_path):
        if db is None:
            raise FingerprintError("the klayout module is missing from this Python")
        if not Path(gds_path).is_file():
            raise FingerprintError(f"could not read {gds_path}: no such file")
        self.layout = db.Layout()
        try:
            self.layout.read(str(gds_path))
        except RuntimeError as error:
            raise FingerprintError(f"could not read {gds_path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise FingerprintError(f"{gds_path} has {len(tops)} top cells")
        self.top = tops[0]
        self.matrices = transform_matrices()
        self.compose = numpy.array([[(db.Trans(a % 4, a >= 4, 0, 0) * db.Trans(b % 4, b >= 4, 0, 0)).rot
                                     for b in range(8)] for a in range(8)], dtype=numpy.int8)
        self.placements = {}
        self.via_cells = self.find_via_cells()

    def find_via_cells(self):
        layout = self.layout
        vias = set()
        for child in self.top.each_child_cell():
            cell = layout.cell(child)
            numbers = {layout.get_info(index).layer for index in layout.layer_indexes()
                       if not cell.bbox(index).empty()}
            if numbers and numbers <= set(METALS) | set(VIAS):
                vias.add(child)
        return vias

    def base_layers(self):
        layers = []
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer not in ROUTING_LAYERS and not self.top.bbox(index).empty():
                layers.append((info.layer, info.datatype, index))
        return sorted(layers)

    # flat placements of a cell through every parent but the blocked cells: transform codes in rising
    # order, displacements, and where each code starts
    def flat_placements(self, cell_index, blocked):
        key = (cell_index, blocked)
        if key in self.placements:
            return self.placements[key]
        codes, displacements = [], []
        if cell_index == self.top.cell_index():
            codes.append(numpy.zeros(1, dtype=numpy.int64))
            displacements.append(numpy.zeros((1, 2), dtype=numpy.int64))
        elif blocked and cell_index not in blocked and blocked.isdisjoint(self.layout.cell(cell_index).caller_cells()):
            found = self.flat_placements(cell_index, frozenset())
            self.placements[key] = found
            return found
        elif cell_index not in blocked:
            instances = defaultdict(list)
            for parent_instance in self.layout.cell(cell_index).each_parent_inst():
                array = parent_instance.child_inst().cell_inst
                if array.is_complex():
                    raise FingerprintError(f"cell {self.layout.cell(cell_index).name} is placed with a magnification "
                                           "or an angle off the 90 degree grid")
                for trans in array.each_trans():
                    instances[parent_instance.parent_cell_index()].append((trans.rot, trans.disp.x, trans.disp.y))
            for parent, placed in instances.items():
                parent_codes, parent_displacements, _ = self.flat_placements(parent, blocked)
                if not len(parent_codes):
                    continue
                placed = numpy.array(placed, dtype=numpy.int64)
                codes.append(self.compose[parent_codes[:, None], placed[None, :, 0]].ravel())
                moved = numpy.matmul(placed[None, :, 1:], self.matrices[parent_codes].transpose(0, 2, 1))
                displacements.append((moved + parent_displacements[:, None, :]).reshape(-1, 2))
        if codes:
            codes = numpy.concatenate(codes)
            order = numpy.argsort(codes, kind="stable")
            found = (codes[order], numpy.concatenate(displacements)[order],
                     numpy.searchsorted(codes[order], numpy.arange(9)))
        else:
            found = (numpy.zeros(0, dtype=numpy.int64), numpy.zeros((0, 2), dtype=numpy.int64), numpy.zeros(9, dtype=int))
        self.placements[key] = found
        return found

    def layer_digest(self, layer_number, layer_index, whole=False):
        blocked = frozenset(self.via_cells) if layer_number == VIA_ENCLOSED_LAYER and not whole else frozenset()
        drawn = []
        for cell_index in [self.top.cell_index(), *self.top.called_cells()]:
            cell = self.layout.cell(cell_index)
            if cell.shapes(layer_index).is_empty():
                continue
            placements = self.flat_placements(cell_index, blocked)
            if len(placements[0]):
                drawn.append((cell_shapes(cell, layer_index), placements))
        strings = sorted({string for (_, _, texts), _ in drawn if texts for string in texts[0]})
        ranks = {string: rank for rank, string in enumerate(strings)}

        boxes, polygons, texts = [], defaultdict(list), []
        for (local_boxes, local_polygons, local_texts), placements in drawn:
            if local_boxes is not None:
                boxes.append(self.place(placements, lambda matrix: transform_boxes(local_boxes, matrix), 2))
            for vertices, points in local_polygons.items():
                polygons[vertices].append(self.place(
                    placements, lambda matrix: canonical_polygons(points @ matrix.T).reshape(len(points), -1), vertices))
            if local_texts is not None:
                text_ranks = numpy.array([ranks[string] for string in local_texts[0]], dtype=numpy.int64)
                texts.append(self.place(
                    placements, lambda matrix: numpy.column_stack([local_texts[1] @ matrix.T, text_ranks]), 1, 1))

        sha = hashlib.sha256()
        count = 0
        for name, parts in [("boxes", boxes), *((f"polygons {vertices}", polygons[vertices])
                                                for vertices in sorted(polygons)), ("texts", texts)]:
            if not parts:
                continue
            flat = sorted_rows(numpy.concatenate(parts), layer_number)
            sha.update(f"{name} {len(flat)}\n".encode())
            if name == "texts":
                sha.update("\n".join(strings).encode() + b"\n")
            sha.update(flat.tobytes())
            count += len(flat)
        return count, sha.hexdigest()

    # Each cell's shapes are transformed once for each orientation that the cell is placed in, and then
    # shifted to every placement of that orientation.
    def place(self, placements, transformed, points, unshifted=0):
        codes, displacements, starts = placements
        shift = numpy.zeros((2, 2 * points + unshifted), dtype=numpy.int64)
        shift[0, 0:2 * points:2] = 1
        shift[1, 1:2 * points:2] = 1
        parts = []
        for code in range(8):
            start, end = starts[code], starts[code + 1]
            if start == end:
                continue
            shapes = transformed(self.matrices[code])
            moved = shapes[None, :, :] + (displacements[start:end] @ shift)[:, None, :]
            parts.append(moved.reshape(-1, shapes.shape[1]))
        return numpy.concatenate(parts)

    def master_counts(self):
        counts = Counter()
        for child in self.top.each_child_cell():
            if child not in self.via_cells:
                counts[self.layout.cell(child).name] = len(self.flat_placements(child, frozenset())[0])
        return counts


def cell_shapes(cell, layer_index):
    boxes, polygons, strings, positions = [], defaultdict(list), [], []
    for shape in cell.shapes(layer_index).each():
        if shape.is_box():
            box = shape.box
            boxes.append((box.left, box.bottom, box.right, box.top))
        elif shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
            polygon = shape.polygon
            if polygon.holes():
                raise FingerprintError(f"cell {cell.name} holds a polygon with holes, which is not supported")
            if polygon.is_box():
                box = polygon.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
            else:
                points = [(point.x, point.y) for point in polygon.each_point_hull()]
                polygons[len(points)].append(points)
        elif shape.is_text():
            text = shape.text
            strings.append(text.string)
            positions.append((text.x, text.y))
        else:
            raise FingerprintError(f"cell {cell.name} holds a shape of an unsupported kind: {shape}")
    local_boxes = numpy.array(boxes, dtype=numpy.int64) if boxes else None
    local_polygons = {vertices: numpy.array(points, dtype=numpy.int64) for vertices, points in polygons.items()}
    local_texts = (strings, numpy.array(positions, dtype=numpy.int64)) if strings else None
    return local_boxes, local_polygons, local_texts


def transform_boxes(boxes, matrix):
    lower = boxes[:, :2] @ matrix.T
    upper = boxes[:, 2:] @ matrix.T
    return numpy.hstack([numpy.minimum(lower, upper), numpy.maximum(lower, upper)])


def canonical_polygons(placed):
    # counterclockwise, starting at the lowest x and then y, so that a mirrored copy reads the same
    x, y = placed[:, :, 0], placed[:, :, 1]
    area = (x * numpy.roll(y, -1, axis=1) - numpy.roll(x, -1, axis=1) * y).sum(axis=1)
    placed = numpy.where((area < 0)[:, None, None], placed[:, ::-1, :], placed)
    x, y = placed[:, :, 0], placed[:, :, 1]
    lowest = numpy.where(x == x.min(axis=1, keepdims=True), y, numpy.iinfo(numpy.int64).max).argmin(axis=1)
    vertices = placed.shape[1]
    rolled = (lowest[:, None] + numpy.arange(vertices)[None, :]) % vertices
    return numpy.take_along_axis(placed, rolled[:, :, None], axis=1)


# Rows are sorted on their columns in order, as 32-bit GDS coordinates. Pairs of columns are packed into
# one key where their span allows, which halves the sort time and gives the same order.
def sorted_rows(rows, layer_number):
    if rows.min() < -2**31 or rows.max() >= 2**31:
        raise FingerprintError(f"layer {layer_number} reaches beyond the GDS coordinate range")
    shifted = rows - rows.min(axis=0)
    columns = rows.shape[1]
    if shifted.max() < 2**31:
        keys = [(shifted[:, first] << 31) | shifted[:, first + 1] if first + 1 < columns else shifted[:, first]
                for first in range(0, columns, 2)]
    else:
        keys = list(shifted.T)
    return rows.astype("<i4")[numpy.lexsort(keys[::-1])]


# fingerprint of one GDS and DEF

def fingerprint(gds_path, def_path):
    design, records = read_components(def_path)
    layout = Layout(gds_path)
    layers = layout.base_layers()
    if not layers:
        raise FingerprintError(f"{gds_path} has no base layers")
    digests = {}
    for number, datatype, index in layers:
        digests[f"{number}/{datatype}"] = (*layout.layer_digest(number, index), layer_name(number, datatype))
    whole, rows = instance_digests(records)
    return {
        "gds": (layout.top.name, f"{layout.layout.dbu:g}"),
        "def": design,
        "layers": digests,
        "instances": (len(records), whole),
        "rows": rows,
        "layout": layout,
        "records": records,
    }


def format_fingerprint(found, header):
    lines = [f"# {line}" for line in header]
    lines.append(f"gds {found['gds'][0]} {found['gds'][1]}")
    lines.append(f"def {found['def'][0]} {found['def'][1]}")
    for layer, (count, digest, name) in sorted(found["layers"].items(), key=lambda item: layer_key(item[0])):
        lines.append(f"layer {layer} {count} {digest} {name}")
    count, digest = found["instances"]
    lines.append(f"instances {count} {digest}")
    for row, (count, digest) in sorted(found["rows"].items(), key=lambda item: row_key(item[0])):
        lines.append(f"row {row} {count} {digest}")
    return "\n".join(lines) + "\n"


def layer_key(layer):
    number, datatype = layer.split("/")
    return int(number), int(datatype)


def row_key(row):
    return (0, int(row)) if row.lstrip("-").isdigit() else (1, row)


def row_microns(row, units):
    return f"{int(row) / int(units):g} um" if row.lstrip("-").isdigit() else row


def read_reference(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise FingerprintError(f"could not read {path}: {error}")
    found = {"gds": None, "def": None, "layers": {}, "instances": None, "rows": {}}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] in ("gds", "def") and len(words) == 3:
                found[words[0]] = (words[1], words[2])
            elif words[0] == "layer" and len(words) >= 4:
                found["layers"][words[1]] = (int(words[2]), words[3], " ".join(words[4:]))
            elif words[0] == "instances" and len(words) == 3:
                found["instances"] = (int(words[1]), words[2])
            elif words[0] == "row" and len(words) == 4:
                found["rows"][words[1]] = (int(words[2]), words[3])
            else:
                raise ValueError
        except ValueError:
            raise FingerprintError(f"{path} line {number} is not understood: {line}")
    if found["gds"] is None or found["def"] is None or found["instances"] is None:
        raise FingerprintError(f"{path} lacks its gds, def or instances line")
    if not found["layers"]:
        raise FingerprintError(f"{path} lists no base layers")
    if not found["rows"]:
        raise FingerprintError(f"{path} lists no rows of instances")
    return found


# modes

def write(arguments):
    found = fingerprint(arguments.gds, arguments.def_file)
    gds_counts = found["layout"].master_counts()
    def_counts = Counter(record[1] for record in found["records"])
    disagree = sorted(master for master in set(gds_counts) | set(def_counts) if gds_counts[master] != def_counts[master])
    if disagree:
        raise FingerprintError(f"{arguments.gds} and {arguments.def_file} place different cells, such as "
                               + ", ".join(f"{master} ({gds_counts[master]} against {def_counts[master]})"
                                           for master in disagree[:3]))
    header = [
        f"Generated by {arguments.generator} (scripts/fingerprint.py); do not edit.",
        f"Base layers and placed instances of {arguments.gds} and {arguments.def_file}.",
        "Lines: gds TOP DBU-IN-UM, def DESIGN UNITS-PER-UM, layer NUMBER/DATATYPE SHAPES SHA-256 NAME, "
        "instances COUNT SHA-256, row Y-IN-DEF-UNITS COUNT SHA-256.",
        *arguments.note,
    ]
    Path(arguments.output).write_text(format_fingerprint(found, header))
    count, _ = found["instances"]
    print(f"PASS fingerprint: wrote {arguments.output} with {len(found['layers'])} base layers and {count} instances")
    return 0


def compare(arguments):
    reference = read_reference(arguments.reference)
    found = fingerprint(arguments.gds, arguments.def_file)
    differences = []

    for kind in ("gds", "def"):
        if found[kind] != reference[kind]:
            print(f"{kind}: design and unit {' '.join(found[kind])} against {' '.join(reference[kind])}")
            differences.append(f"{kind} design or unit differs")

    layers = sorted(set(found["layers"]) | set(reference["layers"]), key=layer_key)
    differing = []
    for layer in layers:
        ours, theirs = found["layers"].get(layer), reference["layers"].get(layer)
        if ours is None:
            print(f"layer {layer} ({theirs[2]}): missing from the rebuilt layout, {theirs[0]} shapes in the reference")
        elif theirs is None:
            print(f"layer {layer} ({ours[2]}): {ours[0]} shapes, not in the reference")
        elif ours[:2] != theirs[:2]:
            print(f"layer {layer} ({ours[2]}): {ours[0]} shapes against {theirs[0]}, digest differs")
        else:
            continue
        differing.append(layer)
    if differing:
        differences.append(f"layer{'s' if len(differing) > 1 else ''} {' '.join(differing)} "
                           f"differ{'' if len(differing) > 1 else 's'}")

    count, digest = found["instances"]
    reference_count, reference_digest = reference["instances"]
    units = found["def"][1]
    rows = sorted(set(found["rows"]) | set(reference["rows"]), key=row_key)
    moved_rows = [row for row in rows if found["rows"].get(row) != reference["rows"].get(row)]
    if (count, digest) != (reference_count, reference_digest) or moved_rows:
        print(f"instances: {count} against {reference_count}, digest "
              f"{'differs' if digest != reference_digest else 'equal'}, {len(moved_rows)} of {len(rows)} rows differ")
        for row in moved_rows[:ROWS_SHOWN]:
            ours, theirs = found["rows"].get(row, (0, "")), reference["rows"].get(row, (0, ""))
            print(f"  row at y {row_microns(row, units)}: {ours[0]} instances against {theirs[0]}")
        if len(moved_rows) > ROWS_SHOWN:
            print(f"  and {len(moved_rows) - ROWS_SHOWN} more rows")
        differences.append("instances differ")

    if differences:
        print(f"FAIL fingerprint: {', '.join(differences)} against {arguments.reference}")
        return 1
    print(f"PASS fingerprint: {len(layers)} base layers and {count} instances equal to {arguments.reference}")
    return 0


def fault(arguments):
    layout = Layout(arguments.gds)
    gate = layout.layout.find_layer(7, 0)
    if gate is None:
        raise FingerprintError(f"{arguments.gds} has no gate layer")
    for instance in layout.top.each_inst():
        cell = instance.cell
        if not cell.shapes(gate).is_empty():
            break
    else:
        raise FingerprintError(f"{arguments.gds} places no cell with a gate")
    copy = cell.dup()
    shape = next(iter(copy.shapes(gate).each()))
    shape.transform(db.Trans(db.Vector(1, 0)))
    instance.cell_index = copy.cell_index()
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.layout.write(arguments.output, options)
    place = instance.dcplx_trans.disp
    print(f"fault: one gate shape of the {cell.name} at ({place.x:g}, {place.y:g}) um moved by one unit "
          f"in {arguments.output}")
    return 0


# every layer of two GDS files, via cells included, for the list of masks that a change touched
def layers(arguments):
    found = []
    for path in (arguments.start, arguments.changed):
        layout = Layout(path)
        digests = {}
        for index in layout.layout.layer_indexes():
            info = layout.layout.get_info(index)
            if not layout.top.bbox(index).empty():
                digests[(info.layer, info.datatype)] = layout.layer_digest(info.layer, index, whole=True)
        if not digests:
            raise FingerprintError(f"{path} has no shapes")
        found.append(digests)
    start, changed = found
    differing = []
    for key in sorted(set(start) | set(changed)):
        name = layer_name(*key)
        before = start.get(key, (0, None))
        after = changed.get(key, (0, None))
        same = before[1] == after[1]
        if not same:
            differing.append(f"{name.split()[0]}/{key[1]}" if key[0] in LAYER_NAMES else f"{key[0]}/{key[1]}")
        print(f"layer {key[0]}/{key[1]} {name}: {'same' if same else 'differs'}, {before[0]} -> {after[0]} shapes")
    print(f"layers that differ: {' '.join(differing) if differing else 'none'} ({len(differing)} of "
          f"{len(set(start) | set(changed))})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the fingerprint of a layout's base layers "
                                     "and placed instances.")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the fingerprint of a GDS and its DEF")
    writer.add_argument("gds")
    writer.add_argument("def_file", metavar="def")
    writer.add_argument("output")
    writer.add_argument("--generator", required=True, help="the command that writes the committed file")
    writer.add_argument("--note", action="append", default=[], help="a further header line")
    checker = modes.add_parser("compare", help="compare a GDS and its DEF with a fingerprint")
    checker.add_argument("gds")
    checker.add_argument("def_file", metavar="def")
    checker.add_argument("reference")
    planter = modes.add_parser("fault", help="write a copy of a GDS with one gate shape moved by one unit")
    planter.add_argument("gds")
    planter.add_argument("output")
    lister = modes.add_parser("layers", help="list the layers on which two GDS files differ, via cells included")
    lister.add_argument("start")
    lister.add_argument("changed")
    arguments = parser.parse_args()
    try:
        return {"write": write, "compare": compare, "fault": fault, "layers": layers}[arguments.mode](arguments)
    except FingerprintError as error:
        print(f"FAIL fingerprint could not run: {error}")
        return 1
    except (MemoryError, RuntimeError) as error:
        print(f"FAIL fingerprint could not run: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
