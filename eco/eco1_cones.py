"""Copies the fan-in cones of the registers that a change of RTL alters from the synthesized netlist into
the netlist of a placed database, and writes the edits as Tcl lists for the layout script.

Random simulation can make two functions look equal that differ only on rare inputs, so a cone is cut only
where the cut is exact: at a kept net that the placed netlist holds at a register's data input (--same), or
where both nets agree on every value of their free inputs, tried one by one for up to EXHAUSTIVE_INPUTS of
them and by the SMT solver beyond. The equivalence check of the edited database remains the proof.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WORD_BITS = 2048
SEGMENT_BITS = 128
EXHAUSTIVE_INPUTS = 16
SOLVER_SECONDS = 60
MASK = (1 << WORD_BITS) - 1


# liberty

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced group")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.state_polarity = None

    @property
    def sequential(self):
        return self.state is not None


def parse_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body, _ = group_body(text, match.end() - 1)
            cell = Cell(name)
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", body):
                pin_body, _ = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"(?<!_)function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
            storage = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*{", body)
            if storage:
                storage_body, _ = group_body(body, storage.end() - 1)
                next_state = re.search(r"(?:next_state|data_in)\s*:\s*\"([^\"]*)\"", storage_body)
                cell.state = (storage.group(2), storage.group(3))
                cell.state_polarity = next_state.group(1) if next_state else None
            cells[name] = cell
    return cells


# boolean functions of liberty, on words

def tokenize(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()'&|]", expression)


def netlist_cells(netlists, liberty, extra=()):
    """Liberty cells of every master that the netlists use, and of the extra masters; stops where one has none.
    Fill and decap cells of a routed netlist connect nothing, so they are not read."""
    masters = set(extra)
    for path in netlists:
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(\s*\.", open(path).read(), re.M))
    cells = parse_liberty(liberty, masters)
    unknown = sorted(master for master in masters if master not in cells)
    if unknown:
        sys.exit(f"no liberty for {unknown}")
    return cells


def parse_function(expression):
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            assert take() == ")", expression
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    assert position == len(tokens), expression
    return tree


def evaluate(tree, values, mask=MASK):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_term(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_term(tree[1], names)} {smt_term(tree[2], names)})"


# netlists

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            name = clean_net(match.group(4))
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((match.group(1), f"{name}[{bit}]"))
            else:
                ports.append((match.group(1), name))
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                raise ValueError(f"assign in {path}: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:{[^}]*})|[^()]*?)\s*\)", connections):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [clean_net(item) for item in value[1:-1].split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
            elif value:
                pins[pin.group(1)] = clean_net(value)
        instances[clean_net(name)] = Instance(clean_net(name), master, pins)
    return instances, ports


def register_key(name):
    return name.split("$", 1)[0]


def biased_word(generator):
    """A random word whose segments lean towards 0 or 1 by different amounts."""
    word = 0
    for segment in range(WORD_BITS // SEGMENT_BITS):
        depth = generator.choice((0, 0, 0, 1, 2, 3, 5))
        bits = generator.getrandbits(SEGMENT_BITS)
        for _ in range(depth):
            bits &= generator.getrandbits(SEGMENT_BITS)
        if generator.random() < 0.5:
            bits = ~bits & ((1 << SEGMENT_BITS) - 1)
        word |= bits << (segment * SEGMENT_BITS)
    return word


class Round:
    """One draw of words for the free inputs, shared by the netlists that are compared."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.words = {}
        self.mask = MASK

    def word(self, key):
        if key not in self.words:
            self.words[key] = biased_word(self.generator)
        return self.words[key]


class Exhaustive:
    """Every combination of a few free inputs, one a bit."""

    def __init__(self, keys):
        self.bits = 1 << len(keys)
        self.mask = (1 << self.bits) - 1
        self.words = {}
        for index, key in enumerate(sorted(keys)):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            word = 0
            for offset in range(0, self.bits, 2 * period):
                word |= pattern << offset
            self.words[key] = word

    def word(self, key):
        return self.words[key]


