# Bogor-MDS changed registers between two synthesized netlists

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
SIDES = ("release", "patched")
ANONYMOUS = re.compile(r"^_\d+_$")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
RESULT = re.compile(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", re.MULTILINE)


def say(message):
    print(f"eco_registers: {message}", flush=True)


def fail(message, status=1):
    say(f"FAIL {message}")
    sys.exit(status)


# Write the Liberty reads
# Sequential cells and macros stay black boxes, so they become cut points.
def write_liberty(work, liberty_dir, views_dir, corner):
    liberty_dir = os.path.abspath(liberty_dir)
    views_dir = os.path.abspath(views_dir)
    lines = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {threshold} {corner} Liberty in {liberty_dir}, found {len(found)}")
            option = "-lib " if group == "SEQ" else ""
            lines.append(f"read_liberty {option}{found[0]}")
    macros = sorted(glob.glob(f"{views_dir}/*.lib"))
    if not macros:
        fail(f"no macro Liberty in {views_dir}")
    for view in macros:
        lines.append(f"read_liberty -lib {view}")
    with open(f"{work}/liberty.ys", "w") as out:
        out.write("\n".join(lines) + "\n")
    return {os.path.basename(view)[:-4] for view in macros}


class Runs:
    def __init__(self, timeout):
        self.deadline = time.time() + timeout
        self.timeout = timeout

    # Start a logged run
    def start(self, folder, command, log):
        with open(f"{folder}/{log}", "w") as out:
            try:
                process = subprocess.Popen(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
            except OSError as error:
                fail(f"can't run {command[0]}: {error}")
        return (process, f"{folder}/{log}")

    # Wait for the runs
    # Runs still going at the deadline are stopped, since an unfinished
    # proof decides nothing.
    def wait(self, runs, what, progress=None):
        last = time.time()
        while any(process.poll() is None for process, _ in runs):
            if time.time() > self.deadline:
                for process, _ in runs:
                    if process.poll() is None:
                        process.kill()
                        process.wait()
                fail(f"{what} ran past the limit of {self.timeout} s, so the result is undecided", 2)
            if progress and time.time() - last >= 30:
                progress()
                last = time.time()
            time.sleep(0.5)
        for process, log in runs:
            if process.returncode != 0:
                tail = open(log, errors="replace").read().splitlines()[-15:]
                print("\n".join("    " + line for line in tail))
                fail(f"{what} failed, see {log} (status {process.returncode})")


class Netlist:
    def __init__(self, side, path, macro_types):
        self.side = side
        try:
            design = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"can't read the {side} structure {path}: {error}")
        module = design["modules"]["bogor_mds"]
        black_boxes = {name for name, model in design["modules"].items()
                       if model.get("attributes", {}).get("blackbox")}
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module.get("netnames", {})
        self.cut = {name: cell for name, cell in self.cells.items() if cell["type"] in black_boxes}
        self.macro_types = macro_types
        for name, port in self.ports.items():
            if port["direction"] not in ("input", "output"):
                fail(f"{side} port {name} is {port['direction']}")

        # Map drivers and readers
        self.driver = {}
        self.readers = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.readers.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction not in ("input", "output"):
                    fail(f"{side} cell {name} pin {pin} has no direction")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.readers.setdefault(bit, []).append(("cell", name, pin))

    # Find the bit of a net by its name, or by a bus name and index
    def net_bit(self, name):
        entry = self.netnames.get(name)
        if entry is not None and len(entry["bits"]) == 1:
            return entry["bits"][0]
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and match.group(1) in self.netnames:
            entry = self.netnames[match.group(1)]
            offset = int(entry.get("offset", 0))
            index = int(match.group(2)) - offset
            if entry.get("upto"):
                index = len(entry["bits"]) - 1 - index
            if 0 <= index < len(entry["bits"]):
                return entry["bits"][index]
        return None

    def pins(self, name, direction):
        cell = self.cut[name]
        return [(pin, index, bit) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == direction for index, bit in enumerate(bits)]

    def kind(self, name):
        cell = self.cut[name]
        if cell["type"] in self.macro_types:
            return "macro"
        if "GCLK" in cell["port_directions"]:
            return "clock_gate"
        return "register"

    # Trace a clock to its port
    def clock_root(self, name):
        cell = self.cells[name]
        pin = next((p for p in ("CLK", "clk", "CK") if p in cell["connections"]), None)
        if pin is None:
            return "-"
        bit = cell["connections"][pin][0]
        for _ in range(100):
            source = self.driver.get(bit)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return source[1]
            driver = self.cells[source[1]]
            if CLOCK_PASS.match(driver["type"]):
                inputs = [p for p, d in driver["port_directions"].items() if d == "input"]
                bit = driver["connections"][inputs[0]][0]
            elif source[2] == "GCLK":
                bit = driver["connections"]["CLK"][0]
            else:
                return source[1]
        return "loop"

    # List a cell's neighbours
    def signature(self, name, keys):
        return (self.cut[name]["type"], self.clock_root(name),
                self.reach(name, keys, "input"), self.reach(name, keys, "output"))

    # Walk the gates from a cell's pins to the next cut cells and ports
    def reach(self, name, keys, direction):
        found, seen = set(), set()
        stack = [bit for _, _, bit in self.pins(name, direction)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if direction == "input":
                ends = [self.driver[bit]] if bit in self.driver else []
            else:
                ends = self.readers.get(bit, [])
            for end in ends:
                if end[0] == "port":
                    found.add(end[1])
                elif end[1] in self.cut:
                    found.add(keys.get(end[1], "unnamed"))
                else:
                    gate = self.cells[end[1]]
                    stack.extend(b for p, bits in gate["connections"].items()
                                 if gate["port_directions"][p] == direction for b in bits)
        return frozenset(found)


# Key cells by name
# The part after $ names the flop kind, which may differ between the netlists.
def match_keys(netlist):
    keys, anonymous = {}, []
    for name in netlist.cut:
        if ANONYMOUS.match(name):
            anonymous.append(name)
            continue
        keys[name] = name.split("$")[0]
    if len(set(keys.values())) != len(keys):
        fail(f"{netlist.side} holds two cut cells with one name before the flop kind")
    return keys, anonymous


# Pair unnamed cells
# Unnamed cells pair up by type, clock and neighbours. The proof then checks
# every pairing like a named one, so a wrong pairing shows as changed
# registers and never as a false match.
def pair_anonymous(netlists, keys, anonymous):
    signatures = [{name: netlists[side].signature(name, keys[side]) for name in anonymous[side]} for side in (0, 1)]
    left, right = list(anonymous[0]), list(anonymous[1])
    pairs = []
    for name in list(left):
        same = [other for other in right if signatures[1][other] == signatures[0][name]]
        twins = [other for other in left if signatures[0][other] == signatures[0][name]]
        if len(same) == 1 and len(twins) == 1:
            pairs.append((name, same[0], "same type, clock, fan-in and fan-out"))
            left.remove(name)
            right.remove(same[0])
    for name in list(left):
        same = [other for other in right if signatures[1][other][:2] == signatures[0][name][:2]]
        if same:
            pairs.append((name, same[0], "same type and clock, in netlist order"))
            left.remove(name)
            right.remove(same[0])
    for release_name, patched_name, reason in pairs:
        key = f"{release_name}/{patched_name}"
        keys[0][release_name] = key
        keys[1][patched_name] = key
        say(f"paired unnamed {release_name} with {patched_name} ({reason})")
    for side, names in ((0, left), (1, right)):
        for name in names:
            keys[side][name] = name


# Pair named cells that only one netlist holds
# Synthesis may name one register array by another view of the same bits
# ([3][112] against [12][28]), and may keep another name of two merged
# registers. Arrays are paired by flat bit index, and other named cells by a
# unique match of type, clock, fan-in and fan-out. The proof then checks
# every pairing like a named one, so a wrong pairing shows as changed
# registers and never as a false match.
ARRAY = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]$")


def pair_named(netlists, keys):
    pairs = []

    # Key an array that the two netlists shape differently by flat bit index
    def shapes(side):
        groups = {}
        for name, key in keys[side].items():
            match = ARRAY.match(key)
            if match:
                groups.setdefault(match.group(1), {})[(int(match.group(2)), int(match.group(3)))] = name
        shaped = {}
        for base, cells in groups.items():
            rows = 1 + max(row for row, _ in cells)
            columns = 1 + max(column for _, column in cells)
            if len(cells) == rows * columns:
                shaped[base] = (columns, cells)
        return shaped

    left_arrays, right_arrays = shapes(0), shapes(1)
    for base in sorted(set(left_arrays) & set(right_arrays)):
        (left_columns, left_cells), (right_columns, right_cells) = left_arrays[base], right_arrays[base]
        if left_columns == right_columns or len(left_cells) != len(right_cells):
            continue
        flat = [{row * columns + column: name for (row, column), name in cells.items()}
                for columns, cells in ((left_columns, left_cells), (right_columns, right_cells))]
        for index in sorted(flat[0]):
            release_name, patched_name = flat[0][index], flat[1][index]
            keys[0][release_name] = f"{base}[{index}]"
            keys[1][patched_name] = f"{base}[{index}]"
            pairs.append((release_name, patched_name, f"bit {index} of {base}"))

    # Pair the other named cells by type, clock and neighbours, and then by
    # type, clock and fan-out alone, since the patch may change a fan-in
    left = [name for name, key in keys[0].items() if key not in set(keys[1].values()) and not ANONYMOUS.match(name)]
    right = [name for name, key in keys[1].items() if key not in set(keys[0].values()) and not ANONYMOUS.match(name)]
    signatures = [{name: netlists[side].signature(name, keys[side]) for name in names}
                  for side, names in ((0, left), (1, right))]
    for parts, reason in ((slice(0, 4), "same type, clock, fan-in and fan-out"),
                          (slice(0, 4, 3), "same type and fan-out")):
        for name in list(left):
            wanted = signatures[0][name][parts] + (signatures[0][name][1],)
            same = [other for other in right if signatures[1][other][parts] + (signatures[1][other][1],) == wanted]
            twins = [other for other in left if signatures[0][other][parts] + (signatures[0][other][1],) == wanted]
            if len(same) == 1 and len(twins) == 1:
                keys[1][same[0]] = keys[0][name]
                pairs.append((name, same[0], reason))
                left.remove(name)
                right.remove(same[0])

    # Pair the last one of a type, clock and flop kind in one instance on
    # each side. The flop kind (after $) keeps a register that moves to the
    # other clock edge from pairing with one that it replaces.
    def scope(side, name):
        return (name.rsplit(".", 1)[0], name.partition("$")[2], signatures[side][name][0], signatures[side][name][1])
    for name in list(left):
        same = [other for other in right if scope(1, other) == scope(0, name)]
        twins = [other for other in left if scope(0, other) == scope(0, name)]
        if len(same) == 1 and len(twins) == 1:
            keys[1][same[0]] = keys[0][name]
            pairs.append((name, same[0], "the only one of its type, clock and kind in its instance"))
            left.remove(name)
            right.remove(same[0])
    for release_name, patched_name, reason in pairs:
        say(f"paired {release_name} with {patched_name} ({reason})")
    return [(release, patched, reason) for release, patched, reason in pairs
            if release.split("$")[0] != patched.split("$")[0]]


# Write the miter
# The module holds both netlists cut at their black boxes.
# Both sides read the same block inputs and the same cut output for each name.
# Each compare point is the XOR of its two sides.
def write_miter(netlists, inputs, points, path, inverted=frozenset()):
    next_bit = 2
    renumbered = [{}, {}]
    ports, cells = {}, {}

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def mapped(side, bit):
        if isinstance(bit, str):
            return bit
        if bit not in renumbered[side]:
            renumbered[side][bit] = fresh()
        return renumbered[side][bit]

    # Connect both sides to the block inputs
    for name, port in netlists[0].ports.items():
        if port["direction"] == "input":
            bits = [fresh() for _ in port["bits"]]
            ports[name] = {"direction": "input", "bits": bits}
            for side, netlist in enumerate(netlists):
                for bit, new in zip(netlist.ports[name]["bits"], bits):
                    renumbered[side][bit] = new

    # Connect both sides to the cut outputs
    for point, port_name in inputs.items():
        bit = fresh()
        ports[port_name] = {"direction": "input", "bits": [bit]}
        for side, netlist in enumerate(netlists):
            if point in netlist.cut_outputs:
                renumbered[side][netlist.cut_outputs[point]] = bit

    # Copy the gates of both sides
    for side, netlist in enumerate(netlists):
        for index, (name, cell) in enumerate(netlist.cells.items()):
            if name in netlist.cut:
                continue
            cells[f"${SIDES[side]}{index}"] = {
                "hide_name": 1, "type": cell["type"], "parameters": {}, "attributes": {},
                "port_directions": cell["port_directions"],
                "connections": {pin: [mapped(side, bit) for bit in bits] for pin, bits in cell["connections"].items()}}

    # Compare each point, an inverted one by XNOR
    for point, port_name in points.items():
        bit = fresh()
        ports[port_name] = {"direction": "output", "bits": [bit]}
        cells[f"$compare{port_name}"] = {
            "hide_name": 1, "type": "$_XNOR_" if point in inverted else "$_XOR_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [mapped(0, netlists[0].compare_bits[point])],
                            "B": [mapped(1, netlists[1].compare_bits[point])], "Y": [bit]}}

    with open(path, "w") as out:
        json.dump({"modules": {"miter": {"attributes": {}, "ports": ports, "cells": cells, "netnames": {}}}}, out)


