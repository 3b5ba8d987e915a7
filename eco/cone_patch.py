#!/usr/bin/env python3
# Bogor-MDS functional patch for the ECO

import argparse
import glob
import gzip
import hashlib
import itertools
import os
import random
import re
import sys

sys.setrecursionlimit(100000)

# Three sets of 2,048 vectors: even, mostly ones and mostly zeros. The
# skewed sets make wide compares (a 16-bit tag match) take both values, so
# that their nets can be matched.
SET_BITS = 2048
WIDTH = 3 * SET_BITS
MASK = (1 << WIDTH) - 1
# A net is matched only when it takes each value at least this often
MIN_COUNT = 32


def progress(text):
    print(f"cone_patch: {text}", flush=True)


def fail(text):
    print(f"cone_patch: FAIL {text}", flush=True)
    sys.exit(1)


# Read the cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        pin = None
        cell_depth = pin_depth = -1
        for match in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)[ \t]*:[ \t]*"?([^";\n]*)"?[ \t]*;?', text):
            if match.group(1):
                depth += 1
                kind, name = match.group(1), match.group(2)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "state": False})
                    cell_depth = depth
                elif kind == "pin" and cell is not None:
                    pin = cell["pins"].setdefault(name, {})
                    pin_depth = depth
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["state"] = True
            elif match.group(0) == "}":
                if depth == pin_depth:
                    pin = None
                    pin_depth = -1
                if depth == cell_depth:
                    cell = None
                    cell_depth = -1
                depth -= 1
            elif pin is not None and match.group(3) in ("direction", "function"):
                pin[match.group(3)] = match.group(4).strip()
            elif cell is not None and pin is None and match.group(3) == "clock_gating_integrated_cell":
                cell["state"] = True
    # A cell with an output that has no function is a macro
    for cell in cells.values():
        outputs = [data for data in cell["pins"].values() if data.get("direction") == "output"]
        cell["macro"] = not cell["state"] and any("function" not in data for data in outputs)
    return cells