class Design:
    """A flat netlist, simulated on the words of a round."""

    def __init__(self, path, cells):
        self.instances, self.ports = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                    self.driver[net] = (instance, pin)
        self.trees = {}
        self.inverted_state = {}
        self.caches = {}

    def start(self, draw):
        self.draw = draw
        self.values = self.caches.setdefault(id(draw), {})

    def forget(self, draw):
        self.caches.pop(id(draw), None)

    def tree(self, function):
        if function not in self.trees:
            self.trees[function] = parse_function(function)
        return self.trees[function]

    def state_inverted(self, cell):
        """The state holds the complement of D in functional mode, with every other input low."""
        if cell.name not in self.inverted_state:
            names = set(re.findall(r"[A-Za-z_]\w*", cell.state_polarity))
            levels = {name: MASK if name == "D" else 0 for name in names}
            self.inverted_state[cell.name] = evaluate(self.tree(cell.state_polarity), levels) == 0
        return self.inverted_state[cell.name]

    def free_value(self, instance, pin):
        """Value of an output that is a free input: a register's state, a macro's or a clock gate's pin."""
        cell = self.cells.get(instance.master)
        if cell is not None and cell.sequential and cell.state_polarity is not None:
            state = self.draw.word("register " + register_key(instance.name))
            stored, complement = cell.state
            mask = self.draw.mask
            values = {stored: (~state & mask) if self.state_inverted(cell) else state}
            values[complement] = ~values[stored] & mask
            return evaluate(self.tree(cell.outputs[pin]), values, mask)
        return self.draw.word(f"pin {instance.name}/{pin}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.draw.mask
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.draw.word("port " + current)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.cells[instance.master]
            function = cell.outputs[re.sub(r"\[\d+\]$", "", pin)]
            if cell.sequential or function is None or cell.name.startswith("ICG"):
                self.values[current] = self.free_value(instance, pin)
                stack.pop()
                continue
            missing = [instance.pins[name] for name in cell.inputs
                       if name in instance.pins and instance.pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[instance.pins[name]] for name in cell.inputs if name in instance.pins}
            self.values[current] = evaluate(self.tree(function), inputs, self.draw.mask)
            stack.pop()
        return self.values[net]

    def free_key(self, net):
        """Key of the free input that drives a net, or None for a net that logic drives."""
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return "constant"
        if net not in self.driver:
            return "port " + net
        instance, pin = self.driver[net]
        cell = self.cells[instance.master]
        function = cell.outputs[re.sub(r"\[\d+\]$", "", pin)]
        if cell.sequential and cell.state_polarity is not None:
            return "register " + register_key(instance.name)
        if cell.sequential or function is None or cell.name.startswith("ICG"):
            return f"pin {instance.name}/{pin}"
        return None

    def support(self, net, limit):
        """Free inputs of a net's cone, or None if there are more than limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.free_key(current)
            if key == "constant":
                continue
            if key is not None:
                found.add(key)
                if len(found) > limit:
                    return None
                continue
            instance, _ = self.driver[current]
            stack.extend(instance.pins[pin] for pin in self.cells[instance.master].inputs if pin in instance.pins)
        return found

    def smt(self, net, prefix, lines, free):
        """SMT-LIB definitions of a net's cone; free inputs are shared constants named by their keys."""
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            symbol = f"|{prefix}{current}|"
            key = self.free_key(current)
            if key == "constant":
                names[current] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            if key is not None:
                variable = f"|{key}|"
                if variable not in free:
                    free.add(variable)
                    lines.insert(0, f"(declare-const {variable} Bool)")
                instance, pin = self.driver.get(current, (None, None))
                cell = self.cells.get(instance.master) if instance is not None else None
                if cell is not None and cell.sequential and cell.state_polarity is not None:
                    stored, complement = cell.state
                    inverted = self.state_inverted(cell)
                    state = {stored: f"(not {variable})" if inverted else variable}
                    state[complement] = variable if inverted else f"(not {variable})"
                    lines.append(f"(define-fun {symbol} () Bool {smt_term(self.tree(cell.outputs[pin]), state)})")
                    names[current] = symbol
                else:
                    names[current] = variable
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell = self.cells[instance.master]
            inputs = [instance.pins[name] for name in cell.inputs if name in instance.pins]
            pending = [item for item in inputs if item not in names]
            if pending:
                stack.extend(pending)
                continue
            function = cell.outputs[re.sub(r"\[\d+\]$", "", pin)]
            pins = {name: names[instance.pins[name]] for name in cell.inputs if name in instance.pins}
            lines.append(f"(define-fun {symbol} () Bool {smt_term(self.tree(function), pins)})")
            names[current] = symbol
            stack.pop()
        return names[net]

    def registers(self):
        found = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            if cell is not None and cell.sequential and "D" in instance.pins:
                found[register_key(instance.name)] = instance
        return found

    def is_combinational(self, instance):
        cell = self.cells.get(instance.master)
        return cell is not None and not cell.sequential and not cell.name.startswith("ICG") \
            and all(function is not None for function in cell.outputs.values())


# the transplant

class Transplant:
    def __init__(self, placed, changed, targets, prefix, same, draws):
        self.placed = placed
        self.changed = changed
        self.prefix = prefix
        self.same = same
        self.draw = draws[0]
        self.checks = draws[1:]
        self.new_flops = {key for key, _, old in targets if old is None}
        self.solver_calls = 0
        self.solver_open = 0
        self.placed.start(self.draw)
        self.by_value = {}
        nets = list(placed.driver) + [port for direction, port in placed.ports if direction == "input"]
        for net in nets:
            self.by_value.setdefault(placed.value(net), []).append(net)

    def new_net(self, net):
        return self.prefix + "net_" + re.sub(r"[^\w]", "_", net)

    def copy_name(self, instance):
        return self.prefix + re.sub(r"[^\w]", "_", instance.name)

    def exact(self, new, old, inverted):
        """Both nets agree, or disagree if inverted, on every value of the free inputs: by trying them all
        where they are few, else by the solver."""
        new_keys = self.changed.support(new, EXHAUSTIVE_INPUTS)
        old_keys = self.placed.support(old, EXHAUSTIVE_INPUTS)
        if new_keys is None or old_keys is None or len(new_keys | old_keys) > EXHAUSTIVE_INPUTS:
            return self.proved(new, old, inverted)
        every = Exhaustive(new_keys | old_keys)
        self.changed.start(every)
        self.placed.start(every)
        expected = self.changed.value(new)
        if inverted:
            expected = ~expected & every.mask
        result = self.placed.value(old) == expected
        for design in (self.changed, self.placed):
            design.forget(every)
            design.start(self.draw)
        return result

    def proved(self, new, old, inverted):
        lines = []
        free = set()
        new_term = self.changed.smt(new, "changed ", lines, free)
        old_term = self.placed.smt(old, "placed ", lines, free)
        relation = "distinct" if not inverted else "="
        lines.append(f"(assert ({relation} {new_term} {old_term}))")
        lines.append("(check-sat)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2") as problem:
            problem.write("\n".join(lines) + "\n")
            problem.flush()
            answer = subprocess.run(["z3", f"-T:{SOLVER_SECONDS}", problem.name], capture_output=True, text=True)
        self.solver_calls += 1
        verdict = answer.stdout.strip().splitlines()[-1] if answer.stdout.strip() else "error"
        if verdict not in ("sat", "unsat"):
            self.solver_open += 1
        return verdict == "unsat"

    def alike(self, new, old, inverted):
        """The nets agree on the words of the other rounds too."""
        result = True
        for draw in self.checks:
            self.changed.start(draw)
            self.placed.start(draw)
            expected = self.changed.value(new)
            if inverted:
                expected = ~expected & draw.mask
            if self.placed.value(old) != expected:
                result = False
                break
        self.changed.start(self.draw)
        self.placed.start(self.draw)
        return result

    def cut(self, net):
        """A net of the placed netlist equal to this one, with its polarity, or None."""
        if net in self.same:
            return self.same[net], False
        value = self.changed.value(net)
        for inverted, wanted in ((False, value), (True, ~value & MASK)):
            for old in self.by_value.get(wanted, ()):
                if self.alike(net, old, inverted) and self.exact(net, old, inverted):
                    return old, inverted
        return None

    def run(self, targets):
        self.changed.start(self.draw)
        self.placed.start(self.draw)
        self.mapped = {}
        self.cuts = []
        self.copied = []
        self.inverters = []
        copied_names = set()
        for _, instance, _ in targets:
            stack = [instance.pins["D"]]
            while stack:
                current = stack[-1]
                if current in self.mapped:
                    stack.pop()
                    continue
                driver = self.changed.driver.get(current)
                if driver is not None and register_key(driver[0].name) in self.new_flops:
                    self.mapped[current] = self.new_net(current)
                    stack.pop()
                    continue
                found = self.cut(current)
                if found is not None:
                    old, inverted = found
                    self.cuts.append((current, old, inverted))
                    if inverted:
                        self.mapped[current] = self.new_net(current)
                        self.inverters.append((self.new_net(current) + "_inverter", old, self.new_net(current)))
                    else:
                        self.mapped[current] = old
                    stack.pop()
                    continue
                if driver is None or not self.changed.is_combinational(driver[0]):
                    sys.exit(f"net {current} of the changed netlist has no exact equal in the placed one")
                cell = driver[0]
                inputs = [cell.pins[pin] for pin in self.changed.cells[cell.master].inputs if pin in cell.pins]
                pending = [net for net in inputs if net not in self.mapped]
                if pending:
                    stack.extend(pending)
                    continue
                if cell.name not in copied_names:
                    copied_names.add(cell.name)
                    self.copied.append(cell)
                for pin in self.changed.cells[cell.master].outputs:
                    if pin in cell.pins:
                        self.mapped[cell.pins[pin]] = self.new_net(cell.pins[pin])
                stack.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, type=Path, help="netlist written from the placed database")
    parser.add_argument("--changed", required=True, type=Path, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--scope", action="append", default=[], help="only registers whose names start so may change")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a net that the placed netlist holds inverted")
    parser.add_argument("--tcl", required=True, type=Path, help="edit list for the layout script")
    parser.add_argument("--same", action="append", default=[], metavar="NET=REGISTER",
                        help="the kept nets NET[i] equal the data inputs of the placed registers REGISTER[i]")
    arguments = parser.parse_args()

    cells = netlist_cells((arguments.placed, arguments.changed), arguments.liberty)

    placed = Design(arguments.placed, cells)
    changed = Design(arguments.changed, cells)

    # changed and new registers, on several rounds
    placed_registers = placed.registers()
    changed_registers = changed.registers()
    # registers that the change drops, which the layout takes out once nothing reads them
    missing = sorted(set(placed_registers) - set(changed_registers))
    outside = [key for key in missing if arguments.scope and not key.startswith(tuple(arguments.scope))]
    if outside:
        sys.exit(f"registers of the placed netlist missing from the changed one: {outside[:10]}")
    arguments.removed = [placed_registers[key].name for key in missing]
    draws = [Round(seed) for seed in range(4)]
    differing = set()
    for draw in draws:
        placed.start(draw)
        changed.start(draw)
        for key, instance in changed_registers.items():
            old = placed_registers.get(key)
            if old is None or placed.value(old.pins["D"]) != changed.value(instance.pins["D"]):
                differing.add(key)
    # A register whose data reads a dropped or a new register differs, even where the random words never
    # reach the input values that tell them apart (the top bits of a counter, say).
    differing |= data_readers(placed, [placed_registers[key] for key in missing]) & set(changed_registers)
    differing |= data_readers(changed, [changed_registers[key] for key in changed_registers
                                        if key not in placed_registers])
    targets = [(key, changed_registers[key], placed_registers.get(key)) for key in sorted(differing)]
    outside = [key for key in differing if arguments.scope and not key.startswith(tuple(arguments.scope))]
    if outside:
        sys.exit(f"registers change outside {', '.join(arguments.scope)}: {sorted(outside)[:10]}")
    print(f"changed registers {sum(old is not None for _, _, old in targets)}, new registers "
          f"{sum(old is None for _, _, old in targets)}, removed registers {len(missing)}")

    # declared cuts, which every round must confirm
    same = {}
    for pair in arguments.same:
        net_prefix, register_prefix = pair.split("=")
        for net in changed.driver:
            match = re.fullmatch(re.escape(net_prefix) + r"(\[\d+\])?", net)
            if match:
                register = placed_registers.get(register_prefix + (match.group(1) or ""))
                if register is None:
                    sys.exit(f"no placed register {register_prefix}{match.group(1) or ''} for {net}")
                same[net] = register.pins["D"]
    if arguments.same and not same:
        sys.exit("no kept net matches --same")
    for draw in draws:
        placed.start(draw)
        changed.start(draw)
        wrong = [net for net, old in same.items() if changed.value(net) != placed.value(old)]
        if wrong:
            sys.exit(f"kept nets differ from the placed data inputs: {wrong[:5]}")

    transplant = Transplant(placed, changed, targets, arguments.prefix, same, draws)
    transplant.run(targets)
    write_edits(arguments, transplant, targets, placed, changed)
    print(f"cells copied {len(transplant.copied)}, inverters {len(transplant.inverters)}, cuts "
          f"{len(transplant.cuts)} ({len(same)} declared), solver calls {transplant.solver_calls} "
          f"({transplant.solver_open} without an answer), written to {arguments.tcl}")
    for instance in transplant.copied:
        print(f"  copy {instance.master} {instance.name}")
    return 0


