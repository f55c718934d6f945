"""Change 1 as a gate-level edit of the routed netlist: the carry cap of both allocators.

The cap registers keep their select logic. The pins of their last gate that read the configured cap
(carry_cap_q, and the configuration input for a new frame) are moved to new nets that carry the capped
values, and the line selects are gated by the zero flag. The zero flags are four new registers a half.
Existing nets are found by the registers' names and by their function on random stimulus, which the
synthesized netlist of the changed RTL supplies where the function is new. The edit is simulated against
that netlist before it is written, and the equivalence check of the routed result is the proof.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco1_cones import MASK, Design, Instance, Round, clock_peers, netlist_cells, placed_clock, register_key  # noqa: E402

REGISTER_CELL = "DFFHQNx1_ASAP7_75t_R"
DRAWS = 6

# sources of the allocator's inputs, which are registers in both halves
UNITS = {
    "u_enc.u_allocator": {
        "tag": "enc",
        "carry_cap": "u_enc.u_input.carry_cap_q",
        "ratio": "u_enc.u_input.ratio_q",
        "line_first": "u_enc.line_first_q[6]",
        "line_last": "u_enc.line_last_q[6]",
    },
    "u_dec.u_allocator": {
        "tag": "dec",
        "carry_cap": "u_config.dec_cfg_carry_cap",
        "ratio": "u_config.dec_cfg_ratio",
        "line_first": "u_dec.u_parser.line_start",
        "line_last": "u_dec.u_parser.last_section",
    },
}

# cells the edit may place, all inverting or complex where the polarities allow
MASTERS = {
    "INV": "INVx1_ASAP7_75t_R", "AND2": "AND2x2_ASAP7_75t_R", "AND3": "AND3x1_ASAP7_75t_R",
    "AND4": "AND4x1_ASAP7_75t_R", "AND5": "AND5x1_ASAP7_75t_R", "OR2": "OR2x2_ASAP7_75t_R",
    "OR3": "OR3x1_ASAP7_75t_R", "OR4": "OR4x1_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R",
    "NAND3": "NAND3x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R", "NOR3": "NOR3x1_ASAP7_75t_R",
    "AO21": "AO21x1_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R", "AO221": "AO221x1_ASAP7_75t_R",
    "AO222": "AO222x2_ASAP7_75t_R", "AO33": "AO33x2_ASAP7_75t_R", "AOI21": "AOI21x1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R", "OA21": "OA21x2_ASAP7_75t_R", "OA22": "OA22x2_ASAP7_75t_R",
    "OAI22": "OAI22x1_ASAP7_75t_R", "MAJ": "MAJx2_ASAP7_75t_R", "TIEHI": "TIEHIx1_ASAP7_75t_R",
    "TIELO": "TIELOx1_ASAP7_75t_R",
}
PINS = {
    "INV": ["A"], "AND2": ["A", "B"], "AND3": ["A", "B", "C"], "AND4": ["A", "B", "C", "D"],
    "AND5": ["A", "B", "C", "D", "E"], "OR2": ["A", "B"], "OR3": ["A", "B", "C"], "OR4": ["A", "B", "C", "D"],
    "NAND2": ["A", "B"], "NAND3": ["A", "B", "C"], "NOR2": ["A", "B"], "NOR3": ["A", "B", "C"],
    "AO21": ["A1", "A2", "B"], "AO22": ["A1", "A2", "B1", "B2"], "AO221": ["A1", "A2", "B1", "B2", "C"],
    "AO222": ["A1", "A2", "B1", "B2", "C1", "C2"], "AO33": ["A1", "A2", "A3", "B1", "B2", "B3"],
    "AOI21": ["A1", "A2", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "OA21": ["A1", "A2", "B"],
    "OA22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "MAJ": ["A", "B", "C"],
    "TIEHI": [], "TIELO": [],
}
OUTPUTS = {"TIEHI": "H", "TIELO": "L"}


class Stimulus(Round):
    """Random words, with the upper bits of the segment counters mostly low so that small indices occur."""

    def word(self, key):
        if key not in self.words:
            match = re.search(r"\.index_q\[(\d)\]$", key)
            if match and int(match.group(1)) >= 2:
                self.words[key] = self.generator.getrandbits(2048) & self.generator.getrandbits(2048) \
                    & self.generator.getrandbits(2048)
            else:
                super().word(key)
        return self.words[key]


class Edit:
    def __init__(self, placed, changed, prefix):
        self.placed = placed
        self.changed = changed
        self.prefix = prefix
        self.draws = [Stimulus(seed) for seed in range(DRAWS)]
        self.cells = []
        self.rewired = []
        self.registers = {placed: placed.registers(), changed: changed.registers()}
        self.loads = {}
        for instance in placed.instances.values():
            cell = placed.cells.get(instance.master)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))

    # signatures on every draw, in both netlists
    def signature(self, function):
        words = []
        for draw in self.draws:
            self.placed.start(draw)
            self.changed.start(draw)
            words.append(function() & MASK)
        return tuple(words)

    def net_signature(self, design, net):
        return self.signature(lambda: design.value(net))

    def register(self, name, design=None):
        instance = self.registers[design or self.placed].get(name)
        if instance is None:
            sys.exit(f"eco1_gates: no register {name}")
        return instance

    def state(self, name):
        return lambda: ~self.placed.value(self.register(name).pins["QN"]) & MASK

    def enable(self, name):
        """Enable of a register of the changed netlist whose next value does not read itself."""
        instance = self.register(name, self.changed)
        key = "register " + register_key(instance.name)
        values = []
        for draw in self.draws:
            saved = draw.words.get(key)
            pair = []
            for level in (0, MASK):
                draw.words[key] = level
                self.changed.forget(draw)
                self.changed.start(draw)
                pair.append(self.changed.value(instance.pins["D"]))
            if saved is None:
                del draw.words[key]
            else:
                draw.words[key] = saved
            self.changed.forget(draw)
            values.append(~(pair[0] ^ pair[1]) & MASK)
        return tuple(values)

    # existing nets by function
    def index_nets(self, nets):
        self.by_signature = {}
        for net in sorted(nets):
            self.by_signature.setdefault(self.net_signature(self.placed, net), []).append(net)

    def lookup(self, signature, inverted=False):
        if inverted:
            signature = tuple(~word & MASK for word in signature)
        if all(word in (0, MASK) for word in signature):
            return None
        nets = self.by_signature.get(signature, [])
        if not nets:
            return None
        return min(nets, key=lambda net: (len(self.loads.get(net, [])), net))

    # new cells
    # A cell and its output net take different names, because a netlist reader may keep the two in one
    # name space.
    def gate(self, label, kind, *inputs):
        name = f"{self.prefix}{label}"
        cell = f"{self.prefix}g_{label}"
        master = MASTERS[kind]
        output = OUTPUTS.get(kind, "Y")
        pins = dict(zip(PINS[kind], inputs))
        if len(pins) != len(inputs) or any(net is None for net in inputs):
            raise ValueError(f"{label}: {kind} with inputs {inputs}")
        pins[output] = name
        instance = Instance(cell, master, pins)
        self.placed.instances[cell] = instance
        self.placed.driver[name] = (instance, output)
        for pin, net in pins.items():
            if pin != output:
                self.loads.setdefault(net, []).append((instance, pin))
        self.cells.append(instance)
        return name

    def copy(self, label, instance, output, pins):
        """A new cell of an existing cell's master with the given inputs."""
        name = f"{self.prefix}{label}"
        cell = f"{self.prefix}g_{label}"
        pins = dict(pins)
        pins[output] = name
        copied = Instance(cell, instance.master, pins)
        self.placed.instances[cell] = copied
        self.placed.driver[name] = (copied, output)
        for pin, net in pins.items():
            if pin != output:
                self.loads.setdefault(net, []).append((copied, pin))
        self.cells.append(copied)
        return name

    def rewire(self, instance, pin, net):
        old = instance.pins[pin]
        self.loads[old] = [(other, other_pin) for other, other_pin in self.loads.get(old, [])
                           if not (other is instance and other_pin == pin)]
        instance.pins[pin] = net
        self.loads.setdefault(net, []).append((instance, pin))
        self.rewired.append((instance.name, pin, net))

    def check(self, label, net, expected):
        actual = self.net_signature(self.placed, net)
        if actual != tuple(word & MASK for word in expected):
            sys.exit(f"eco1_gates: {label} ({net}) differs from its function")


