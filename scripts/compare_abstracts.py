#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

MACRO = "tulip_fbc"
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE]-?\d+)?$")
# library sections that close with END and their own name or keyword
NAMED_SECTIONS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO"}
KEYWORD_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}


class Tokens:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.words = TOKEN.findall(text)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise ValueError("the file ends inside a statement")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def skip_to_end(self, name):
        while True:
            word = self.next()
            if word == "END" and (name is None or self.next() == name):
                return


def value(word):
    if NUMBER.match(word):
        try:
            return Decimal(word).normalize()
        except InvalidOperation:
            pass
    return word


def rectangle(words):
    mask = tuple(words[1:3]) if words[1:2] == ["MASK"] else ()
    corners = [value(word) for word in words[len(mask) + 1:]]
    if len(corners) != 4 or not all(isinstance(corner, Decimal) for corner in corners):
        raise ValueError(f"unparsed RECT {' '.join(words)}")
    x1, y1, x2, y2 = corners
    return ("RECT",) + mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_port(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            break
        words = tokens.statement(word)
        if words[0] == "LAYER":
            layer = tuple(words)
        elif words[0] == "RECT":
            shapes.append((layer, rectangle(words)))
        else:
            shapes.append((layer if words[0] != "CLASS" else None, tuple(value(word) for word in words)))
    return tuple(sorted(shapes, key=repr))


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "ports": [], "other": [], "antenna": 0}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise ValueError(f"PIN {name} is not closed by END {name}")
            break
        if word == "PORT":
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement(word)
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = " ".join(words[1:])
        elif words[0].startswith("ANTENNA"):
            pin["antenna"] += 1
        else:
            pin["other"].append(tuple(value(word) for word in words))
    pin["ports"] = sorted(pin["ports"], key=repr)
    return pin


def read_abstract(path):
    tokens = Tokens(path)
    macro = None
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word == "MACRO" and tokens.words[tokens.index] == MACRO:
            tokens.next()
            if macro is not None:
                raise ValueError(f"MACRO {MACRO} appears twice")
            macro = read_macro(tokens)
        elif word in NAMED_SECTIONS:
            tokens.skip_to_end(tokens.next())
        elif word in KEYWORD_SECTIONS:
            tokens.skip_to_end(word)
        elif word == "END":
            if tokens.next() == "LIBRARY":
                break
        else:
            tokens.statement(word)
    if macro is None:
        raise ValueError(f"no MACRO {MACRO}")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"MACRO {MACRO} has no SIZE or no PIN")
    return macro


def read_macro(tokens):
    macro = {"size": None, "header": [], "pins": {}, "obstructions": 0}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != MACRO:
                raise ValueError(f"MACRO {MACRO} is not closed by END {MACRO}")
            return macro
        if word == "PIN":
            name = tokens.next()
            if name in macro["pins"]:
                raise ValueError(f"PIN {name} appears twice")
            macro["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            start = tokens.index
            tokens.skip_to_end(None)
            macro["obstructions"] = tokens.words[start:tokens.index].count("RECT")
        else:
            words = tokens.statement(word)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ValueError(f"unparsed SIZE {' '.join(words)}")
                macro["size"] = (value(words[1]), value(words[3]))
            else:
                macro["header"].append(tuple(value(word) for word in words))


def names(items, limit=3):
    items = list(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=f"Compares the pins and size of two {MACRO} abstracts.")
    parser.add_argument("grade_lef")
    parser.add_argument("base_lef")
    arguments = parser.parse_args()

    abstracts = []
    for path in (arguments.grade_lef, arguments.base_lef):
        try:
            abstracts.append(read_abstract(path))
        except (OSError, ValueError) as error:
            print(f"FAIL compare_abstracts: could not read {path}: {error.strerror if isinstance(error, OSError) and error.strerror else error}")
            return 1
    grade, base = abstracts
    results = []

    def check(name, passed, detail):
        results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # macro
    check("size", grade["size"] == base["size"],
          f"{grade['size'][0]} x {grade['size'][1]} um, base {base['size'][0]} x {base['size'][1]} um")
    differing = [" ".join(str(word) for word in statement) for statement in
                 sorted(set(grade["header"]) ^ set(base["header"]), key=repr)]
    header = "; ".join(" ".join(str(word) for word in statement) for statement in base["header"])
    check("macro", not differing, (f"differing {names(differing)}" if differing else f"{header} in both"))

    # pins
    missing = [name for name in base["pins"] if name not in grade["pins"]]
    extra = [name for name in grade["pins"] if name not in base["pins"]]
    check("pin set", not missing and not extra, f"{len(grade['pins'])} pins, base {len(base['pins'])}" +
          (f", missing {names(missing)}" if missing else "") + (f", extra {names(extra)}" if extra else ""))
    common = [name for name in base["pins"] if name in grade["pins"]]
    order = [name for name in grade["pins"] if name in base["pins"]]
    position = next((index for index, (first, second) in enumerate(zip(order, common)) if first != second), None)
    check("pin order", position is None, f"{len(common)} pins in both" +
          (" in the same order" if position is None else
           f", first out of order at position {position}: {order[position]}, base {common[position]}"))
    for field, label in (("DIRECTION", "pin direction"), ("USE", "pin use")):
        unequal = [name for name in common if grade["pins"][name][field] != base["pins"][name][field]]
        details = [f"{name} {grade['pins'][name][field]}, base {base['pins'][name][field]}" for name in unequal]
        check(label, not unequal, f"{len(common) - len(unequal)} of {len(common)} equal" +
              (f", not {names(details)}" if unequal else ""))
    moved = [name for name in common if grade["pins"][name]["ports"] != base["pins"][name]["ports"]]
    shapes = sum(len(port) for name in common for port in base["pins"][name]["ports"])
    check("pin shapes", not moved, f"{len(common) - len(moved)} of {len(common)} pins with the same layers and "
          f"rectangles ({shapes} shapes in the base)" + (f", differing {names(moved)}" if moved else ""))
    other = [name for name in common if grade["pins"][name]["other"] != base["pins"][name]["other"]]
    check("pin statements", not other, f"{len(common) - len(other)} of {len(common)} pins with the same other "
          f"statements" + (f", differing {names(other)}" if other else ""))

    antenna = [sum(pin["antenna"] for pin in abstract["pins"].values()) for abstract in abstracts]
    skipped = (f"obstructions ({grade['obstructions']} and {base['obstructions']} rectangles) "
               + (f"and antenna statements ({antenna[0]} and {antenna[1]}) " if any(antenna) else "") + "not compared")
    failed = [name for name, passed in results if not passed]
    if failed:
        print(f"FAIL compare_abstracts: differences in {', '.join(failed)}; {skipped}")
        return 1
    print(f"PASS compare_abstracts: {MACRO} size and {len(common)} pins match; {skipped}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL compare_abstracts: could not run: {type(error).__name__}: {error}")
        sys.exit(1)
