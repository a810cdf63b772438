#!/usr/bin/env python3
# Functional patch onto spare cells

import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VT_TAGS = ["R", "L", "SL"]
LIB_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeregfile_64x64.lib"]
WIDTH = 1024
MASK = (1 << WIDTH) - 1
MEMORY_LIMIT_KB = 8000000
ANONYMOUS = re.compile(r"^_\d+_$")

# Spare kinds that may carry logic
# The buffer and the hold cell of a cluster stay for slew and hold repair, and the flop for a sequential change.
SPARE_LOGIC = {
    "nand": ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y", "!(A*B)"),
    "nor": ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y", "!(A+B)"),
    "xor": ("XOR2x2_ASAP7_75t_L", ["A", "B"], "Y", "A*!B+!A*B"),
    "inverter": ("INVx2_ASAP7_75t_L", ["A"], "Y", "!A"),
    "mux": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y", "A1*A2+B1*B2"),
}

# Count a cluster's two AND-OR gates at half the cost of its single gates
SPARE_COST = {"nand": 1.0, "nor": 1.0, "xor": 1.0, "inverter": 1.0, "mux": 0.5}
ABC_SCRIPTS = ["strash; dch -f; amap", "strash; amap", "strash; map -a", "strash; dch -f; map -a"]


def say(message):
    print(f"map_patch: {message}", flush=True)


def fail(message):
    print(f"map_patch: FAIL, {message}", flush=True)
    sys.exit(1)