# Read AIGER output literals
def aiger_outputs(path):
    try:
        with open(path, "rb") as aiger:
            header = aiger.readline().split()
            if len(header) < 6 or header[0] != b"aig":
                fail(f"{path} is not a binary AIGER file")
            latches, outputs = int(header[3]), int(header[4])
            for _ in range(latches):
                aiger.readline()
            return [int(aiger.readline()) for _ in range(outputs)]
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="List the registers that differ between two synthesized netlists")
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--conflicts", type=int, default=1000000)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--nets", help="compare these nets, one 'RELEASE_NET PATCHED_NET [inverted]' line each, "
                        "instead of the registers")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    start = time.time()
    runs = Runs(args.timeout)
    jobs = max(1, min(args.jobs, 4))

    # Check inputs, clear the work folder
    for path in (args.release, args.patched):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"can't read the netlist {path}")
    if os.path.exists(args.out):
        os.remove(args.out)
    os.makedirs(args.work, exist_ok=True)
    macro_types = write_liberty(args.work, args.liberty, args.views, args.corner)
    folders = []
    for side, path in zip(SIDES + ("miter",), (args.release, args.patched, None)):
        folder = f"{args.work}/{side}"
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(f"{folder}/{old}")
        if path:
            os.symlink(os.path.abspath(path), f"{folder}/netlist.v")
        folders.append(folder)
    miter_folder = folders.pop()

    # Read both netlists
    say(f"reading {args.release} and {args.patched}")
    read = [runs.start(folder, ["yosys", "-q", "-l", "yosys.log", "-s", f"{SCRIPT_DIR}/registers_read.ys"], "read.log")
            for folder in folders]
    runs.wait(read, "reading the netlists")
    netlists = [Netlist(side, f"{folder}/structure.json", macro_types) for side, folder in zip(SIDES, folders)]
    for netlist in netlists:
        kinds = {}
        for name in netlist.cut:
            kinds[netlist.kind(name)] = kinds.get(netlist.kind(name), 0) + 1
        say(f"{netlist.side} holds {len(netlist.cells)} cells, "
            + ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items())))
    interfaces = [{name: (port["direction"], len(port["bits"])) for name, port in netlist.ports.items()}
                  for netlist in netlists]
    if interfaces[0] != interfaces[1]:
        odd = sorted(set(interfaces[0].items()) ^ set(interfaces[1].items()))
        fail(f"the block ports differ: {odd[:5]}")

    # Match the cut cells by name
    matched = [match_keys(netlist) for netlist in netlists]
    keys = [matched[0][0], matched[1][0]]
    pair_anonymous(netlists, keys, [matched[0][1], matched[1][1]])
    named_pairs = pair_named(netlists, keys)
    for netlist, side_keys in zip(netlists, keys):
        netlist.by_key = {key: name for name, key in side_keys.items()}
        netlist.cut_outputs = {(side_keys[name], pin, index): bit for name in netlist.cut
                               for pin, index, bit in netlist.pins(name, "output")}
    release_keys, patched_keys = set(keys[0].values()), set(keys[1].values())
    common = sorted(release_keys & patched_keys)

    # List compare points and cut outputs
    points, labels, odd_pins = {}, {}, {}
    for netlist in netlists:
        netlist.compare_bits = {}
    for key in common:
        names = [netlist.by_key[key] for netlist in netlists]
        sides = [{(pin, index): bit for pin, index, bit in netlist.pins(name, "input")}
                 for netlist, name in zip(netlists, names)]
        widths = {pin: len(bits) for pin, bits in netlists[1].cut[names[1]]["connections"].items()}
        for pin, index in sorted(set(sides[0]) & set(sides[1])):
            point = (key, pin, index)
            points[point] = f"point{len(points)}"
            labels[points[point]] = (key, pin if widths[pin] == 1 else f"{pin}[{index}]")
            for netlist, side in zip(netlists, sides):
                netlist.compare_bits[point] = side[(pin, index)]
        odd = sorted({pin for pin, _ in set(sides[0]) ^ set(sides[1])})
        types = [netlist.cut[name]["type"] for netlist, name in zip(netlists, names)]
        if types[0] != types[1]:
            odd.append(f"type {types[0]} to {types[1]}")
        if odd:
            odd_pins[key] = odd
    for name, port in netlists[0].ports.items():
        if port["direction"] == "output":
            for index in range(len(port["bits"])):
                point = (f"port {name}", name, index)
                points[point] = f"point{len(points)}"
                labels[points[point]] = (point[0], name if len(port["bits"]) == 1 else f"{name}[{index}]")
                for netlist in netlists:
                    netlist.compare_bits[point] = netlist.ports[name]["bits"][index]
    inverted = set()
    if args.nets:
        points, labels, odd_pins = {}, {}, {}
        for netlist in netlists:
            netlist.compare_bits = {}
        with open(args.nets) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) not in (2, 3) or (len(words) == 3 and words[2] != "inverted"):
                    fail(f"unreadable net pair in {args.nets}: {line.strip()}")
                point = (f"net {words[0]}", words[1], len(points))
                bits = [netlist.net_bit(name) for netlist, name in zip(netlists, words[:2])]
                if None in bits:
                    fail(f"net {words[0] if bits[0] is None else words[1]} is not in its netlist")
                points[point] = f"point{len(points)}"
                labels[points[point]] = (words[0], words[1])
                for netlist, bit in zip(netlists, bits):
                    netlist.compare_bits[point] = bit
                if len(words) == 3:
                    inverted.add(point)
        if not points:
            fail(f"{args.nets} lists no nets")
    inputs = {}
    for netlist in netlists:
        for point in netlist.cut_outputs:
            if point not in inputs:
                inputs[point] = f"cut{len(inputs)}"
    clashes = set(netlists[0].ports) & (set(points.values()) | set(inputs.values()))
    if clashes:
        fail(f"block ports clash with the miter's names: {sorted(clashes)[:5]}")
    say(f"{len(common)} cut cells in both netlists, {len(release_keys - patched_keys)} only in the release, "
        f"{len(patched_keys - release_keys)} only in the patched netlist")
    say(f"{len(points)} compare points over {len(inputs)} cut outputs and the block inputs")

    # Build the miter AIG
    write_miter(netlists, inputs, points, f"{miter_folder}/miter.json", inverted)
    os.symlink(f"{args.work}/liberty.ys", f"{miter_folder}/liberty.ys")
    say("writing the miter")
    build = runs.start(miter_folder, ["yosys", "-q", "-l", "yosys.log", "-s", f"{SCRIPT_DIR}/registers_miter.ys"],
                       "miter.log")
    runs.wait([build], "building the miter")
    outputs = {}
    for line in open(f"{miter_folder}/miter.map"):
        fields = line.split()
        if fields[0] == "output":
            outputs[int(fields[1])] = fields[3]
    if sorted(outputs.values()) != sorted(points.values()):
        fail(f"the miter has {len(outputs)} outputs, expected {len(points)}")

    # Sweep the miter
    say("sweeping the miter with ABC &fraig")
    sweep = runs.start(miter_folder, ["yosys-abc", "-f", f"{SCRIPT_DIR}/registers_sweep.abc"], "sweep.log")
    runs.wait([sweep], "the sweep",
              lambda: say(f"  still sweeping after {time.time() - start:.0f} s"))
    literals = aiger_outputs(f"{miter_folder}/swept.aig")
    if len(literals) != len(outputs):
        fail(f"the swept miter has {len(literals)} outputs, expected {len(outputs)}")
    proven = {outputs[index] for index, literal in enumerate(literals) if literal == 0}
    remaining = sorted(index for index, literal in enumerate(literals) if literal != 0)
    say(f"the sweep proved {len(proven)} points equal, {len(remaining)} left to solve one by one")

    # Solve the rest one by one
    # Each point must come out UNSATISFIABLE (equal) or SATISFIABLE
    # (changed), and anything else stops the run.
    batches = [remaining[batch::jobs] for batch in range(jobs)]
    solves = []
    for batch, indices in enumerate(batches):
        if not indices:
            continue
        script = f"{miter_folder}/solve{batch}.abc"
        with open(script, "w") as out:
            for index in indices:
                out.write(f"&r swept.aig\n&cone -O {index}\n&put\ndsat -C {args.conflicts}\n")
        solves.append((indices, runs.start(miter_folder, ["yosys-abc", "-f", script], f"solve{batch}.log")))
    if solves:
        say(f"solving {len(remaining)} points in {len(solves)} runs of ABC dsat")

        def progress():
            done = sum(len(RESULT.findall(open(log, errors="replace").read())) for _, (_, log) in solves)
            say(f"  {done} of {len(remaining)} points solved after {time.time() - start:.0f} s")
        runs.wait([run for _, run in solves], "solving", progress)
    different, undecided = set(), []
    for indices, (_, log) in solves:
        results = RESULT.findall(open(log, errors="replace").read())
        if len(results) != len(indices):
            fail(f"{log} gives {len(results)} results for {len(indices)} points", 2)
        for index, result in zip(indices, results):
            if result == "UNSATISFIABLE":
                proven.add(outputs[index])
            elif result == "SATISFIABLE":
                different.add(outputs[index])
            else:
                undecided.append(outputs[index])
    if undecided or len(proven) + len(different) != len(points):
        names = [" ".join(labels[name]) for name in undecided[:5]]
        fail(f"{len(points) - len(proven) - len(different)} points are undecided: {names}", 2)
    say(f"{len(proven)} points proven equal and {len(different)} shown different")

    # Write the net results
    if args.nets:
        with open(args.out, "w") as out:
            for name in sorted(points.values(), key=lambda label: int(label[5:])):
                out.write(f"{'different' if name in different else 'equal'} {labels[name][0]} {labels[name][1]}\n")
        say(f"{len(points)} nets compared in {time.time() - start:.0f} s, wrote {args.out}")
        return

    # Collect changed cells and ports
    changed = {}
    for name in different:
        key, label = labels[name]
        changed.setdefault(key, []).append(label)
    for key, odd in odd_pins.items():
        changed.setdefault(key, []).extend(odd)

    # Write the list
    rows = []
    for key in sorted(patched_keys - release_keys):
        name = netlists[1].by_key[key]
        rows.append(("added", netlists[1].kind(name), key, netlists[1].clock_root(name), "-"))
    for key in sorted(release_keys - patched_keys):
        name = netlists[0].by_key[key]
        rows.append(("removed", netlists[0].kind(name), key, netlists[0].clock_root(name), "-"))
    for key, pins in sorted(changed.items()):
        if key.startswith("port "):
            rows.append(("changed", "output", key[5:], "-", ",".join(sorted(pins))))
        else:
            name = netlists[1].by_key[key]
            # A register paired by another name is listed by its release name
            shown = key if "/" in key else netlists[0].by_key[key].split("$")[0]
            rows.append(("changed", netlists[1].kind(name), shown, netlists[1].clock_root(name),
                         ",".join(sorted(pins))))
    for release_name, patched_name, _ in named_pairs:
        if netlists[0].kind(release_name) == "register":
            rows.append(("paired", "register", release_name.split("$")[0], netlists[0].clock_root(release_name),
                         patched_name.split("$")[0]))
    registers = [row for row in rows if row[1] == "register"]
    others = [row for row in rows if row[1] != "register"]
    counts = {kind: sum(1 for row in registers if row[0] == kind) for kind in ("added", "removed", "changed", "paired")}
    unchanged = sum(1 for key in common if netlists[0].kind(netlists[0].by_key[key]) == "register") - counts["changed"]
    width = max([len(row[2]) for row in rows] + [8])
    with open(args.out, "w") as out:
        out.write(f"# {'kind':<8}  {'type':<10}  {'name':<{width}}  {'clock':<8}  pins\n")
        for row in registers + others:
            out.write(f"{row[0]:<10}  {row[1]:<10}  {row[2]:<{width}}  {row[3]:<8}  {row[4]}\n")
        out.write(f"count: {len(registers) - counts['paired']} registers ({counts['added']} added, "
                  f"{counts['removed']} removed, {counts['changed']} changed), {unchanged} proven unchanged, "
                  f"{counts['paired']} paired by another name, "
                  f"{len(others)} other cells or ports changed\n")
    for row in registers + others:
        say(f"  {row[0]} {row[1]} {row[2]} on {row[3]} ({row[4]})")
    say(f"{len(registers)} registers and {len(others)} other points listed in {time.time() - start:.0f} s, "
        f"wrote {args.out}")


if __name__ == "__main__":
    main()
