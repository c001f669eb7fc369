#!/usr/bin/env python3
# Fan-in cones that differ between two synthesized netlists of one top, and the gates that copy
# the new cones onto the old layout
# Usage: eco/cones.py --old OLD.v --new NEW.v --layout LAYOUT.v --tcl OUT.tcl --report OUT.txt
#          --lef LEF... --lib LIBERTY...
#
# An endpoint is a register, clock gate or macro input, or an output port. Its cone runs back to
# registers, clock gates, macros, ties and input ports, which are the leaves. Synthesis of the
# patched RTL maps much unchanged logic to other gates, so cones are compared by function: every
# net of both netlists is simulated on one set of random leaf values, and an endpoint has changed
# when its values or its leaves differ. A cone that the random values hardly exercise (a wide
# decode reads 0 nearly always) is compared over every value of its leaves, and counts as changed
# if it has too many leaves for that. A new register's inputs are all changed endpoints. The new
# cone of a changed endpoint is copied gate by gate, and a net whose function the old netlist
# already has is taken from that old gate, where the layout still holds it. The sign-off's
# equivalence check then proves the patched layout.

import argparse
import gzip
import hashlib
import json
import random
import re
import subprocess
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
PATTERNS = 1 << 14
EXHAUSTIVE_LEAVES = 18
RARE = PATTERNS // 200


def read_directions(lef_paths):
    directions = {}
    std_cells = set()
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
                if "_ASAP7_75t_" in macro:
                    std_cells.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions, std_cells


# Liberty functions as Python expressions over the input pins
def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def pin_names(port, bits, directions):
    if len(bits) == 1 and port in directions:
        return [port]
    return [f"{port}[{index}]" for index in range(len(bits))]


def leaf_values(name, mask):
    # same values for a leaf in both netlists: half the patterns at 1/2, a quarter each at 1/8 and 7/8
    generator = random.Random(hashlib.sha1(name.encode()).digest())
    half = PATTERNS // 2
    quarter = PATTERNS // 4
    fair = generator.getrandbits(half)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return (fair | (low << half) | (high << (half + quarter))) & mask


