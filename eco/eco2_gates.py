"""Change 2 (escaped-segment count) as gates mapped by hand onto the netlist of a placed database, written as
the same Tcl lists that eco/eco1_cones.py writes for the layout script.

The existing nets are found from register names: a wanted function of a few registers' outputs is looked up
among the nets that logic drives from them, tried on every value of those outputs.
"""

import argparse
import re
import sys
from pathlib import Path

from eco1_cones import evaluate, netlist_cells, parse_function, parse_netlist, register_key, Design, Round

FLOP = "DFFHQNx1_ASAP7_75t_R"
COUNT_BITS = 16
ESCAPE_ADDRESS = 0x07
STATUS_ADDRESS = 0x04
LOCAL_PINS = 8
# bits that one new select gate drives, so that its output net stays within LOCAL_PINS
GROUP_BITS = 4

# A new register takes its clock leaf and chain place from the nearest placed register of its stage.
KIN = [("u_enc.escape", r"u_enc\.(valid_q|frame_first_q|line_first_q|line_last_q)\[([7-9]|10)\]$"),
       ("u_config.enc_escapes", r"u_config\.(enc_flags|enc_count)\["),
       ("u_config.status_hold", r"u_config\.status_hold\["),
       ("u_config.ring_escape", r"u_config\.ring_(status_flags|enc_frames|dec_frames)\[")]

