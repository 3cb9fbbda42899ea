#!/usr/bin/env python3
"""Release 1.5 plan on release 1.4's final database, made from its spare cells

    ecc_priority_plan.py --start FOLDER --synth FOLDER_OR_NETLIST --eco-synth 1_eco_synth.v --out FOLDER
                         [--spef SS=FILE] [--spef FF=FILE] [--proof-seconds N] [--jobs N] [--fault d9_and]
                         [--proof-only] [LIBERTY...]
"""
import argparse
import glob
import itertools
import os
import re
import subprocess
import sys
import tempfile
import time
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import error_log_cones as release12  # noqa: E402

HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ecc_priority_plan.tcl")
MODES = ("func", "shift", "capture")
SPARE_REACH_UM = 15.0

# Registers of the terms, by their RTL names
CONTROL = "u_copy.u_control."
LOG = CONTROL + "error_uncorrectable"
CHECKS = ["u_copy.u_lane_lo.u_check0", "u_copy.u_lane_lo.u_check1", "u_copy.u_lane_hi.u_check0",
          "u_copy.u_lane_hi.u_check1"]
STATE = "u_cmd.state"
OPCODE = "u_cmd.opcode"
ADDRESS = "u_cmd.register_address"
RESPONSE = ("u_cmd.data[8]", "u_cmd.data[9]")
OPCODE_CFG_READ = 0x02
ADDRESS_ID = 0x0000
ADDRESS_ERROR_LOG = 0x0021

# Spare type of each gate; the ECO's synthesized netlist takes the same LVT
# masters
GATES = {"INV": "INVx2", "BUF": "BUFx2", "NAND2": "NAND2xp5", "NOR2": "NOR2xp33", "AND2": "AND2x2"}
LIBRARY_SUFFIX = "_ASAP7_75t_L"
WEAK = ("NAND2", "NOR2")
WEAK_MASTER = re.compile(r"x(1|p\d+)f?_ASAP7")
WEAK_WIRE_WEIGHT = 3.0
LATE_WIRE_WEIGHT = 3.0
SPARE = re.compile(r"^(spare_([a-z0-9]+)_(\d+))_([a-z]+\d?)$")


def fail(message):
    sys.exit("ecc_priority_plan: " + message)


def say(message):
    print("ecc_priority_plan: " + message, flush=True)


# Proofs that passed, for the plan's record
PROOFS = []


def proven(message):
    say(message)
    PROOFS.append(message)


# Terms over registers and ports
def register(name):
    return ("leaf", ("register", name))


def port(name):
    return ("leaf", ("port", name))


def negate(term):
    return ("not", term)


def conjunction(*terms):
    return ("and",) + terms


def disjunction(*terms):
    return ("or",) + terms


def select(choice, one, zero):
    return ("mux", choice, one, zero)


RESET = select(port("test_mode"), port("rst_core_n"), register("u_rst_core.rst_sync_stage1"))
DOUBLE = disjunction(*[register(check + ".double") for check in CHECKS])
SINGLE = disjunction(*[register(check + ".single") for check in CHECKS])
ENABLE = conjunction(register(CONTROL + "check2_valid"), negate(register(CONTROL + "check2_error")),
                     negate(register(CONTROL + "abort_q")), disjunction(SINGLE, DOUBLE))


def literals(state_bit, address):
    """Literals of a CFG_READ of an address in the execute state, as
    (register or reset, wanted value)"""
    found = [(state_bit, 1), ("reset", 1)]
    found += [("%s[%d]" % (OPCODE, bit), OPCODE_CFG_READ >> bit & 1) for bit in range(8)]
    found += [("%s[%d]" % (ADDRESS, bit), address >> bit & 1) for bit in range(16)]
    return found


def literal_term(name, wanted):
    term = RESET if name == "reset" else register(name)
    return term if wanted else negate(term)


def decode(state_bit, address):
    return conjunction(*[literal_term(name, wanted) for name, wanted in literals(state_bit, address)])


def value(term, simulation):
    kind = term[0]
    if kind == "leaf":
        key = term[1]
        return simulation.state(key[1]) if key[0] == "register" else simulation.source(key)
    if kind == "not":
        return value(term[1], simulation) ^ simulation.mask
    if kind == "mux":
        choice = value(term[1], simulation)
        return (choice & value(term[2], simulation)) | (~choice & simulation.mask & value(term[3], simulation))
    words = [value(part, simulation) for part in term[1:]]
    result = simulation.mask if kind == "and" else 0
    for word in words:
        result = result & word if kind == "and" else result | word
    return result


def term_leaves(term, found):
    if term[0] == "leaf":
        found.add(term[1])
    else:
        for part in term[1:]:
            term_leaves(part, found)
    return found


# Netlists
KEPT = []


class Changed(release12.Netlist):
    """A netlist held in memory, from another one with some cells replaced"""

    def __init__(self, netlist, cells):
        # Simulations cache values by the netlist's id, so no changed netlist
        # may be freed and its id given to another.
        KEPT.append(self)
        self.path = None
        self.cells = cells
        self.ports = netlist.ports
        self.library = netlist.library
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in release12.OUTPUTS and net:
                    if net in self.driver:
                        fail("net %s has two drivers after the change (%s and %s)" % (net, self.driver[net][0], name))
                    self.driver[net] = (name, pin)
            if release12.register(master):
                self.registers[release12.base(name)] = name


def loads_of(netlist):
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in release12.OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return loads


def logic_values(netlist, simulation):
    """Value of every net driven by logic, and the nets of each value"""
    values = {}
    by_value = {}
    for net in netlist.driver:
        if netlist.leaf(net) is not None:
            continue
        word = simulation.evaluate(netlist, net)
        values[net] = word
        by_value.setdefault(word, []).append(net)
    return values, by_value


def repeater(netlist, name):
    return release12.family(netlist.cells[name][0]) in release12.BUFFERS + ("INV",)


# Proof
def write_reference(roots, inputs, path):
    names = {}
    lines = []

    def signal(term):
        if term in names:
            return names[term]
        kind = term[0]
        if kind == "leaf":
            body = "%s %%s\n1 1\n" % inputs[term[1]]
        elif kind == "not":
            body = "%s %%s\n0 1\n" % signal(term[1])
        elif kind == "mux":
            body = "%s %s %s %%s\n11- 1\n0-1 1\n" % (signal(term[1]), signal(term[2]), signal(term[3]))
        else:
            parts = [signal(part) for part in term[1:]]
            if kind == "and":
                rows = "%s 1\n" % ("1" * len(parts))
            else:
                rows = "".join("%s1%s 1\n" % ("-" * index, "-" * (len(parts) - index - 1)) for index in range(len(parts)))
            body = "%s %%s\n%s" % (" ".join(parts), rows)
        output = "r%d" % len(names)
        names[term] = output
        lines.append(".names " + body % output)
        return output

    with open(path, "w") as out:
        out.write(".model reference\n.inputs %s\n" % " ".join(inputs[key] for key in sorted(inputs)))
        out.write(".outputs %s\n" % " ".join("o_" + release12.tail(name) for name in sorted(roots)))
        for name in sorted(roots):
            lines.append(".names %s o_%s\n1 1\n" % (signal(roots[name]), release12.tail(name)))
        out.write("".join(lines) + ".end\n")