def corner_libs(corner="SS"):
    files = []
    for vt in VT_TAGS:
        for part, date in LIB_PARTS:
            files.append(os.path.join(KIT, f"asap7sc7p5t_{part}_{vt}VT_{corner}_nldm_{date}"))
    return files


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text):
    tokens = [token for token in FUNCTION_TOKEN.findall(text) if any(token)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("", "", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, constant, symbol = take()
        if name:
            node = ("var", name)
        elif constant:
            node = ("const", int(constant))
        elif symbol == "(":
            node = either()
            if take()[2] != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif symbol == "!":
            return ("not", primary())
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek()[2] == "'":
            take()
            node = ("not", node)
        return node

    # Juxtaposed terms are a product, as in Liberty
    def product():
        node = primary()
        while peek()[2] in ("*", "&") or peek()[0] or peek()[1] or peek()[2] in ("(", "!"):
            if peek()[2] in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek()[2] == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek()[2] in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        macro = os.path.basename(path).startswith("fake")
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in cells:
                continue
            depth = 1
            position = match.end()
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            cells[match.group(1)] = read_cell(text[match.end():position], macro)
    return cells


def read_cell(body, macro):
    cell = {"inputs": [], "outputs": {}, "kind": "comb", "state": None}
    if macro:
        cell["kind"] = "macro"
    elif "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    state = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if state and cell["kind"] == "comb":
        cell["kind"] = "flop" if state.group(1) == "ff" else "latch"
        rule = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", state.group(4))
        cell["state"] = (state.group(2), state.group(3), parse_function(rule.group(2)))
    for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        rest = body[pin.end():pin.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", rest)
        if not direction:
            continue
        following = re.search(r"\n\s*(pin|bus)\s*\(", rest)
        own = rest[:following.start()] if following else rest
        if direction.group(1) == "input":
            cell["inputs"].append(pin.group(2))
        elif direction.group(1) == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", own)
            cell["outputs"][pin.group(2)] = parse_function(function.group(1)) if function else None
    return cell


def state_names(cell, stored):
    # Read the stored value as the D captured in functional mode, scan enable low
    first, second, rule = cell["state"]
    if cell["kind"] == "latch":
        return {first: stored, second: MASK ^ stored}
    value = evaluate(rule, {"D": stored, "SE": 0, "SI": 0})
    return {first: value, second: MASK ^ value}


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.order = []
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        with open(path) as file:
            text = file.read()
        if text.startswith("# Written by eco/map_patch.tcl"):
            self.read_dump(text)
            return
        self.tokens = []
        for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped:
                self.tokens.append(("id", escaped[1:]))
            elif name:
                self.tokens.append(("id", name))
            elif number:
                self.tokens.append(("num", number))
            elif symbol:
                self.tokens.append(("sym", symbol))
        self.position = 0
        while self.position < len(self.tokens):
            self.statement()
        del self.tokens

    # Read the layout script's dump of the database
    # Nets take a prefix, so that an inner net named after a port stays apart from the port.
    def read_dump(self, text):
        for line in text.splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "port":
                _, name, direction, net = fields
                self.ports[name] = direction
                if direction == "input":
                    self.alias[f"n:{net}"] = name
                else:
                    self.alias[name] = f"n:{net}"
            elif fields[0] == "inst":
                pins = {}
                for item in fields[3:]:
                    pin, net = item.split("=", 1)
                    pins[pin] = [f"n:{net}"]
                self.cells[fields[1]] = (fields[2], pins)
                self.order.append(fields[1])
            else:
                raise ValueError(f"{self.path}: cannot read '{line}'")

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def expect(self, symbol):
        token = self.take()
        if token != ("sym", symbol):
            raise ValueError(f"{self.path}: expected '{symbol}', found '{token[1]}'")

    def statement(self):
        kind, word = self.take()
        if (kind, word) == ("id", "module"):
            while self.take() != ("sym", ";"):
                pass
        elif (kind, word) == ("id", "endmodule"):
            pass
        elif kind == "id" and word in ("input", "output", "inout", "wire"):
            self.declaration(word)
        elif (kind, word) == ("id", "assign"):
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.expect(";")
            for target, source in zip(left, right):
                self.alias[target] = source
        elif kind == "id":
            self.instance(word)
        else:
            raise ValueError(f"{self.path}: cannot read '{word}'")

    def declaration(self, word):
        bounds = None
        if self.peek() == ("sym", "["):
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                self.ranges[name] = bounds
            if word != "wire":
                self.ports[name] = word
            if self.take() == ("sym", ";"):
                break

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, word = self.take()
        if (kind, word) == ("sym", "{"):
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == ("sym", "}"):
                    return parts
        if kind == "num":
            digits = word.split("'")[-1][1:] if "'" in word else word
            return ["1'b1" if digits.strip("0_") else "1'b0"]
        if self.peek() == ("sym", "["):
            self.take()
            index = self.take()[1]
            self.expect("]")
            return [f"{word}[{index}]"]
        return self.bits(word)

    def instance(self, master):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while True:
            token = self.take()
            if token == ("sym", ")"):
                break
            if token == ("sym", ","):
                continue
            if token != ("sym", "."):
                raise ValueError(f"{self.path}: instance {name} has positional connections")
            pin = self.take()[1]
            self.expect("(")
            if self.peek() == ("sym", ")"):
                self.take()
                pins[pin] = []
                continue
            pins[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.cells[name] = (master, pins)
        self.order.append(name)

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_input(self, net):
        return self.ports.get(net) == "input" or self.ports.get(net.split("[")[0]) == "input"


# Functions by random simulation
# Every register, input port and macro output is a random word keyed by its name, shared between netlists, so that a
# net's word is its function and equal words in two netlists mean the same function with high probability.

class Model:
    def __init__(self, netlist, library, values, tag):
        self.netlist = netlist
        self.library = library
        self.values = values
        self.tag = tag
        self.register_key = {}
        self.memo = {}
        self.driver = {}
        for name, (master, pins) in list(netlist.cells.items()):
            cell = library.get(master)
            if cell is None and not any(pins.values()):
                del netlist.cells[name]
                continue
            if cell is None:
                fail(f"{netlist.path}: no Liberty for {master} ({name})")
            for pin, nets in pins.items():
                drives = pin in cell["outputs"] or (cell["kind"] == "macro" and pin.split("[")[0] not in cell["inputs"])
                if not drives:
                    continue
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.driver[netlist.resolve(net)] = (name, key)

    def seed(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def state_key(self, name):
        if name not in self.register_key:
            self.register_key[name] = f"reg:{self.tag}:{name}" if ANONYMOUS.match(name) else f"reg:{name}"
        return self.register_key[name]

    def point_name(self, name):
        key = self.state_key(name)
        return f"{self.tag}:{name}" if key.startswith(f"reg:{self.tag}:") else key[4:]

    def net(self, start):
        start = self.netlist.resolve(start)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            value, missing = self.try_net(net)
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    fail(f"{self.netlist.path}: a combinational loop reaches {start}")
            else:
                self.memo[net] = value
                stack.pop()
        return self.memo[start]

    def try_net(self, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net == "1'b1" else 0), []
        if net not in self.driver:
            return (self.seed(f"port:{net}") if self.netlist.is_input(net) else 0), []
        name, pin = self.driver[net]
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        tree = cell["outputs"].get(pin)
        if cell["kind"] in ("macro", "gate") or tree is None:
            return self.seed(f"out:{name}/{pin}"), []
        if cell["kind"] in ("flop", "latch"):
            return evaluate(tree, state_names(cell, self.seed(self.state_key(name)))), []
        values = {}
        missing = []
        for input_pin in cell["inputs"]:
            nets = pins.get(input_pin, [])
            source = self.netlist.resolve(nets[0]) if nets else "1'b0"
            if source in self.memo:
                values[input_pin] = self.memo[source]
            elif source in ("1'b0", "1'b1"):
                values[input_pin] = MASK if source == "1'b1" else 0
            else:
                missing.append(source)
        if missing:
            return None, missing
        return evaluate(tree, values), []

    def anonymous_registers(self):
        return [name for name, (master, _) in self.netlist.cells.items()
                if ANONYMOUS.match(name) and self.library[master]["kind"] in ("flop", "latch")
                and self.state_key(name).startswith(f"reg:{self.tag}:")]

    def compare_points(self):
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            cell = self.library[master]
            if cell["kind"] in ("flop", "latch"):
                selected = ["D"]
            elif cell["kind"] == "gate":
                selected = ["ENA"]
            elif cell["kind"] == "macro":
                selected = [pin for pin in pins if pin.split("[")[0] in cell["inputs"]]
            else:
                continue
            for pin in selected:
                nets = pins.get(pin, [])
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    points[f"{self.point_name(name)}/{key}"] = self.netlist.resolve(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for net in self.netlist.bits(port):
                    points[f"port:{net}"] = self.netlist.resolve(net)
        return points


def load(path, library, values, what, tag):
    if not os.path.exists(path):
        fail(f"no {what} at {path}")
    say(f"reading {what} {path}")
    model = Model(Netlist(path), library, values, tag)
    say(f"{what}: {len(model.netlist.cells)} cells")
    return model


def lane_of(name):
    match = re.search(r"g_lane\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# Pair registers that synthesis left without a name
# Yosys numbers them afresh in every run, so they are paired by the function of their data pin, computed from named
# registers and ports, and each round of pairs can settle more of them.
def match_anonymous(first, second):
    for round_number in range(1, 20):
        found = []
        for model in (first, second):
            model.memo = {}
            by_value = {}
            for name in model.anonymous_registers():
                by_value.setdefault(model.net(model.netlist.cells[name][1]["D"][0]), []).append(name)
            found.append(by_value)
        paired = 0
        for value, names in found[0].items():
            others = found[1].get(value, [])
            if len(names) == 1 and len(others) == 1:
                first.register_key[names[0]] = second.register_key[others[0]] = f"reg:anonymous:{names[0]}"
                paired += 1
        if not paired:
            break
        say(f"paired {paired} unnamed registers by the function of their data pins (round {round_number})")
    first.memo = {}
    second.memo = {}
    left = first.anonymous_registers() + second.anonymous_registers()
    if left:
        fail(f"{len(left)} unnamed registers could not be paired, first {left[0]}")


# Find the registers whose next state changed

def find_changed(base, patched):
    base_points = base.compare_points()
    patched_points = patched.compare_points()
    unmatched = sorted(set(base_points) ^ set(patched_points))
    for point in unmatched[:20]:
        say(f"  unmatched compare point {point}")
    if unmatched:
        fail(f"{len(unmatched)} registers, ports or macro pins are not in both netlists")
    changed = [(point, patched_points[point]) for point in sorted(patched_points)
               if base.net(base_points[point]) != patched.net(patched_points[point])]
    say(f"{len(patched_points)} compare points, {len(changed)} changed their next-state function "
        f"({WIDTH} random patterns)")
    for point, _ in changed:
        if not point.endswith("/D"):
            fail(f"{point} changed, and only a register's data pin can be patched")
    return changed


# Cut the new cones at nets that the base already has
# Every base net is indexed by its function, and the walk back from each changed data pin stops at the first net
# whose function, or its complement, exists in the base. RTL-named nets are preferred, since the layout keeps them at
# their drivers.
def preference(net):
    return (net.startswith("_") or net.startswith("net"), len(net), net)


def cut_cones(base, patched, changed):
    say("indexing the base nets by function")
    by_value = {}
    nets = set(base.driver)
    for port, direction in base.netlist.ports.items():
        if direction == "input":
            nets.update(base.netlist.bits(port))
    for net in nets:
        value = base.net(net)
        if value not in (0, MASK):
            by_value.setdefault(value, []).append(net)

    cuts = {}
    region = []
    roots = {net for _, net in changed}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched.net(net)
        if net not in roots:
            choices = [(preference(name), "same", name) for name in by_value.get(value, [])]
            choices += [(preference(name), "inverted", name) for name in by_value.get(MASK ^ value, [])]
            if choices:
                choices.sort()
                cuts[net] = (choices[0][1], choices[0][2])
                continue
        if value in (0, MASK):
            fail(f"the new logic reaches a constant at {net}, which the spares' tie nets cannot give")
        if net not in patched.driver:
            fail(f"the new logic reaches {net}, which has no driver and no equal in the base")
        name, _ = patched.driver[net]
        master, pins = patched.netlist.cells[name]
        if patched.library[master]["kind"] != "comb":
            fail(f"the new logic reaches {master} {name}, a new state element, which spare gates cannot make")
        region.append(name)
        for input_pin in patched.library[master]["inputs"]:
            stack.extend(patched.netlist.resolve(source) for source in pins.get(input_pin, []))
    say(f"new logic: {len(region)} cells of the patched netlist between {len(cuts)} cut nets and "
        f"{len(changed)} data pins")
    return cuts, region


# Map the new logic onto spare kinds

def write_region(path, patched, changed, cuts, region):
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = []
    port_of = {}
    lines = []
    for net, (polarity, base_net) in sorted(cuts.items()):
        if base_net not in port_of:
            port_of[base_net] = f"cut{len(inputs)}"
            inputs.append((port_of[base_net], base_net, patched.net(net) if polarity == "same" else MASK ^ patched.net(net)))
        lines.append(f"  assign {wire(net)} = {'~' if polarity == 'inverted' else ''}{port_of[base_net]};")
    for name in region:
        master, pins = patched.netlist.cells[name]
        cell = patched.library[master]
        for pin, tree in cell["outputs"].items():
            if not pins.get(pin):
                continue
            pin_names = {input_pin: (wire(patched.netlist.resolve(pins[input_pin][0])) if pins.get(input_pin)
                                     else "1'b0") for input_pin in cell["inputs"]}
            lines.append(f"  assign {wire(patched.netlist.resolve(pins[pin][0]))} = "
                         f"{verilog_expression(tree, pin_names)};")
    outputs = []
    for point, net in changed:
        port = f"data{len(outputs)}"
        outputs.append((port, point, patched.net(net)))
        lines.append(f"  assign {port} = {wire(net)};")
    ports = [port for port, _, _ in inputs] + [port for port, _, _ in outputs]
    with open(path, "w") as file:
        file.write(f"module patch ({', '.join(ports)});\n")
        file.writelines(f"  input {port};\n" for port, _, _ in inputs)
        file.writelines(f"  output {port};\n" for port, _, _ in outputs)
        file.writelines(f"  wire {name};\n" for name in names.values())
        file.write("\n".join(lines) + "\nendmodule\n")
    return inputs, outputs


def map_to_spares(work):
    genlib = os.path.join(work, "spares.genlib")
    with open(genlib, "w") as file:
        for kind, (master, _, output, function) in SPARE_LOGIC.items():
            phase = {"mux": "NONINV", "xor": "UNKNOWN"}.get(kind, "INV")
            file.write(f"GATE {master} {SPARE_COST[kind]} {output}={function};\n  PIN * {phase} 1 999 1 0 1 0\n")
        file.write("GATE ZERO 0 Y=CONST0;\nGATE ONE 0 Y=CONST1;\n")

    # Map with each script and keep the mapping that spends the fewest scarce spares
    weight = {master: SPARE_COST[kind] for kind, (master, _, _, _) in SPARE_LOGIC.items()}
    best = None
    for index, script_text in enumerate(ABC_SCRIPTS):
        script = os.path.join(work, f"spares_{index}.abc")
        with open(script, "w") as file:
            file.write(script_text + "\n")
        mapped = os.path.join(work, f"patch_spares_{index}.v")
        log = os.path.join(work, f"patch_spares_{index}.log")
        commands = (f"read_verilog {work}/patch_region.v; hierarchy -top patch; proc; opt; techmap; opt; "
                    f"abc -genlib {genlib} -script {script}; opt_clean -purge; write_verilog -noattr {mapped}")
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", commands], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped):
            fail(f"yosys stopped while mapping onto spare kinds, see {log}")
        masters = [master for master, _ in Netlist(mapped).cells.values()]
        foreign = sorted({master for master in masters if master not in weight})
        cost = sum(weight.get(master, 1000.0) for master in masters)
        say(f"  ABC '{script_text}': {len(masters)} gates, cost {cost:g}" + (f", not spares: {foreign}" if foreign else ""))
        if not foreign and (best is None or (cost, len(masters)) < best[0]):
            best = ((cost, len(masters)), mapped, script_text)
    if best is None:
        fail("no ABC script mapped the new logic onto spare kinds alone")
    say(f"kept the mapping of '{best[2]}'")
    return best[1], best[2]


def read_spare_gates(path):
    netlist = Netlist(path)
    kinds = {master: kind for kind, (master, _, _, _) in SPARE_LOGIC.items()}
    gates = []
    for name in netlist.order:
        master, pins = netlist.cells[name]
        gates.append({"name": name, "kind": kinds[master],
                      "pins": {pin: netlist.resolve(nets[0]) for pin, nets in pins.items() if nets}})
    return netlist, gates


def check_spare_gates(netlist, gates, inputs, outputs):
    # Simulate the spare gates on the cut nets' words and compare each data pin with the patched netlist
    value = {port: word for port, _, word in inputs}
    trees = {kind: parse_function(function) for kind, (_, _, _, function) in SPARE_LOGIC.items()}
    remaining = list(gates)
    while remaining:
        ready = [gate for gate in remaining
                 if all(gate["pins"].get(pin) in value for pin in SPARE_LOGIC[gate["kind"]][1])]
        if not ready:
            fail("the spare gates have a loop or an input that is neither a cut nor a gate output")
        for gate in ready:
            input_pins, output = SPARE_LOGIC[gate["kind"]][1:3]
            value[gate["pins"][output]] = evaluate(trees[gate["kind"]], {pin: value[gate["pins"][pin]] for pin in input_pins})
            remaining.remove(gate)
    for port, point, word in outputs:
        if value.get(netlist.resolve(port)) != word:
            fail(f"the spare gates give {point} another function than the patched netlist")
    say(f"the spare gates match the patched netlist at all {len(outputs)} data pins ({WIDTH} random patterns)")


def write_patch(work, arguments, netlist, gates, inputs, outputs, script_text):
    # Find the lanes and registers that each gate serves
    base_net = {port: net for port, net, _ in inputs}
    register_of = {netlist.resolve(port): point for port, point, _ in outputs}
    readers = {}
    for gate in gates:
        for pin in SPARE_LOGIC[gate["kind"]][1]:
            readers.setdefault(gate["pins"][pin], []).append(gate)

    def served(gate, depth=0):
        output = gate["pins"][SPARE_LOGIC[gate["kind"]][2]]
        found = {register_of[output]} if output in register_of else set()
        if depth < 50:
            for reader in readers.get(output, []):
                found |= served(reader, depth + 1)
        return found

    # Name each gate and its net by lane, kind and first register served
    order = list(SPARE_LOGIC)
    for gate in gates:
        gate["registers"] = sorted(served(gate), key=lambda point: [int(part) if part.isdigit() else part
                                                                     for part in re.split(r"(\d+)", point)])
        lanes = sorted({lane_of(point) for point in gate["registers"]})
        gate["lane"] = ",".join(str(lane) for lane in lanes) if lanes else "-"
    gates.sort(key=lambda gate: (gate["lane"], order.index(gate["kind"]), gate["registers"]))
    net_name = {}
    for index, gate in enumerate(gates):
        gate["id"] = f"patch_{index}"
        net_name[gate["pins"][SPARE_LOGIC[gate["kind"]][2]]] = f"eco_parity_{index}"

    def reference(net):
        if net in base_net:
            return f"net:{base_net[net]}"
        if net in net_name:
            return f"new:{net_name[net]}"
        fail(f"the spare gates read {net}, which is neither a cut net nor a gate output")

    records = []
    for gate in gates:
        _, input_pins, output, _ = SPARE_LOGIC[gate["kind"]]
        records.append(" ".join([f"gate {gate['id']} {gate['kind']} {SPARE_LOGIC[gate['kind']][0]} lane={gate['lane']}",
                                 f"{output}={reference(gate['pins'][output])}"]
                                + [f"{pin}={reference(gate['pins'][pin])}" for pin in input_pins]))
    for port, point, _ in outputs:
        register, pin = point.rsplit("/", 1)
        source = netlist.resolve(port)
        if source not in net_name:
            fail(f"{point} takes an existing net unchanged, a rewire without a gate, which the layout script does not make")
        records.append(f"register {register} {pin} new:{net_name[source]}")

    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    with open(os.path.join(work, "patch.txt"), "w") as file:
        file.write(f"# Written by eco/map_patch.py from {arguments.base} and {arguments.patched}\n")
        file.write("\n".join(records) + "\n")
    with open(os.path.join(work, "patch.json"), "w") as file:
        json.dump({"base": arguments.base, "patched": arguments.patched, "abc_script": script_text,
                   "registers": [point for _, point, _ in outputs], "gates": counts,
                   "cuts": sorted(net for _, net, _ in inputs)}, file, indent=1)
    say("spare gates by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in order if kind in counts))
    say(f"wrote {work}/patch.txt")


def command_map(arguments):
    random.seed(1)
    os.makedirs(arguments.work, exist_ok=True)
    library = read_liberty(corner_libs() + [os.path.join(KIT, name) for name in MACRO_LIBS])
    say(f"read {len(library)} cells from the SS Liberty")
    values = {}
    base = load(arguments.base, library, values, "base netlist", "base")
    patched = load(arguments.patched, library, values, "patched netlist", "patched")
    match_anonymous(base, patched)

    changed = find_changed(base, patched)
    if not changed:
        fail("no register changed its next-state function")
    buses = {}
    for point, _ in changed:
        buses.setdefault(re.sub(r"(\[\d+\])?_reg/D$", "", point), []).append(point)
    for bus, points in sorted(buses.items()):
        say(f"  changed: {bus} ({len(points)} bits)")

    cuts, region = cut_cones(base, patched, changed)
    kinds = {}
    for polarity, net in cuts.values():
        kinds.setdefault(re.sub(r"\[\d+\]$", "[*]", net) if not ANONYMOUS.match(net) else "unnamed", []).append(polarity)
    for name, polarities in sorted(kinds.items()):
        say(f"  cut at {name}: {len(polarities)} nets, {polarities.count('inverted')} of them complemented")

    inputs, outputs = write_region(os.path.join(arguments.work, "patch_region.v"), patched, changed, cuts, region)
    mapped, script_text = map_to_spares(arguments.work)
    netlist, gates = read_spare_gates(mapped)
    check_spare_gates(netlist, gates, inputs, outputs)
    write_patch(arguments.work, arguments, netlist, gates, inputs, outputs, script_text)


# Prove the mapped layout against the patched netlist
# Both cones are cut at registers, input ports and macro outputs, which become inputs named alike in both, and a SAT
# miter proves every changed register's data pin equal for every value of them, reset and scan controls included.

def cone_module(model, points, inputs):
    netlist = model.netlist
    wires = {}
    lines = []
    cells = []

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    def source(key):
        if key not in inputs:
            inputs[key] = f"v{len(inputs)}"
        return inputs[key]

    seen = set()
    stack = [net for _, net in points]
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        if net not in model.driver:
            value = source(f"port:{net}") if netlist.is_input(net) else "1'b0"
            lines.append(f"  assign {wire(net)} = {value};")
            continue
        name, pin = model.driver[net]
        master, pins = netlist.cells[name]
        cell = model.library[master]
        tree = cell["outputs"].get(pin)
        if cell["kind"] in ("macro", "gate") or tree is None:
            lines.append(f"  assign {wire(net)} = {source(f'out:{name}/{pin}')};")
        elif cell["kind"] in ("flop", "latch"):
            stored = source(model.state_key(name))
            first, second, rule = cell["state"]
            value = stored if cell["kind"] == "latch" else verilog_expression(rule, {"D": stored, "SE": "1'b0", "SI": "1'b0"})
            lines.append(f"  assign {wire(net)} = {verilog_expression(tree, {first: f'({value})', second: f'~({value})'})};")
        else:
            cells.append((master, pins, cell))
            for input_pin in cell["inputs"]:
                stack.extend(netlist.resolve(net) for net in pins.get(input_pin, []))
    for index, (master, pins, cell) in enumerate(cells):
        connections = [f".{pin}({wire(netlist.resolve(pins[pin][0]))})"
                       for pin in cell["inputs"] + list(cell["outputs"]) if pins.get(pin)]
        lines.append(f"  {master} c{index} ({', '.join(connections)});")
    for index, (_, net) in enumerate(points):
        lines.append(f"  assign d{index} = {wire(net)};")
    return {"wires": wires, "lines": lines, "cells": cells}


def write_cell_models(path, used):
    # Model the cells with yosys's own reading of the Liberty, apart from this script's parser
    script = path + ".ys"
    with open(script, "w") as file:
        file.writelines(f"read_liberty -ignore_miss_func {lib}\n" for lib in corner_libs())
        file.write(f"write_verilog -noattr {path}.all\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not model the cells from the Liberty: {result.stderr.strip()[:300]}")
    with open(path + ".all") as file:
        text = file.read()
    os.remove(path + ".all")
    kept = {}
    for module in re.split(r"(?m)^(?=module )", text):
        match = re.match(r"module \\?(\S+?)\s*\(", module)
        if match and match.group(1) in used:
            kept[match.group(1)] = module.split("endmodule")[0] + "endmodule\n"
    if set(kept) != used:
        fail(f"yosys has no model of {sorted(used - set(kept))}")
    with open(path, "w") as file:
        file.write("".join(kept[name] for name in sorted(kept)))


def invert_select(mapped, assignment):
    # Swap the select and its complement on every AND-OR spare of lane 0
    # A pin reads the select when its net comes from a logic gate of the patch, directly or through spare buffers, and
    # not from a layout net through a spare buffer.
    with open(assignment) as file:
        used = [line.split() for line in file if line.startswith("spare ")]
    made = {}
    for fields in used:
        pins = dict(item.split("=", 1) for item in fields[5:])
        if "Y" in pins:
            made[f"n:{pins['Y']}"] = (fields[3], f"n:{pins.get('A')}")

    def from_logic(net):
        for _ in range(100):
            if net not in made:
                return False
            kind, source = made[net]
            if kind != "buffer":
                return True
            net = source
        return False

    swapped = 0
    for fields in used:
        if fields[3] != "mux" or fields[4] != "lane=0":
            continue
        pins = mapped.netlist.cells[fields[2]][1]
        internal = [pin for pin in ("A1", "A2", "B1", "B2") if from_logic(mapped.netlist.resolve(pins[pin][0]))]
        if len(internal) != 2:
            fail(f"{fields[2]} reads {len(internal)} patch nets, so its select cannot be inverted")
        first, second = internal
        pins[first], pins[second] = pins[second], pins[first]
        swapped += 1
    if not swapped:
        fail("no lane 0 multiplexer in the assignment to invert")
    say(f"mutant: select and its complement swapped on {swapped} lane 0 multiplexers")


def prove(patched_path, mapped_path, work, tag, assignment=None):
    random.seed(2)
    with open(os.path.join(work, "patch.json")) as file:
        registers = json.load(file)["registers"]
    library = read_liberty(corner_libs() + [os.path.join(KIT, name) for name in MACRO_LIBS])
    values = {}
    patched = load(patched_path, library, values, "patched netlist", "patched")
    mapped = load(mapped_path, library, values, "mapped layout netlist", "mapped")
    match_anonymous(patched, mapped)
    patched_points = patched.compare_points()
    mapped_points = mapped.compare_points()
    missing = [point for point in registers if point not in mapped_points or point not in patched_points]
    if missing:
        fail(f"{len(missing)} changed registers are not in both netlists, first {missing[0]}")
    if assignment:
        invert_select(mapped, assignment)
        mapped.memo = {}

    # Write both cones over the same input names
    inputs = {}
    gold = cone_module(patched, [(point, patched_points[point]) for point in registers], inputs)
    gate = cone_module(mapped, [(point, mapped_points[point]) for point in registers], inputs)
    say(f"cones: {len(gold['cells'])} cells in the patched netlist, {len(gate['cells'])} in the mapped layout, "
        f"{len(inputs)} registers, ports and macro pins at their inputs")
    proof = os.path.join(work, f"proof_{tag}.v")
    ports = sorted(inputs.values(), key=lambda name: int(name[1:]))
    outputs = [f"d{index}" for index in range(len(registers))]
    with open(proof, "w") as file:
        for title, cone in (("gold", gold), ("gate", gate)):
            file.write(f"module {title} ({', '.join(ports + outputs)});\n")
            file.writelines(f"  input {port};\n" for port in ports)
            file.writelines(f"  output {port};\n" for port in outputs)
            file.writelines(f"  wire {name};\n" for name in cone["wires"].values())
            file.write("\n".join(cone["lines"]) + "\nendmodule\n\n")
    models = os.path.join(work, "cell_models.v")
    write_cell_models(models, {master for cone in (gold, gate) for master, _, _ in cone["cells"]})

    # Prove every data pin equal with a SAT miter
    log = os.path.join(work, f"proof_{tag}.log")
    commands = (f"read_verilog {models}; read_verilog {proof}; hierarchy -check; proc; flatten; opt_clean; "
                f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
                f"sat -verify -prove-asserts -show-ports -timeout 600 miter")
    say(f"proving {len(registers)} data pins equal ({tag}), log {log}")
    result = subprocess.run(["yosys", "-l", log, "-p", commands], capture_output=True, text=True)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        say(f"{tag}: proved, the next state of all {len(registers)} registers equals the patched netlist's")
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        say(f"{tag}: not equal, the miter found a counterexample")
        return "differs"
    fail(f"{tag}: the proof did not finish, see {log}")


# Run the layout script with its memory watched

def run_layout(mode, database, work, output, parasitics, buffer_length):
    environment = dict(os.environ, MAP_MODE=mode, MAP_DATABASE=database, MAP_PATCH=os.path.join(work, "patch.txt"),
                       MAP_OUT=work, MAP_PARASITICS=parasitics, MAP_BUFFER_LENGTH=str(buffer_length), NUM_THREADS="3")
    if output:
        environment["MAP_OUTPUT"] = output
    log = os.path.join(work, "map_patch_tcl.log")
    say(f"running eco/map_patch.tcl ({mode}, {parasitics} parasitics), log {log}")
    peak = [0, False]

    # Poll the resident memory and stop the run past the limit
    def watch(process):
        while process.poll() is None:
            try:
                with open(f"/proc/{process.pid}/status") as status:
                    resident = int(re.search(r"VmRSS:\s+(\d+)", status.read()).group(1))
            except (OSError, AttributeError):
                resident = 0
            peak[0] = max(peak[0], resident)
            if resident > MEMORY_LIMIT_KB:
                peak[1] = True
                process.kill()
            time.sleep(2)

    with open(log, "w") as file:
        process = subprocess.Popen(["openroad", "-no_init", "-threads", "3", "-exit", "eco/map_patch.tcl"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        watcher = threading.Thread(target=watch, args=(process,), daemon=True)
        watcher.start()
        for line in process.stdout:
            file.write(line)
            if line.startswith(("map_patch:", "[ERROR", "Error")):
                print(line, end="", flush=True)
        code = process.wait()
        watcher.join()
    if peak[1]:
        fail(f"openroad passed {MEMORY_LIMIT_KB // 1000000} GB resident and was stopped, see {log}")
    peak = peak[0]
    say(f"openroad ended with {code}, peak {peak / 1e6:.1f} GB resident")
    if code != 0:
        fail(f"eco/map_patch.tcl stopped, see {log}")


def command_layout(arguments):
    # Copy the database and both netlists, so that runs writing the build folders cannot change them while they are read
    os.makedirs(arguments.work, exist_ok=True)
    copies = {}
    for role, path in (("database", arguments.database), ("base", arguments.base), ("patched", arguments.patched)):
        if not os.path.exists(path):
            fail(f"no {role} at {path}")
        copy = os.path.join(arguments.work, f"{role}_{os.path.basename(path)}" if role != "database" else os.path.basename(path))
        if os.path.abspath(copy) != os.path.abspath(path):
            shutil.copyfile(path, copy)
        digest = subprocess.run(["sha256sum", copy], capture_output=True, text=True).stdout.split()[0]
        say(f"copied {path} to {copy} (sha256 {digest[:16]})")
        copies[role] = copy
    arguments.base = copies["base"]
    arguments.patched = copies["patched"]
    copy = copies["database"]
    command_map(arguments)
    parasitics = arguments.parasitics or ("global_routing" if "groute" in os.path.basename(copy) else "placement")
    run_layout(arguments.command, copy, arguments.work, arguments.output, parasitics, arguments.buffer_length)

    # Prove the mapping, then see the proof fail on a copy with lane 0's select inverted
    netlist = os.path.join(arguments.work, "mapped_netlist.txt")
    if prove(arguments.patched, netlist, arguments.work, "mapped") != "proved":
        fail("the mapped layout does not compute the patched next state")
    if prove(arguments.patched, netlist, arguments.work, "select_inverted",
             os.path.join(arguments.work, "assignment.txt")) != "differs":
        fail("the proof passed a mapping with the select inverted")
    say("the proof failed on the inverted select, as it must")

    # Judge the timing and electrical checks from the layout script's report
    # Apply is judged as the trial is, so that a database written with a known miss never passes here. Sign-off
    # judges the routed result on its own parasitics.
    with open(os.path.join(arguments.work, "report.txt")) as file:
        verdict = re.search(r"^verdict: (\d+) changed endpoints miss setup or hold, (\d+) slew", file.read(), re.M)
    if not verdict:
        fail(f"no timing verdict in {arguments.work}/report.txt")
    failing, faults = int(verdict.group(1)), int(verdict.group(2))
    if failing or faults:
        fail(f"the mapping is proved, but {failing} changed endpoints miss setup or hold and {faults} pins break "
             f"a slew or capacitance limit, see {arguments.work}/report.txt")
    say(f"PASS, {arguments.command} mapping in {arguments.work}")


def main():
    parser = argparse.ArgumentParser(prog="map_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("map", "trial", "apply"):
        command = commands.add_parser(name)
        command.add_argument("--base", default="build/bcid/1_synth.v")
        command.add_argument("--patched", default="build/eco/1_synth.v")
        command.add_argument("--work", default="build/eco_map")
        if name != "map":
            command.add_argument("--database", required=True)
            command.add_argument("--parasitics", choices=["placement", "global_routing"])
            command.add_argument("--buffer-length", type=float, default=0.0,
                                 help="buffer a patch input through a spare buffer when its net would grow this far "
                                      "(um); the inputs of gates shared by several registers are left to the fanout step")
        if name == "apply":
            command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "map":
        command_map(arguments)
        return 0
    if arguments.command == "trial":
        arguments.output = None
    command_layout(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
