#!/usr/bin/env python3
"""Cells of the release 1.2 netlist that 1.1's netlist has no equivalent for.

Both synthesized netlists are simulated together on random values of their
register outputs (shared by register name), ports and macro outputs. In half
of the samples, drawn apart for each --hold, the registers that it names take
the given values, so that the new function is exercised (the decoder's
packet registers hold a CFG_READ of the new address, the opcode and the
address each in its own half). A register of the new netlist is patched when
1.1 lacks it or when its next state differs from 1.1's. Its input cone is
walked back until a net whose values equal those of a net of 1.1 (or their
complement), which ends the cone at that net of 1.1 with that parity. 1.1's
net is named by the cell that drives it, since net names do not survive its
flow and cell names do; only cells of 1.1's final netlist count. The
equivalence check of the final netlist proves every match. Writes the
patched registers, the copied cells and the boundary as Tcl lists, one a
line (CONES), and 1.1's netlist with the same patch as Verilog (NETLIST),
which is the ECO's synthesized netlist.

    error_log_cones.py OLD.v NEW.v FINAL.v CONES NETLIST [--hold REGISTER=VALUE]... [--samples N] LIBERTY...

The check of the cut always runs on 16,384 fresh samples; fewer samples for
the cut itself (--samples) only serve to see that check fail.
"""
import gzip
import random
import re
import sys

CELL = re.compile(r'^[ \t]*(\w+)[ \t]+(\\?[^\s;]+)[ \t]*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SAMPLES = 16384


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\").replace("\\", "")] = (master, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    return cells


def register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def functions(paths):
    """Output functions of the cells, from Liberty"""
    found = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?(?<![_a-z])function\s*:\s*"([^"]+)"', cell):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                found.setdefault(name, {})[pin] = expression
    return found


class Netlist:
    def __init__(self, path):
        self.cells = read(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)


class Simulation:
    """Random values shared by name: register outputs, ports and macro outputs"""

    def __init__(self, library, hold, seed=1, samples=SAMPLES):
        self.width = samples
        self.mask = (1 << samples) - 1
        self.values = {}
        self.library = library
        self.hold = hold
        self.free = {}
        self.generator = random.Random(seed)
        self.halves = {}

    def random_bits(self):
        # A third of the samples draw each bit at 1/2, a third at 7/8 and a
        # third at 1/8, so that wide ANDs and ORs (a full ring count) show.
        if not hasattr(self, "thirds"):
            first = self.generator.getrandbits(self.width)
            second = self.generator.getrandbits(self.width) & ~first & self.mask
            self.thirds = (first, second, ~(first | second) & self.mask)
        words = [self.generator.getrandbits(self.width) for _ in range(3)]
        even, dense, sparse = self.thirds
        return (words[0] & even) | ((words[0] | words[1] | words[2]) & dense) | ((words[0] & words[1] & words[2]) & sparse)

    def source(self, key, register_name=None):
        if key not in self.free:
            bits = self.random_bits()
            if register_name in self.hold:
                group, value = self.hold[register_name]
                if group not in self.halves:
                    self.halves[group] = self.generator.getrandbits(self.width)
                half = self.halves[group]
                bits = (bits & ~half) | (half if value else 0)
            self.free[key] = bits
        return self.free[key]

    def evaluate(self, netlist, net):
        value = self.values.setdefault(id(netlist), {"1'b0": 0, "1'b1": self.mask})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in netlist.driver:
                value[top] = self.source(("port", top))
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            if register(master):
                base = name.split("$")[0]
                stored = self.source(("register", base), base)
                value[top] = stored ^ self.mask if pin == "QN" else stored
                stack.pop()
                continue
            if master not in self.library or pin not in self.library[master]:
                value[top] = self.source(("macro", name, pin))
                stack.pop()
                continue
            missing = [other for other_pin, other in pins.items() if other_pin not in OUTPUTS and other not in value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other_pin: value[other] for other_pin, other in pins.items() if other_pin not in OUTPUTS}
            expression = self.library[master][pin]
            value[top] = self.mask if expression == "1" else eval(expression, {}, inputs) & self.mask
            stack.pop()
        return value[net]


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def tail(name):
    return re.sub(r"[^0-9A-Za-z]+", "_", name).rstrip("_")