def prove_terms(netlist, checks, seconds, work, label):
    """ABC's cec of nets against terms: checks maps a name to (net, term)"""
    cells, leaves = release12.cones(netlist, [net for net, term in checks.values()])
    inputs = {}
    for leaf in leaves.values():
        if leaf[0] != "constant":
            inputs[("register", leaf[1]) if leaf[0] == "register" else leaf] = None
    for net, term in checks.values():
        for key in term_leaves(term, set()):
            inputs[key] = None
    inputs = {key: "i%d" % index for index, key in enumerate(sorted(inputs))}
    nets_path = os.path.join(work, "%s_nets.blif" % label)
    terms_path = os.path.join(work, "%s_terms.blif" % label)
    release12.write_blif(netlist, {name: (net, False) for name, (net, term) in checks.items()}, cells, leaves, inputs,
                         (), nets_path)
    write_reference({name: term for name, (net, term) in checks.items()}, inputs, terms_path)
    start = time.time()
    result = release12.abc("miter %s %s; strash; &get; &cec -m -T %d" % (nets_path, terms_path, seconds), seconds)
    elapsed = time.time() - start
    if "Networks are equivalent" in result:
        return "equivalent", elapsed
    if "NOT EQUIVALENT" in result:
        return "different", elapsed
    return "undecided (%s)" % (result.strip().splitlines() or ["no output"])[-1], elapsed


def require(netlist, checks, simulations, seconds, work, label):
    """Simulation names a failing check at once, then the proof decides"""
    for name, (net, term) in sorted(checks.items()):
        for simulation in simulations:
            if simulation.evaluate(netlist, net) != value(term, simulation):
                fail("%s: net %s does not carry %s in simulation" % (label, net, name))
    result, elapsed = prove_terms(netlist, checks, seconds, work, label)
    if result != "equivalent":
        fail("%s: the proof of the terms is %s" % (label, result))
    proven("%s: %s against their terms (ABC &cec, limit %d s): %s in %.1f s"
           % (label, ", ".join("%s %s" % (net, name) for name, (net, term) in sorted(checks.items())), seconds, result,
              elapsed))


# Terms in a netlist
def locate(netlist, simulations, label):
    """Candidate nets and pins of every term, proposed by simulation"""
    plain, at_select, at_id = simulations
    mask = plain.mask
    terms = types.SimpleNamespace()
    terms.loads = loads_of(netlist)
    values, by_value = logic_values(netlist, plain)

    # Load enable of the log: one root of each polarity, every other net of
    # it a repeater behind a root
    enable = value(ENABLE, plain)
    carriers = {net: 1 for net in by_value.get(enable, [])}
    carriers.update({net: 0 for net in by_value.get(enable ^ mask, [])})
    roots = {1: [], 0: []}
    for net, polarity in sorted(carriers.items()):
        name, pin = netlist.driver[net]
        if not (repeater(netlist, name) and netlist.cells[name][1].get("A") in carriers):
            roots[polarity].append(net)
    if len(roots[1]) != 1 or len(roots[0]) > 1:
        fail("%s: the load enable has %d roots and its complement %d (%s); the change expects one and at most one"
             % (label, len(roots[1]), len(roots[0]), " ".join(roots[1] + roots[0])))
    terms.enable = roots[1][0]
    terms.enable_complement = roots[0][0] if roots[0] else None

    # |uncorrectable of the beat and its complement
    double = value(DOUBLE, plain)
    terms.double = sorted(by_value.get(double, []))
    terms.double_complement = sorted(by_value.get(double ^ mask, []))
    if not terms.double and not terms.double_complement:
        fail("%s: no net carries |uncorrectable or its complement" % label)

    # Feedback of error_uncorrectable: the pin in its own next state that
    # reads its output, behind repeaters
    if LOG not in netlist.registers:
        fail("%s: no register %s" % (label, LOG))
    log = netlist.registers[LOG]
    log_pins = netlist.cells[log][1]
    terms.log_output = log_pins.get("QN")
    if terms.log_output is None:
        fail("%s: %s has no QN" % (label, log))
    own_cone = release12.cones(netlist, [log_pins["D"]])[0]
    reached = [(terms.log_output, 1)]
    candidates = []
    for net, inverted in reached:
        for name, pin in terms.loads.get(net, []):
            if name not in own_cone:
                continue
            if repeater(netlist, name):
                reached.append((netlist.cells[name][1]["Y"], inverted ^ (release12.family(netlist.cells[name][0]) == "INV")))
            else:
                candidates.append((name, pin, inverted))
    terms.feedback = []
    cut = "ecc_priority_cut"
    for name, pin, inverted in candidates:
        cells = dict(netlist.cells)
        cells[name] = (cells[name][0], dict(cells[name][1], **{pin: cut}))
        trial = Changed(netlist, cells)
        stored = port(cut) if not inverted else negate(port(cut))
        term = conjunction(RESET, select(ENABLE, DOUBLE, stored))
        if plain.evaluate(trial, log_pins["D"]) == value(term, plain):
            terms.feedback.append((name, pin, inverted, trial, term))
    if len(terms.feedback) != 1:
        fail("%s: %d pins of %s's next state read its output as the hold branch" % (label, len(terms.feedback), LOG))

    # Select of the ECC_ERROR_ADDRESS read, and the state bit of EXECUTE
    states = sorted(key for key in netlist.registers if key.startswith(STATE + "["))
    select_values = logic_values(netlist, at_select)[1]
    found = {}
    for state_bit in states:
        word = value(decode(state_bit, ADDRESS_ERROR_LOG), at_select)
        if word and word in select_values:
            found[state_bit] = sorted(select_values[word])
    if len(found) != 1:
        fail("%s: %d state bits give a net of the read select (%s)" % (label, len(found), " ".join(found)))
    terms.state_bit, terms.select = next(iter(found.items()))

    # Nets that carry a part of the ID read's decode
    wanted = literals(terms.state_bit, ADDRESS_ID)
    words = {}
    for name, bit in wanted:
        word = value(RESET, at_id) if name == "reset" else at_id.state(name)
        words[(name, bit)] = word if bit else word ^ mask
    identity = value(decode(terms.state_bit, ADDRESS_ID), at_id)
    terms.parts = []
    id_values, unused = logic_values(netlist, at_id)
    registers = {key: netlist.cells[name][1].get("QN") for key, name in netlist.registers.items()}
    for net, word in list(id_values.items()) + [(registers[name], at_id.state(name) ^ mask)
                                                 for name, bit in wanted if name in registers and registers[name]]:
        for polarity, carried in ((1, word), (0, word ^ mask)):
            if carried == 0 or identity & ~carried & mask:
                continue
            covered = [literal for literal, literal_word in words.items() if carried & ~literal_word & mask == 0]
            product = mask
            for literal in covered:
                product &= words[literal]
            if not covered or product != carried:
                continue
            plain_word = values[net] if net in values else plain.evaluate(netlist, net)
            term = conjunction(*[literal_term(*literal) for literal in sorted(covered)])
            if plain_word ^ (0 if polarity else mask) == value(term, plain):
                terms.parts.append((net, polarity, frozenset(covered)))
    terms.identity_literals = frozenset(words)
    return terms