class Netlist:
    def __init__(self, path, directions, std_cells, functions):
        with tempfile.NamedTemporaryFile(suffix=".json") as handle:
            subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; write_json {handle.name}"], check=True)
            module = next(iter(json.load(open(handle.name))["modules"].values()))
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            names = [name] if len(bits) == 1 and offset == 0 and not port.get("upto") else \
                [f"{name}[{offset + index}]" for index in range(len(bits))]
            for bit, bit_name in zip(bits, names):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", bit_name, None)
                else:
                    self.outputs[bit_name] = bit
        for name, cell in module["cells"].items():
            master = cell["type"]
            if master not in directions:
                raise SystemExit(f"cones: {name} is a {master}, which no LEF describes")
            pins = {}
            for port, bits in cell["connections"].items():
                for pin, bit in zip(pin_names(port, bits, directions[master]), bits):
                    if pin not in directions[master]:
                        raise SystemExit(f"cones: {master} has no pin {pin}")
                    pins[pin] = bit
                    if directions[master][pin] == "output" and isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
            if master not in std_cells:
                kind = "macro"
            elif SEQUENTIAL.match(master):
                kind = "sequential"
            elif master.startswith("TIE"):
                kind = "tie"
            else:
                kind = "gate"
                if master not in functions:
                    raise SystemExit(f"cones: no Liberty function for {master}")
            self.cells[name] = {"master": master, "kind": kind, "pins": pins,
                                "inputs": sorted(pin for pin in pins if directions[master][pin] == "input")}

    # the leaf that drives a bit, or None behind a gate
    def leaf(self, bit):
        if not isinstance(bit, int):
            return f"const {bit}"
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        kind, name, pin = source
        if kind == "port":
            return f"port {name}"
        cell = self.cells[name]
        if cell["kind"] == "tie":
            return "tie " + ("1" if cell["master"].startswith("TIEHI") else "0")
        if cell["kind"] != "gate":
            return f"pin {name}/{pin}"
        return None

    # values and leaves of every net behind the given bits, with the leaves valued by leaf_value
    def simulate(self, bits, leaf_value, mask, values=None, leaves=None):
        values = {} if values is None else values
        leaves = {} if leaves is None else leaves
        for start in bits:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in values:
                    stack.pop()
                    continue
                leaf = self.leaf(bit)
                if leaf is not None:
                    if leaf == "const 1" or leaf == "tie 1":
                        values[bit] = mask
                    elif leaf.startswith("const") or leaf.startswith("tie"):
                        values[bit] = 0
                    else:
                        values[bit] = leaf_value(leaf)
                    leaves[bit] = frozenset() if leaf.startswith(("const", "tie")) else frozenset([leaf])
                    stack.pop()
                    continue
                name, pin = self.driver[bit][1:]
                cell = self.cells[name]
                pending = [cell["pins"][input_pin] for input_pin in cell["inputs"]
                           if cell["pins"][input_pin] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                inputs = {input_pin: values[cell["pins"][input_pin]] for input_pin in cell["inputs"]}
                values[bit] = eval(self.functions[cell["master"]][pin], {}, inputs) & mask
                leaves[bit] = frozenset().union(*(leaves[cell["pins"][input_pin]] for input_pin in cell["inputs"]))
        return values, leaves

    def endpoints(self):
        found = {}
        for name, cell in self.cells.items():
            if cell["kind"] in ("sequential", "macro"):
                for pin in cell["inputs"]:
                    found[(name, pin)] = cell["pins"][pin]
        for port, bit in self.outputs.items():
            found[(port, "")] = bit
        return found


def rare(value):
    count = bin(value).count("1")
    return count < RARE or count > PATTERNS - RARE


# Whether two cones over the same leaves agree on every value of those leaves
def same_everywhere(first, first_bit, second, second_bit, leaves):
    if len(leaves) > EXHAUSTIVE_LEAVES:
        return False
    ordered = sorted(leaves)
    width = 1 << len(ordered)
    mask = (1 << width) - 1
    columns = {}
    for index, leaf in enumerate(ordered):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        pattern = 0
        for offset in range(0, width, 2 << index):
            pattern |= block << offset
        columns[leaf] = pattern & mask
    first_values, _ = first.simulate([first_bit], columns.__getitem__, mask)
    second_values, _ = second.simulate([second_bit], columns.__getitem__, mask)
    return first_values[first_bit] == second_values[second_bit]


def tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl(element) for element in item) + "}"
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    arguments = parser.parse_args()

    directions, std_cells = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    old = Netlist(arguments.old, directions, std_cells, functions)
    new = Netlist(arguments.new, directions, std_cells, functions)
    layout = Netlist(arguments.layout, directions, std_cells, functions)

    old_registers = {name for name, cell in old.cells.items() if cell["kind"] == "sequential"}
    new_registers = {name for name, cell in new.cells.items() if cell["kind"] == "sequential"}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)

    mask = (1 << PATTERNS) - 1
    cache = {}

    def value(leaf):
        if leaf not in cache:
            cache[leaf] = leaf_values(leaf, mask)
        return cache[leaf]

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_values, old_leaves = old.simulate(list(old_endpoints.values()) + list(old.driver), value, mask)
    new_values, new_leaves = new.simulate(list(new_endpoints.values()), value, mask)

    # A new register's inputs are all changed endpoints, but for its clock, which the ECO script
    # takes from a leaf of the tree that its clock source drives.
    changed = []
    proved = 0
    for endpoint, bit in sorted(new_endpoints.items()):
        old_bit = old_endpoints.get(endpoint)
        if endpoint[0] in added:
            if endpoint[1] != "CLK":
                changed.append(endpoint)
            continue
        if old_bit is None:
            raise SystemExit(f"cones: endpoint {endpoint} is new")
        if old_values[old_bit] != new_values[bit] or old_leaves[old_bit] != new_leaves[bit]:
            changed.append(endpoint)
        elif rare(new_values[bit]) and old.leaf(old_bit) != new.leaf(bit):
            if same_everywhere(old, old_bit, new, bit, new_leaves[bit]):
                proved += 1
            else:
                changed.append(endpoint)

    # old nets by function, at gates that the layout still holds
    reusable = {}
    for bit, source in old.driver.items():
        if source[0] != "cell" or old.cells[source[1]]["kind"] != "gate":
            continue
        placed = layout.cells.get(source[1])
        if placed is None or placed["master"].split("x")[0] != old.cells[source[1]]["master"].split("x")[0]:
            continue
        reusable.setdefault((old_values[bit], old_leaves[bit]), []).append((bit, source[1], source[2]))

    gates = []
    made = {}
    reused = set()

    def take_old(bit):
        for old_bit, instance, pin in reusable.get((new_values[bit], new_leaves[bit]), []):
            if not rare(new_values[bit]) or same_everywhere(old, old_bit, new, bit, new_leaves[bit]):
                reused.add(instance)
                return ["pin", instance, pin]
        return None

    def copy(bit):
        if bit in made:
            return made[bit]
        leaf = new.leaf(bit)
        if leaf is not None:
            if leaf == "undriven":
                raise SystemExit("cones: a new cone reads an undriven net")
            if leaf.startswith(("const", "tie")):
                reference = ["tie", "HI" if leaf.endswith("1") else "LO"]
            elif leaf.startswith("port"):
                reference = ["port", leaf.split(" ", 1)[1]]
            else:
                instance, pin = leaf.split(" ", 1)[1].rsplit("/", 1)
                if instance not in layout.cells and instance not in added:
                    raise SystemExit(f"cones: the layout has no {instance}")
                reference = ["pin", instance, pin]
        else:
            reference = take_old(bit)
            if reference is None:
                name, pin = new.driver[bit][1:]
                cell = new.cells[name]
                if BUFFER.match(cell["master"]):
                    reference = copy(cell["pins"][cell["inputs"][0]])
                else:
                    inputs = []
                    for input_pin in cell["inputs"]:
                        inputs += [input_pin, copy(cell["pins"][input_pin])]
                    gates.append([len(gates), cell["master"], pin, inputs, name])
                    reference = ["new", len(gates) - 1]
        made[bit] = reference
        return reference

    targets = [[name, pin, copy(new_endpoints[(name, pin)])] for name, pin in changed]
    registers = []
    for name in added:
        cell = new.cells[name]
        clock = new.leaf(cell["pins"]["CLK"])
        if clock is None or not clock.startswith(("pin", "port")):
            raise SystemExit(f"cones: the clock of {name} comes from logic")
        kind, where = clock.split(" ", 1)
        registers.append([name, cell["master"], [kind] + where.rsplit("/", 1)])

    with open(arguments.tcl, "w") as out:
        out.write(f"# Written by eco/cones.py from {arguments.old} and {arguments.new}\n")
        out.write("set cone_removed " + tcl(removed) + "\n")
        out.write("set cone_registers {\n" + "".join("  " + tcl(register) + "\n" for register in registers) + "}\n")
        out.write("set cone_gates {\n" + "".join("  " + tcl(gate[:4]) + "\n" for gate in gates) + "}\n")
        out.write("set cone_targets {\n" + "".join("  " + tcl(target) + "\n" for target in targets) + "}\n")

    with open(arguments.report, "w") as out:
        out.write(f"cones of {arguments.new} against {arguments.old}, {PATTERNS} random patterns\n")
        out.write(f"endpoints compared: {len(new_endpoints)}, changed: {len(changed)}, "
                  f"equal over every leaf value: {proved}\n")
        out.write(f"registers removed: {len(removed)}, added: {len(added)}\n")
        out.write(f"gates copied: {len(gates)}, old gates taken as cone inputs: {len(reused)}\n\n")
        for name in removed:
            out.write(f"removed register {name}\n")
        for name, master, clock in registers:
            out.write(f"added register {name} {master} on {' '.join(clock)}\n")
        for name, pin, reference in targets:
            out.write(f"changed {name}{'/' + pin if pin else ''} <- {' '.join(map(str, reference))}\n")
        for number, master, pin, inputs, name in gates:
            out.write(f"gate {number} {master} ({name} of the new netlist) {pin} <- {inputs}\n")
    print(open(arguments.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
