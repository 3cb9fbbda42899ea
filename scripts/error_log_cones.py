#!/usr/bin/env python3
"""Cells of the release 1.2 netlist that 1.1's netlist has no equivalent for.

Reads both synthesized netlists, takes the registers that only the new one
has, and walks their input cones back to registers of either netlist or to
ports. Buffers and inverters straight after a register that 1.1 also has are
not taken: the cone starts at that register's output with the parity of the
inverters in between, so the ECO can pick the nearest net of that parity in
1.1's layout. A net that computes the same function as a named net of both
netlists (the core reset behind its test-mode multiplexer) ends the cone
too. That match comes from a random simulation of the new netlist, and the
equivalence check of the final netlist proves it. Writes the cells, their
connections and the boundary as Tcl lists, one a line.

    error_log_cones.py OLD.v NEW.v OUT.txt LIBERTY...
"""
import gzip
import random
import re
import sys

CELL = re.compile(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
    return cells


def register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def chain(master):
    return master.startswith(("BUF", "INV", "HB"))


# Output functions of the cells, from Liberty
def functions(paths):
    found = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?(?<![_a-z])function\s*:\s*"([^"]+)"', cell):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                found.setdefault(name, {})[pin] = expression
    return found


WIDTH = 256
MASK = (1 << WIDTH) - 1


def simulate(cells, driver, library, nets, value, generator):
    """Random values of the given nets, with register outputs and ports as free inputs"""
    for net in nets:
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in driver:
                value[top] = generator.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = driver[top]
            master, pins = cells[name]
            if register(master) or master not in library or pin not in library[master]:
                value[top] = generator.getrandbits(WIDTH)
                stack.pop()
                continue
            missing = [other for other_pin, other in pins.items() if other_pin not in OUTPUTS and other not in value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other_pin: value[other] for other_pin, other in pins.items() if other_pin not in OUTPUTS}
            value[top] = eval(library[master][pin], {}, inputs) & MASK
            stack.pop()


def main(old_path, new_path, out_path, *liberty):
    old = read(old_path)
    new = read(new_path)
    old_registers = {name for name, (master, _) in old.items() if register(master)}
    old_driver = {}
    for name, (master, pins) in old.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                old_driver[net] = (name, pin)
    old_named = {net for _, pins in old.values() for net in pins.values() if not re.fullmatch(r"_\d+_|1'b[01]", net)}
    driver = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    added = sorted(name for name, (master, _) in new.items() if register(master) and name not in old_registers)
    if not added:
        sys.exit("error_log_cones: the new netlist has no register that the old one lacks")

    # Named nets of both netlists, by their simulated values and complements
    library = functions(liberty)
    named = sorted(old_named & {net for _, pins in new.values() for net in pins.values()})
    value = {"1'b0": 0, "1'b1": MASK}
    generator = random.Random(1)
    simulate(new, driver, library, named, value, generator)
    signatures = {}
    for net in named:
        if value[net] in (0, MASK):
            continue
        signatures.setdefault(value[net], (net, 0))
        signatures.setdefault(value[net] ^ MASK, (net, 1))

    # A net that reaches an old register through buffers and inverters only
    def boundary(net):
        parity = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            if net in old_named:
                return ("net", net, parity)
            name, pin = driver[net]
            master, pins = new[name]
            if register(master):
                return (name, pin, parity) if name in old_registers else None
            if not chain(master) or len(pins) != 2:
                return None
            if master.startswith("INV"):
                parity ^= 1
            net = pins["A"]
        return None

    cells = {}
    nets = {}
    work = []
    for name in added:
        master, pins = new[name]
        cells[name] = (master, pins)
        work.extend(net for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK")
    while work:
        net = work.pop()
        if net in nets:
            continue
        if re.fullmatch(r"1'b[01]", net):
            nets[net] = {"kind": "constant", "value": int(net[-1])}
            continue
        if net not in driver:
            nets[net] = {"kind": "port", "name": net}
            continue
        found = boundary(net)
        if not found:
            simulate(new, driver, library, [net], value, generator)
            signature = value[net]
            if signature in signatures:
                found = ("net",) + signatures[signature]
        if found:
            name, pin, parity = found
            if name == "net":
                nets[net] = {"kind": "net", "net": pin, "parity": parity}
            else:
                nets[net] = {"kind": "register", "register": name, "pin": pin, "parity": parity}
            continue
        name, pin = driver[net]
        nets[net] = {"kind": "new"}
        if name in cells:
            continue
        master, pins = new[name]
        cells[name] = (master, pins)
        work.extend(other for pin, other in pins.items() if pin not in OUTPUTS)

    # Outputs of the copied cells that nothing else reads are still named
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net not in nets:
                nets[net] = {"kind": "new"}

    # Generated file: one Tcl list a line
    with open(out_path, "w") as out:
        out.write("# Generated by scripts/error_log_cones.py from %s and %s\n" % (old_path, new_path))
        for name in added:
            out.write("register {%s}\n" % name)
        for name, (master, pins) in sorted(cells.items()):
            connections = " ".join("%s {%s}" % (pin, net.lstrip("\\")) for pin, net in sorted(pins.items()))
            out.write("cell {%s} %s {%s}\n" % (name, master, connections))
        for net, entry in sorted(nets.items()):
            net = net.lstrip("\\")
            if entry["kind"] == "new":
                out.write("new {%s}\n" % net)
            elif entry["kind"] == "register":
                out.write("register_output {%s} {%s} %s %d\n" % (net, entry["register"], entry["pin"], entry["parity"]))
            elif entry["kind"] == "net":
                # Net names of 1.1 do not survive its flow, cell names do:
                # the named net is found by the cell that drives it.
                name = entry["net"]
                parity = 0
                cell, pin = old_driver[name]
                while chain(old[cell][0]) and len(old[cell][1]) == 2 and old[cell][1]["A"] in old_driver:
                    if old[cell][0].startswith("INV"):
                        parity ^= 1
                    cell, pin = old_driver[old[cell][1]["A"]]
                out.write("named {%s} {%s} {%s} %s %d %d\n" % (net, name.lstrip("\\"), cell, pin, entry["parity"] ^ parity, parity))
            elif entry["kind"] == "port":
                out.write("port {%s}\n" % net)
            else:
                out.write("constant {%s} %d\n" % (net, entry["value"]))
    kinds = {}
    for entry in nets.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"error_log_cones: {len(added)} registers, {len(cells)} cells, nets {kinds}")


if __name__ == "__main__":
    main(*sys.argv[1:])