def write_edits(arguments, transplant, targets, placed, changed):
    mapped = transplant.mapped
    lines = ["set eco_cells {"]
    for instance in transplant.copied:
        lines.append(f"  {{{transplant.copy_name(instance)} {instance.master}}}")
    for name, _, _ in transplant.inverters:
        lines.append(f"  {{{name} {arguments.inverter}}}")
    for key, instance, old in targets:
        if old is None:
            lines.append(f"  {{{instance.name} {instance.master}}}")
    lines.append("}")

    lines.append("set eco_connections {")
    for instance in transplant.copied:
        for pin, net in sorted(instance.pins.items()):
            lines.append(f"  {{{transplant.copy_name(instance)} {pin} {{{mapped[net]}}}}}")
    for name, source, output in transplant.inverters:
        lines.append(f"  {{{name} A {{{source}}}}}")
        lines.append(f"  {{{name} Y {{{output}}}}}")
    for key, instance, old in targets:
        if old is None:
            for pin, net in sorted(instance.pins.items()):
                if pin == "CLK":
                    target = placed_clock(placed, key, changed, instance)
                else:
                    target = mapped.get(net, transplant.new_net(net))
                lines.append(f"  {{{instance.name} {pin} {{{target}}}}}")
    lines.append("}")

    lines.append("set eco_rewired {")
    for key, instance, old in targets:
        if old is not None:
            lines.append(f"  {{{old.name} D {{{mapped[instance.pins['D']]}}}}}")
    lines.append("}")

    # placed registers that share a new register's clock and unit, for the layout to take the nearest one's
    # clock leaf and scan chain
    lines.append("set eco_clock_peers {")
    for key, instance, old in targets:
        if old is None:
            peers = " ".join(peer.name for peer in clock_peers(placed, key, changed, instance))
            lines.append(f"  {{{instance.name} {{{peers}}}}}")
    lines.append("}")

    lines.append("set eco_removed_registers {")
    for name in arguments.removed:
        lines.append(f"  {{{name}}}")
    lines.append("}")

    # registers whose kind the change alters keep their data but take the synthesized name
    lines.append("set eco_renamed {")
    placed_registers = placed.registers()
    for key, instance in sorted(changed.registers().items()):
        old = placed_registers.get(key)
        if old is not None and old.name != instance.name:
            lines.append(f"  {{{old.name} {instance.name}}}")
    lines.append("}")
    arguments.tcl.write_text("\n".join(lines) + "\n")