def group_of(master, pin):
    """Letter group of an AND-OR or OR-AND gate's input, and whether the group is an AND."""
    kind = master.split("x")[0]
    match = re.fullmatch(r"([A-Z])\d", pin)
    if kind.startswith("AO") and match:
        return match.group(1), True
    if kind.startswith("OA") and match:
        return match.group(1), False
    return None, None


class Unit:
    def __init__(self, edit, name, sources):
        self.edit = edit
        self.name = name
        self.sources = sources
        self.tag = sources["tag"]
        self.constants = {}
        self.registers = {}
        self.selects = {}
        self.products = {}
        self.copies = []

    def gate(self, label, kind, *inputs):
        return self.edit.gate(f"{self.tag}_{label}", kind, *inputs)

    def qn(self, name):
        return self.edit.register(name).pins["QN"]

    def state(self, name):
        return self.edit.state(name)()

    def positive(self, name):
        """A net that carries a register's state: an existing one where the netlist has it."""
        net = self.edit.lookup(self.edit.signature(self.edit.state(name)))
        if net is None:
            label = re.sub(r"\W+", "_", name.split(".")[-1]).strip("_")
            net = self.gate(f"{label}_p", "INV", self.qn(name))
        return net

    def find(self, signature, label, inverted=False, build=None):
        net = self.edit.lookup(signature, inverted)
        if net is None:
            if build is None:
                sys.exit(f"eco1_gates: no net of {self.name} carries {label}")
            net = build()
        expected = tuple(~word & MASK for word in signature) if inverted else signature
        self.edit.check(label, net, expected)
        return net

    def constant(self, level):
        if level not in self.constants:
            self.constants[level] = self.gate("tie_high" if level else "tie_low", "TIEHI" if level else "TIELO")
        return self.constants[level]

    # segment position, as the allocator forms it from the line's first flag
    def index_bit(self, bit):
        line_first = self.state(self.sources["line_first"])
        return self.state(f"{self.name}.index_q[{bit}]") & ~line_first & MASK

    def index_high_zero(self):
        value = MASK
        for bit in range(2, 8):
            value &= ~self.index_bit(bit)
        return value

    def build(self):
        edit = self.edit
        name = self.name
        placed = edit.placed
        changed = edit.changed

        # registers that the new logic reads
        scaled_n = self.qn(f"{name}.next_scaled_q")
        scaled_p = self.find(edit.signature(edit.state(f"{name}.next_scaled_q")), "next_scaled_q",
                             build=lambda: self.gate("next_scaled_p", "INV", scaled_n))
        after = [self.qn(f"{name}.nominal_after_q[{bit}]") for bit in range(8)]
        fixed = [self.qn(f"{name}.nominal_a_q[{bit}]") for bit in range(7)]
        limit = [self.qn(f"{name}.carry_cap_q[{bit}]") for bit in range(8)]
        carry = [self.qn(f"{self.sources['carry_cap']}[{bit}]") for bit in range(8)]
        ratio = [self.qn(f"{self.sources['ratio']}[{bit}]") for bit in range(2)]

        # half of the next nominal against the line's carry cap
        half = [self.gate(f"half_{bit}", "AOI22", scaled_p, after[bit + 1], scaled_n, fixed[bit + 1]) for bit in range(6)]
        half.append(self.gate("half_6", "NOR2", scaled_n, after[7]))
        not_less = self.gate("less_0", "OR2", limit[0], half[0])
        for bit in range(1, 7):
            not_less = self.gate(f"less_{bit}", "MAJ", limit[bit], half[bit], not_less)
        self.less = self.gate("less", "NAND2", limit[7], not_less)
        self.more = self.gate("less_n", "AND2", limit[7], not_less)
        self.line_inputs = (half, scaled_p, scaled_n, after, fixed, limit)

        # the configuration input against half the frame's nominal, 60, 40 or 30 by ratio
        ratio_1 = self.positive(f"{self.sources['ratio']}[1]")
        odd = self.gate("frame_half_2", "OR2", ratio_1, ratio[0])
        under = self.gate("frame_less_1", "AND2", carry[1], ratio_1)
        under = self.gate("frame_less_2", "MAJ", carry[2], odd, under)
        under = self.gate("frame_less_3", "OR2", carry[3], under)
        under = self.gate("frame_less_4", "MAJ", carry[4], odd, under)
        under = self.gate("frame_less_5", "MAJ", carry[5], ratio[1], under)
        self.keep = self.gate("frame_less", "AND3", carry[6], carry[7], under)
        self.keep_n = self.gate("frame_less_n", "NAND3", carry[6], carry[7], under)
        self.carry = carry
        self.odd = odd
        self.ratio_1 = ratio_1
        self.frame_inputs = {1: ratio[1], 5: ratio_1}

        # new registers on the clock of their unit
        for key in ("after_zero_q", "head_zero_q[1]", "head_zero_q[2]", "head_zero_q[3]"):
            reference = edit.register(f"{name}.{key}", changed)
            label = re.sub(r"\W+", "_", key).strip("_")
            self.registers[key] = Instance(reference.name, REGISTER_CELL, {
                "CLK": placed_clock(placed, f"{name}.{key}", changed, reference),
                "QN": f"{edit.prefix}{self.tag}_{label}"})
        zero_n = {key: instance.pins["QN"] for key, instance in self.registers.items()}
        for instance in self.registers.values():
            placed.instances[instance.name] = instance
            placed.driver[instance.pins["QN"]] = (instance, "QN")
            edit.registers[placed][register_key(instance.name)] = instance
        self.zero_p = self.gate("after_zero_p", "INV", zero_n["after_zero_q"])
        self.zero_n = zero_n

        # segment position and take
        take_signature = edit.enable(f"{name}.after_zero_q")
        take = self.find(take_signature, "take")
        take_n = self.gate("take_n", "INV", take)
        # Where synthesis has no net of the position, it is formed from the index register and the line's
        # first flag.
        index = [edit.signature(lambda bit=bit: self.index_bit(bit)) for bit in range(2)]
        first = lambda: self.positive(self.sources["line_first"])
        index_q = lambda bit: self.qn(f"{name}.index_q[{bit}]")
        index_0 = self.find(index[0], "index[0]", build=lambda: self.gate("index_0", "NOR2", index_q(0), first()))
        index_0_n = self.find(index[0], "index[0]_n", inverted=True,
                              build=lambda: self.gate("index_0_n", "OR2", index_q(0), first()))
        index_1 = self.find(index[1], "index[1]", build=lambda: self.gate("index_1", "NOR2", index_q(1), first()))
        high = edit.signature(self.index_high_zero)
        high_parts = lambda: [self.products.get(key) or self.products.setdefault(
            key, self.gate(key, "AND3", *[index_q(bit) for bit in bits])) for key, bits in
            (("index_high_low", (2, 3, 4)), ("index_high_high", (5, 6, 7)))]
        high_zero = self.find(high, "index[7:2]==0", build=lambda: self.gate("index_high_zero", "AO21",
                                                                          *high_parts(), first()))
        high_zero_n = self.find(high, "index[7:2]!=0", inverted=True,
                                build=lambda: self.gate("index_high_nonzero", "AOI21", *high_parts(), first()))

        # zero flag of the segment after next
        line_last_n = self.qn(self.sources["line_last"])
        line_last = self.positive(self.sources["line_last"])
        early_n = self.gate("early_zero_n", "AO22", index_0, zero_n["head_zero_q[3]"], index_0_n,
                            zero_n["head_zero_q[2]"])
        head_n = self.gate("head_zero_n", "OR3", high_zero_n, index_1, early_n)
        head = self.gate("head_zero", "OAI22", line_last_n, zero_n["head_zero_q[1]"], line_last, head_n)
        scaled = self.find(edit.enable(f"{name}.nominal_after_q[0]"), "take && after_scaled")
        unscaled = self.gate("take_unscaled", "NOR2", take_n, scaled)
        # two 9-bit spends a slot, each zero when all its bits are
        slot = [self.qn(f"{name}.slot_q[0][{bit}]") for bit in range(18)]
        parts = [self.gate(f"slot_zero_{part}", "AND4" if part % 2 == 0 else "AND5",
                           *slot[[0, 4, 9, 13][part]:[4, 9, 13, 18][part]]) for part in range(4)]
        spend_zero = self.gate("after_spend_zero", "AO33", index_0, parts[2], parts[3], index_0_n, parts[0], parts[1])
        self.registers["after_zero_q"].pins["D"] = self.gate("after_zero_d", "AO222", scaled, spend_zero, unscaled,
                                                               head, take_n, self.zero_p)

        # flags of segments 1 to 3, a segment late from the spend registers
        pending = [self.qn(f"{name}.pending_data_q[{bit}]") for bit in range(16, 25)]
        held = [self.qn(f"{name}.held_spend_q[{bit}]") for bit in range(9)]
        pending_n = self.gate("pending_zero_n", "NAND3", self.gate("pending_zero_0", "AND4", *pending[:4]),
                              self.gate("pending_zero_1", "AND4", *pending[4:8]), pending[8])
        held_n = self.gate("held_zero_n", "NAND3", self.gate("held_zero_0", "AND4", *held[:4]),
                           self.gate("held_zero_1", "AND4", *held[4:8]), held[8])
        loads = {
            2: lambda: self.gate("load_2", "AND4", take, high_zero, index_1, index_0_n),
            3: lambda: self.gate("load_3", "AND4", take, high_zero, index_1, index_0),
            4: None,
        }
        for position, key, data in ((2, "head_zero_q[1]", pending_n), (3, "head_zero_q[2]", held_n),
                                    (4, "head_zero_q[3]", pending_n)):
            signature = edit.enable(f"{name}.{key}")
            load = self.find(signature, f"load of {key}", build=loads[position])
            load_n = self.find(signature, f"load of {key}, inverted", inverted=True,
                               build=lambda p=position, l=load: self.gate(f"load_{p}_n", "INV", l))
            label = re.sub(r"\W+", "_", key).strip("_")
            self.registers[key].pins["D"] = self.gate(f"{label}_d", "AOI22", load, data, load_n, zero_n[key])

        # capped values into the cap registers' last gates
        self.products = {}
        self.copies = []
        for bit in range(8):
            self.cap_bit(bit)
        return list(self.registers.values())

    def cap_bit(self, bit):
        """Every pin in the cap register's data cone that reads the configured cap (line) or the
        configuration input (frame) takes the capped value instead, in the polarity that it reads, the
        line's cleared under a zero spend above. A gate of the cone that other logic also reads is copied
        for this bit, so that the other loads keep the old function."""
        edit = self.edit
        placed = edit.placed
        register = edit.register(f"{self.name}.cap_q[{bit}]")
        line = self.qn(f"{self.name}.carry_cap_q[{bit}]")
        frame = self.qn(f"{self.sources['carry_cap']}[{bit}]")
        data = register.pins["D"]

        def source(net):
            """The register output that a net buffers or inverts, and whether the net reads it inverted."""
            negative = True
            while net not in (line, frame):
                driver = placed.driver.get(net)
                if driver is None or not re.match(r"(INV|BUF)x", driver[0].master):
                    return None, None
                negative ^= driver[0].master.startswith("INV")
                net = driver[0].pins["A"]
            return net, negative

        exclusive = {}

        def sole(net):
            """Whether only this bit's data cone reads a net."""
            if net == data:
                return True
            if net not in exclusive:
                exclusive[net] = False
                loads = edit.loads.get(net, [])
                exclusive[net] = bool(loads) and all(
                    instance is not register and instance.name in cone and sole(cone[instance.name])
                    for instance, _ in loads)
            return exclusive[net]

        # cells of the cone, to a depth of five, by their output nets
        cone = {}
        level = [data]
        for _ in range(5):
            following = []
            for net in level:
                driver = placed.driver.get(net)
                if driver is None:
                    continue
                instance, pin = driver
                cell = placed.cells.get(instance.master)
                if cell is None or cell.sequential or instance.name in cone:
                    continue
                cone[instance.name] = net
                following += [instance.pins[name] for name in cell.inputs if name in instance.pins]
            level = following

        done = {}

        def substitute(net, depth):
            if net in done:
                return done[net]
            origin, negative = source(net)
            if origin == line:
                result = self.line_effective(bit, negative, net)
            elif origin == frame:
                result = self.frame_value(bit, negative, None, net)
            elif depth == 0 or placed.driver.get(net) is None or placed.driver[net][0].name not in cone:
                result = net
            else:
                instance, output = placed.driver[net]
                cell = placed.cells[instance.master]
                changes = {}
                for name in cell.inputs:
                    if name in instance.pins:
                        replaced = substitute(instance.pins[name], depth - 1)
                        if replaced != instance.pins[name]:
                            changes[name] = self.constant(replaced) if isinstance(replaced, int) else replaced
                if not changes:
                    result = net
                elif sole(net):
                    for name, replaced in sorted(changes.items()):
                        edit.rewire(instance, name, replaced)
                    result = net
                else:
                    pins = {name: changes.get(name, other) for name, other in instance.pins.items() if name != output}
                    result = edit.copy(f"{self.tag}_cap_{bit}_{len(self.copies)}", instance, output, pins)
                    self.copies.append(result)
            done[net] = result
            return result

        replaced = substitute(data, 5)
        if replaced != data:
            replaced = self.constant(replaced) if isinstance(replaced, int) else replaced
            edit.rewire(register, "D", replaced)
        if not any(net != value for net, value in done.items() if source(net)[0] in (line, frame)):
            sys.exit(f"eco1_gates: cap_q[{bit}] of {self.name} reads neither cap in its data cone")

    def line_effective(self, bit, negative, limit_net):
        """The line's capped value, cleared under a zero spend above, in the polarity that a pin reads."""
        value = self.line_value(bit, negative, limit_net)
        if isinstance(value, int):
            return value
        if "zero_above" not in self.products:
            first_line_n = self.qn(f"{self.name}.first_line_q")
            self.products["zero_above"] = self.gate("zero_above", "AND2", self.zero_p, first_line_n)
            self.products["zero_above_n"] = self.gate("zero_above_n", "NAND2", self.zero_p, first_line_n)
        key = ("effective", bit, negative)
        if key not in self.products:
            if negative:
                self.products[key] = self.gate(f"line_cap_{bit}_cleared_n", "OR2", value, self.products["zero_above"])
            else:
                self.products[key] = self.gate(f"line_cap_{bit}_cleared", "AND2", value, self.products["zero_above_n"])
        return self.products[key]

    def classify(self, gate, bit):
        """Pins of a cap gate that read carry_cap_q (line) or the configuration input (frame), directly,
        through inverters and buffers, or through a two-input gate that other logic shares."""
        placed = self.edit.placed
        line = self.qn(f"{self.name}.carry_cap_q[{bit}]")
        frame = self.qn(f"{self.sources['carry_cap']}[{bit}]")
        found = {}
        for pin, net in gate.pins.items():
            if pin not in placed.cells[gate.master].inputs:
                continue
            driver = placed.driver.get(net, (None, None))[0]
            source, negative = net, True
            while source not in (line, frame) and re.match(r"(INV|BUF)x", placed.driver.get(source, (Instance("", "", {}),))[0].master):
                buffer = placed.driver[source][0]
                source, negative = buffer.pins["A"], negative ^ buffer.master.startswith("INV")
            if source in (line, frame):
                via = None
            elif driver is not None and re.match(r"(AND2|OR2)x", driver.master) and \
                    [driver.pins[name] in (line, frame) for name in ("A", "B")].count(True) == 1:
                source = driver.pins["A"] if driver.pins["A"] in (line, frame) else driver.pins["B"]
                negative, via = True, driver
            else:
                continue
            found[pin] = ("line" if source == line else "frame", negative, via)
        return found

    def gated_select(self, net, conjunction):
        if net not in self.selects:
            label = f"line_select_{len(self.selects)}"
            complement = self.edit.lookup(self.edit.net_signature(self.edit.placed, net), inverted=True)
            if conjunction and complement is not None:
                first_line_n = self.qn(f"{self.name}.first_line_q")
                self.selects[net] = self.gate(label, "AOI21", first_line_n, self.zero_p, complement)
            elif conjunction:
                first_line = self.positive(f"{self.name}.first_line_q")
                self.selects[net] = self.gate(label, "OA21", first_line, self.zero_n["after_zero_q"], net)
            else:
                first_line_n = self.qn(f"{self.name}.first_line_q")
                self.selects[net] = self.gate(label, "AO21", first_line_n, self.zero_p, net)
        return self.selects[net]

    def line_value(self, bit, negative, limit_net):
        """min(carry_cap_q, half nominal) for one bit, in the polarity that the pin reads."""
        if bit == 7:
            return 1 if negative else 0
        key = ("line", bit, negative)
        if key not in self.products:
            half, scaled_p, scaled_n, after, fixed, limit = self.line_inputs
            if negative:
                if "scaled" not in self.products:
                    self.products["scaled"] = self.gate("less_scaled", "AND2", self.less, scaled_p)
                    self.products["unscaled"] = self.gate("less_unscaled", "AND2", self.less, scaled_n)
                scaled, unscaled = self.products["scaled"], self.products["unscaled"]
                if bit < 6:
                    self.products[key] = self.gate(f"line_cap_{bit}_n", "AO222", scaled, after[bit + 1], unscaled,
                                                   fixed[bit + 1], self.more, limit[bit])
                else:
                    self.products[key] = self.gate(f"line_cap_{bit}_n", "AO221", scaled, after[7], self.more,
                                                   limit[6], unscaled)
            else:
                self.products[key] = self.gate(f"line_cap_{bit}", "AO22", self.less, half[bit], self.more, limit_net)
        return self.products[key]

    def frame_value(self, bit, negative, via, carry_net):
        """min(carry_cap, half the ratio's nominal) for one bit; a shared OR gate that the pin reads through
        is folded into the new gate, so that the shared one keeps its other loads."""
        other = None
        if via is not None:
            other = via.pins["B"] if via.pins["A"] == self.carry_source(bit) else via.pins["A"]
            disjunction = via.master.startswith("OR")
        if bit >= 6:
            value = 1 if negative else 0
            if via is None:
                return value
            return (1 if value else other) if disjunction else (other if value else 0)
        if via is not None and not (disjunction and negative):
            sys.exit(f"eco1_gates: {self.name} frame cap bit {bit} through {via.master}")
        key = ("frame", bit, negative, other)
        if key in self.products:
            return self.products[key]
        keep, keep_n, carry = self.keep, self.keep_n, self.carry
        label = f"frame_cap_{bit}" + ("_n" if negative else "")
        if bit == 0:
            inputs = [keep_n, carry[0]] + ([other] if other else [])
            kind = ("OR3" if other else "OR2") if negative else "NOR2"
        elif bit == 3:
            inputs = [keep, carry[3]] + ([other] if other else [])
            kind = ("AO21" if other else "AND2") if negative else "NAND2"
        elif bit in (2, 4) and not negative and via is None:
            inputs = [keep, carry_net, keep_n, self.odd]
            kind = "AO22"
        else:
            if bit not in self.frame_inputs:
                self.frame_inputs[bit] = self.products.get("odd_n") or self.gate("frame_half_2_n", "NOR2", self.ratio_1,
                                                                             self.qn(f"{self.sources['ratio']}[0]"))
                self.products["odd_n"] = self.frame_inputs[bit]
            choice = self.frame_inputs[bit]
            inputs = [keep, carry[bit], keep_n, choice] + ([other] if other else [])
            kind = ("AO221" if other else "AO22") if negative else "AOI22"
        self.products[key] = self.gate(label, kind, *inputs)
        return self.products[key]

    def carry_source(self, bit):
        return self.qn(f"{self.sources['carry_cap']}[{bit}]")


