#!/usr/bin/env python3
"""Release 1.2 patch on 1.1's netlist, built from register outputs and proven with ABC

    error_log_cones.py OLD.v NEW.v FINAL.v CONES NETLIST [--hold REGISTER=VALUE]... [--state REGISTER]
                       [--reset NET] [--dont-use PATTERNS] [--proof-seconds N] [--join NEW_NET=OLD_NET] [--join-signal OLD_NET] LIBERTY...
"""
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import time

CELL = re.compile(r'^[ \t]*(\w+)[ \t]+(\\?[^\s;]+)[ \t]*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUT = re.compile(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;', re.M)
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SAMPLES = 4096
PROOF_SECONDS = 600

# Cells of the read term
NAND2 = "NAND2x1_ASAP7_75t_R"
OA21 = "OA21x2_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
NOR = {2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}
AND = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R", 5: "AND5x1_ASAP7_75t_R"}
SELECT_LOADS = 16
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


def fail(message):
    sys.exit("error_log_cones: " + message)


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\").replace("\\", "")] = (master, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    ports = []
    for high, low, name in OUTPUT.findall(text):
        name = name.lstrip("\\")
        if high:
            ports.extend("%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.append(name)
    return cells, ports


def register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def base(name):
    return name.split("$")[0]


def family(master):
    return re.sub(r"x[\dp].*$", "", master)


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def tail(name):
    return re.sub(r"[^0-9A-Za-z]+", "_", name).rstrip("_")


def functions(paths):
    """Output functions of the cells, from Liberty"""
    found = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?(?<![_a-z])function\s*:\s*"([^"]+)"', cell):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                found.setdefault(name, {})[pin] = (expression, compile(expression, name, "eval"))
    return found


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.cells, self.ports = read(path)
        self.library = library
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
            if register(master):
                if base(name) in self.registers:
                    fail("%s holds two registers named %s" % (path, base(name)))
                self.registers[base(name)] = name

    def next_state(self, key):
        return self.cells[self.registers[key]][1]["D"]

    def leaf(self, net):
        """Free input that a net stands for, or None for a net of logic"""
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if register(master):
            return ("register", base(name), pin)
        if pin not in self.library.get(master, {}):
            return ("macro", base(name), pin)
        return None