MASTERS = ["NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "OR3x2_ASAP7_75t_R", "OR4x2_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "OR3x1_ASAP7_75t_R",
           "OR4x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "XNOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
           "OAI22x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "AO221x1_ASAP7_75t_R"]


class Netlist:
    def __init__(self, path, cells):
        instances, self.ports = parse_netlist(path)
        self.instances = {name: instance for name, instance in instances.items() if instance.pins}
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.registers = {}
        for instance in self.instances.values():
            if cells[instance.master].sequential and "D" in instance.pins:
                self.registers[register_key(instance.name)] = instance
        self.trees = {}

    def register(self, key):
        if key not in self.registers:
            sys.exit(f"no register {key} in the placed netlist")
        return self.registers[key]

    def output(self, key):
        return self.register(key).pins["QN"]

    def function(self, instance, pin):
        text = self.cells[instance.master].outputs[pin]
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def combinational(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        cell = self.cells[instance.master]
        if cell.sequential or cell.name.startswith("ICG") or cell.outputs[pin] is None:
            return None
        return driver

    def value(self, net, sources, mask, memo):
        """Value of a net over words given for its sources, or None where its cone leaves them."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in sources:
                memo[current] = sources[current]
                stack.pop()
                continue
            driver = self.combinational(current)
            if driver is None:
                return None
            instance, pin = driver
            inputs = [instance.pins[name] for name in self.cells[instance.master].inputs if name in instance.pins]
            pending = [other for other in inputs if other not in memo]
            if pending and len(stack) > 64:
                return None
            if pending:
                stack.extend(pending)
                continue
            values = {name: memo[instance.pins[name]] for name in self.cells[instance.master].inputs
                      if name in instance.pins}
            if any(value is None for value in values.values()):
                memo[current] = None
            else:
                memo[current] = evaluate(self.function(instance, pin), values, mask)
            stack.pop()
        return memo[net]

    def cone(self, net, depth):
        """Nets that logic drives within depth levels before a net."""
        found = set()
        level = {net}
        for _ in range(depth + 1):
            following = set()
            for current in level:
                if current in found:
                    continue
                found.add(current)
                driver = self.combinational(current)
                if driver is not None:
                    instance, _ = driver
                    following.update(instance.pins[name] for name in self.cells[instance.master].inputs
                                     if name in instance.pins)
            level = following
        return found

    def fanout(self, nets, depth):
        """Nets that logic drives within depth levels after the given nets."""
        found = set(nets)
        level = set(nets)
        for _ in range(depth):
            following = set()
            for current in level:
                for instance, _ in self.loads.get(current, ()):
                    cell = self.cells[instance.master]
                    if cell.sequential or cell.name.startswith("ICG"):
                        continue
                    following.update(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
            following -= found
            found |= following
            level = following
        return found


class Table:
    """Every value of a few source nets, one a bit."""

    def __init__(self, sources):
        self.sources = list(sources)
        self.bits = 1 << len(self.sources)
        self.mask = (1 << self.bits) - 1
        self.words = {}
        for index, net in enumerate(self.sources):
            word = 0
            for bit in range(self.bits):
                if (bit >> index) & 1:
                    word |= 1 << bit
            self.words[net] = word

    def word(self, function):
        result = 0
        for bit in range(self.bits):
            levels = {net: bool((bit >> index) & 1) for index, net in enumerate(self.sources)}
            if function(levels):
                result |= 1 << bit
        return result


def drive(netlist, net):
    driver = netlist.driver.get(net)
    match = re.search(r"x(\d+)", driver[0].master.split("_")[0]) if driver else None
    return int(match.group(1)) if match else 0


def find(netlist, sources, function, candidates, wanted=True, strong=False):
    """An existing net that equals function (or its complement if wanted is False) of the sources."""
    table = Table(sources)
    target = table.word(function)
    if not wanted:
        target = ~target & table.mask
    matches = []
    for net in sorted(candidates):
        if net in sources:
            continue
        if netlist.value(net, table.words, table.mask, {}) == target:
            matches.append(net)
    if not matches:
        return None
    # the net with the fewest loads keeps the added load off the busy ones, unless many loads are added
    if strong:
        return min(matches, key=lambda net: (-drive(netlist, net), len(netlist.loads.get(net, ())), net))
    return min(matches, key=lambda net: (len(netlist.loads.get(net, ())), net))


def reset_tree(netlist, root):
    """Nets of a reset's buffer tree with their polarity against the root."""
    polarity = {root: True}
    level = [root]
    while level:
        following = []
        for net in level:
            for instance, pin in netlist.loads.get(net, ()):
                if not re.match(r"^(BUF|INV)x", instance.master):
                    continue
                output = instance.pins.get("Y")
                if output is None or output in polarity:
                    continue
                polarity[output] = polarity[net] != instance.master.startswith("INV")
                following.append(output)
        level = following
    return polarity


def reset_net(netlist, tree, same, anchors):
    """The net of the reset tree with the wanted polarity that lies closest before the anchors' data inputs."""
    level = {netlist.register(key).pins["D"] for key in anchors if key in netlist.registers}
    seen = set()
    for _ in range(8):
        found = [net for net in level if tree.get(net) is same]
        if found:
            return min(found, key=lambda net: (len(netlist.loads.get(net, ())), net))
        seen |= level
        following = set()
        for net in level:
            driver = netlist.combinational(net)
            if driver is not None:
                instance, _ = driver
                following.update(instance.pins[name] for name in netlist.cells[instance.master].inputs
                                 if name in instance.pins)
        level = following - seen
    sys.exit(f"no reset net before {', '.join(anchors)}")


def clock_root(netlist, net, roots={}):
    """The clock port behind a clock net, and whether a clock gate lies on the way."""
    start = net
    if start not in roots:
        gated = False
        while net in netlist.driver:
            instance, _ = netlist.driver[net]
            if instance.master.startswith("ICG"):
                gated = True
                net = instance.pins["CLK"]
            else:
                net = instance.pins["A"]
        roots[start] = (net, gated)
    return roots[start]


def scan_chains(netlist):
    """Registers of each scan chain, traced back from its scan output."""
    chains = {}
    for direction, port in netlist.ports:
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if direction != "output" or not match:
            continue
        net = port
        members = []
        while net in netlist.driver:
            instance, _ = netlist.driver[net]
            if netlist.cells[instance.master].sequential:
                members.append(instance)
                net = instance.pins["SI"]
            else:
                net = instance.pins["A"]
        chains[int(match.group(1))] = members
    return chains


def scan_buffer(netlist, instance):
    """A buffer whose output reaches only scan inputs and scan outputs, through buffers."""
    if not re.match(r"(BUF|HB)", instance.master):
        return False
    net = instance.pins["Y"]
    if any(direction == "output" and port == net for direction, port in netlist.ports):
        return True
    loads = netlist.loads.get(net, [])
    return bool(loads) and all(pin == "SI" or scan_buffer(netlist, load) for load, pin in loads)


class Edit:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.connections = []
        self.rewired = []
        self.peers = []
        self.removed = []
        self.groups = []

    def net(self, name):
        return self.prefix + name

    # A cell and its output net take different names, because a netlist reader may keep the two in one
    # name space.
    def gate(self, name, master, pins):
        self.cells.append((self.prefix + "g_" + name, master))
        for pin, net in pins.items():
            self.connections.append((self.prefix + "g_" + name, pin, net))

    def flop(self, name, clock, data, output):
        self.cells.append((name, FLOP))
        self.connections += [(name, "CLK", clock), (name, "D", data), (name, "QN", output)]

    def write(self, path):
        lines = ["set eco_cells {"]
        lines += [f"  {{{name} {master}}}" for name, master in self.cells]
        lines += ["}", "set eco_connections {"]
        lines += [f"  {{{name} {pin} {{{net}}}}}" for name, pin, net in self.connections]
        lines += ["}", "set eco_rewired {"]
        lines += [f"  {{{name} {pin} {{{net}}}}}" for name, pin, net in self.rewired]
        lines += ["}", "set eco_clock_peers {"]
        lines += [f"  {{{name} {{{' '.join(peers)}}}}}" for name, peers in self.peers]
        lines += ["}", "set eco_removed_registers {"]
        lines += [f"  {{{name}}}" for name in self.removed]
        lines += ["}", "set eco_renamed {", "}"]
        path.write_text("\n".join(lines) + "\n")


def literal_cover(netlist, address, literals, candidates):
    """Existing nets that are each an OR of some of the literals, covering all of them with few nets. A
    literal is a register key and the level at which it counts; the register's own output is one."""
    sources = [netlist.output(key) for key in address]
    table = Table(sources)
    words = {}
    for key, level in literals:
        net = netlist.output(key)
        words[(key, level)] = table.word(lambda levels, net=net, level=level: levels[net] != level)
    covers = {}
    for (key, level), word in words.items():
        if not level:
            covers[frozenset([(key, level)])] = netlist.output(key)
    for net in sorted(candidates):
        if net in sources:
            continue
        value = netlist.value(net, table.words, table.mask, {})
        if value is None or value == 0:
            continue
        inside = frozenset(item for item, word in words.items() if word & ~value & table.mask == 0)
        union = 0
        for item in inside:
            union |= words[item]
        if inside and union == value and inside not in covers:
            covers[inside] = net
    chosen = []
    left = set(literals)
    while left:
        best = max(covers, key=lambda group: (len(group & left), -len(netlist.loads.get(covers[group], ()))))
        if not best & left:
            missing = ", ".join(f"{key}={int(level)}" for key, level in sorted(left))
            sys.exit(f"no net gives the address literals {missing}")
        chosen.append(covers[best])
        left -= best
    return chosen


def or_tree(edit, name, nets):
    """One OR cell of up to four inputs, or a small tree of them."""
    masters = {2: "OR2x2_ASAP7_75t_R", 3: "OR3x2_ASAP7_75t_R", 4: "OR4x2_ASAP7_75t_R"}
    if len(nets) == 1:
        return nets[0]
    if len(nets) > 4:
        nets = [or_tree(edit, f"{name}_{index}", nets[index:index + 4]) for index in range(0, len(nets), 4)]
        return or_tree(edit, name, nets)
    output = edit.net(name)
    pins = dict(zip("ABCD", nets))
    pins["Y"] = output
    edit.gate(name, masters[len(nets)], pins)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, type=Path, help="netlist written from the start database")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--tcl", required=True, type=Path, help="edit list for the layout script")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--changed", type=Path,
                        help="synthesized netlist of the changed RTL, whose next states the edit is simulated against")
    arguments = parser.parse_args()

    netlists = [arguments.placed] + ([arguments.changed] if arguments.changed else [])
    cells = netlist_cells(netlists, arguments.liberty, {FLOP} | set(MASTERS))
    netlist = Netlist(arguments.placed, cells)
    edit = Edit(arguments.prefix)

    build(netlist, edit)
    placement_order(netlist, edit)
    edit.write(arguments.tcl)

    counts = {}
    for _, master in edit.cells:
        counts[master] = counts.get(master, 0) + 1
    print(f"cells added {len(edit.cells)}: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    print(f"pins rewired {len(edit.rewired)}, registers removed {len(edit.removed)}, written to {arguments.tcl}")

    if arguments.changed:
        return check(netlist, edit, Design(arguments.changed, cells))
    return 0


def build(netlist, edit):
    core_tree = reset_tree(netlist, netlist.instances["u_core_reset.u_bypass"].pins["Y"])
    ring_tree = reset_tree(netlist, netlist.instances["u_ring_reset.u_bypass"].pins["Y"])
    core_reset_n = netlist.instances["u_core_reset.u_bypass"].pins["Y"]
    ring_reset_n = netlist.instances["u_ring_reset.u_bypass"].pins["Y"]

    # register outputs
    valid = netlist.output("u_enc.valid_q[8]")
    advance = netlist.output("u_enc.u_input.advance_q")
    frame_first = netlist.output("u_enc.frame_first_q[8]")
    mode = [netlist.output(f"u_enc.u_escape.mode_q[{bit}]") for bit in range(2)]
    old_start = netlist.register("u_enc.u_input.frame_start_q")

    count = [f"u_enc.escape_count_q[{bit}]$_SDFFE_PP0P_" for bit in range(COUNT_BITS)]
    overflow = "u_enc.escape_overflow_q$_SDFFE_PP0P_"
    frame = [f"u_config.enc_escapes[{bit}]$_DFFE_PP_" for bit in range(COUNT_BITS + 1)]
    hold = [f"u_config.status_hold[{39 + bit}]$_DFFE_PP_" for bit in range(COUNT_BITS + 1)]
    ring = [f"u_config.ring_escapes[{bit}]$_SDFFE_PP0P_" for bit in range(COUNT_BITS)] + \
           ["u_config.ring_escape_overflow$_SDFFE_PP0P_"]
    for name in count + [overflow] + frame + hold + ring:
        if register_key(name) in netlist.registers:
            sys.exit(f"register {name} is in the placed netlist already")
    count_n = [edit.net(f"escape_count_n_{bit}") for bit in range(COUNT_BITS)]
    overflow_n = edit.net("escape_overflow_n")
    frame_n = [edit.net(f"enc_escapes_n_{bit}") for bit in range(COUNT_BITS + 1)]
    hold_n = [edit.net(f"status_hold_n_{39 + bit}") for bit in range(COUNT_BITS + 1)]
    ring_n = [edit.net(f"ring_escapes_n_{bit}") for bit in range(COUNT_BITS)] + [edit.net("ring_escape_overflow_n")]

    # section passing E7 and the frame's first one
    near = netlist.fanout([valid, advance], 2)
    passing_n = find(netlist, [valid, advance], lambda v: v[valid] or v[advance], near)
    if passing_n is None:
        passing_n = edit.net("passing_n")
        edit.gate("passing_n", "OR2x2_ASAP7_75t_R", {"A": valid, "B": advance, "Y": passing_n})
    start_sources = [valid, advance, frame_first]
    near = netlist.fanout(start_sources, 3)
    start_p = find(netlist, start_sources, lambda v: not (v[valid] or v[advance] or v[frame_first]), near)
    start_n = find(netlist, start_sources, lambda v: v[valid] or v[advance] or v[frame_first], near)
    if start_n is None:
        start_n = edit.net("frame_start_n")
        edit.gate("frame_start_n", "OR2x2_ASAP7_75t_R", {"A": passing_n, "B": frame_first, "Y": start_n})

    # the snapshot's loads of the removed register take the new frame start, which has its polarity; its
    # scan path (the next register's SI, or a buffer that the hold repair put in front of it) stays for the
    # stage, which joins it to the removed register's own scan input
    for instance, pin in netlist.loads[old_start.pins["QN"]]:
        if pin != "SI" and not scan_buffer(netlist, instance):
            edit.rewired.append((instance.name, pin, start_n))
    edit.removed.append(old_start.name)

    # live count: a carry chain from the escape flag, saturating where it runs through all ones
    anchors = ["u_enc.valid_q[8]", "u_enc.valid_q[9]", "u_enc.u_input.valid_q"]
    reset_n = reset_net(netlist, core_tree, True, anchors)
    reset = reset_net(netlist, core_tree, False, anchors)
    print(f"core reset {reset}, inverted {reset_n}")
    clear = edit.net("count_clear")
    if start_p is not None:
        edit.gate("count_clear", "OR2x2_ASAP7_75t_R", {"A": reset, "B": start_p, "Y": clear})
    else:
        edit.gate("count_clear", "NAND2x2_ASAP7_75t_R", {"A": reset_n, "B": start_n, "Y": clear})
    escape_n = edit.net("escape_n")
    edit.gate("escape_n", "OR3x1_ASAP7_75t_R", {"A": passing_n, "B": mode[0], "C": mode[1], "Y": escape_n})
    carry_n = [escape_n]
    for bit in range(COUNT_BITS):
        output = edit.net(f"carry_n_{bit + 1}")
        edit.gate(f"carry_n_{bit + 1}", "OR2x2_ASAP7_75t_R", {"A": carry_n[-1], "B": count_n[bit], "Y": output})
        carry_n.append(output)
    full = carry_n[COUNT_BITS]
    kept = edit.net("count_kept_0")
    edit.gate("count_kept_0", "NOR2x1_ASAP7_75t_R", {"A": count_n[0], "B": clear, "Y": kept})
    for bit in range(COUNT_BITS):
        toggle_n = edit.net(f"count_sum_n_{bit}")
        if bit == 0:
            edit.gate("count_sum_n_0", "XOR2x1_ASAP7_75t_R", {"A": kept, "B": escape_n, "Y": toggle_n})
        else:
            edit.gate(f"count_sum_n_{bit}", "XNOR2x1_ASAP7_75t_R",
                      {"A": count_n[bit], "B": carry_n[bit], "Y": toggle_n})
        data = edit.net(f"count_next_{bit}")
        edit.gate(f"count_next_{bit}", "AOI21x1_ASAP7_75t_R",
                  {"A1": full, "A2": toggle_n, "B": reset if bit == 0 else clear, "Y": data})
        edit.flop(count[bit], netlist.register("u_enc.valid_q[8]").pins["CLK"], data, count_n[bit])
    data = edit.net("overflow_next")
    edit.gate("overflow_next", "AOI21x1_ASAP7_75t_R", {"A1": overflow_n, "A2": full, "B": clear, "Y": data})
    edit.flop(overflow, netlist.register("u_enc.valid_q[8]").pins["CLK"], data, overflow_n)

    # completed-frame copy, under the selects of the snapshot's encoder flags: they keep their value but at
    # a start of frame, take the encoder's at its own start and clear at the decoder's first one after a
    # core reset. The keep select reads the old start, whose loads take the new one above.
    flags = netlist.register("u_config.enc_flags[0]")
    flag_cone = netlist.cone(flags.pins["D"], 4)
    old_n = old_start.pins["QN"]
    restart_n = netlist.output("u_config.status_restart")
    decoder_n = netlist.output("u_dec.frame_start")
    keep_sources = [old_n, decoder_n, restart_n, core_reset_n]

    def keep(v):
        frame_start = v[core_reset_n] and not (v[old_n] and v[decoder_n])
        return not frame_start or (v[restart_n] and v[old_n])

    keep_p = find(netlist, keep_sources, keep, flag_cone)
    keep_n = find(netlist, keep_sources, keep, flag_cone, wanted=False)
    if keep_p is None or keep_n is None:
        sys.exit("no keep select of the encoder flags' snapshot")
    take_n = edit.net("escapes_take_n")
    edit.gate("escapes_take_n", "OR2x2_ASAP7_75t_R", {"A": start_n, "B": keep_p, "Y": take_n})
    copy_sources = count_n + [overflow_n]
    for bit in range(COUNT_BITS + 1):
        data = edit.net(f"enc_escapes_next_{bit}")
        edit.gate(f"enc_escapes_next_{bit}", "OAI22x1_ASAP7_75t_R",
                  {"A1": take_n, "A2": copy_sources[bit], "B1": keep_n, "B2": frame_n[bit], "Y": data})
        edit.flop(frame[bit], flags.pins["CLK"], data, frame_n[bit])

    # held snapshot word: loaded at a post, kept otherwise, and cleared while the ring reset, brought to
    # core_clk, is low
    last = netlist.register("u_config.status_hold[38]")
    dirty = netlist.output("u_config.status_dirty")
    toggle = netlist.output("u_config.status_toggle")
    ack = netlist.output("u_config.u_status_ack_sync.second_stage")
    link = netlist.output("u_config.u_ring_reset_sync.second_stage")
    post_sources = [dirty, toggle, ack, link]

    def post(v):
        return not v[dirty] and v[toggle] == v[ack] and not v[link]

    def hold_keep(v):
        return not v[link] and not post(v)

    hold_cone = netlist.cone(last.pins["D"], 3)
    # An inverted post is made where synthesis has none, a gate for each few bits, because the layout script
    # places a new cell by its neighbours on small nets.
    found = find(netlist, post_sources, post, hold_cone, wanted=False, strong=True)
    post_n = [found] * (COUNT_BITS + 1)
    if found is None:
        post_p = find(netlist, post_sources, post, hold_cone, strong=True)
        if post_p is None:
            sys.exit("no post select of the held status word")
        for bit in range(COUNT_BITS + 1):
            group = bit // GROUP_BITS
            post_n[bit] = edit.net(f"hold_post_n_{group}")
            if bit % GROUP_BITS == 0:
                edit.gate(f"hold_post_n_{group}", "INVx1_ASAP7_75t_R", {"A": post_p, "Y": post_n[bit]})
    hold_keep_n = find(netlist, post_sources, hold_keep, hold_cone, wanted=False, strong=True)
    if hold_keep_n is None:
        sys.exit("no keep select of the held status word")
    for bit in range(COUNT_BITS + 1):
        data = edit.net(f"status_hold_next_{39 + bit}")
        edit.gate(f"status_hold_next_{39 + bit}", "OAI22x1_ASAP7_75t_R",
                  {"A1": post_n[bit], "A2": frame_n[bit], "B1": hold_keep_n, "B2": hold_n[bit], "Y": data})
        edit.flop(hold[bit], last.pins["CLK"], data, hold_n[bit])

    # ring side, with the take of the ring's status flags
    # The selects are made again from the toggle compare, whose nets are small, because the layout script
    # places a new cell only by its neighbours on small nets.
    flag_ring = netlist.register("u_config.ring_status_flags[6]")
    seen = netlist.output("u_config.status_seen")
    synced = netlist.output("u_config.u_status_toggle_sync.second_stage")
    ring_cone = netlist.cone(flag_ring.pins["D"], 3)
    take = find(netlist, [seen, synced], lambda v: v[seen] != v[synced], ring_cone)
    keep = find(netlist, [seen, synced], lambda v: v[seen] == v[synced], ring_cone)
    if take is None or keep is None:
        sys.exit("no take of the ring's status registers")
    ring_reset_n_near = reset_net(netlist, ring_tree, True, ["u_config.ring_status_flags[6]"])
    ring_take_n = edit.net("ring_take_n")
    ring_keep_n = edit.net("ring_keep_n")
    edit.gate("ring_take_n", "NAND2x2_ASAP7_75t_R", {"A": take, "B": ring_reset_n_near, "Y": ring_take_n})
    edit.gate("ring_keep_n", "NAND2x2_ASAP7_75t_R", {"A": keep, "B": ring_reset_n_near, "Y": ring_keep_n})
    for bit in range(COUNT_BITS + 1):
        data = edit.net(f"ring_escapes_next_{bit}")
        edit.gate(f"ring_escapes_next_{bit}", "OAI22x1_ASAP7_75t_R",
                  {"A1": ring_take_n, "A2": hold_n[bit], "B1": ring_keep_n, "B2": ring_n[bit], "Y": data})
        edit.flop(ring[bit], flag_ring.pins["CLK"], data, ring_n[bit])

    # ring node reads: the base's read data is 0 at ESCAPES and at STATUS bit 15, so the new bits are an OR
    # into the read data register's next state under the select that loads it with read data
    data_regs = [netlist.register(f"u_ring.data_reg[{bit}]") for bit in range(16)]
    read_cone = set()
    for register in data_regs:
        read_cone |= netlist.cone(register.pins["D"], 8)
    header_sources = [netlist.output(f"u_ring.{name}") for name in
                      ("after_header", "execute", "execute_write", "idle_seen", "previous_valid")]
    after, execute, write, idle, previous = header_sources
    valid_net = "ring_in_valid"
    read_sources = header_sources + [valid_net, ring_reset_n]

    def read_beat(v):
        header = v[valid_net] and v[previous] and not v[idle]
        beat = v[valid_net] and not v[after]
        return v[ring_reset_n] and not header and beat and not v[execute] and v[write]

    # Where synthesis folds the reset into the data register's last gate, the select without it is taken
    # and the reset is added to it.
    read_select = find(netlist, read_sources, read_beat, read_cone)
    if read_select is None:
        live_sources = header_sources + [valid_net]

        def read_beat_live(v):
            return read_beat({**v, ring_reset_n: True})

        live = find(netlist, live_sources, read_beat_live, read_cone)
        if live is None:
            sys.exit("no read select of the ring node's data register")
        live_reset_n = reset_net(netlist, ring_tree, True, ["u_ring.data_reg[0]"])
        read_select = []
        for bit in range(16):
            group = bit // GROUP_BITS
            read_select.append(edit.net(f"read_select_{group}"))
            if bit % GROUP_BITS == 0:
                edit.gate(f"read_select_{group}", "AND2x2_ASAP7_75t_R", {"A": live, "B": live_reset_n, "Y": read_select[-1]})
    else:
        read_select = [read_select] * 16

    address = [f"u_ring.execute_address[{bit}]" for bit in range(8)]

    def mismatch(value):
        return [(key, not (value >> bit) & 1) for bit, key in enumerate(address)]

    not_escapes = or_tree(edit, "read_not_escapes", literal_cover(netlist, address, mismatch(ESCAPE_ADDRESS), read_cone))
    not_status = or_tree(edit, "read_not_status", literal_cover(netlist, address, mismatch(STATUS_ADDRESS), read_cone))
    for bit, register in enumerate(data_regs):
        escape = edit.net(f"read_escapes_{bit}")
        edit.gate(f"read_escapes_{bit}", "NOR2x1_ASAP7_75t_R", {"A": not_escapes, "B": ring_n[bit], "Y": escape})
        data = edit.net(f"read_next_{bit}")
        if bit == 15:
            status = edit.net("read_status_15")
            edit.gate("read_status_15", "NOR2x1_ASAP7_75t_R", {"A": not_status, "B": ring_n[16], "Y": status})
            edit.gate(f"read_next_{bit}", "AO221x1_ASAP7_75t_R",
                      {"A1": read_select[bit], "A2": escape, "B1": read_select[bit], "B2": status,
                       "C": register.pins["D"], "Y": data})
        else:
            edit.gate(f"read_next_{bit}", "AO21x1_ASAP7_75t_R",
                      {"A1": read_select[bit], "A2": escape, "B": register.pins["D"], "Y": data})
        edit.rewired.append((register.name, "D", data))

    # clock leaves and scan chains of the new registers
    chains = scan_chains(netlist)
    chain_clock = {}
    for index, members in chains.items():
        roots = {clock_root(netlist, member.pins["CLK"])[0] for member in members}
        chain_clock[index] = roots.pop() if len(roots) == 1 else None
    single = set()
    for index, members in chains.items():
        if chain_clock[index] is not None:
            single.update(member.name for member in members)
    # The new registers of a stage are dealt out over the clock leaves and scan enable nets of their kin,
    # fewest new loads first, because a leaf that takes many of them grows late and fails hold on the paths
    # that end there, and a scan enable net that takes many needs a buffer.
    chain_of = {member.name: index for index, members in chains.items() for member in members}
    added = {}
    enabled = {}
    for name, _, net in [item for item in edit.connections if item[1] == "CLK"]:
        unit = register_key(name).rsplit(".", 1)[0]
        root, _ = clock_root(netlist, net)
        kin = next(pattern for prefix, pattern in KIN if register_key(name).startswith(prefix))
        peers = [instance for key, instance in sorted(netlist.registers.items())
                 if re.match(kin, key) and instance.name in single
                 and clock_root(netlist, instance.pins["CLK"]) == (root, False)]
        if not peers:
            sys.exit(f"no placed register of {unit} on {root} for {name}")
        places = sorted({(peer.pins["CLK"], peer.pins["SE"]) for peer in peers},
                        key=lambda place: (added.get(place[0], 0) + enabled.get(place[1], 0),
                                           len(netlist.loads[place[0]]), place))
        leaf, enable = places[0]
        added[leaf] = added.get(leaf, 0) + 1
        enabled[enable] = enabled.get(enable, 0) + 1
        peers = [peer.name for peer in peers if (peer.pins["CLK"], peer.pins["SE"]) == (leaf, enable)]
        edit.peers.append((name, peers))
        group = (unit, root, tuple(sorted({chain_of[peer] for peer in peers})))
        if group not in edit.groups:
            edit.groups.append(group)
    print("new sinks by clock leaf: " + ", ".join(f"{leaf} {count}" for leaf, count in sorted(added.items())))
    print("new loads by scan enable net: " + ", ".join(f"{net} {count}" for net, count in sorted(enabled.items())))
    for unit, root, indices in edit.groups:
        print(f"new registers of {unit} on {root}: peers on chains {', '.join(map(str, indices))}")


def placement_order(netlist, edit):
    """Orders the new cells outwards from the placed ones. The layout script puts each new cell at the
    median of its neighbours on nets of at most LOCAL_PINS pins, visiting the cells in list order, so a cell
    listed after its placed neighbours has them in time."""
    pins = {}
    anchored = set()
    for net, loads in netlist.loads.items():
        pins[net] = len(loads)
        anchored.add(net)
    for net in netlist.driver:
        pins[net] = pins.get(net, 0) + 1
        anchored.add(net)
    for name, pin, net in edit.rewired:
        pins[netlist.instances[name].pins[pin]] -= 1
        pins[net] = pins.get(net, 0) + 1
        anchored.add(net)
    local = {}
    for name, pin, net in edit.connections:
        pins[net] = pins.get(net, 0) + 1
    for name, pin, net in edit.connections:
        if pin != "CLK":
            local.setdefault(name, set())
            if pins[net] <= LOCAL_PINS:
                local[name].add(net)
    level = [name for name, _ in edit.cells if local[name] & anchored]
    order = []
    reached = set(anchored)
    while level:
        order += level
        for name in level:
            reached |= local[name]
        level = [name for name, _ in edit.cells if name not in order and local[name] & reached]
    stranded = [name for name, _ in edit.cells if name not in order]
    if stranded:
        sys.exit(f"new cells without a placed neighbour: {stranded[:10]}")
    masters = dict(edit.cells)
    edit.cells = [(name, masters[name]) for name in order]


def compare_registers(netlist, instances, changed, prefixes, rounds, draws=()):
    """Registers of the changed netlist with the given name prefixes, those of them missing from an edited
    copy of the placed netlist, and those whose next state differs from the changed netlist's, on the
    random words of the rounds and on any further draws."""
    edited = Design.__new__(Design)
    edited.instances = instances
    edited.ports = netlist.ports
    edited.cells = netlist.cells
    edited.driver = {}
    for instance in instances.values():
        cell = netlist.cells[instance.master]
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                edited.driver[net] = (instance, pin)
    edited.trees = {}
    edited.inverted_state = {}
    edited.caches = {}

    keys = [key for key in changed.registers() if key.startswith(prefixes)]
    placed = edited.registers()
    missing = [key for key in keys if key not in placed]
    wrong = set()
    if missing:
        return keys, missing, wrong
    for draw in [Round(seed) for seed in range(rounds)] + list(draws):
        edited.start(draw)
        changed.start(draw)
        for key in keys:
            if edited.value(placed[key].pins["D"]) != changed.value(changed.registers()[key].pins["D"]):
                wrong.add(key)
    return keys, missing, wrong


def check(netlist, edit, changed):
    """Next states of the edited registers against the changed netlist, on random words."""
    instances = {name: instance for name, instance in netlist.instances.items()}
    for name in edit.removed:
        del instances[name]
    added = {}
    for name, master in edit.cells:
        added[name] = type(next(iter(instances.values())))(name, master, {})
    for name, pin, net in edit.connections:
        added[name].pins[pin] = net
    instances.update(added)
    for name, pin, net in edit.rewired:
        instances[name].pins[pin] = net

    keys, missing, wrong = compare_registers(netlist, instances, changed, ("u_enc.escape", "u_config.", "u_ring."), 4)
    if missing:
        print(f"check: registers missing from the edit: {missing[:10]}")
        return 1
    print(f"check: {len(keys)} registers of u_config, u_ring and the escape count, {len(wrong)} differ")
    for key in sorted(wrong)[:20]:
        print(f"  differs {key}")
    return 1 if wrong else 0

if __name__ == "__main__":
    sys.exit(main())
