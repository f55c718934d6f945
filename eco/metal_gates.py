"""The metal revision's change mapped onto the spare gates of a routed database: the carry cap's reset value
of 32 in the ring node's staging register and both armed copies, and the REVISION register at 0x09.

No cell is added. Each gate of the change takes the nearest free spare of its kind to the register that it
serves, and its unused inputs stay on the island's tie cells. The edit is written as a list of pin
connections for eco/metal_stage.tcl, and its next states are simulated against the synthesis of the
patched RTL.
"""

import argparse
import random
import re
import sys
from pathlib import Path

from eco1_cones import netlist_cells, Design, Exhaustive
from eco2_gates import Netlist, compare_registers, find, reset_tree, reset_net

# bits 7 and 5 of the carry cap: 128 (1000_0000) becomes 32 (0010_0000)
CARRY_REGISTERS = [f"u_ring.{name}[{bit}]" for name in ("carry_cap", "enc_carry_cap", "dec_carry_cap") for bit in (7, 5)]
READ_REGISTER = "u_ring.data_reg[0]"
REVISION_ADDRESS = 0x09

KINDS = {"NAND2": "nand2", "NOR2": "nor2", "INV": "inv", "AOI22": "aoi22", "OAI22": "oai22", "XOR2": "xor2",
         "BUF": "buf", "TIEHI": "tiehi", "TIELO": "tielo"}


def read_places(path):
    """Origins of the placed components of a DEF, in database units."""
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            places[name] = (int(place.group(1)), int(place.group(2)))
    if not places:
        sys.exit(f"no placed components in {path}")
    return places


def kind_of(master):
    head = re.match(r"^([A-Z]+\d*)", master)
    return KINDS.get(head.group(1)) if head else None


class Spares:
    """Free spare gates by kind, and the tie nets of each island."""

    def __init__(self, netlist, places, prefix):
        self.netlist = netlist
        self.places = places
        self.free = {}
        self.used = []
        self.island = {}
        ties = {}
        pattern = re.compile(rf"^({re.escape(prefix)}[a-z]+_\d+_\d+)_([a-z0-9]+)_\d+$")
        for name, instance in sorted(netlist.instances.items()):
            match = pattern.match(name)
            if not name.startswith(prefix):
                continue
            if not match:
                sys.exit(f"spare cell {name} does not follow the island naming")
            kind = kind_of(instance.master)
            if kind in ("tiehi", "tielo"):
                ties.setdefault(match.group(1), {})[kind] = instance.pins.get("H" if kind == "tiehi" else "L")
        for name, instance in sorted(netlist.instances.items()):
            match = pattern.match(name)
            kind = kind_of(instance.master)
            if not match or kind in (None, "tiehi", "tielo"):
                continue
            outputs = [pin for pin in netlist.cells[instance.master].outputs if instance.pins.get(pin)]
            island = ties.get(match.group(1), {})
            tied = all(net in island.values() for pin, net in instance.pins.items()
                       if pin in netlist.cells[instance.master].inputs)
            if outputs or not tied or name not in places:
                continue
            self.free.setdefault(kind, []).append(name)
            self.island[name] = island
        if not self.free:
            sys.exit(f"no free spare gates named {prefix}*")

    def nearest_island(self, kinds, anchor):
        """The island nearest to an anchor point that still holds a free spare of each of the kinds, so
        that the gates of one function are wired inside one island."""
        islands = {}
        for kind, names in self.free.items():
            for name in names:
                islands.setdefault(name.rsplit("_", 2)[0], {}).setdefault(kind, []).append(name)
        needed = {kind: kinds.count(kind) for kind in kinds}
        x, y = anchor
        best = None
        for island, spares in islands.items():
            if any(len(spares.get(kind, [])) < count for kind, count in needed.items()):
                continue
            names = [name for group in spares.values() for name in group]
            centre = (sum(self.places[name][0] for name in names) / len(names),
                      sum(self.places[name][1] for name in names) / len(names))
            distance = abs(centre[0] - x) + abs(centre[1] - y)
            if best is None or (distance, island) < best:
                best = (distance, island)
        return best[1] if best else None

    def take(self, kind, anchor, island=None):
        """The free spare of a kind nearest to an anchor point, inside the island if one is given."""
        candidates = self.free.get(kind, [])
        if island is not None:
            inside = [name for name in candidates if name.rsplit("_", 2)[0] == island]
            candidates = inside or candidates
        if not candidates:
            sys.exit(f"no free spare {kind} left")
        x, y = anchor
        name = min(candidates, key=lambda item: (abs(self.places[item][0] - x) + abs(self.places[item][1] - y), item))
        self.free[kind].remove(name)
        self.used.append(name)
        return name

    def tie_low(self, name):
        if "tielo" not in self.island[name]:
            sys.exit(f"spare {name} has no tie-low input")
        return self.island[name]["tielo"]