def check_registers(edit, units):
    """Next state of every changed and new register, simulated against the changed netlist."""
    for draw in edit.draws:
        edit.placed.forget(draw)
        edit.changed.forget(draw)
    wrong = []
    for unit in units:
        keys = [f"{unit.name}.cap_q[{bit}]" for bit in range(8)] + \
            [f"{unit.name}.{key}" for key in unit.registers]
        for key in keys:
            placed = edit.register(key).pins["D"]
            reference = edit.register(key, edit.changed).pins["D"]
            if edit.net_signature(edit.placed, placed) != edit.net_signature(edit.changed, reference):
                wrong.append(key)
    if wrong:
        sys.exit(f"eco1_gates: next state differs from the changed netlist: {wrong}")


def write_edits(path, edit, units, new_registers, peers):
    lines = ["set eco_cells {"]
    for instance in edit.cells + new_registers:
        lines.append(f"  {{{instance.name} {instance.master}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for instance in edit.cells + new_registers:
        for pin, net in sorted(instance.pins.items()):
            lines.append(f"  {{{instance.name} {pin} {{{net}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name, pin, net in edit.rewired:
        lines.append(f"  {{{name} {pin} {{{net}}}}}")
    lines.append("}")
    lines.append("set eco_clock_peers {")
    for instance in new_registers:
        lines.append(f"  {{{instance.name} {{{' '.join(peers[instance.name])}}}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    lines.append("}")

    # registers whose kind the change alters keep their data but take the synthesized name
    lines.append("set eco_renamed {")
    placed_registers = edit.registers[edit.placed]
    for key, instance in sorted(edit.registers[edit.changed].items()):
        old = placed_registers.get(key)
        if old is not None and old.name != instance.name and old not in new_registers:
            lines.append(f"  {{{old.name} {instance.name}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, type=Path, help="netlist written from the routed database")
    parser.add_argument("--changed", required=True, type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, type=Path, help="edit list for the layout script")
    arguments = parser.parse_args()

    cells = netlist_cells((arguments.placed, arguments.changed), arguments.liberty,
                          set(MASTERS.values()) | {REGISTER_CELL})
    placed = Design(arguments.placed, cells)
    changed = Design(arguments.changed, cells)
    edit = Edit(placed, changed, arguments.prefix)

    # candidate nets: the allocators' cones and their sources
    nets = set()
    for name, sources in UNITS.items():
        frontier = [instance.pins["D"] for key, instance in edit.registers[placed].items()
                    if key.startswith(name + ".")]
        for _ in range(8):
            following = []
            for net in frontier:
                if net in nets:
                    continue
                nets.add(net)
                driver = placed.driver.get(net)
                if driver is None or cells[driver[0].master].sequential:
                    continue
                following += [driver[0].pins[pin] for pin in cells[driver[0].master].inputs if pin in driver[0].pins]
            frontier = following
    edit.index_nets(nets)

    # clock peers before the new registers join the netlist
    peers = {}
    for name in UNITS:
        for key in ("after_zero_q", "head_zero_q[1]", "head_zero_q[2]", "head_zero_q[3]"):
            reference = edit.register(f"{name}.{key}", changed)
            peers[reference.name] = [peer.name for peer in clock_peers(placed, f"{name}.{key}", changed, reference)]

    units = []
    new_registers = []
    for name, sources in UNITS.items():
        unit = Unit(edit, name, sources)
        new_registers += unit.build()
        units.append(unit)
    check_registers(edit, units)
    write_edits(arguments.tcl, edit, units, new_registers, peers)

    counts = {}
    for instance in edit.cells + new_registers:
        counts[instance.master] = counts.get(instance.master, 0) + 1
    for unit in units:
        added = sum(instance.name.startswith(f"{edit.prefix}{unit.tag}_") for instance in edit.cells) + len(unit.registers)
        print(f"{unit.name}: {added} cells added")
    print(f"cells added {len(edit.cells) + len(new_registers)} ({len(new_registers)} registers), "
          f"pins rewired {len(edit.rewired)}, written to {arguments.tcl}")
    for master, count in sorted(counts.items()):
        print(f"  {count:3d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