# Spares and places
def free_spares(final, loads):
    spares = {}
    for name, (master, pins) in final.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        module = match.group(1)
        ties = {module + "_lo", module + "_hi"}
        inputs_tied = all(net in ties for pin, net in pins.items() if pin not in release12.OUTPUTS)
        outputs_free = all(not loads.get(net) for pin, net in pins.items() if pin in release12.OUTPUTS)
        if inputs_tied and outputs_free:
            spares[name] = (master, module, match.group(2))
    return spares


def run_places(database, instances, work):
    listing = os.path.join(work, "places_instances.txt")
    out = os.path.join(work, "places.txt")
    with open(listing, "w") as handle:
        handle.write("\n".join(sorted(instances)) + "\n")
    environment = dict(os.environ, PLAN_STEP="places", PLAN_DB=database, PLAN_INSTANCES=listing, PLAN_OUT=out)
    log = os.path.join(work, "places.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", HELPER], stdout=handle,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status or not os.path.exists(out):
        fail("the places session failed, see %s" % log)
    regions, cells, pins = {}, {}, {}
    for line in open(out):
        words = line.split()
        if words[0] == "region":
            regions[words[1]] = tuple(float(word) for word in words[2:6])
        elif words[0] == "inst":
            cells[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
        elif words[0] == "pin":
            pins[(words[1], words[2])] = (float(words[3]), float(words[4]))
    return regions, cells, pins


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The change, as gates on nets, and pins of release 1.4's cells moved to
# other nets
class Gate:
    def __init__(self, role, kind, inputs, output, group, beside=None):
        self.role = role
        self.kind = kind
        self.inputs = inputs
        self.output = output
        self.group = group
        self.beside = beside
        self.instance = None

    def pins(self):
        pins = dict(zip("AB", self.inputs))
        pins["Y"] = self.output
        return pins


class Change:
    def __init__(self):
        self.gates = []
        self.rewires = []
        self.late = set()

    def gate(self, *arguments, **options):
        self.gates.append(Gate(*arguments, **options))
        return self.gates[-1].output

    def rewire(self, instance, pin, net):
        self.rewires.append((instance, pin, net))


def and_tree(change, parts):
    """Complement of the AND of nets, each true or complemented (polarity 1
    or 0), from two-input gates; returns its net"""
    positive = [net for net, polarity in parts if polarity]
    negative = [net for net, polarity in parts if not polarity]
    level = 0
    while len(positive) + len(negative) > 1:
        if len(positive) >= 2:
            first, second = positive.pop(0), positive.pop(0)
            negative.append(change.gate("id_nand_%d" % level, "NAND2", [first, second], "ecc_priority_id_%d" % level, "id"))
        elif len(negative) >= 2:
            first, second = negative.pop(0), negative.pop(0)
            positive.append(change.gate("id_nor_%d" % level, "NOR2", [first, second], "ecc_priority_id_%d" % level, "id"))
        else:
            positive.append(change.gate("id_inv_%d" % level, "INV", [negative.pop(0)], "ecc_priority_id_%d" % level, "id"))
        level += 1
    if positive:
        return change.gate("id_read_inverted", "INV", positive, "ecc_priority_id_read_inverted", "id")
    return negative[0]


def cover(parts, wanted, distance, label):
    """Fewest nets whose literals cover the ID read's, the largest first;
    then the polarity of each that takes the fewest gates, and the nearest
    net of it"""
    uncovered = set(wanted)
    sets = []
    while uncovered:
        best = min(parts, key=lambda part: (-len(part[2] & uncovered), distance(part[0]), len(part[2]), part[0]))
        if not best[2] & uncovered:
            fail("%s: no net carries %s of the ID read" % (label, " ".join(sorted("%s=%d" % item for item in uncovered))))
        sets.append(best[2])
        uncovered -= best[2]
    options = [{polarity: min((part for part in parts if part[2] == covered and part[1] == polarity),
                              key=lambda part: (distance(part[0]), part[0]), default=None)
                for polarity in (0, 1)} for covered in sets]
    best = None
    for combination in range(1 << len(sets)):
        chosen = [option[combination >> index & 1] for index, option in enumerate(options)]
        if None in chosen:
            continue
        trial = Change()
        and_tree(trial, [(part[0], part[1]) for part in chosen])
        key = (len(trial.gates), sum(distance(part[0]) for part in chosen))
        if best is None or key < best[0]:
            best = (key, chosen)
    return best[1]


def build_change(netlist, terms, choice, fault):
    """Gates and rewired pins of both changes on one netlist"""
    change = Change()

    # ECC record priority
    source = choice["select"]
    if choice.get("buffer"):
        source = change.gate("select_buffer", "BUF", [source], "ecc_priority_select", "select", beside="input")
    held = change.gate("held", "NOR2", [terms.log_output, source], "ecc_priority_held", "log")
    name, pin, inverted, trial, term = terms.feedback[0]
    feedback = held
    if inverted:
        feedback = change.gate("held_inverted", "INV", [held], "ecc_priority_held_inverted", "log")
    change.rewire(name, pin, feedback)
    if choice["double_complement"]:
        clear = choice["double_complement"]
    else:
        clear = change.gate("clean_beat", "INV", [choice["double"]], "ecc_priority_clean_beat", "log")
    keep = change.gate("load_allowed", "NAND2", [held, clear], "ecc_priority_load_allowed", "log")
    driver, driver_pin = netlist.driver[terms.enable]
    change.rewire(driver, driver_pin, "ecc_priority_enable_raw")
    change.gate("enable", "AND2", ["ecc_priority_enable_raw", keep], terms.enable, "log")
    if terms.enable_complement:
        driver, driver_pin = netlist.driver[terms.enable_complement]
        change.rewire(driver, driver_pin, "ecc_priority_enable_complement_open")
        change.gate("enable_complement", "INV", [terms.enable], terms.enable_complement, "log")

    # ID revision: the ID read's decode from existing nets, then the two D pins
    identity_not = and_tree(change, [(net, polarity) for net, polarity, covered in choice["parts"]])
    low, high = [netlist.cells[netlist.registers[key]][1]["D"] for key in RESPONSE]
    change.rewire(netlist.registers[RESPONSE[0]], "D", change.gate("data_8", "AND2", [low, identity_not],
                                                                    "ecc_priority_data_8", "id", beside="output"))
    if fault == "d9_and":
        high_next = change.gate("data_9", "AND2", [high, identity_not], "ecc_priority_data_9", "id", beside="output")
    else:
        high_inverted = change.gate("data_9_inverted", "INV", [high], "ecc_priority_data_9_inverted", "id")
        high_next = change.gate("data_9", "NAND2", [high_inverted, identity_not], "ecc_priority_data_9", "id",
                                beside="output")
    change.rewire(netlist.registers[RESPONSE[1]], "D", high_next)
    change.late.update([low, high, "ecc_priority_data_8", "ecc_priority_data_9", "ecc_priority_data_9_inverted"])
    change.identity_not = identity_not
    return change


def apply_change(netlist, change, names):
    """The changed netlist, each gate on its instance in names (a spare of
    the netlist, or else a new cell)"""
    cells = dict(netlist.cells)
    for gate in change.gates:
        instance = names[gate.role]
        master = cells[instance][0] if instance in cells else GATES[gate.kind] + LIBRARY_SUFFIX
        pins = dict(cells[instance][1]) if instance in cells else {}
        pins.update(gate.pins())
        cells[instance] = (master, pins)
    for instance, pin, net in change.rewires:
        cells[instance] = (cells[instance][0], dict(cells[instance][1], **{pin: net}))
    return Changed(netlist, cells)


def connections(netlist, change, names):
    """connect lines, and every net whose pins change"""
    lines = []
    nets = set()
    for instance, pin, net in change.rewires:
        lines.append((instance, pin, net))
        nets.update([net, netlist.cells[instance][1][pin]])
    for gate in change.gates:
        instance = names[gate.role]
        old_pins = netlist.cells[instance][1]
        for pin, net in sorted(gate.pins().items()):
            lines.append((instance, pin, net))
            nets.add(net)
            if old_pins.get(pin):
                nets.add(old_pins[pin])
    return lines, sorted(nets)


def write_eco_synth(path, source, change, names, note):
    text = open(source).read()
    for instance, pin, net in change.rewires:
        match = re.search(r"(?<=\s)%s\s*\(" % re.escape(release12.identifier(instance).strip()), text)
        if not match:
            fail("no instance %s in %s" % (instance, source))
        end = text.index(");", match.end())
        block, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, release12.identifier(net)),
                               text[match.end():end], count=1)
        if count != 1:
            fail("no pin %s of %s in %s" % (pin, instance, source))
        text = text[:match.end()] + block + text[end:]
    wires = sorted(set(gate.output for gate in change.gates) | set(net for instance, pin, net in change.rewires))
    old_wires = set(re.findall(r"^\s*wire\s+(\S+?)\s*;", text, re.M))
    lines = ["  wire %s;" % release12.identifier(net) for net in wires if net not in old_wires]
    for gate in change.gates:
        master = GATES[gate.kind] + LIBRARY_SUFFIX
        pins = ", ".join(".%s(%s)" % (pin, release12.identifier(net)) for pin, net in sorted(gate.pins().items()))
        lines.append("  %s %s (%s);" % (master, names[gate.role], pins))
    end = text.rindex("endmodule")
    with open(path, "w") as out:
        out.write("// Generated by scripts/ecc_priority_plan.py: %s\n" % note)
        out.write(text[:end] + "\n".join(lines) + "\n" + text[end:])