class Edit:
    def __init__(self, netlist, spares, prefix):
        self.netlist = netlist
        self.spares = spares
        self.prefix = prefix
        self.connections = []
        self.gates = []
        self.rewired = []
        self.island = None

    def group(self, kinds, anchor):
        """Gates from here on come from the nearest island that holds all the kinds."""
        self.island = self.spares.nearest_island(kinds, anchor)

    def gate(self, kind, name, anchor, inputs, low=()):
        """A spare of a kind with its inputs on the given nets, whose output drives a new net. Inputs named
        in low go to the island's tie-low cell, and the others keep their ties."""
        spare = self.spares.take(kind, anchor, self.island)
        instance = self.netlist.instances[spare]
        output = self.prefix + name
        pins = self.netlist.cells[instance.master].inputs
        for pin, net in inputs.items():
            if pin not in pins:
                sys.exit(f"{instance.master} has no input {pin}")
            self.connections.append((spare, pin, net))
        for pin in low:
            self.connections.append((spare, pin, self.spares.tie_low(spare)))
        self.connections.append((spare, "Y", output))
        self.gates.append((name, spare, instance.master, self.spares.places[spare]))
        return output

    def rewire(self, register, net):
        instance = self.netlist.register(register)
        self.rewired.append((instance.name, "D", net))

    def write(self, path):
        nets = sorted({net for _, pin, net in self.connections if pin == "Y"})
        lines = ["set metal_nets {"] + [f"  {{{net}}}" for net in nets] + ["}", "set metal_connections {"]
        lines += [f"  {{{name} {pin} {{{net}}}}}" for name, pin, net in self.connections + self.rewired]
        lines += ["}", "set metal_gates {"]
        lines += [f"  {{{name} {spare} {master}}}" for name, spare, master, _ in self.gates]
        lines += ["}"]
        path.write_text("\n".join(lines) + "\n")