def write_netlist(old_path, path, old, added, changed, cells, nets, new):
    """1.1's synthesized netlist with the patch: the copied cells under the
    ECO's names, an inverter for each boundary taken at the other parity, and
    the patched registers' D pins on their new cones"""
    def net_of(net):
        entry = nets.get(net, ("new",))
        if entry[0] == "old":
            cell, pin, parity = entry[1:]
            base = old.cells[cell][1][pin]
            return "eco_log_invert_%s_net" % tail(base) if parity else base
        return "eco_log_net" + tail(net)

    lines = []
    wires = set()
    inverted = set()
    for net, entry in nets.items():
        if entry[0] == "old" and entry[3]:
            base = old.cells[entry[1]][1][entry[2]]
            if base not in inverted:
                inverted.add(base)
                output = "eco_log_invert_%s_net" % tail(base)
                wires.add(output)
                lines.append("  INVx1_ASAP7_75t_R eco_log_invert_%s (.A(%s), .Y(%s));" % (tail(base), identifier(base), output))
        elif entry[0] == "new":
            wires.add("eco_log_net" + tail(net))
    for name, (master, pins) in sorted(cells.items()):
        instance = identifier(name) if name in added else "eco_log" + tail(name)
        connections = []
        for pin, net in sorted(pins.items()):
            target = "core_clock" if pin == "CLK" else net_of(net)
            connections.append(".%s(%s)" % (pin, identifier(target)))
        lines.append("  %s %s (%s);" % (master, instance, ", ".join(connections)))
    text = open(old_path).read()
    for name in changed:
        start = text.index(identifier(name) + " (")
        end = text.index(");", start)
        block = re.sub(r"\.D\([^()]*\)", ".D(%s)" % net_of(new.cells[name][1]["D"]), text[start:end], count=1)
        text = text[:start] + block + text[end:]
    declarations = "".join("  wire %s;\n" % wire for wire in sorted(wires))
    end = text.rindex("endmodule")
    with open(path, "w") as out:
        out.write("// Generated by scripts/error_log_cones.py: 1.1's synthesized netlist with the release 1.2 patch\n")
        out.write(text[:end] + declarations + "\n".join(lines) + "\n" + text[end:])