# Placement of the gates on free spares
def choose_spares(change, netlist, spares, cells, pins, regions_of_groups):
    """Each group of gates takes one module of its region where a module
    holds all of them, else each gate the free spare of its type that
    shortens its wires most. Wire length is the Manhattan distance from each
    net's driver to each of its loads; a net of release 1.4 that a gate
    joins or takes over counts from its driver's pin, where its wires
    start. A gate placed beside its input or output counts only that. The wires of
    weak drivers (the spare NAND2xp5 and NOR2xp33, and cells of release 1.4
    of size x1 or below) count three times, so that the long wires fall to
    the stronger cells, and those on
    the response bits' own data three times more, since that data arrives
    late (release 1.1's paths through the read multiplexers)."""
    rewired = {}
    for instance, pin, net in change.rewires:
        rewired.setdefault(net, []).append((instance, pin))
    drivers = {}
    loads = {}
    for gate in change.gates:
        drivers[gate.output] = ("gate", gate)
        for net in gate.inputs:
            loads.setdefault(net, []).append(("gate", gate))
    for net in set(loads) | set(drivers) | set(rewired):
        pin_ends = [end for end in rewired.get(net, [])]
        old = netlist.driver.get(net)
        if net not in drivers:
            outputs = [end for end in pin_ends if end[1] in release12.OUTPUTS]
            drivers[net] = ("pin", outputs[0] if outputs else old)
            pin_ends = [end for end in pin_ends if end not in outputs]
        elif old:
            loads.setdefault(net, []).append(("pin", old))
        loads.setdefault(net, []).extend(("pin", end) for end in pin_ends)
    incident = {gate.role: [] for gate in change.gates}
    for net, (kind, driver) in drivers.items():
        for load in loads.get(net, []):
            for end in ((kind, driver), load):
                if end[0] == "gate":
                    incident[end[1].role].append((net, (kind, driver), load))
    place = {}

    def position(end):
        if end[0] == "pin":
            return pins[end[1]]
        return place.get(end[1].role)

    def ignored(gate, driver):
        driving = driver[0] == "gate" and driver[1] is gate
        return (gate.beside == "input" and driving) or (gate.beside == "output" and not driving)

    def weight(net, driver):
        late = LATE_WIRE_WEIGHT if net in change.late else 1.0
        if driver[0] == "gate":
            weak = driver[1].kind in WEAK
        else:
            weak = bool(WEAK_MASTER.search(netlist.cells[driver[1][0]][0]))
        return late * (WEAK_WIRE_WEIGHT if weak else 1.0)

    def cost(gate, at):
        total = 0.0
        for net, driver, load in incident[gate.role]:
            if ignored(gate, driver):
                continue
            ends = [at if end[0] == "gate" and end[1] is gate else position(end) for end in (driver, load)]
            if None not in ends:
                total += manhattan(*ends) * weight(net, driver)
        return total

    def candidates(gate, taken):
        region = regions_of_groups[gate.group]
        return [name for name, (master, module, spare_region) in spares.items()
                if name not in taken and cells[name][3] == region and master.startswith(GATES[gate.kind] + "_")]

    # Start from the mean of the pins that each gate reaches
    targets = {}
    for round_number in range(20):
        for gate in change.gates:
            points = []
            for net, driver, load in incident[gate.role]:
                if ignored(gate, driver):
                    continue
                for end in (driver, load):
                    if end[0] == "gate" and end[1] is gate:
                        continue
                    point = pins[end[1]] if end[0] == "pin" else targets.get(end[1].role)
                    if point:
                        points.append((point, weight(net, driver)))
            if points:
                total = sum(share for point, share in points)
                targets[gate.role] = (sum(point[0] * share for point, share in points) / total,
                                      sum(point[1] * share for point, share in points) / total)
    taken = set()
    for gate in change.gates:
        place[gate.role] = targets[gate.role]
    for gate in change.gates:
        options = candidates(gate, taken)
        if not options:
            fail("no free %s spare is left in region %s for %s" % (GATES[gate.kind], regions_of_groups[gate.group],
                                                                   gate.role))
        gate.instance = min(options, key=lambda name: (manhattan(targets[gate.role], cells[name][1:3]), name))
        taken.add(gate.instance)
        place[gate.role] = cells[gate.instance][1:3]

    # Shorter wires, one gate at a time
    for round_number in range(10):
        moved = False
        for gate in change.gates:
            taken.discard(gate.instance)
            best = min(candidates(gate, taken), key=lambda name: (round(cost(gate, cells[name][1:3]), 3), name))
            if best != gate.instance and cost(gate, cells[best][1:3]) < cost(gate, cells[gate.instance][1:3]) - 1e-6:
                gate.instance = best
                moved = True
            taken.add(gate.instance)
            place[gate.role] = cells[gate.instance][1:3]
        if not moved:
            break

    # One module for a group where one holds it all
    for group in sorted(set(gate.group for gate in change.gates)):
        members = [gate for gate in change.gates if gate.group == group]
        if len(members) < 2:
            continue
        for gate in members:
            taken.discard(gate.instance)
        modules = {}
        for name, (master, module, spare_region) in spares.items():
            if name not in taken and cells[name][3] == regions_of_groups[group]:
                modules.setdefault(module, []).append(name)
        kinds = sorted(set(gate.kind for gate in members))
        best = None
        for module, names_in_module in sorted(modules.items()):
            # Every way of giving the module's cells of each type to the
            # group's gates of that type
            choices = []
            for kind in kinds:
                gates = [gate for gate in members if gate.kind == kind]
                free = sorted(name for name in names_in_module if spares[name][0].startswith(GATES[kind] + "_"))
                choices.append([dict(zip([gate.role for gate in gates], chosen))
                                for chosen in itertools.permutations(free, len(gates))])
            for combination in itertools.product(*choices):
                trial = {}
                for part in combination:
                    trial.update(part)
                for gate in members:
                    place[gate.role] = cells[trial[gate.role]][1:3]
                total = sum(cost(gate, place[gate.role]) for gate in members)
                if best is None or (total, module) < best[:2]:
                    best = (total, module, trial)
        if best:
            for gate in members:
                gate.instance = best[2][gate.role]
        for gate in members:
            taken.add(gate.instance)
            place[gate.role] = cells[gate.instance][1:3]

    # Distance of each spare: the farthest pin that it connects
    names = {gate.role: gate.instance for gate in change.gates}
    reach = {}
    for gate in change.gates:
        farthest = 0.0
        for net, driver, load in incident[gate.role]:
            ends = [pins[(gate.instance, pin)] if end[0] == "gate" and end[1] is gate else
                    (pins[(end[1].instance, pin)] if end[0] == "gate" else pins[end[1]])
                    for end in (driver, load)
                    for pin in [pin_of(end, net)]]
            farthest = max(farthest, manhattan(*ends))
        reach[gate.role] = farthest
    return names, reach