def leaves(netlist, net, stop):
    """Nets where a net's cone leaves logic, stopping at the given nets."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.combinational(current)
        if current in stop or driver is None:
            found.add(current)
            continue
        instance, _ = driver
        stack.extend(instance.pins[pin] for pin in netlist.cells[instance.master].inputs if pin in instance.pins)
    return found


def reset_value(netlist, net, reset_n):
    """The constant that a data input takes while the reset is asserted."""
    generator = random.Random(1)
    mask = (1 << 64) - 1
    words = {leaf: generator.getrandbits(64) for leaf in leaves(netlist, net, {reset_n})}
    words[reset_n] = 0
    value = netlist.value(net, words, mask, {})
    if value not in (0, mask):
        sys.exit(f"{net} is no constant under reset")
    words[reset_n] = mask
    if netlist.value(net, words, mask, {}) in (0, mask):
        sys.exit(f"{net} is a constant out of reset too")
    return value == mask


def build(netlist, spares, edit, places):
    root = netlist.instances["u_ring_reset.u_bypass"].pins["Y"]
    tree = reset_tree(netlist, root)

    def anchor(register):
        return places[netlist.register(register).name]

    # carry cap bits: the data input under reset is the old reset value, and the new one is its complement
    for register in CARRY_REGISTERS:
        data = netlist.register(register).pins["D"]
        reset_n = reset_net(netlist, tree, True, [register])
        name = re.sub(r"\W+", "_", register.split(".", 1)[1]).strip("_")
        edit.group(["nand2", "inv"], anchor(register))
        if reset_value(netlist, data, root):
            held = edit.gate("nand2", f"{name}_n", anchor(register), {"A": data, "B": reset_n})
            edit.rewire(register, edit.gate("inv", name, anchor(register), {"A": held}))
        else:
            inverted = edit.gate("inv", f"{name}_data_n", anchor(register), {"A": data})
            edit.rewire(register, edit.gate("nand2", name, anchor(register), {"A": inverted, "B": reset_n}))

    # REVISION: bit 0 of the read data is set where the read select meets address 0x09
    read = netlist.register(READ_REGISTER)
    if reset_value(netlist, read.pins["D"], root):
        sys.exit(f"{READ_REGISTER} holds its complement; the mapping expects its value")
    address = [netlist.output(f"u_ring.execute_address[{bit}]") for bit in range(8)]
    framing = {name: netlist.output(f"u_ring.{name}") for name in
               ("previous_valid", "idle_seen", "after_header", "execute", "execute_write")}
    valid = "ring_in_valid"
    if valid not in netlist.driver and not netlist.loads.get(valid):
        sys.exit("ring_in_valid drives nothing in the placed netlist")
    candidates = set()
    for key, instance in netlist.registers.items():
        if key.startswith("u_ring."):
            candidates |= netlist.cone(instance.pins["D"], 12)

    def level(levels, net):
        return not levels[net]

    def selected(levels):
        beat = levels[valid] and level(levels, framing["after_header"])
        header = levels[valid] and not level(levels, framing["previous_valid"]) and level(levels, framing["idle_seen"])
        return (levels[root] and beat and not header and level(levels, framing["execute"])
                and not level(levels, framing["execute_write"]))

    select_sources = list(framing.values()) + [valid, root]
    select_n = find(netlist, select_sources, selected, candidates, wanted=False)
    upper = find(netlist, address[4:], lambda levels: any(level(levels, net) for net in address[4:]), candidates)
    target = anchor(READ_REGISTER)
    # Where synthesis folds the reset into the read data register's last gate, the select without it is
    # taken, and the island's AOI22, its second pair on the low tie, adds the reset.
    live = None
    if select_n is None:
        live = find(netlist, select_sources[:-1], lambda levels: selected({**levels, root: True}), candidates)
    if (select_n is None and live is None) or upper is None:
        sys.exit(f"read select complement {select_n}, upper address bits {upper}: not found")
    edit.group(["nor2", "nand2", "nor2", "nand2", "inv", "oai22"] + (["aoi22"] if live else []), target)
    if live is not None:
        select_n = edit.gate("aoi22", "revision_select_n", target,
                             {"A1": live, "A2": reset_net(netlist, tree, True, [READ_REGISTER])}, low=["B1", "B2"])
    both_set = edit.gate("nor2", "revision_a0_a3", target, {"A": address[0], "B": address[3]})
    either_set = edit.gate("nand2", "revision_a1_a2", target, {"A": address[1], "B": address[2]})
    low_clear = edit.gate("nor2", "revision_a1_a2_upper_clear", target, {"A": either_set, "B": upper})
    other = edit.gate("nand2", "revision_address_n", target, {"A": both_set, "B": low_clear})
    data_n = edit.gate("inv", "revision_data_n", target, {"A": read.pins["D"]})
    merged = edit.gate("oai22", "revision_data", target, {"A1": other, "A2": select_n, "B1": data_n}, low=["B2"])
    edit.rewire(READ_REGISTER, merged)
    return {"read_select_n": select_n, "address_upper": upper}


class Sweep:
    """Every combination of the named free inputs, one a bit, with random words for the others."""

    def __init__(self, keys, seed):
        self.exhaustive = Exhaustive(keys)
        self.bits = self.exhaustive.bits
        self.mask = self.exhaustive.mask
        self.generator = random.Random(seed)
        self.words = {}

    def word(self, key):
        if key in self.exhaustive.words:
            return self.exhaustive.words[key]
        if key not in self.words:
            self.words[key] = self.generator.getrandbits(self.bits)
        return self.words[key]


# A read of 0x09 needs eight address bits and five framing bits at once, which random words of 64 bits
# all but never give, so the registers and ports that the change reads are also swept through every value.
SWEEP_KEYS = ([f"register u_ring.execute_address[{bit}]" for bit in range(8)] +
              [f"register u_ring.{name}" for name in ("previous_valid", "idle_seen", "after_header", "execute",
                                                      "execute_write")] +
              ["register u_ring_reset.second_stage", "port ring_in_valid", "port test_mode", "port ring_rst_n"])


def check(netlist, edit, changed):
    """Next states of every ring node register against the synthesis of the patched RTL, on random words and
    on every value of what the change reads."""
    instances = {name: type(instance)(name, instance.master, dict(instance.pins))
                 for name, instance in netlist.instances.items()}
    for name, pin, net in edit.connections + edit.rewired:
        instances[name].pins[pin] = net
    keys, missing, wrong = compare_registers(netlist, instances, changed, ("u_ring.",), 8, [Sweep(SWEEP_KEYS, 1)])
    if missing:
        print(f"check: ring node registers missing from the placed netlist: {missing[:10]}")
        return 1
    print(f"check: {len(keys)} ring node registers, {len(wrong)} differ from the patched RTL's synthesis")
    for key in sorted(wrong):
        print(f"  differs {key}")
    return 1 if wrong else 0

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, type=Path, help="netlist written from the start database")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the start database")
    parser.add_argument("--changed", required=True, type=Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--tcl", required=True, type=Path, help="edit list for eco/metal_stage.tcl")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--prefix", default="metal_", help="name prefix of the new nets")
    parser.add_argument("--fault", action="store_true",
                        help="leave REVISION's gate off the read data, which the simulation must find")
    arguments = parser.parse_args()

    cells = netlist_cells([arguments.placed, arguments.changed], arguments.liberty)
    netlist = Netlist(arguments.placed, cells)
    places = read_places(arguments.def_file)
    spares = Spares(netlist, places, arguments.spares)
    edit = Edit(netlist, spares, arguments.prefix)
    found = build(netlist, spares, edit, places)
    if arguments.fault:
        edit.rewired = [item for item in edit.rewired if not item[0].startswith(READ_REGISTER + "$")]
    edit.write(arguments.tcl)

    for name, net in found.items():
        print(f"existing net {name}: {net}")
    units = 1000.0
    for name, spare, master, (x, y) in edit.gates:
        print(f"gate {name:28s} {spare:36s} {master:22s} at ({x / units:.3f}, {y / units:.3f}) um")
    for name, pin, net in edit.rewired:
        print(f"rewired {name}/{pin} to {net}")
    print(f"spare gates used {len(edit.gates)}, pins connected {len(edit.connections) + len(edit.rewired)}, "
          f"written to {arguments.tcl}")
    return check(netlist, edit, Design(arguments.changed, cells))


if __name__ == "__main__":
    sys.exit(main())