# Compile a Liberty function into a Python function of the pin values
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left}^{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "-1"
        if token not in inputs:
            raise KeyError(token)
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v: ({expression}) & {MASK}")


class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        cell = None
        with open(path) as handle:
            for line in handle:
                words = tcl_words(line)
                if words[0] == "port":
                    self.ports[words[1]] = (words[2], words[3])
                    if words[3]:
                        if words[2] == "INPUT":
                            self.drivers[words[3]] = ("port", words[1])
                        else:
                            self.loads.setdefault(words[3], []).append(("port", words[1]))
                elif words[0] == "cell":
                    cell = words[1]
                    self.cells[cell] = {"master": words[2], "pins": {}, "x": int(words[4]), "y": int(words[5])}
                elif words[0] == "pin":
                    pin, direction, net = words[1], words[2], words[3]
                    self.cells[cell]["pins"][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.drivers[net] = (cell, pin)
                    else:
                        self.loads.setdefault(net, []).append((cell, pin))
        self.library = library
        progress(f"{len(self.cells)} cells and {len(self.ports)} ports in {path}")

    def kind(self, name):
        cell = self.cells[name]
        master = self.library.get(cell["master"])
        if master is not None and master["state"]:
            return "state"
        outputs = [pin for pin, (direction, net) in cell["pins"].items() if direction == "OUTPUT"]
        if master is None or master["macro"] or any(pin not in master["pins"] for pin in outputs):
            return "macro"
        return "logic"


def tcl_words(line):
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def register_name(cell):
    return cell.split("$")[0]


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    even = generator.getrandbits(SET_BITS)
    ones = generator.getrandbits(SET_BITS) | generator.getrandbits(SET_BITS) | generator.getrandbits(SET_BITS)
    zeros = generator.getrandbits(SET_BITS) & generator.getrandbits(SET_BITS) & generator.getrandbits(SET_BITS)
    return even | (ones << SET_BITS) | (zeros << (2 * SET_BITS))


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.alias = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            value = source_value(f"undriven:{net}")
        elif driver[0] == "port":
            value = source_value(f"port:{driver[1]}")
        else:
            cell, pin = driver
            kind = self.netlist.kind(cell)
            if kind == "logic":
                value = self.logic(cell, pin)
            else:
                name = register_name(cell)
                value = source_value(f"state:{self.alias.get(name, name)}:{pin}")
        self.values[net] = value
        return value

    def logic(self, cell, pin):
        master = self.netlist.cells[cell]["master"]
        function = self.functions[master][pin]
        pins = self.netlist.cells[cell]["pins"]
        inputs = {}
        for name in function.inputs:
            if name in pins:
                inputs[name] = self.net(pins[name][1])
            else:
                inputs[name] = source_value(f"open:{cell}:{name}")
        return function(inputs)


class Function:
    def __init__(self, text, inputs):
        self.inputs = inputs
        self.evaluate = compile_function(text, inputs)

    def __call__(self, values):
        return self.evaluate(values)


def build_functions(library):
    functions = {}
    for master, cell in library.items():
        if cell["state"] or cell["macro"]:
            continue
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = {}
        for pin, data in cell["pins"].items():
            if data.get("direction") == "output" and "function" in data:
                outputs[pin] = Function(data["function"], inputs)
        functions[master] = outputs
    return functions


def nontrivial(value):
    ones = bin(value).count("1")
    return MIN_COUNT <= ones <= WIDTH - MIN_COUNT


def fan_in(netlist, net, limit=100000):
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic":
            continue
        for direction, input_net in netlist.cells[driver[0]]["pins"].values():
            if direction == "INPUT":
                stack.append(input_net)
    return seen


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the database to patch")
    parser.add_argument("--patched", required=True, help="dump of the patched synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="changed registers, one 'changed register NAME' line each")
    parser.add_argument("--edits", help="Tcl edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1", help="start of the new cell and net names")
    parser.add_argument("--cuts", help="list of the cuts to write, database net and patched net, for their proof")
    parser.add_argument("--forbid", help="patched nets that a proof found different from their cut")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)
    functions = build_functions(library)
    progress(f"{len(library)} cells read from {len(paths)} Liberty files")

    start = Netlist(arguments.start, library)
    patched = Netlist(arguments.patched, library)
    for netlist in (start, patched):
        for name, cell in netlist.cells.items():
            if cell["master"] not in library and not name.startswith("u_"):
                fail(f"cell {name} of master {cell['master']} has no Liberty view")
    start_sim = Simulator(start, functions)
    patched_sim = Simulator(patched, functions)

    # Compare the registers by their data input
    def registers(netlist):
        table = {}
        for name, cell in netlist.cells.items():
            # Lockup latches belong to the scan chains, which the patch leaves alone
            if cell["master"].startswith("DLL"):
                continue
            if netlist.kind(name) == "state" and "D" in cell["pins"]:
                table[register_name(name)] = name
        return table

    start_registers = registers(start)
    patched_registers = registers(patched)

    # Take the registers that synthesis named otherwise from the comparison's pairings
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    paired = {}
    with open(arguments.registers) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] == "paired" and words[1] == "register":
                paired[escaped(words[4])] = escaped(words[2])
    for new, old in sorted(paired.items()):
        if new not in patched_registers or old not in start_registers:
            fail(f"paired registers {old} and {new} are not both in the netlists")
    # Rename all pairs at once, since two names may trade places
    kept = {name: cell for name, cell in patched_registers.items() if name not in paired}
    taken = sorted(set(kept) & set(paired.values()))
    if taken:
        fail(f"paired names {taken[:5]} already name other registers of the patched netlist")
    patched_registers = kept | {old: patched_registers[new] for new, old in paired.items()}
    patched_sim.alias = dict(paired)
    if paired:
        progress(f"{len(paired)} registers paired by another name")
    added = sorted(set(patched_registers) - set(start_registers))
    removed = sorted(set(start_registers) - set(patched_registers))

    # Pair the registers that synthesis named by number
    # A recoded state machine's flops get new numbers in every synthesis, so
    # an added and a removed numbered register on one clock are the same
    # register when every pair's data input matches.
    def numbered(names):
        return [name for name in names if re.fullmatch(r"_\d+_", name)]

    def data_value(simulator, netlist, table, name):
        return simulator.net(netlist.cells[table[name]]["pins"]["D"][1])

    new_numbers = numbered(added)
    old_numbers = numbered(removed)
    numbered_pairs = {}
    if new_numbers or old_numbers:
        if len(new_numbers) != len(old_numbers) or len(new_numbers) > 6:
            fail(f"numbered registers {new_numbers} added and {old_numbers} removed can't be paired")
        pairing = None
        for order in itertools.permutations(old_numbers):
            patched_sim.alias = dict(paired) | dict(zip(new_numbers, order))
            patched_sim.values = {}
            if all(data_value(patched_sim, patched, patched_registers, new) ==
                   data_value(start_sim, start, start_registers, old) for new, old in zip(new_numbers, order)):
                pairing = dict(zip(new_numbers, order))
                break
        if pairing is None:
            fail(f"no pairing of {new_numbers} with {old_numbers} gives equal data inputs")
        for new, old in pairing.items():
            progress(f"register {new} is {old} of the database")
            patched_registers[old] = patched_registers.pop(new)
        numbered_pairs = dict(pairing)
        added = sorted(set(patched_registers) - set(start_registers))
        removed = sorted(set(start_registers) - set(patched_registers))
    simulated = []
    for name in sorted(set(patched_registers) & set(start_registers)):
        for pin, (direction, net) in patched.cells[patched_registers[name]]["pins"].items():
            if direction != "INPUT" or pin in ("CLK", "SE", "SI"):
                continue
            start_pins = start.cells[start_registers[name]]["pins"]
            if pin not in start_pins or patched_sim.net(net) != start_sim.net(start_pins[pin][1]):
                simulated.append(name)
                break
    progress(f"{len(patched_registers)} registers: {len(added)} added, {len(removed)} removed, "
             f"{len(simulated)} changed in simulation")
    for name in added:
        progress(f"added {name}")
    for name in simulated:
        progress(f"changed {name} in simulation")
    for name in removed:
        progress(f"removed {name}")

    # List the macro inputs that change
    macro_pins = []
    for name, cell in patched.cells.items():
        if patched.kind(name) != "macro":
            continue
        if name not in start.cells:
            fail(f"macro {name} is not in the database")
        for pin, (direction, net) in cell["pins"].items():
            if direction == "INPUT" and pin != "clk":
                start_pin = start.cells[name]["pins"].get(pin)
                if start_pin is None:
                    fail(f"macro pin {name}/{pin} is not connected in the database")
                if patched_sim.net(net) != start_sim.net(start_pin[1]):
                    macro_pins.append((name, pin))
                    progress(f"changed macro pin {name}/{pin}")

    # List the registers outside the scan chains whose clock changes
    # Only these are compared, because the clock tree buffers and clones the
    # clock of every scanned register.
    reclocked = []
    for name in sorted(set(patched_registers) & set(start_registers)):
        start_cell = start.cells[start_registers[name]]
        if start_cell["master"].startswith("SDF"):
            continue
        patched_cell = patched.cells[patched_registers[name]]
        if patched_cell["master"] != start_cell["master"]:
            fail(f"register {name} changes from {start_cell['master']} to {patched_cell['master']}")
        if patched_sim.net(patched_cell["pins"]["CLK"][1]) != start_sim.net(start_cell["pins"]["CLK"][1]):
            reclocked.append(name)
            progress(f"reclocked {name}")
    for port, (direction, net) in patched.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            if patched_sim.net(net) != start_sim.net(start.ports[port][1]):
                fail(f"output {port} changes, which this patch does not handle")

    # Take the changed registers from the comparison of the two netlists
    # Random values seldom reach a wide compare, so the simulation may miss a
    # change, but a change that it sees must be on the list.
    listed = set()
    listed_macros = set()
    with open(arguments.registers) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "changed" and words[1] == "register":
                listed.add(register_name(words[2]).replace("[", "\\[").replace("]", "\\]"))
            elif len(words) >= 3 and words[0] == "changed" and words[1] == "macro":
                listed_macros.add(words[2].replace("[", "\\[").replace("]", "\\]"))
            elif len(words) >= 2 and words[0] == "changed":
                fail(f"{arguments.registers} lists a change that is neither a register nor a macro: {line.strip()}")
    unlisted = sorted({name for name, pin in macro_pins} - listed_macros)
    if unlisted:
        fail(f"the simulation sees changed inputs of {unlisted}, which {arguments.registers} lacks")
    changed = sorted(name for name in listed if name in start_registers and name in patched_registers)
    missing = sorted(set(simulated) - listed)
    if missing:
        fail(f"the simulation sees changes in {missing}, which {arguments.registers} lacks")
    for name in sorted(set(listed) - set(simulated)):
        progress(f"changed {name}, from the list only")

    # Index the database's nets by value
    # Nets inside the changed registers' old cones come first, so a cut lands
    # on the logic that fed the register before, then nets that a buffer
    # does not drive.
    preferred = set()
    for name in changed:
        preferred |= fan_in(start, start.cells[start_registers[name]]["pins"]["D"][1])
    for name, pin in macro_pins:
        preferred |= fan_in(start, start.cells[name]["pins"][pin][1])
    # The old data inputs of the changed registers and macro pins are never a
    # cut, since their function is the one that changes.
    old_inputs = {start.cells[start_registers[name]]["pins"]["D"][1] for name in changed}
    old_inputs |= {start.cells[name]["pins"][pin][1] for name, pin in macro_pins}
    index = {}
    for net in start.drivers:
        if net in old_inputs:
            continue
        value = start_sim.net(net)
        if not nontrivial(value):
            continue
        driver = start.drivers[net]
        buffered = driver[0] != "port" and start.cells[driver[0]]["master"].startswith(("BUF", "HB"))
        rank = (0 if net in preferred else 1, 1 if buffered else 0, net)
        if value not in index or rank < index[value][0]:
            index[value] = (rank, net)

    # Copy each cone down to the nets that the database holds
    edits = []
    new_cells = {}
    new_nets = {}
    counts = {"copied": 0, "cut": 0, "inverted": 0, "tied": 0}

    def new_net(label):
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[label] = name
        edits.append(f"eco_net {tcl(name)}")
        return name

    def new_cell(master, label):
        name = f"{arguments.prefix}_cell_{len(new_cells)}"
        new_cells[label] = name
        edits.append(f"eco_cell {tcl(name)} {master}")
        return name

    # Read an input port behind its port buffer, since the port's own net
    # feeds only that buffer
    def port_net(port):
        net = start.ports[port][1]
        buffers = [cell for cell, pin in start.loads.get(net, []) if cell.startswith("port_buffer_")]
        if not buffers:
            return net
        outputs = [pin_net for direction, pin_net in start.cells[buffers[0]]["pins"].values() if direction == "OUTPUT"]
        return outputs[0]

    # Name a net as Yosys does, for the proof of the cuts
    def plain(net):
        return net.replace("\\[", "[").replace("\\]", "]")

    forbidden = set()
    if arguments.forbid:
        with open(arguments.forbid) as handle:
            forbidden = {line.strip() for line in handle if line.strip()}
        progress(f"{len(forbidden)} nets may not be cut")
    cuts = []

    def copy(net):
        if net in new_nets:
            return new_nets[net]
        driver = patched.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            return port_net(driver[1])
        cell, pin = driver
        kind = patched.kind(cell)
        if kind != "logic":
            base = register_name(cell)
            if base in start_registers:
                return start.cells[start_registers[base]]["pins"][pin][1]
            if cell in start.cells:
                return start.cells[cell]["pins"][pin][1]
            if base in added:
                return new_nets.get(net) or new_net(net)
            fail(f"source {cell}/{pin} is not in the database")
        value = patched_sim.net(net)
        cut_here = plain(net) not in forbidden
        if cut_here and nontrivial(value) and value in index:
            counts["cut"] += 1
            cuts.append(f"{plain(index[value][1])} {plain(net)}")
            return index[value][1]
        if cut_here and nontrivial(value) and (MASK ^ value) in index:
            counts["inverted"] += 1
            cuts.append(f"{plain(index[MASK ^ value][1])} {plain(net)} inverted")
            inverter = new_cell("INVx1_ASAP7_75t_R", f"inverter:{net}")
            output = new_net(net)
            edits.append(f"eco_connect {tcl(inverter)} A {tcl(index[MASK ^ value][1])}")
            edits.append(f"eco_connect {tcl(inverter)} Y {tcl(output)}")
            return output
        master = patched.cells[cell]["master"]
        if master.startswith("TIE"):
            counts["tied"] += 1
        else:
            counts["copied"] += 1
        label = f"cell:{cell}"
        instance = new_cells.get(label) or new_cell(master, label)
        output = new_net(net)
        edits.append(f"eco_connect {tcl(instance)} {pin} {tcl(output)}")
        for input_pin, (direction, input_net) in patched.cells[cell]["pins"].items():
            if direction == "INPUT":
                edits.append(f"eco_connect {tcl(instance)} {input_pin} {tcl(copy(input_net))}")
        return output

    # Rebuild the data input of every changed register
    reconnected = {}
    for name in changed:
        instance = start_registers[name]
        for pin, (direction, net) in patched.cells[patched_registers[name]]["pins"].items():
            if direction != "INPUT" or pin in ("CLK", "SE", "SI"):
                continue
            old_net = start.cells[instance]["pins"][pin][1]
            if pin != "D" and patched_sim.net(net) == start_sim.net(old_net):
                continue
            target = copy(net)
            edits.append(f"eco_reconnect {tcl(instance)} {pin} {tcl(target)}")
            reconnected[(instance, pin)] = old_net

    # Rebuild the changed macro inputs and the changed clocks
    for name, pin in macro_pins:
        target = copy(patched.cells[name]["pins"][pin][1])
        edits.append(f"eco_reconnect {tcl(name)} {pin} {tcl(target)}")
        reconnected[(name, pin)] = start.cells[name]["pins"][pin][1]
    for name in reclocked:
        instance = start_registers[name]
        target = copy(patched.cells[patched_registers[name]]["pins"]["CLK"][1])
        edits.append(f"eco_reconnect {tcl(instance)} CLK {tcl(target)}")
        reconnected[(instance, "CLK")] = start.cells[instance]["pins"]["CLK"][1]

    # Add the new registers outside the scan chains as synthesis mapped them
    # A register with an asynchronous reset belongs to the TAP, which is
    # not scanned, so it keeps its own clock net.
    scanned = [name for name in added if patched.cells[patched_registers[name]]["master"].startswith("DFFHQN")]
    for name in added:
        if name in scanned:
            continue
        cell = patched.cells[patched_registers[name]]
        instance = patched_registers[name]
        if cell["master"].startswith("DLL"):
            fail(f"new latch {name} is not handled")
        edits.append(f"eco_cell {tcl(instance)} {cell['master']}")
        for pin, (direction, net) in cell["pins"].items():
            if direction == "OUTPUT":
                output = new_nets.get(net) or new_net(net)
                edits.append(f"eco_connect {tcl(instance)} {pin} {tcl(output)}")
        for pin, (direction, net) in cell["pins"].items():
            if direction == "INPUT":
                edits.append(f"eco_connect {tcl(instance)} {pin} {tcl(copy(net))}")

    # Add the new registers with the database's scan flop
    # Each is clocked by its nearest sibling, a register that shares its
    # clock net in the patched netlist, once its place is known.
    for name in scanned:
        cell = patched.cells[patched_registers[name]]
        instance = patched_registers[name]
        edits.append(f"eco_register {tcl(instance)} SDFHx1_ASAP7_75t_L")
        clock_net = cell["pins"]["CLK"][1]
        siblings = [start_registers[register_name(load)] for load, pin in patched.loads.get(clock_net, [])
                    if pin == "CLK" and register_name(load) in start_registers]
        siblings = sorted(siblings, key=lambda sibling: -len(os.path.commonprefix([sibling, instance])))[:8]
        if not siblings:
            fail(f"new register {name} has no sibling on its clock net {clock_net}")
        edits.append(f"eco_siblings {tcl(instance)} {{{' '.join(tcl(s) for s in siblings)}}}")
        output = new_nets.get(cell["pins"]["QN"][1]) or new_net(cell["pins"]["QN"][1])
        edits.append(f"eco_connect {tcl(instance)} QN {tcl(output)}")
        edits.append(f"eco_connect {tcl(instance)} D {tcl(copy(cell['pins']['D'][1]))}")

    # Sweep the gates that drive nothing once the old nets are released
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for (instance, pin), net in reconnected.items():
        load_count[net] -= 1
    for edit in edits:
        words = tcl_words(edit)
        if words[0] == "eco_connect" and words[3] in start.drivers:
            load_count[words[3]] = load_count.get(words[3], 0) + 1
    swept = []
    pending = [net for (instance, pin), net in reconnected.items()]

    # Drop the removed registers after the chains are traced, and free their inputs
    for name in removed:
        instance = start_registers[name]
        edits.append(f"eco_drop_register {tcl(instance)}")
        for pin, (direction, net) in start.cells[instance]["pins"].items():
            if direction == "INPUT" and pin not in ("CLK", "SE", "SI"):
                load_count[net] -= 1
                pending.append(net)
    while pending:
        net = pending.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = start.drivers.get(net)
        if driver is None or driver[0] == "port" or start.kind(driver[0]) != "logic" or driver[0] in swept:
            continue
        outputs = [n for d, n in start.cells[driver[0]]["pins"].values() if d == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        swept.append(driver[0])
        for direction, input_net in start.cells[driver[0]]["pins"].values():
            if direction == "INPUT":
                load_count[input_net] -= 1
                pending.append(input_net)
    for cell in swept:
        edits.append(f"eco_remove {tcl(cell)}")

    added_cells = len(new_cells) + len(added)
    progress(f"{added_cells} cells added ({counts['copied']} copied gates, {counts['inverted']} inverters, "
             f"{counts['tied']} tie cells, {len(added)} registers), {counts['cut']} cuts at nets of the database, "
             f"{len(swept)} gates swept")
    with open(arguments.report, "w") as handle:
        handle.write(f"added_registers {len(added)}\n")
        for name in added:
            handle.write(f"added {name}\n")
        handle.write(f"changed_registers {len(changed)}\n")
        for name in changed:
            handle.write(f"changed {name}\n")
        for name in removed:
            handle.write(f"removed {start_registers[name]}\n")
        for name in reclocked:
            handle.write(f"reclocked {start_registers[name]}\n")
        for new, old in sorted(numbered_pairs.items()):
            handle.write(f"numbered {new} {old}\n")
        for name, pin in macro_pins:
            handle.write(f"macro_pin {name}/{pin}\n")
        handle.write(f"cells_added {added_cells}\n")
        handle.write(f"copied_gates {counts['copied']}\ninverters {counts['inverted']}\ntie_cells {counts['tied']}\n")
        handle.write(f"cuts {counts['cut']}\ncells_swept {len(swept)}\n")
        for cell in swept:
            handle.write(f"swept {cell}\n")
    if arguments.cuts:
        with open(arguments.cuts, "w") as handle:
            handle.write("\n".join(sorted(set(cuts))) + "\n")
    if arguments.edits:
        with open(arguments.edits, "w") as handle:
            handle.write("# Written by eco/cone_patch.py\n")
            handle.write("\n".join(edits) + "\n")
    progress(f"wrote {arguments.report}")


if __name__ == "__main__":
    main()