def driven_length(change, gate, netlist, pins):
    """Manhattan length from a placed gate's output to the farthest pin of
    its net"""
    here = pins[(gate.instance, "Y")]
    ends = [pins[(other.instance, pin)] for other in change.gates for pin, net in other.pins().items()
            if net == gate.output and other is not gate]
    ends += [pins[(instance, pin)] for instance, pin, net in change.rewires if net == gate.output]
    if gate.output in netlist.driver:
        ends.append(pins[netlist.driver[gate.output]])
    return max([manhattan(here, end) for end in ends] or [0.0])


def buffer_net(change, gate):
    """A spare BUFx2 beside a gate of a new net, which then drives only the
    buffer"""
    old = gate.output
    buffered = old + "_buffered"
    for other in change.gates:
        other.inputs = [buffered if net == old else net for net in other.inputs]
    change.rewires = [(instance, pin, buffered if net == old else net) for instance, pin, net in change.rewires]
    if old in change.late:
        change.late.add(buffered)
    if getattr(change, "identity_not", None) == old:
        change.identity_not = buffered
    change.gates.insert(change.gates.index(gate) + 1, Gate(gate.role + "_buffer", "BUF", [old], buffered, gate.group,
                                                           beside="input"))


def pin_of(end, net):
    """The pin of an end on a net: a gate's own pin, or the named pin"""
    if end[0] == "pin":
        return end[1][1]
    return next(pin for pin, other in sorted(end[1].pins().items()) if other == net)


# Parasitics of the unchanged nets
def keep_spef(source, nets, path):
    """Copy of a SPEF without the named nets' parasitics"""
    wanted = set(nets)
    indices = set()
    skipping = False
    in_map = False
    with open(source) as handle, open(path, "w") as out:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    if words[1].strip().replace("\\", "") in wanted:
                        indices.add(words[0])
                elif not line.startswith("* "):
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                skipping = name in indices or name.replace("\\", "") in wanted
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    return len(indices)


def wire_lengths(final, lines, pins):
    """Manhattan length of each changed net's wires: for a net of release
    1.4, from its driver to each pin that joins it and to each that leaves
    it; for a new net, its pins' bounding box"""
    joined = {}
    left = {}
    for instance, pin, net in lines:
        joined.setdefault(net, []).append(pins[(instance, pin)])
        old = final.cells.get(instance, ("", {}))[1].get(pin)
        if old and old != net:
            left.setdefault(old, []).append(pins[(instance, pin)])
    lengths = {}
    for net in set(joined) | set(left):
        if net in final.driver:
            start = pins[final.driver[net]]
            lengths[net] = (sum(manhattan(start, point) for point in joined.get(net, [])),
                            sum(manhattan(start, point) for point in left.get(net, [])))
        else:
            xs = [point[0] for point in joined[net]]
            ys = [point[1] for point in joined[net]]
            lengths[net] = (max(xs) - min(xs) + max(ys) - min(ys), 0.0)
    return lengths


def wire_capacitance_per_um(platform):
    """The platform's estimate for signal wires (fF/um), as placement
    estimates use it"""
    text = open(os.path.join(platform, "setRC.tcl")).read()
    match = re.search(r"set_wire_rc\s+-signal\s[^\n]*-capacitance\s+(\S+)", text)
    if not match:
        fail("no signal wire capacitance in %s/setRC.tcl" % platform)
    return float(match.group(1))


def flow_setting(name):
    """A setting of the flow, from the environment or from its make"""
    if os.environ.get(name):
        return os.environ[name]
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    environment = {key: entry for key, entry in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", os.path.join(flow, "Makefile"),
                             "DESIGN_CONFIG=flow/config.mk", "print-" + name], capture_output=True, text=True,
                            env=environment)
    match = re.search(r"^%s: (.*)$" % name, result.stdout, re.M)
    if result.returncode or not match or not match.group(1).strip():
        fail("the flow gives no %s (%s)" % (name, (result.stderr.strip().splitlines() or ["no output"])[-1]))
    os.environ[name] = match.group(1).strip()
    return os.environ[name]