def data_readers(design, registers):
    """Registers whose data input reads the outputs of the given registers through logic."""
    loads = {}
    for instance in design.instances.values():
        cell = design.cells.get(instance.master)
        if cell is None:
            continue
        for pin in cell.inputs:
            if pin in instance.pins:
                loads.setdefault(instance.pins[pin], []).append((instance, pin))
    found = set()
    seen = set()
    stack = [net for register in registers for pin, net in register.pins.items()
             if pin in design.cells[register.master].outputs]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            if design.cells[instance.master].sequential:
                if pin == "D":
                    found.add(register_key(instance.name))
            elif design.is_combinational(instance):
                stack.extend(net for pin, net in instance.pins.items() if pin in design.cells[instance.master].outputs)
    return found


def clock_peers(placed, key, changed, instance):
    clock = instance.pins["CLK"]
    unit = key.rsplit(".", 1)[0]
    placed_registers = placed.registers()
    peers = [placed_registers[name] for name, other in changed.registers().items()
             if other.pins.get("CLK") == clock and name.startswith(unit + ".") and name in placed_registers]
    if not peers:
        sys.exit(f"no placed register of {unit} shares the clock of {key}")
    return peers


def placed_clock(placed, key, changed, instance):
    """Clock net of a new register: that of a placed register of the same unit on the same clock."""
    clock = instance.pins["CLK"]
    unit = key.rsplit(".", 1)[0]
    placed_registers = placed.registers()
    for name, other in changed.registers().items():
        if other.pins.get("CLK") == clock and name.startswith(unit + ".") and name in placed_registers:
            return placed_registers[name].pins["CLK"]
    sys.exit(f"no placed register of {unit} shares the clock of {key}")


if __name__ == "__main__":
    sys.exit(main())