class Simulation:
    """Random values shared by name: register states, ports and macro outputs"""

    def __init__(self, held, one_hot=(), samples=SAMPLES, seed=1):
        self.width = samples
        self.mask = (1 << samples) - 1
        self.generator = random.Random(seed)
        self.values = {}
        self.free = {}
        self.held = held
        self.half = self.generator.getrandbits(samples)
        # A third of the samples draw each bit at 1/2, a third at 7/8 and a
        # third at 1/8, so that wide ANDs and ORs (a full ring count) show.
        first = self.generator.getrandbits(samples)
        second = self.generator.getrandbits(samples) & ~first & self.mask
        self.thirds = (first, second, ~(first | second) & self.mask)

        # Registers of a one-hot state get one bit set in each sample
        for key in one_hot:
            self.free[("register", key)] = 0
        for sample in range(samples if one_hot else 0):
            self.free[("register", self.generator.choice(one_hot))] |= 1 << sample

    def random_bits(self):
        words = [self.generator.getrandbits(self.width) for _ in range(3)]
        even, dense, sparse = self.thirds
        return (words[0] & even) | ((words[0] | words[1] | words[2]) & dense) | ((words[0] & words[1] & words[2]) & sparse)

    def source(self, key):
        if key not in self.free:
            bits = self.random_bits()
            if key[0] == "register" and key[1] in self.held:
                bits = (bits & ~self.half) | (self.half if self.held[key[1]] else 0)
            self.free[key] = bits
        return self.free[key]

    def state(self, key):
        return self.source(("register", key))

    def leaf_value(self, leaf):
        kind = leaf[0]
        if kind == "constant":
            return self.mask if leaf[1] else 0
        if kind == "register":
            stored = self.state(leaf[1])
            return stored ^ self.mask if leaf[2] == "QN" else stored
        return self.source(leaf)

    def evaluate(self, netlist, net):
        value = self.values.setdefault(id(netlist), {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            leaf = netlist.leaf(top)
            if leaf:
                value[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            missing = [other for other_pin, other in pins.items() if other_pin not in OUTPUTS and other not in value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other_pin: value[other] for other_pin, other in pins.items() if other_pin not in OUTPUTS}
            expression, code = netlist.library[master][pin]
            value[top] = self.mask if expression == "1" else 0 if expression == "0" else eval(code, {}, inputs) & self.mask
            stack.pop()
        return value[net]


class Patch:
    """Cells on nets of their own, and boundary nets of 1.1: its synthesized
    net and, in the final netlist, a driver pin and a parity"""

    def __init__(self):
        self.cells = {}
        self.kinds = {}
        self.boundary = {}
        self.registers = []
        self.rewired = {}

    def cell(self, name, master, pins, kind):
        if name in self.cells:
            fail("two cells of the patch are named %s" % name)
        self.cells[name] = (master, pins)
        self.kinds[name] = kind

    def new_nets(self):
        nets = set()
        for name, (master, pins) in self.cells.items():
            nets.update(net for pin, net in pins.items() if pin in OUTPUTS)
        return nets


# Boundary in the final netlist
def final_driver(old, final, net):
    """Driver pin in the final netlist of a net of 1.1's synthesis, behind the
    buffers and inverters that the flow removed, and its parity"""
    parity = 0
    for _ in range(64):
        leaf = old.leaf(net)
        if leaf and leaf[0] in ("register", "macro"):
            name = old.driver[net][0]
            if name not in final.cells or leaf[2] not in final.cells[name][1]:
                fail("%s.%s of 1.1's synthesis is not in the final netlist" % (name, leaf[2]))
            return name, leaf[2], parity
        if leaf:
            fail("net %s of 1.1 is a %s; the cones file names only driver pins" % (net, leaf[0]))
        name, pin = old.driver[net]
        master, pins = old.cells[name]
        if name in final.cells and family(final.cells[name][0]) == family(master):
            return name, pin, parity
        if family(master) not in BUFFERS + ("INV",):
            fail("%s (%s) of 1.1's synthesis has no survivor in the final netlist" % (name, master))
        parity ^= family(master) == "INV"
        net = pins["A"]
    fail("net %s of 1.1 has no driver in the final netlist" % net)


def boundary_register(patch, old, final, key, register_key, pin="QN"):
    name = old.registers.get(register_key)
    if name is None:
        fail("register %s is not in 1.1's netlist" % register_key)
    if pin not in old.cells[name][1]:
        fail("%s has no %s net in 1.1's netlist" % (name, pin))
    if name not in final.cells or pin not in final.cells[name][1]:
        fail("%s.%s is not in the final netlist" % (name, pin))
    patch.boundary[key] = (old.cells[name][1][pin], name, pin, 0)
    return key


# Cones of the added registers
def copy_cones(patch, old, new, final, added, joins):
    # Buffers of the new netlist are left out, and their loads read their input.
    def behind(net):
        while net not in joins and net in new.driver and family(new.cells[new.driver[net][0]][0]) in BUFFERS:
            net = new.cells[new.driver[net][0]][1]["A"]
        return net

    def copy(name):
        master, pins = new.cells[name]
        pins = {pin: net if pin in OUTPUTS or pin == "CLK" else behind(net) for pin, net in pins.items()}
        patch.cell(name, master, pins, "recording")
        work.extend(net for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK")

    work = []
    aliases = {}
    for key in added:
        patch.registers.append(new.registers[key])
        copy(new.registers[key])
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in joins:
            old_net, inverted = joins[net]
            if inverted:
                # The complement of a net of 1.1 takes one inverter of the
                # patch, which every such net of the cones reads
                key = "_join_" + tail(old_net)
                inverted_net = "_join_inverted" + tail(old_net)
                if key not in patch.boundary:
                    patch.boundary[key] = (old_net,) + final_driver(old, final, old_net)
                    patch.cell("_join_invert" + tail(old_net), "INVx1_ASAP7_75t_R", {"A": key, "Y": inverted_net}, "join")
                aliases[net] = inverted_net
            else:
                patch.boundary[net] = (old_net,) + final_driver(old, final, old_net)
            continue
        leaf = new.leaf(net)
        if leaf is None:
            if new.driver[net][0] not in patch.cells:
                copy(new.driver[net][0])
        elif leaf[0] == "register":
            if leaf[1] not in added:
                if leaf[2] != "QN":
                    fail("%s of the new netlist is read at %s" % (leaf[1], leaf[2]))
                boundary_register(patch, old, final, net, leaf[1])
        elif leaf[0] == "macro":
            name = new.driver[net][0]
            if leaf[2] not in old.cells.get(name, ("", {}))[1] or name not in final.cells:
                fail("macro pin %s.%s of the new netlist is not in 1.1's netlists" % (name, leaf[2]))
            patch.boundary[net] = (old.cells[name][1][leaf[2]], name, leaf[2], 0)
        elif leaf[0] == "port":
            # The cones file names driver pins, so an input port is taken at
            # its buffer in the final netlist.
            loads = [name for name, (master, pins) in final.cells.items()
                     if pins.get("A") == net and family(master) in BUFFERS]
            if net in old.driver or len(loads) != 1:
                fail("input port %s reaches the patch, and the final netlist has %d buffers on it" % (net, len(loads)))
            patch.boundary[net] = (net, loads[0], "Y", 0)
        else:
            fail("the cone of the added registers reaches constant %s" % net)
    for name, (master, pins) in list(patch.cells.items()):
        patch.cells[name] = (master, {pin: aliases.get(net, net) for pin, net in pins.items()})


def propose_joins(old, new, added, signals, simulation):
    """Nets of the added registers' cones, nearest the registers, that carry
    a named net of 1.1 or its complement on every sample"""
    wanted = {}
    for signal in signals:
        if signal not in old.driver:
            fail("net %s is not driven in 1.1's netlist" % signal)
        value = simulation.evaluate(old, signal)
        wanted[value] = (signal, False)
        wanted[value ^ simulation.mask] = (signal, True)
    joins = {}
    seen = set()
    work = [new.next_state(key) for key in added]
    while work:
        net = work.pop(0)
        if net in seen or new.leaf(net) is not None or net not in new.driver:
            continue
        seen.add(net)
        value = simulation.evaluate(new, net)
        if value in wanted:
            joins[net] = wanted[value]
            continue
        name, pin = new.driver[net]
        work.extend(other for other_pin, other in new.cells[name][1].items() if other_pin not in OUTPUTS)
    return joins


# Select of the read and a term in front of each changed register
def balanced(items, size):
    count = -(-len(items) // size)
    return [items[index::count] for index in range(count)]


def build_select(patch, literals, loads):
    """AND of literals (net, wanted value), its last stage repeated so that no
    copy drives more than SELECT_LOADS pins"""
    terms = [net for net, wanted in literals if wanted]
    for index, group in enumerate(balanced([net for net, wanted in literals if not wanted], 3)):
        output = "_read_decode_nor_%d" % index
        if len(group) == 1:
            patch.cell(output, INVERTER, {"A": group[0], "Y": output}, "select")
        else:
            patch.cell(output, NOR[len(group)], dict(zip("ABC", group), Y=output), "select")
        terms.append(output)
    level = 0
    while len(terms) > 5:
        next_terms = []
        for index, group in enumerate(balanced(terms, 5)):
            if len(group) == 1:
                next_terms.append(group[0])
                continue
            output = "_read_decode_and_%d_%d" % (level, index)
            patch.cell(output, AND[len(group)], dict(zip("ABCDE", group), Y=output), "select")
            next_terms.append(output)
        terms = next_terms
        level += 1
    copies = []
    for index in range(-(-loads // SELECT_LOADS)):
        output = "_read_select_%d" % index
        patch.cell(output, AND[len(terms)], dict(zip("ABCDE", terms), Y=output), "select")
        copies.extend([output] * SELECT_LOADS)
    return copies


def build_read(patch, old, new, final, changed, values, literals):
    loads = 0
    for key in changed:
        loads += {"stored": 2, 1: 1, 0: 1}[values[key][0]]
    inverted_needed = any(values[key][0] == 0 for key in changed)
    select = build_select(patch, literals, loads + inverted_needed)
    if inverted_needed:
        patch.cell("_read_select_inverted", INVERTER, {"A": select.pop(), "Y": "_read_select_inverted"}, "inverter")
    for key in changed:
        name = old.registers[key]
        if "D" not in final.cells.get(name, ("", {}))[1]:
            fail("register %s has no D net in the final netlist" % name)
        final_net = final.cells[name][1]["D"]
        if final_net not in final.driver:
            fail("the D net of %s in the final netlist has no driver" % name)
        hold = "_read_hold_" + tail(key)
        patch.boundary[hold] = (old.next_state(key),) + final.driver[final_net] + (0,)
        output = "_read_next_" + tail(key)
        kind, source = values[key]
        if kind == "stored":
            # (hold | select) & ~(select & QN) takes the register's value
            # from its QN without an inverter.
            value = new.cells[new.registers[source]][1]["QN"] if source not in old.registers else \
                boundary_register(patch, old, final, "_read_value_" + tail(source), source)
            nand = "_read_nand_" + tail(key)
            patch.cell(nand, NAND2, {"A": select.pop(), "B": value, "Y": nand}, "multiplexer")
            patch.cell(output, OA21, {"A1": hold, "A2": select.pop(), "B": nand, "Y": output}, "multiplexer")
        elif kind == 1:
            patch.cell(output, OR2, {"A": hold, "B": select.pop(), "Y": output}, "multiplexer")
        else:
            patch.cell(output, AND[2], {"A": hold, "B": "_read_select_inverted", "Y": output}, "multiplexer")
        patch.rewired[name] = output


def find_read(old, new, changed, simulation, held, bits, reset):
    """State bit of the read and the value that each changed register takes
    in it, proposed by simulation"""
    mask = simulation.mask
    select = simulation.evaluate(old, reset)
    for key, value in held.items():
        if key not in old.registers or key not in new.registers:
            fail("read register %s is not in both netlists" % key)
        select &= simulation.state(key) if value else simulation.state(key) ^ mask
    differences = [simulation.evaluate(new, new.next_state(key)) ^ simulation.evaluate(old, old.next_state(key))
                   for key in changed]
    fitting = []
    for bit in bits:
        active = select & simulation.state(bit)
        if all(not (difference & ~active) for difference in differences):
            fitting.append((bit, active))
    if len(fitting) != 1:
        fail("%d state bits fit the changed registers (%s)" % (len(fitting), " ".join(bit for bit, _ in fitting)))
    bit, active = fitting[0]
    if bin(active).count("1") < 64:
        fail("only %d samples select the read" % bin(active).count("1"))
    candidates = {}
    for key in sorted(new.registers, key=lambda key: key in old.registers):
        candidates.setdefault(simulation.state(key) & active, ("stored", key))
    values = {}
    for key in changed:
        target = simulation.evaluate(new, new.next_state(key)) & active
        values[key] = (0, None) if target == 0 else (1, None) if target == active else candidates.get(target)
        if values[key] is None:
            fail("no register output gives %s its value in the read" % key)
    return bit, values


# Netlist of the ECO's synthesis
def write_netlist(old, path, patch):
    def net_of(key):
        if key in patch.boundary:
            return patch.boundary[key][0]
        return "eco_log_net" + tail(key)

    old_nets = set(net for master, pins in old.cells.values() for net in pins.values())
    lines = []
    wires = set()
    for name, (master, pins) in sorted(patch.cells.items()):
        instance = name if name in patch.registers else "eco_log" + tail(name)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                if net not in old_nets:
                    fail("clock %s of %s is not a net of 1.1" % (net, name))
                target = net
            else:
                target = net_of(net)
                if net not in patch.boundary:
                    wires.add(target)
            connections.append(".%s(%s)" % (pin, identifier(target)))
        lines.append("  %s %s (%s);" % (master, identifier(instance), ", ".join(connections)))
    text = open(old.path).read()
    for name, output in patch.rewired.items():
        start = text.index(identifier(name) + " (")
        end = text.index(");", start)
        block, count = re.subn(r"\.D\([^()]*\)", ".D(%s)" % identifier(net_of(output)), text[start:end], count=1)
        if count != 1:
            fail("no D pin of %s in 1.1's netlist" % name)
        text = text[:start] + block + text[end:]
    declarations = "".join("  wire %s;\n" % identifier(wire) for wire in sorted(wires))
    end = text.rindex("endmodule")
    with open(path, "w") as out:
        out.write("// Generated by scripts/error_log_cones.py: 1.1's synthesized netlist with the release 1.2 patch\n")
        out.write(text[:end] + declarations + "\n".join(lines) + "\n" + text[end:])


# Proof
def cones(netlist, roots):
    """Logic cells and free inputs behind the roots"""
    cells = set()
    leaves = {}
    seen = set()
    work = list(roots)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = netlist.leaf(net)
        if leaf:
            leaves[net] = leaf
            continue
        name, pin = netlist.driver[net]
        cells.add(name)
        work.extend(other for other_pin, other in netlist.cells[name][1].items() if other_pin not in OUTPUTS)
    return cells, leaves


TABLES = {}


def truth_table(netlist, master, pin, inputs):
    key = (master, pin, tuple(inputs))
    if key not in TABLES:
        rows = 1 << len(inputs)
        patterns = {name: sum(1 << row for row in range(rows) if row >> index & 1) for index, name in enumerate(inputs)}
        expression, code = netlist.library[master][pin]
        full = (1 << rows) - 1
        bits = full if expression == "1" else 0 if expression == "0" else eval(code, {}, patterns) & full
        TABLES[key] = ["".join(str(row >> index & 1) for index in range(len(inputs))) for row in range(rows) if bits >> row & 1]
    return TABLES[key]


def write_blif(netlist, roots, cells, leaves, inputs, one_hot, path):
    names = {}

    def signal(net):
        return names.setdefault(net, "n%d" % len(names))

    with open(path, "w") as out:
        out.write(".model proof\n.inputs %s\n" % " ".join(inputs[key] for key in sorted(inputs)))
        out.write(".outputs %s\n" % " ".join("o_" + tail(name) for name in sorted(roots)))
        for net, leaf in leaves.items():
            if leaf[0] == "constant":
                out.write(".names %s\n%s" % (signal(net), "1\n" if leaf[1] else ""))
            elif leaf[0] == "register":
                out.write(".names %s %s\n%s 1\n" % (inputs[("register", leaf[1])], signal(net), "0" if leaf[2] == "QN" else "1"))
            else:
                out.write(".names %s %s\n1 1\n" % (inputs[leaf], signal(net)))
        for name in sorted(cells):
            master, pins = netlist.cells[name]
            inputs_of = sorted(pin for pin in pins if pin not in OUTPUTS)
            for pin, net in pins.items():
                if pin not in OUTPUTS or pin not in netlist.library[master]:
                    continue
                rows = truth_table(netlist, master, pin, inputs_of)
                out.write(".names %s %s\n" % (" ".join(signal(pins[other]) for other in inputs_of), signal(net)))
                out.write("".join("%s 1\n" % row if inputs_of else "1\n" for row in rows))
        if one_hot:
            out.write(".names %s legal\n" % " ".join(inputs[("register", key)] for key in one_hot))
            out.write("".join("%s 1\n" % "".join("1" if index == hot else "0" for index in range(len(one_hot)))
                              for hot in range(len(one_hot))))
        for name, (net, legal) in sorted(roots.items()):
            if legal:
                out.write(".names %s legal o_%s\n11 1\n" % (signal(net), tail(name)))
            else:
                out.write(".names %s o_%s\n1 1\n" % (signal(net), tail(name)))
        out.write(".end\n")


def prove(patched, new, roots, one_hot, seconds, work):
    """ABC's cec of the roots, each a patched net, a new net and whether it
    is compared only where the one-hot state has exactly one bit set"""
    sides = []
    inputs = {("register", key): None for key in one_hot}
    for netlist, index in ((patched, 0), (new, 1)):
        side_roots = {name: (root[index], root[2]) for name, root in roots.items()}
        cells, leaves = cones(netlist, [net for net, legal in side_roots.values()])
        sides.append((netlist, side_roots, cells, leaves))
        for leaf in leaves.values():
            if leaf[0] != "constant":
                inputs.setdefault(("register", leaf[1]) if leaf[0] == "register" else leaf, None)
    inputs = {key: "i%d" % index for index, key in enumerate(sorted(inputs))}
    paths = []
    for netlist, side_roots, cells, leaves in sides:
        paths.append(os.path.join(work, "%s.blif" % ("patched", "new")[len(paths)]))
        guarded = one_hot if any(legal for net, legal in side_roots.values()) else ()
        write_blif(netlist, side_roots, cells, leaves, inputs, guarded, paths[-1])
    # The proof is a single-output miter for &cec. The older cec names a
    # failing output, which &cec does not.
    names = {"o_" + tail(name): name for name in roots}
    result = abc("miter %s %s; strash; &get; &cec -m -T %d" % (paths[0], paths[1], seconds), seconds)
    if "Networks are equivalent" in result:
        return "equivalent", []
    if "NOT EQUIVALENT" not in result:
        return "undecided: " + (result.strip().splitlines() or ["no output"])[-1], []
    result = abc("cec -T %d -C 1000000 %s %s" % (seconds, paths[0], paths[1]), seconds)
    return "different", [names[word] for word in re.findall(r"outputs?:\s+(\S+)", result) if word in names]


def abc(command, seconds):
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=seconds + 60)
    except FileNotFoundError:
        fail("yosys-abc is not on PATH")
    except subprocess.TimeoutExpired:
        return "timeout after %d s" % (seconds + 60)
    return result.stdout + result.stderr


def main(arguments):
    if len(arguments) < 6:
        fail("usage: error_log_cones.py OLD.v NEW.v FINAL.v CONES NETLIST [options] LIBERTY...")
    old_path, new_path, final_path, out_path, netlist_path = arguments[:5]
    held = {}
    state = reset = None
    dont_use = []
    joins = {}
    signals = []
    seconds = PROOF_SECONDS
    liberty = []
    rest = arguments[5:]
    while rest:
        option = rest[0]
        if option == "--hold":
            # Packet registers of the read, held at it in half of the
            # samples and decoded by the select
            name, value = rest[1].rsplit("=", 1)
            number = int(value, 0)
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
            if match:
                low = int(match.group(3))
                for bit in range(low, int(match.group(2)) + 1):
                    held["%s[%d]" % (match.group(1), bit)] = (number >> (bit - low)) & 1
            else:
                held[name] = number & 1
        elif option == "--state":
            state = rest[1]
        elif option == "--reset":
            reset = rest[1]
        elif option == "--dont-use":
            dont_use.extend(rest[1].split())
        elif option == "--proof-seconds":
            seconds = int(rest[1])
        elif option == "--join":
            # Test only: cuts the new netlist's cones at a net of its own,
            # which then reads the named net of 1.1.
            new_net, old_net = rest[1].split("=", 1)
            joins[new_net] = (old_net, False)
        elif option == "--join-signal":
            # A net of 1.1 (the core reset) that the added cones may read
            # wherever a net of theirs carries it or its complement in
            # simulation; the proof below decides.
            signals.append(rest[1])
        else:
            liberty.append(option)
            rest = rest[1:]
            continue
        rest = rest[2:]

    library = functions(liberty)
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    final = Netlist(final_path, library)

    # Added and changed registers
    # A register counts as changed when it differs with the state register
    # one-hot. Yosys recodes the state machine in both netlists, and their
    # logic may differ where several state bits are set; such registers keep
    # 1.1's logic and are proven equal where the state is one-hot.
    one_hot = sorted(key for key in old.registers if state and re.fullmatch(re.escape(state) + r"\[\d+\]", key))
    simulation = Simulation(held)
    legal = Simulation(held, one_hot, seed=2)
    added = sorted(key for key in new.registers if key not in old.registers)
    if not added:
        fail("the new netlist has no register that the old one lacks")
    differing = [key for key in sorted(new.registers) if key in old.registers and
                 simulation.evaluate(new, new.next_state(key)) != simulation.evaluate(old, old.next_state(key))]
    changed = [key for key in differing if
               legal.evaluate(new, new.next_state(key)) != legal.evaluate(old, old.next_state(key))]
    several_hot = [key for key in differing if key not in changed]
    removed = sorted(key for key in old.registers if key not in new.registers)
    if removed or sorted(old.ports) != sorted(new.ports):
        fail("the new netlist lacks %d registers of 1.1 or has other output ports" % len(removed))
    print("error_log_cones: %d registers added: %s" % (len(added), " ".join(added)))
    print("error_log_cones: %d registers with a new next state: %s" % (len(changed), " ".join(changed)))
    if several_hot:
        print("error_log_cones: %d registers differ only where several bits of %s are set, and keep 1.1's logic: %s"
              % (len(several_hot), state, " ".join(several_hot)))

    def attempt(joins):
        # Patch
        patch = Patch()
        for new_net, (old_net, inverted) in sorted(joins.items()):
            flip = simulation.mask if inverted else 0
            if simulation.evaluate(new, new_net) != simulation.evaluate(old, old_net) ^ flip:
                fail("joined nets %s and %s differ in simulation" % (new_net, old_net))
            print("error_log_cones: joined nets %s and %s%s agree on %d samples"
                  % (new_net, "the complement of " if inverted else "", old_net, simulation.width))
        copy_cones(patch, old, new, final, added, joins)
        if changed:
            if not one_hot or reset is None or not held:
                fail("registers change their next state, and --hold, --state and --reset are missing")
            bit, values = find_read(old, new, changed, simulation, held, one_hot, reset)
            literals = [(boundary_register(patch, old, final, "_read_in_" + tail(bit), bit), 0)]
            for key, value in sorted(held.items()):
                literals.append((boundary_register(patch, old, final, "_read_in_" + tail(key), key), 1 - value))
            patch.boundary["_read_in_reset"] = (reset,) + final_driver(old, final, reset)
            literals.append(("_read_in_reset", 1))
            build_read(patch, old, new, final, changed, values, literals)
            print("error_log_cones: read selected by %s, %s and %s" % (bit, " ".join(sorted(held)), reset))
            taken = {}
            for key in changed:
                kind, source = values[key]
                taken.setdefault(source if kind == "stored" else str(kind), []).append(key)
            for source, keys in sorted(taken.items()):
                print("error_log_cones:   %s takes %s" % (" ".join(keys), source))

        barred = sorted(set(master for master, pins in patch.cells.values()
                            if any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use)))
        if barred:
            fail("the patch uses cells that the flow may not use: %s" % " ".join(barred))
        for names in (patch.new_nets(), [name for name in patch.cells if name not in patch.registers]):
            tails = {}
            for name in names:
                if tails.setdefault(tail(name), name) != name:
                    fail("%s and %s of the patch share the name %s" % (tails[tail(name)], name, tail(name)))

        # Proof on the written netlist: every next state and output port
        write_netlist(old, netlist_path, patch)
        patched = Netlist(netlist_path, library)
        roots = {key: (patched.next_state(key), new.next_state(key), key in several_hot) for key in new.registers}
        roots.update(("port " + port, (port, port, False)) for port in new.ports)
        start = time.time()
        with tempfile.TemporaryDirectory() as work:
            result, failing = prove(patched, new, roots, one_hot, seconds, work)
            if result == "different":
                # Simulation names every failure that it sees at once, and cec
                # names one more in each further round.
                for key, (patched_net, new_net, legal_only) in sorted(roots.items()):
                    samples = legal if legal_only else simulation
                    if key not in failing and samples.evaluate(patched, patched_net) != samples.evaluate(new, new_net):
                        failing.append(key)
                while result != "equivalent":
                    remaining = int(seconds - (time.time() - start))
                    if remaining <= 0:
                        break
                    result, names = prove(patched, new, {key: root for key, root in roots.items() if key not in failing},
                                          one_hot, remaining, work)
                    if not names:
                        break
                    failing.extend(names)
        if failing and result == "equivalent":
            result = "different"
        print("error_log_cones: proof of %d next states and %d output ports against the new netlist (ABC &cec, limit %d s): "
              "%s in %.1f s" % (len(new.registers), len(new.ports), seconds, result, time.time() - start))
        return patch, result, failing

    # A join that simulation proposes stands only if the proof passes with
    # it; otherwise the cones are copied again without it.
    proposed = propose_joins(old, new, added, signals, simulation)
    patch, result, failing = attempt(dict(joins, **proposed))
    if result != "equivalent" and proposed:
        print("error_log_cones: the proof rejects the proposed joins (%s), so the cones are copied back to registers"
              % " ".join(sorted(proposed)))
        patch, result, failing = attempt(joins)
    if result != "equivalent":
        os.remove(netlist_path)
        if failing:
            fail("the patched netlist is not proven equal to the new one at %s" % " ".join(sorted(failing)))
        fail("the proof is %s" % result)

    # Cones file
    with open(out_path, "w") as out:
        out.write("# Generated by scripts/error_log_cones.py from %s and %s\n" % (old_path, new_path))
        for name in patch.registers:
            out.write("register {%s}\n" % name)
        for name, output in sorted(patch.rewired.items()):
            out.write("rewire {%s} {%s}\n" % (name, output))
        for name, (master, pins) in sorted(patch.cells.items()):
            connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
            out.write("cell {%s} %s {%s}\n" % (name, master, connections))
        for key, (old_net, driver, pin, parity) in sorted(patch.boundary.items()):
            out.write("old {%s} {%s} %s %d\n" % (key, driver, pin, parity))
        for net in sorted(patch.new_nets()):
            out.write("new {%s}\n" % net)

    # Summary
    counts = dict.fromkeys(("recording registers", "recording logic", "join", "select", "multiplexer", "inverter"), 0)
    for name, kind in patch.kinds.items():
        if kind == "recording":
            kind = "recording registers" if name in patch.registers else "recording logic"
        counts[kind] += 1
    print("error_log_cones: %d cells: %s" % (len(patch.cells), ", ".join("%s %d" % item for item in counts.items())))
    driven = set((driver, pin) for old_net, driver, pin, parity in patch.boundary.values())
    inverted = sum(1 for entry in patch.boundary.values() if entry[3])
    print("error_log_cones: %d boundary entries (%d at the other parity) on %d distinct nets of the final netlist"
          % (len(patch.boundary), inverted, len(driven)))


if __name__ == "__main__":
    main(sys.argv[1:])