def run_timing(arguments, connect_path, nets_path, kept, work):
    sessions = [(mode, corner) for corner in ("SS", "FF") for mode in MODES]
    for name in ("WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "ADDITIONAL_LIBS", "PLATFORM_DIR"):
        flow_setting(name)
    results = {}
    running = []
    pending = list(sessions)
    while pending or running:
        while pending and len(running) < arguments.jobs:
            mode, corner = pending.pop(0)
            out = os.path.join(work, "slack_%s_%s.txt" % (mode, corner))
            log = os.path.join(work, "slack_%s_%s.log" % (mode, corner))
            if os.path.exists(out):
                os.remove(out)
            folder = os.path.join(work, "objects_%s_%s" % (mode, corner))
            os.makedirs(folder, exist_ok=True)
            environment = dict(os.environ, PLAN_STEP="timing", PLAN_DB=arguments.database, PLAN_MODE=mode,
                               PLAN_CORNER=corner, PLAN_SPEF=arguments.spef[corner], PLAN_SPEF_KEPT=kept[corner],
                               PLAN_CONNECTS=connect_path, PLAN_NETS=nets_path, PLAN_OUT=out, OBJECTS_DIR=folder,
                               PLAN_WIRE_CAP_PER_UM=str(wire_capacitance_per_um(os.environ["PLATFORM_DIR"])))
            handle = open(log, "w")
            process = subprocess.Popen(["openroad", "-no_splash", "-exit", "-threads", "4", HELPER], stdout=handle,
                                       stderr=subprocess.STDOUT, env=environment)
            running.append((process, handle, mode, corner, out, log))
        time.sleep(2)
        for entry in list(running):
            process, handle, mode, corner, out, log = entry
            if process.poll() is None:
                continue
            handle.close()
            running.remove(entry)
            if process.returncode or not os.path.exists(out):
                for other in running:
                    other[0].kill()
                fail("the timing session of %s at %s failed, see %s" % (mode, corner, log))
            results[(mode, corner)] = [line.split() for line in open(out)]
            say("timed %s at %s" % (mode, corner))
    return results


def main():
    parser = argparse.ArgumentParser(description="Release 1.5 plan on release 1.4's final database")
    parser.add_argument("--start", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--proof-seconds", type=int, default=release12.PROOF_SECONDS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--fault", choices=["d9_and"])
    parser.add_argument("--proof-only", action="store_true")
    parser.add_argument("liberty", nargs="*")
    arguments = parser.parse_args()
    arguments.final = os.path.join(arguments.start, "6_final.v")
    arguments.database = os.path.join(arguments.start, "6_final.odb")
    if os.path.isdir(arguments.synth):
        arguments.synth = os.path.join(arguments.synth, "1_2_yosys.v")
    # The start folder's SPEF is the same extraction as sign-off's, which has
    # one rule set for every corner
    arguments.spef = dict([("SS", os.path.join(arguments.start, "6_final.spef")),
                           ("FF", os.path.join(arguments.start, "6_final.spef"))]
                          + [entry.split("=", 1) for entry in arguments.spef])
    if not arguments.liberty:
        arguments.liberty = sorted(glob.glob(os.path.join(flow_setting("PLATFORM_DIR"), "lib", "NLDM",
                                                          "asap7sc7p5t_*_SS_*.lib*")))
    for path in [arguments.final, arguments.database, arguments.synth, arguments.eco_synth] + list(arguments.spef.values()):
        if not os.path.exists(path):
            fail("%s does not exist" % path)
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "ecc_priority_work")
    os.makedirs(work, exist_ok=True)
    plan_path = os.path.join(arguments.out, "ecc_priority_plan.txt")
    synth_path = os.path.join(arguments.out, "1_eco_synth.v")
    for path in (plan_path, synth_path):
        if os.path.exists(path):
            os.remove(path)
    seconds = arguments.proof_seconds

    library = release12.functions(arguments.liberty)
    final = release12.Netlist(arguments.final, library)
    eco = release12.Netlist(arguments.eco_synth, library)
    new = release12.Netlist(arguments.synth, library)
    say("read %d cells of release 1.4's final netlist, %d of release 1.2's ECO netlist and %d of the patched synthesis"
        % (len(final.cells), len(eco.cells), len(new.cells)))

    # Terms, proposed by simulation
    hold_select = {"%s[%d]" % (OPCODE, bit): OPCODE_CFG_READ >> bit & 1 for bit in range(8)}
    hold_id = dict(hold_select)
    for bit in range(16):
        hold_select["%s[%d]" % (ADDRESS, bit)] = ADDRESS_ERROR_LOG >> bit & 1
        hold_id["%s[%d]" % (ADDRESS, bit)] = ADDRESS_ID >> bit & 1
    simulations = (release12.Simulation({}), release12.Simulation(hold_select, seed=3),
                   release12.Simulation(hold_id, seed=4))
    found = {}
    for label, netlist in (("final", final), ("eco", eco)):
        terms = locate(netlist, simulations, label)
        found[label] = terms
        name, pin, inverted, trial, term = terms.feedback[0]
        say("%s: load enable %s (driver %s), complement %s (driver %s); |uncorrectable %s, complement %s; hold branch "
            "%s/%s reads %s; read select %s (%s); %d nets carry parts of the ID read's decode"
            % (label, terms.enable, "/".join(netlist.driver[terms.enable]), terms.enable_complement,
               "/".join(netlist.driver[terms.enable_complement]) if terms.enable_complement else "-",
               " ".join(terms.double) or "-", " ".join(terms.double_complement) or "-", name, pin,
               "QN" if inverted else "Q", " ".join(terms.select), terms.state_bit, len(terms.parts)))

    # Places of the spares and of the final netlist's pins
    terms = found["final"]
    loads = terms.loads
    spares = free_spares(final, loads)
    instances = set()
    for net in ([terms.enable, terms.enable_complement, terms.log_output] + terms.double + terms.double_complement
                + terms.select + [net for net, polarity, covered in terms.parts]):
        if net and net in final.driver:
            instances.add(final.driver[net][0])
    for key in RESPONSE + (LOG,):
        instances.add(final.registers[key])
        instances.add(final.driver[final.cells[final.registers[key]][1]["D"]][0])
    instances.add(terms.feedback[0][0])
    regions, cells, pins = run_places(arguments.database, instances, work)
    say("%d free spares of %d modules, in %d regions" % (len(spares), len(set(entry[1] for entry in spares.values())),
                                                         len(regions)))

    def place_of(net):
        return pins[final.driver[net]]

    log_place = pins[(final.registers[LOG], "QN")]

    # Choices on the final netlist: the nearest select copy, the nearest
    # |uncorrectable, and a cover of the ID read's literals by the fewest
    # nets, the nearest first on a tie
    choice = {}
    choice["select"] = min(terms.select, key=lambda net: (manhattan(place_of(net), log_place), net))
    choice["double_complement"] = min(terms.double_complement, key=lambda net: (manhattan(place_of(net), log_place), net),
                                      default=None)
    choice["double"] = min(terms.double, key=lambda net: (manhattan(place_of(net), log_place), net), default=None)
    # The decode's gates sit between its parts and the response registers, so
    # the parts are chosen near the mean of both, found again for each cover
    response = [place_of(final.cells[final.registers[key]][1]["D"]) for key in RESPONSE]
    centre = (sum(point[0] for point in response) / 2, sum(point[1] for point in response) / 2)
    for round_number in range(3):
        parts = cover(terms.parts, terms.identity_literals, lambda net: manhattan(place_of(net), centre), "final")
        points = response + [place_of(net) for net, polarity, covered in parts]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    choice["parts"] = parts
    # A select branch longer than the spares' reach takes a spare BUFx2 beside
    # the select's driver, so that the decoder's data registers on that net
    # see one pin more and not the long wire
    select_distance = manhattan(place_of(choice["select"]), log_place)
    choice["buffer"] = select_distance > SPARE_REACH_UM
    say("final: read select %s, %.1f um from %s%s" % (choice["select"], select_distance, LOG,
                                                      ", buffered" if choice["buffer"] else ""))

    for net, polarity, covered in parts:
        say("final: ID read part %s (%s) carries %s" % (net, "true" if polarity else "complement",
                                                         " ".join(sorted("%s=%d" % literal for literal in covered))))

    # The same choices on the ECO netlist by name where it has the net
    eco_terms = found["eco"]
    eco_choice = {"buffer": False}
    for key, options in (("select", eco_terms.select), ("double_complement", eco_terms.double_complement),
                         ("double", eco_terms.double)):
        options = sorted(options)
        eco_choice[key] = choice[key] if choice[key] in options else (options[0] if options else None)
    # A part of the final netlist that the ECO netlist lacks (a buffer of the
    # flow) is taken behind its repeaters
    eco_parts = {(net, polarity): covered for net, polarity, covered in eco_terms.parts}
    eco_choice["parts"] = []
    for net, polarity, covered in parts:
        while eco_parts.get((net, polarity)) != covered and net in final.driver and repeater(final, final.driver[net][0]):
            name = final.driver[net][0]
            polarity ^= release12.family(final.cells[name][0]) == "INV"
            net = final.cells[name][1]["A"]
        if eco_parts.get((net, polarity)) != covered:
            eco_choice["parts"] = cover(eco_terms.parts, eco_terms.identity_literals, lambda net: 0.0, "eco")
            break
        eco_choice["parts"].append((net, polarity, covered))

    # Proof of the terms on both netlists
    for label, netlist, terms_here, choice_here in (("final", final, terms, choice), ("eco", eco, eco_terms, eco_choice)):
        checks = {"enable": (terms_here.enable, ENABLE),
                  "read_select": (choice_here["select"], decode(terms_here.state_bit, ADDRESS_ERROR_LOG))}
        if terms_here.enable_complement:
            checks["enable_complement"] = (terms_here.enable_complement, negate(ENABLE))
        if choice_here["double_complement"]:
            checks["clean_beat"] = (choice_here["double_complement"], negate(DOUBLE))
        else:
            checks["uncorrectable"] = (choice_here["double"], DOUBLE)
        for index, (net, polarity, covered) in enumerate(choice_here["parts"]):
            term = conjunction(*[literal_term(*literal) for literal in sorted(covered)])
            checks["id_part_%d" % index] = (net, term if polarity else negate(term))
        require(netlist, checks, simulations, seconds, work, label + "_terms")
        name, pin, inverted, trial, term = terms_here.feedback[0]
        result, elapsed = prove_terms(trial, {"next_state": (trial.cells[trial.registers[LOG]][1]["D"], term)},
                                      seconds, work, label + "_feedback")
        if result != "equivalent":
            fail("%s_feedback: the proof of the hold branch is %s" % (label, result))
        proven("%s_feedback: %s's next state with %s/%s cut is reset & (enable ? |uncorrectable : %s of the cut) "
               "(ABC &cec, limit %d s): %s in %.1f s" % (label, LOG, name, pin,
                                                         "the complement" if inverted else "the value", seconds, result,
                                                         elapsed))

    # The change on both netlists
    change = build_change(final, terms, choice, arguments.fault)
    eco_change = build_change(eco, eco_terms, eco_choice, arguments.fault)
    groups = {"log": cells[final.registers[LOG]][3], "id": cells[final.registers[RESPONSE[0]]][3],
              "select": cells[final.driver[choice["select"]][0]][3]}
    if cells[final.registers[RESPONSE[1]]][3] != groups["id"]:
        fail("the two response registers lie in different regions")
    spare_instances = {name for name in spares}
    instances_more = set()
    for gate in change.gates:
        for net in gate.inputs + [gate.output]:
            if net in final.driver:
                instances_more.add(final.driver[net][0])
    for instance, pin, net in change.rewires:
        instances_more.add(instance)
    missing = {name for name in instances_more if name not in cells and name not in spare_instances}
    if missing:
        more_regions, more_cells, more_pins = run_places(arguments.database, missing, work)
        cells.update(more_cells)
        pins.update(more_pins)
    # A weak spare whose wire would run past the reach drives it through a
    # spare BUFx2 beside it instead, the longest first, and the gates are
    # placed again each time
    while True:
        names, reach = choose_spares(change, final, spares, cells, pins, groups)
        lengths = {gate.role: driven_length(change, gate, final, pins) for gate in change.gates if gate.kind in WEAK}
        longest = max(lengths, key=lambda role: (lengths[role], role), default=None)
        if longest is None or lengths[longest] <= SPARE_REACH_UM:
            break
        gate = next(gate for gate in change.gates if gate.role == longest)
        say("final: %s (%s) would drive %.1f um, so it takes a spare BUFx2" % (gate.output, gate.role, lengths[longest]))
        buffer_net(change, gate)
    eco_names = {gate.role: names.get(gate.role, "ecc_priority_cell_" + gate.role) for gate in eco_change.gates}
    say("%d spare cells used in %d modules, %d pins of release 1.4's cells rewired" % (
        len(change.gates), len(set(spares[name][1] for name in names.values())), len(change.rewires)))
    for gate in change.gates:
        say("  %-18s %-5s %-26s %6.2f um  %s -> %s" % (gate.role, gate.kind, names[gate.role], reach[gate.role],
                                                    " ".join(gate.inputs), gate.output))

    changed_final = apply_change(final, change, names)
    note = ("release 1.2's ECO netlist with the release 1.5 change (ECC record priority, ID revision 0x02)"
            + (", planted fault %s" % arguments.fault if arguments.fault else ""))
    write_eco_synth(synth_path, arguments.eco_synth, eco_change, eco_names, note)
    changed_eco = release12.Netlist(synth_path, library)

    # New nets against their terms, on both changed netlists
    for label, netlist, change_here, terms_here in (("final", changed_final, change, terms),
                                                   ("eco", changed_eco, eco_change, eco_terms)):
        held_term = conjunction(register(LOG), negate(decode(terms_here.state_bit, ADDRESS_ERROR_LOG)))
        new_enable = conjunction(ENABLE, negate(conjunction(held_term, negate(DOUBLE))))
        checks = {"held": ("ecc_priority_held", held_term),
                  "enable": (terms_here.enable, new_enable),
                  "id_read_inverted": (change_here.identity_not, negate(decode(terms_here.state_bit, ADDRESS_ID)))}
        if terms_here.enable_complement:
            checks["enable_complement"] = (terms_here.enable_complement, negate(new_enable))
        require(netlist, checks, simulations, seconds, work, label + "_changed")

    # The changed final netlist against the changed ECO netlist, at every
    # register and port behind a changed net
    touched = set()
    for netlist, change_here in ((changed_final, change), (changed_eco, eco_change)):
        touched.update(gate.output for gate in change_here.gates)
        touched.update(net for instance, pin, net in change_here.rewires)
    fanout = {}
    for netlist in (changed_final, changed_eco):
        netlist_loads = loads_of(netlist)
        work_list = [net for net in touched if net in netlist_loads or net in netlist.driver]
        seen = set()
        while work_list:
            net = work_list.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.ports:
                fanout["port " + net] = (net, net, False)
            for name, pin in netlist_loads.get(net, []):
                master = netlist.cells[name][0]
                if release12.register(master):
                    if pin == "D":
                        key = release12.base(name)
                        fanout[key] = None
                else:
                    work_list.extend(other for other_pin, other in netlist.cells[name][1].items()
                                     if other_pin in release12.OUTPUTS)
    roots = {}
    for key, entry in fanout.items():
        if entry:
            roots[key] = entry
        elif key in changed_final.registers and key in changed_eco.registers:
            roots[key] = (changed_final.next_state(key), changed_eco.next_state(key), False)
        else:
            fail("register %s behind the change is not in both netlists" % key)
    start = time.time()
    with tempfile.TemporaryDirectory(dir=work) as folder:
        result, failing = release12.prove(changed_final, changed_eco, roots, (), seconds, folder)
    if result != "equivalent":
        fail("the change on the final netlist is not proven equal to the ECO netlist's (%s%s)"
             % (result, ": " + " ".join(failing) if failing else ""))
    proven("final_against_eco: %d next states behind the change, changed final netlist against the changed ECO "
           "netlist (ABC &cec, limit %d s): %s in %.1f s" % (len(roots), seconds, result, time.time() - start))

    # The changed ECO netlist against the patched synthesis, as release 1.2
    # proved its own
    added = sorted(set(new.registers) - set(changed_eco.registers))
    removed = sorted(set(changed_eco.registers) - set(new.registers))
    if added or removed or sorted(new.ports) != sorted(changed_eco.ports):
        fail("the patched synthesis has %d registers more, %d fewer, or other output ports" % (len(added), len(removed)))
    # A register may differ where several bits of the one-hot state are set,
    # since both syntheses recode the decoder's state machine; such a
    # register is compared with the state one-hot. Half of the samples hold
    # the packet registers at each read, so that its terms show.
    one_hot = sorted(key for key in new.registers if key.startswith(STATE + "["))
    random_states = [release12.Simulation(held, seed=5 + index) for index, held in enumerate(({}, hold_select, hold_id))]
    legal = [release12.Simulation(held, one_hot, seed=8 + index) for index, held in enumerate(({}, hold_select, hold_id))]

    def agree(samples, key):
        return all(simulation.evaluate(new, new.next_state(key)) == simulation.evaluate(changed_eco,
                                                                                        changed_eco.next_state(key))
                   for simulation in samples)

    differing = [key for key in sorted(new.registers) if not agree(random_states, key)]
    several_hot = [key for key in differing if agree(legal, key)]
    if several_hot:
        say("eco_against_synthesis: %d registers differ only where several bits of %s are set, and are compared "
            "with the state one-hot: %s" % (len(several_hot), STATE, " ".join(several_hot)))
    roots = {key: (changed_eco.next_state(key), new.next_state(key), key in several_hot) for key in new.registers}
    roots.update(("port " + name, (name, name, False)) for name in new.ports)
    start = time.time()
    with tempfile.TemporaryDirectory(dir=work) as folder:
        result, failing = release12.prove(changed_eco, new, roots, one_hot, seconds, folder)
        if result == "different" and not failing:
            failing = [key for key in differing if key not in several_hot]
    message = ("eco_against_synthesis: %d next states and %d output ports of the changed ECO netlist against the "
               "patched synthesis (ABC &cec, limit %d s): %s in %.1f s"
               % (len(new.registers), len(new.ports), seconds, result, time.time() - start))
    if result != "equivalent":
        say(message)
        os.rename(synth_path, synth_path + ".failed")
        fail("the change is not proven equal to the patched synthesis (%s%s)"
             % (result, " at " + " ".join(sorted(failing)) if failing else ""))
    proven(message)
    if arguments.proof_only:
        say("proofs passed; no plan written (--proof-only)")
        return

    # Connections and nets to route, which must give exactly the netlist
    # that was proven
    lines, nets = connections(final, change, names)
    cells_connected = dict(final.cells)
    for instance, pin, net in lines:
        cells_connected[instance] = (cells_connected[instance][0], dict(cells_connected[instance][1], **{pin: net}))
    if cells_connected != changed_final.cells:
        fail("the connections do not give the changed final netlist")
    connect_path = os.path.join(work, "connections.txt")
    with open(connect_path, "w") as out:
        out.write("".join("connect %s %s %s\n" % line for line in lines))
    lengths = wire_lengths(final, lines, pins)
    nets_path = os.path.join(work, "changed_nets.txt")
    with open(nets_path, "w") as out:
        for net in nets:
            out.write("%s %s %.2f %.2f\n" % ((net, "old" if net in final.driver or net in loads else "new") + lengths[net]))
    kept = {}
    for corner in ("SS", "FF"):
        kept[corner] = os.path.join(work, "kept_%s.spef" % corner)
        count = keep_spef(arguments.spef[corner], nets, kept[corner])
        say("%s parasitics kept for every net but the %d changed ones in %s" % (corner, count, kept[corner]))
    results = run_timing(arguments, connect_path, nets_path, kept, work)
    for path in kept.values():
        os.remove(path)
    misses = [words for session in results.values() for words in session
              if words[0] == "slack" and words[4] != "-" and float(words[4]) < 0]
    if misses:
        fail("the plan misses timing at %d endpoints, the worst %s" % (len(misses), " ".join(min(
            misses, key=lambda words: float(words[4]))[1:5])))

    # Plan
    with open(plan_path, "w") as out:
        out.write("# Generated by scripts/ecc_priority_plan.py from %s and %s\n" % (arguments.database, arguments.synth))
        out.write("# term load_enable %s driver %s\n" % (terms.enable, "/".join(final.driver[terms.enable])))
        if terms.enable_complement:
            out.write("# term load_enable_complement %s driver %s\n"
                      % (terms.enable_complement, "/".join(final.driver[terms.enable_complement])))
        if choice["double_complement"]:
            out.write("# term uncorrectable_complement %s\n" % choice["double_complement"])
        else:
            out.write("# term uncorrectable %s\n" % choice["double"])
        out.write("# term hold_branch %s/%s reads %s %s\n" % (terms.feedback[0][0], terms.feedback[0][1], LOG,
                                                               "QN" if terms.feedback[0][2] else "Q"))
        out.write("# term read_select %s (%s, buffered %s)\n" % (choice["select"], terms.state_bit,
                                                                  "yes" if choice["buffer"] else "no"))
        for net, polarity, covered in choice["parts"]:
            out.write("# term id_read_part %s %s %s\n" % (net, "true" if polarity else "complement",
                                                           " ".join(sorted("%s=%d" % literal for literal in covered))))
        for message in PROOFS:
            out.write("# proof %s\n" % message)
        for gate in change.gates:
            name = names[gate.role]
            out.write("spare %s %s %s %.2f %s\n" % (name, final.cells[name][0], spares[name][1], reach[gate.role],
                                                     gate.role))
        for line in lines:
            out.write("connect %s %s %s\n" % line)
        for net in nets:
            out.write("route %s\n" % net)
        out.write("# wire NET old|new JOINED_UM LEFT_UM EXTRACTED_FF USED_FF: the changed nets' wire capacitance at SS\n")
        for words in results[("func", "SS")]:
            if words[0] == "wire":
                out.write("# " + " ".join(words) + "\n")
        for corner in ("SS", "FF"):
            for mode in MODES:
                for words in results[(mode, corner)]:
                    if words[0] == "slack":
                        out.write(" ".join(words) + "\n")
                    elif words[0] != "wire":
                        out.write("# " + " ".join(words) + "\n")
    say("wrote %s and %s" % (plan_path, synth_path))


if __name__ == "__main__":
    main()