def main(arguments):
    old_path, new_path, final_path, out_path, netlist_path = arguments[:5]
    hold = {}
    liberty = []
    rest = arguments[5:]
    # A --hold names registers that take their values in one half of the
    # samples; registers given together, separated by commas, share a half
    # in the cut and take halves of their own in its check.
    check_hold = {}
    samples = SAMPLES
    while rest:
        if rest[0] == "--samples":
            samples = int(rest[1])
            rest = rest[2:]
        elif rest[0] == "--hold":
            group = len(set(entry[0] for entry in hold.values()))
            for part in rest[1].split(","):
                name, value = part.rsplit("=", 1)
                number = int(value, 0)
                part_group = len(set(entry[0] for entry in check_hold.values()))
                match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
                bits = []
                if match:
                    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
                    bits = [("%s[%d]" % (base, bit), (number >> (bit - low)) & 1) for bit in range(low, high + 1)]
                else:
                    bits = [(name, number & 1)]
                for bit_name, bit_value in bits:
                    hold[bit_name] = (group, bit_value)
                    check_hold[bit_name] = (part_group, bit_value)
            rest = rest[2:]
        else:
            liberty.append(rest[0])
            rest = rest[1:]

    old = Netlist(old_path)
    new = Netlist(new_path)
    surviving = set(read(final_path))
    simulation = Simulation(functions(liberty), hold, samples=samples)

    # Values of every net of 1.1 that its final netlist still drives from
    # the same cell, and of their complements
    signatures = {}
    for net, (name, pin) in sorted(old.driver.items()):
        master = old.cells[name][0]
        if name not in surviving:
            continue
        bits = simulation.evaluate(old, net)
        if bits in (0, simulation.mask):
            continue
        signatures.setdefault(bits, (name, pin, 0))
        signatures.setdefault(bits ^ simulation.mask, (name, pin, 1))

    old_registers = {name: pins for name, (master, pins) in old.cells.items() if register(master)}
    added = []
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not register(master):
            continue
        if name not in old_registers:
            added.append(name)
        elif simulation.evaluate(new, pins["D"]) != simulation.evaluate(old, old_registers[name]["D"]):
            changed.append(name)
    if not added:
        sys.exit("error_log_cones: the new netlist has no register that the old one lacks")

    cells = {}
    nets = {}
    work = []
    for name in added:
        master, pins = new.cells[name]
        cells[name] = (master, pins)
        work.extend(net for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK")
    for name in changed:
        work.append(new.cells[name][1]["D"])
    while work:
        net = work.pop()
        if net in nets:
            continue
        if re.fullmatch(r"1'b[01]", net):
            nets[net] = ("constant", int(net[-1]))
            continue
        if net not in new.driver:
            nets[net] = ("port", net)
            continue
        found = signatures.get(simulation.evaluate(new, net))
        if found:
            nets[net] = ("old",) + found
            continue
        name, pin = new.driver[net]
        nets[net] = ("new",)
        if name in cells:
            continue
        master, pins = new.cells[name]
        if register(master):
            sys.exit("error_log_cones: %s of the new netlist feeds the patch but matches no net of 1.1" % name)
        cells[name] = (master, pins)
        work.extend(other for pin, other in pins.items() if pin not in OUTPUTS)

    # Outputs of the copied cells that nothing copied reads are still named
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net not in nets:
                nets[net] = ("new",)

    # The cut is simulated again on fresh values: the copied cells, fed by
    # 1.1's nets at the boundary, must give every patched register the next
    # state of the new netlist.
    check = Simulation(simulation.library, check_hold, seed=2)
    patched = {}

    def patched_value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in patched:
                stack.pop()
                continue
            entry = nets.get(top, ("new",))
            if entry[0] == "old":
                cell, pin, parity = entry[1:]
                patched[top] = check.evaluate(old, old.cells[cell][1][pin]) ^ (check.mask if parity else 0)
                stack.pop()
                continue
            if entry[0] != "new" or top not in new.driver or new.driver[top][0] not in cells:
                patched[top] = check.evaluate(new, top)
                stack.pop()
                continue
            name, pin = new.driver[top]
            master, pins = cells[name]
            if register(master):
                patched[top] = check.evaluate(new, top)
                stack.pop()
                continue
            missing = [other for other_pin, other in pins.items() if other_pin not in OUTPUTS and other not in patched]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other_pin: patched[other] for other_pin, other in pins.items() if other_pin not in OUTPUTS}
            expression = check.library[master][pin]
            patched[top] = check.mask if expression == "1" else eval(expression, {}, inputs) & check.mask
            stack.pop()
        return patched[net]

    wrong = []
    for name in added + changed:
        net = new.cells[name][1]["D"]
        if patched_value(net) != check.evaluate(new, net):
            wrong.append(name)
    if wrong:
        sys.exit("error_log_cones: on fresh values the cut gives %d registers another next state, among them %s"
                 % (len(wrong), ", ".join(wrong[:5])))

    write_netlist(old_path, netlist_path, old, added, changed, cells, nets, new)

    with open(out_path, "w") as out:
        out.write("# Generated by scripts/error_log_cones.py from %s and %s\n" % (old_path, new_path))
        for name in added:
            out.write("register {%s}\n" % name)
        for name in changed:
            out.write("rewire {%s} {%s}\n" % (name, new.cells[name][1]["D"]))
        for name, (master, pins) in sorted(cells.items()):
            connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
            out.write("cell {%s} %s {%s}\n" % (name, master, connections))
        for net, entry in sorted(nets.items()):
            if entry[0] == "new":
                out.write("new {%s}\n" % net)
            elif entry[0] == "old":
                out.write("old {%s} {%s} %s %d\n" % (net, entry[1], entry[2], entry[3]))
            elif entry[0] == "port":
                out.write("port {%s}\n" % net)
            else:
                out.write("constant {%s} %d\n" % (net, entry[1]))
    kinds = {}
    for entry in nets.values():
        kinds[entry[0]] = kinds.get(entry[0], 0) + 1
    print("error_log_cones: %d registers added, %d with a new next state, %d cells copied, nets %s"
          % (len(added), len(changed), len(cells), kinds))


if __name__ == "__main__":
    main(sys.argv[1:])
