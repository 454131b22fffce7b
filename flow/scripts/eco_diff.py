#!/usr/bin/env python3
import argparse
import ast
import copy
import fnmatch
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|'])")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY FUNCTIONS
def compile_function(expression):
    """A Liberty function as Python code over the pin names."""
    items = []
    position = 0
    while position < len(expression.rstrip()):
        match = TOKEN.match(expression, position)
        if not match:
            raise SystemExit(f"cannot read the function {expression!r}")
        items.append(match.group(1))
        position = match.end()
    code = []
    previous = None
    for item in items:
        operand_start = item == "(" or item == "!" or re.match(r"\w", item)
        if operand_start and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            code.append("&")
        if item == "'":
            raise SystemExit(f"postfix negation in {expression!r}")
        code.append({"!": "~", "*": "&", "+": "|", "1": "ALL", "0": "0"}.get(item, item))
        previous = item
    return " ".join(code)


def read_liberty(paths):
    """Each combinational cell's output functions, and the names of state-holding cells."""
    functions = {}
    stateful = set()
    for path in paths:
        text = open_text(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = FLAVOUR.sub("", match.group(1))
            if re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.M):
                stateful.add(cell)
                continue
            outputs = {}
            pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = compile_function(function.group(1))
            if outputs:
                functions[cell] = outputs
    return functions, stateful


# NETLIST
def read_top(path):
    data = json.load(open(path))
    return next(module for module in data["modules"].values()
                if module.get("attributes", {}).get("top") in (1, "00000000000000000000000000000001"))


class Design:
    def __init__(self, top, functions, stateful, width):
        self.width = width
        self.all = (1 << width) - 1
        self.top = top
        self.cells = top["cells"]
        self.inputs = {}
        self.outputs = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[label] = bit
        self.driver = {}
        self.sinks = defaultdict(list)
        self.kind = {}
        self.registers = {}
        for name, cell in self.cells.items():
            kind_name = FLAVOUR.sub("", cell["type"])
            if kind_name in functions:
                kind = "logic"
            elif kind_name in stateful and "D" in cell["connections"]:
                kind = "register"
                self.registers[REGISTER_SUFFIX.sub("", name)] = name
            else:
                kind = "box"
            self.kind[name] = kind
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, label)
                    else:
                        self.sinks[bit].append((name, label))
        for label, bit in self.inputs.items():
            self.driver[bit] = ("", label)
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    self.names[name if len(net["bits"]) == 1 else f"{name}[{offset + index}]"] = bit
        self.functions = functions
        self.signature = {}
        self.simulate()

    def free(self, name):
        """Random values of a free variable, the same in both netlists.

        Half the patterns are uniform. In the rest every variable leans to
        0 or to 1 (p = 1/16 or 15/16), together or each its own way, so that
        wide compares and long enables also take their rare values."""
        seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=16).digest(), "little")
        generator = random.Random(seed)
        words = [generator.getrandbits(self.width) for _ in range(4)]
        low = words[0] & words[1] & words[2] & words[3]
        high = words[0] | words[1] | words[2] | words[3]
        own = low if generator.random() < 0.5 else high
        quarter = self.width // 4
        eighth = self.width // 8
        uniform = (1 << (2 * quarter)) - 1
        low_mask = ((1 << eighth) - 1) << (2 * quarter)
        high_mask = low_mask << eighth
        own_mask = self.all ^ uniform ^ low_mask ^ high_mask
        return (words[0] & uniform) | (low & low_mask) | (high & high_mask) | (own & own_mask)

    def value(self, bit):
        if isinstance(bit, str):
            return self.all if bit == "1" else 0
        return self.signature.get(bit, 0)

    def simulate(self):
        # Free variables: inputs, register outputs, box outputs
        for label, bit in self.inputs.items():
            self.signature[bit] = self.free("port " + label)
        for base, name in self.registers.items():
            state = self.free("register " + base)
            for pin, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"][pin] == "output":
                    self.signature[bits[0]] = state if pin == "Q" else self.all ^ state
        for name, kind in self.kind.items():
            if kind == "box":
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for index, bit in enumerate(bits):
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.signature[bit] = self.free(f"box {name}/{label}")

        # Logic in topological order
        compiled = {}
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            cell = self.cells[name]
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    bit = bits[0]
                    if not isinstance(bit, str) and bit not in self.signature and bit in self.driver:
                        count += 1
                        readers[bit].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell = self.cells[name]
            kind_name = FLAVOUR.sub("", cell["type"])
            arguments = {"ALL": self.all}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    arguments[pin] = self.value(bits[0])
            for pin, code in self.functions[kind_name].items():
                if pin not in cell["connections"]:
                    continue
                key = (kind_name, pin)
                if key not in compiled:
                    compiled[key] = compile(code, kind_name, "eval")
                bit = cell["connections"][pin][0]
                if isinstance(bit, str):
                    continue
                self.signature[bit] = eval(compiled[key], {}, arguments) & self.all
                for reader in readers.pop(bit, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"{len(stuck)} cells on a combinational loop or undriven net, first {stuck[0]}")

    def endpoints(self):
        """Named points that the function of the design is judged at."""
        points = {}
        for label, bit in self.outputs.items():
            points["port " + label] = bit
        for base, name in self.registers.items():
            for pin, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"][pin] == "input":
                    points[f"register {base} {pin}"] = bits[0]
        for name, kind in self.kind.items():
            if kind == "box":
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            points[f"box {name} {label}"] = bit
        return points


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def scope_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def braced(text):
    return "{" + str(text) + "}"


# RECTIFICATION POINTS
class Cones:
    """Fan-in and fan-out of the frozen logic, for choosing where to patch."""

    def __init__(self, design):
        self.design = design
        self.readers = defaultdict(list)
        for name, kind in design.kind.items():
            if kind != "logic":
                continue
            cell = design.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and not isinstance(bits[0], str):
                    self.readers[bits[0]].append(name)
        self.compiled = {}
        self.level = {}

    def outputs(self, name):
        cell = self.design.cells[name]
        return [bits[0] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output" and not isinstance(bits[0], str)]

    def inputs(self, name):
        cell = self.design.cells[name]
        return [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"]

    def logic_driver(self, bit):
        if isinstance(bit, str):
            return None
        name = self.design.driver.get(bit, ("", ""))[0]
        return name if name and self.design.kind[name] == "logic" else None

    def fanin(self, bits):
        found = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in found:
                continue
            found.add(bit)
            name = self.logic_driver(bit)
            if name:
                stack.extend(self.inputs(name))
        return found

    def depth(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.level:
                stack.pop()
                continue
            name = self.logic_driver(top)
            if not name:
                self.level[top] = 0
                stack.pop()
                continue
            missing = [b for b in self.inputs(name) if not isinstance(b, str) and b not in self.level]
            if missing:
                stack.extend(missing)
                continue
            self.level[top] = 1 + max([self.level[b] for b in self.inputs(name) if not isinstance(b, str)] or [0])
            stack.pop()
        return self.level[bit]

    def evaluate(self, name, values):
        design = self.design
        cell = design.cells[name]
        kind = FLAVOUR.sub("", cell["type"])
        arguments = {"ALL": design.all}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                arguments[pin] = values.get(bits[0], design.value(bits[0]))
        for pin, code in design.functions[kind].items():
            if pin in cell["connections"] and not isinstance(cell["connections"][pin][0], str):
                key = (kind, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(code, kind, "eval")
                values[cell["connections"][pin][0]] = eval(self.compiled[key], {}, arguments) & design.all

    def fanout(self, bit, limit):
        gates = set()
        bits = {bit}
        stack = [bit]
        while stack:
            for reader in self.readers.get(stack.pop(), []):
                if reader in gates:
                    continue
                gates.add(reader)
                if len(gates) > limit:
                    return None, None
                for out in self.outputs(reader):
                    bits.add(out)
                    stack.append(out)
        return gates, bits


def rectification_points(frozen, patched, cones, changed, old_points, new_points, inserted, folder):
    """Frozen nets that, each given a new function, make every changed endpoint right.

    The first variant takes the nets that keep their RTL name in both
    netlists, differ, and have no other such net in their fan-in, which are
    the nets nearest the change. In the others, a net qualifies when on
    every random pattern one of its two values gives all endpoints in its
    fan-out their patched values. Each variant is a list of nets and of the
    endpoints that none of them covers."""
    endpoint_at = defaultdict(list)
    for point, bit in old_points.items():
        endpoint_at[bit].append(point)
    variants = []
    known = set(point for point in changed if point in old_points)

    def covered_by(bits):
        reached = set()
        for bit in bits:
            gates, fanout_bits = cones.fanout(bit, len(frozen.cells))
            reached.update(point for b in fanout_bits for point in endpoint_at.get(b, []))
        return reached & known

    # Names that synthesis made up (_1234_) mean nothing across netlists,
    # and the inserted ports differ by design.
    pairs = [(name, bit, patched.names[name]) for name, bit in frozen.names.items()
             if name in patched.names and cones.logic_driver(bit) and not re.search(r"(^|/)_\d+_$", name)
             and not any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in inserted)]
    named = set(formal_differences(frozen, patched, pairs, folder))
    differing = {bit for name, bit, new_bit in pairs if name in named}
    nearest = []
    for bit in sorted(differing):
        name = cones.logic_driver(bit)
        if not (cones.fanin(cones.inputs(name)) & (differing - {bit})):
            nearest.append(bit)
    if nearest:
        names = sorted(name for name, bit, new_bit in pairs if bit in nearest)
        print(f"named nets nearest the change: {len(nearest)}, first {', '.join(names[:6])}")
        left = known - covered_by(nearest)
        variants.append((tuple(nearest), tuple(sorted(left | (set(changed) - known)))))

    wanted = {point: patched.value(new_points[point]) for point in new_points}
    candidates = []
    for bit in cones.fanin(old_points[point] for point in changed if point in old_points):
        name = cones.logic_driver(bit)
        if not name:
            continue
        gates, bits = cones.fanout(bit, 3000)
        if gates is None:
            continue
        reached = [point for b in bits for point in endpoint_at.get(b, []) if point in wanted]
        covered = tuple(sorted(point for point in reached if point in changed))
        if not covered:
            continue
        order = sorted(gates, key=lambda gate: max(cones.depth(b) for b in cones.outputs(gate)))
        good = []
        for forced in (0, frozen.all):
            values = {bit: forced}
            for gate in order:
                cones.evaluate(gate, values)
            agree = frozen.all
            for point in reached:
                agree &= ~(values.get(old_points[point], frozen.value(old_points[point])) ^ wanted[point])
            good.append(agree & frozen.all)
        if good[0] | good[1] != frozen.all:
            continue
        flips = bin((good[1] & ~good[0] & ~frozen.value(bit)) | (good[0] & ~good[1] & frozen.value(bit))).count("1")
        candidates.append({"bit": bit, "covered": covered, "gates": len(gates), "flips": flips})

    for order in (lambda c: (-len(c["covered"]), -c["gates"]), lambda c: (-len(c["covered"]), c["flips"], c["gates"])):
        left = set(point for point in changed if point in old_points)
        chosen = []
        for candidate in sorted(candidates, key=order):
            if set(candidate["covered"]) <= left:
                chosen.append(candidate["bit"])
                left -= set(candidate["covered"])
        endpoints = sorted(left | set(point for point in changed if point not in old_points))
        variant = (tuple(sorted(chosen)), tuple(endpoints))
        if variant not in variants:
            variants.append(variant)
    direct = ((), tuple(sorted(changed)))
    if direct not in variants:
        variants.append(direct)
    return variants


# CHANGED ENDPOINTS
def formal_differences(frozen, patched, pairs, folder):
    """Labels of the (label, frozen net, patched net) pairs that ABC cannot prove equal.

    A pair with a fourth item that is true is proved complementary instead.

    Random patterns miss a change that shows only on a rare input, such as
    a path behind a 16-rule compare, so every pair is proved."""
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    lines = []
    frozen_writer = Writer(frozen, "w", inputs, lines, set())
    patched_writer = Writer(patched, "v", inputs, lines, set())
    outputs = []
    inverted = set()
    for label, old_bit, new_bit, *rest in pairs:
        old = frozen_writer.net(old_bit)
        new = patched_writer.net(new_bit)
        if rest and rest[0]:
            inverted.add(f"d{len(outputs)}")
            outputs.append((f"d{len(outputs)}", old, new, label))
        elif old != new:
            outputs.append((f"d{len(outputs)}", old, new, label))
    tables = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1", "not": "0 1", "buf": "1 1"}
    with open(f"{folder}/miter.blif", "w") as file:
        file.write(".model miter\n")
        file.write(f".inputs {' '.join(sorted(set(inputs.values())))}\n")
        file.write(f".outputs {' '.join(name for name, *_ in outputs)}\n")
        file.write(".names c0\n.names c1\n1\n")
        for line in lines:
            kind, arguments = re.match(r"(\w+) \( (.*) \);", line).groups()
            out, *ins = [argument.strip() for argument in arguments.split(",")]
            file.write(f".names {' '.join(ins)} {out}\n{tables[kind]}\n")
        for name, old, new, point in outputs:
            if name in inverted:
                file.write(f".names {old} {new} {name}\n11 1\n00 1\n")
            else:
                file.write(f".names {old} {new} {name}\n10 1\n01 1\n")
        file.write(".end\n")
    subprocess.run(["yosys-abc", "-c", "read_blif miter.blif; strash; &get -n; &fraig -x; &put; write_blif proved.blif"],
                   cwd=folder, stdout=open(f"{folder}/miter.log", "w"), stderr=subprocess.STDOUT, check=True)

    # An output that fraiging left as constant 0 is proved equal.
    text = open(f"{folder}/proved.blif").read()
    zero = set(re.findall(r"^\.names (\S+)\n(?: 0\n)?(?=\.)", text, re.M))
    return [point for name, old, new, point in outputs if name not in zero]


# ECO PROBLEM FILES
class Writer:
    """Primitive-gate Verilog of one design's cones, with shared input names."""

    def __init__(self, design, prefix, inputs, lines, wires, targets=None):
        self.design = design
        self.prefix = prefix
        self.inputs = inputs
        self.lines = lines
        self.wires = wires
        self.targets = targets or {}
        self.names = {}

    def free(self, bit):
        name, pin = self.design.driver[bit]
        if name == "":
            key = ("port", pin)
        elif self.design.kind[name] == "register":
            key = ("register", REGISTER_SUFFIX.sub("", name), pin)
        else:
            key = ("box", name, pin)
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def net(self, bit):
        if isinstance(bit, str):
            return "c1" if bit == "1" else "c0"
        if bit in self.names:
            return self.names[bit]
        if bit in self.targets:
            self.names[bit] = self.targets[bit]
            self.wires.add(self.targets[bit])
            return self.targets[bit]
        name, pin = self.design.driver.get(bit, ("", None))
        if pin is None:
            return "c0"
        if name == "" or self.design.kind[name] != "logic":
            self.names[bit] = self.free(bit)
            return self.names[bit]
        cell = self.design.cells[name]
        wire = f"{self.prefix}{bit}"
        self.names[bit] = wire
        arguments = {p: self.net(b[0]) for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
        code = self.design.functions[FLAVOUR.sub("", cell["type"])][pin]
        count = [0]

        def gate(node):
            if isinstance(node, ast.Name):
                return "c1" if node.id == "ALL" else arguments[node.id]
            if isinstance(node, ast.Constant):
                return "c0"
            out = f"{wire}_{count[0]}"
            count[0] += 1
            self.wires.add(out)
            if isinstance(node, ast.UnaryOp):
                self.lines.append(f"not ( {out} , {gate(node.operand)} );")
            else:
                kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
                self.lines.append(f"{kind} ( {out} , {gate(node.left)} , {gate(node.right)} );")
            return out

        self.lines.append(f"buf ( {wire} , {gate(ast.parse(code, mode='eval').body)} );")
        self.wires.add(wire)
        return wire


def write_problem(folder, frozen, patched, points, old_points, new_points, variant, keep):
    """F (frozen, with targets), G (patched) and the weights for ABC's runeco.

    With keep, the old function of each patched net stays in both as an
    extra output, so that runeco can build the patch from the old value
    (a word that only changes in a rare case, say)."""
    nets, endpoints = variant
    inputs = {}
    frozen_lines, frozen_wires, patched_lines, patched_wires = [], set(), [], set()
    targets = {bit: f"t_{index}" for index, bit in enumerate(nets)}
    frozen_writer = Writer(frozen, "w", inputs, frozen_lines, frozen_wires, targets)
    patched_writer = Writer(patched, "v", inputs, patched_lines, patched_wires)
    kept_writer = Writer(frozen, "u", inputs, frozen_lines, frozen_wires)
    outputs = []
    if keep:
        old_writer = Writer(frozen, "x", inputs, patched_lines, patched_wires)
        for bit in nets:
            out = f"k{len(outputs)}"
            outputs.append(out)
            frozen_lines.append(f"buf ( {out} , {kept_writer.net(bit)} );")
            patched_lines.append(f"buf ( {out} , {old_writer.net(bit)} );")
    target_names = dict((("net", bit), name) for bit, name in targets.items())
    for point in points:
        out = f"o{len(outputs)}"
        outputs.append(out)
        if point in endpoints:
            target = f"t_{len(target_names)}"
            target_names[("endpoint", point)] = target
            frozen_wires.add(target)
            frozen_lines.append(f"buf ( {out} , {target} );")
        else:
            frozen_lines.append(f"buf ( {out} , {frozen_writer.net(old_points[point])} );")
        patched_lines.append(f"buf ( {out} , {patched_writer.net(new_points[point])} );")
    ports = ["c0", "c1"] + sorted(set(inputs.values()), key=lambda name: int(name[1:]))

    for file_name, lines, wires in (("F.v", frozen_lines, frozen_wires), ("G.v", patched_lines, patched_wires)):
        with open(f"{folder}/{file_name}", "w") as file:
            file.write(f"module top ( {', '.join(ports + outputs)} );\n")
            file.write(f"input {', '.join(ports)};\n")
            file.write(f"output {', '.join(outputs)};\n")
            if wires:
                file.write(f"wire {', '.join(sorted(wires))};\n")
            for line in lines:
                file.write(f"  {line}\n")
            file.write("endmodule\n")

    support = {wire: ("frozen", bit) for bit, wire in frozen_writer.names.items() if wire.startswith("w")}
    for bit, wire in kept_writer.names.items():
        if wire.startswith("u"):
            support[wire] = ("old", bit) if bit in targets else ("frozen", bit)
    support.update({name: key for key, name in inputs.items()})
    with open(f"{folder}/weights.txt", "w") as file:
        for name in support:
            file.write(f"{name} 1\n")
        for name in ("c0", "c1"):
            file.write(f"{name} 1\n")
    return {name: key for key, name in target_names.items()}, support


def solve(job):
    """Runs runeco on one problem and maps its patch to library cells."""
    folder, timeout, map_script = job
    log = open(f"{folder}/runeco.log", "w")
    try:
        subprocess.run(["yosys-abc", "-c", "runeco F.v G.v weights.txt; cec -n out.v G.v"], cwd=folder,
                       stdout=log, stderr=subprocess.STDOUT, timeout=timeout, check=True)
    except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        return folder, None, f"runeco failed: {error}"
    text = open(f"{folder}/runeco.log").read()
    if "Networks are equivalent" not in text or "NOT EQUIVALENT" in text.upper():
        return folder, None, "runeco patch not proved"
    patch = re.search(r"^module patch.*?^endmodule", open(f"{folder}/out.v").read(), re.S | re.M)
    if not patch:
        return folder, None, "no patch module"
    with open(f"{folder}/patch.v", "w") as file:
        file.write(patch.group(0) + "\n")
    try:
        subprocess.run(["yosys", "-q", "-l", "map.log", "-s", os.path.abspath(map_script)], cwd=folder,
                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout, check=True)
    except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        return folder, None, f"mapping failed: {error}"
    mapped = json.load(open(f"{folder}/patch_mapped.json"))["modules"]["patch"]
    return folder, mapped, f"{len(mapped['cells'])} cells"


# CONE PROBLEM
def cone_problem(folder, frozen, patched, net_pairs, endpoints, new_points, rejected):
    """The patched cones of the targets as a patch module, cut at nets that the frozen netlist has.

    A patched net is taken from the frozen netlist when a net there has the
    same random-pattern signature, or its complement, outside the fan-out of
    the nets that get a new driver. A net that equals the old function of
    one of those is read from its old driver. The whole patch is proved
    afterwards, so a signature that matches by chance is caught there."""
    os.makedirs(folder, exist_ok=True)
    cones = Cones(frozen)
    redriven = [bit for bit, _ in net_pairs]
    banned = set()
    for bit in redriven:
        gates, bits = cones.fanout(bit, len(frozen.cells))
        banned |= bits
    old_by_signature = {}
    for bit in redriven:
        old_by_signature.setdefault(frozen.signature[bit], bit)
    guard = 8
    by_signature = defaultdict(list)
    for bit, signature in frozen.signature.items():
        if bit not in banned and guard <= bin(signature).count("1") <= frozen.width - guard:
            by_signature[signature].append(bit)

    def scope_of_bit(design, bit):
        name = design.driver.get(bit, ("", ""))[0]
        return scope_of(name) if name else ""

    def find(bit):
        signature = patched.signature[bit]
        for inverted, wanted in ((False, signature), (True, frozen.all ^ signature)):
            old = old_by_signature.get(wanted)
            if old is not None and (bit, old) not in rejected:
                return ("old", old), inverted
        here = scope_of_bit(patched, bit)
        for inverted, wanted in ((False, signature), (True, frozen.all ^ signature)):
            candidates = [old for old in by_signature.get(wanted, []) if (bit, old) not in rejected]
            if candidates:
                near = [old for old in candidates if scope_of_bit(frozen, old) == here]
                return ("frozen", (near or candidates)[0]), inverted
        return None, False

    support = {}
    lines = []
    wires = set()
    names = {}
    keys = {}
    copied = set()
    cuts = []

    def input_name(reference):
        kind, value = reference
        name = {"frozen": "w", "old": "u"}[kind] + str(value)
        support[name] = (kind, value)
        return name

    def net(bit):
        if isinstance(bit, str):
            return "c1" if bit == "1" else "c0"
        if bit in names:
            return names[bit]
        name, pin = patched.driver.get(bit, ("", None))
        if pin is None:
            return "c0"
        reference, inverted = find(bit)
        if reference is None and (name == "" or patched.kind[name] != "logic"):
            key = key_of(patched, ("free", name, pin))
            if key not in keys:
                keys[key] = f"i{len(keys)}"
                support[keys[key]] = key
            names[bit] = keys[key]
            return names[bit]
        if reference is not None:
            cuts.append((bit, reference, inverted))
            source = input_name(reference)
            if inverted:
                wire = f"n{bit}"
                wires.add(wire)
                lines.append(f"not ( {wire} , {source} );")
                source = wire
            names[bit] = source
            return source
        copied.add(name)
        cell = patched.cells[name]
        wire = f"v{bit}"
        names[bit] = wire
        wires.add(wire)
        arguments = {p: net(b[0]) for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
        code = patched.functions[FLAVOUR.sub("", cell["type"])][pin]
        count = [0]

        def gate(node):
            if isinstance(node, ast.Name):
                return "c1" if node.id == "ALL" else arguments[node.id]
            if isinstance(node, ast.Constant):
                return "c0"
            out = f"{wire}_{count[0]}"
            count[0] += 1
            wires.add(out)
            if isinstance(node, ast.UnaryOp):
                lines.append(f"not ( {out} , {gate(node.operand)} );")
            else:
                kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
                lines.append(f"{kind} ( {out} , {gate(node.left)} , {gate(node.right)} );")
            return out

        lines.append(f"buf ( {wire} , {gate(ast.parse(code, mode='eval').body)} );")
        return wire

    targets = {}
    outputs = []
    for frozen_bit, patched_bit in net_pairs:
        out = f"t_{len(targets)}"
        targets[out] = ("net", frozen_bit)
        outputs.append(f"buf ( {out} , {net(patched_bit)} );")
    for point in endpoints:
        out = f"t_{len(targets)}"
        targets[out] = ("endpoint", point)
        outputs.append(f"buf ( {out} , {net(new_points[point])} );")
    ports = ["c0", "c1"] + sorted(support)
    with open(f"{folder}/patch.v", "w") as file:
        file.write(f"module patch ( {', '.join(ports + list(targets))} );\n")
        file.write(f"  input {', '.join(ports)};\n")
        file.write(f"  output {', '.join(targets)};\n")
        if wires:
            file.write(f"  wire {', '.join(sorted(wires))};\n")
        for line in lines + outputs:
            file.write(f"  {line}\n")
        file.write("endmodule\n")
    return targets, support, len(copied), cuts, banned


def map_patch(folder, scripts, timeout):
    """The patch module mapped by each script, the smallest kept."""
    best = None
    for number, script in enumerate(scripts):
        log = f"map{number}.log"
        try:
            subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.abspath(script)], cwd=folder,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout, check=True)
        except (subprocess.TimeoutExpired, subprocess.CalledProcessError):
            continue
        mapped = json.load(open(f"{folder}/patch_mapped.json"))["modules"]["patch"]
        print(f"map {os.path.basename(script)}: {len(mapped['cells'])} cells")
        if best is None or len(mapped["cells"]) < len(best["cells"]):
            best = mapped
    return best


def complement_inputs(folder, frozen, mapped, support, banned):
    """The mapped patch with each inverter of a frozen net replaced by a frozen net of the opposite value.

    The mapper sees each frozen net in one polarity only. Where the frozen
    netlist already has the complement, proved here, the inverter goes."""
    guard = 8
    by_signature = defaultdict(list)
    for bit, signature in frozen.signature.items():
        if bit not in banned and guard <= bin(signature).count("1") <= frozen.width - guard:
            by_signature[signature].append(bit)
    ports = mapped["ports"]
    cells = mapped["cells"]
    port_of_bit = {data["bits"][0]: port for port, data in ports.items() if data["direction"] == "input"}
    candidates = []
    for name, cell in sorted(cells.items()):
        if not FLAVOUR.sub("", cell["type"]).startswith("INVx"):
            continue
        port = port_of_bit.get(cell["connections"]["A"][0])
        if port is None or port not in support or support[port][0] != "frozen":
            continue
        bit = support[port][1]
        for other in by_signature.get(frozen.all ^ frozen.signature[bit], [])[:4]:
            candidates.append((name, other, bit))
    pairs = [(str(index), other, bit, True) for index, (name, other, bit) in enumerate(candidates)]
    wrong = set(formal_differences(frozen, frozen, pairs, folder)) if pairs else set()
    chosen = {}
    for index, (name, other, bit) in enumerate(candidates):
        if str(index) not in wrong and name not in chosen:
            chosen[name] = other
    next_bit = 1 + max(b for data in ports.values() for b in data["bits"] if not isinstance(b, str))
    next_bit = max([next_bit] + [1 + b for cell in cells.values() for bits in cell["connections"].values()
                                 for b in bits if not isinstance(b, str)])
    support = dict(support)
    for name, other in sorted(chosen.items()):
        port = f"w{other}"
        if port not in ports:
            ports[port] = {"direction": "input", "bits": [next_bit]}
            support[port] = ("frozen", other)
            next_bit += 1
        new_bit = ports[port]["bits"][0]
        old_bit = cells[name]["connections"]["Y"][0]
        del cells[name]
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and bits[0] == old_bit:
                    bits[0] = new_bit
        for data in ports.values():
            if data["direction"] == "output" and data["bits"][0] == old_bit:
                data["bits"][0] = new_bit
    print(f"complements: {len(chosen)} inverters of frozen nets replaced by frozen nets, "
          f"{len(wrong)} of {len(candidates)} candidates not proved")
    return mapped, support


# CONE COPY
def cone_copy(frozen, patched, points, new_points, by_signature, references, prefix, counter):
    """The patched netlist's cone of each changed endpoint, stopped at nets the frozen one has."""
    cells = []
    copied = {}
    nets = {}

    def resolve(bit):
        if isinstance(bit, str):
            return [("constant", bit)]
        name, pin = patched.driver[bit]
        if name == "" or patched.kind[name] != "logic":
            return [("free", name, pin)]
        if bit in nets:
            return [("net", nets[bit])]
        candidates = by_signature.get(patched.signature[bit], [])
        if candidates:
            return [reference for old in candidates[:4] for reference in references(old)]
        cell = patched.cells[name]
        new_name = database_name(f"{scope_of(name)}/{prefix}_{next(counter)}")
        for out_pin, bits in cell["connections"].items():
            if cell["port_directions"][out_pin] == "output" and not isinstance(bits[0], str):
                nets[bits[0]] = f"{prefix}_net{next(counter)}"
        connections = [(pin_name, [("net", nets[bits[0]])]) for pin_name, bits in cell["connections"].items()
                       if cell["port_directions"][pin_name] == "output" and not isinstance(bits[0], str)]
        cells.append([new_name, cell["type"], connections])
        for pin_name, bits in cell["connections"].items():
            if cell["port_directions"][pin_name] == "input":
                connections.append((pin_name, resolve(bits[0])))
        return [("net", nets[bit])]

    drives = [(("endpoint", point), resolve(new_points[point])) for point in points]
    return cells, drives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="JSON of the netlist that the routed database holds")
    parser.add_argument("--patched", required=True, help="flattened JSON of the patched netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for cell functions and state")
    parser.add_argument("--map-liberty", nargs="+", required=True, help="libraries that patch cells are mapped to")
    parser.add_argument("--dont-use", default="", help="cell patterns that the mapping leaves out")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout added or rewired")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--methods", default="runeco", help="patch sources, runeco and cone, comma-separated")
    parser.add_argument("--given", help="a written patch netlist, proved and used in place of a derived one")
    options = parser.parse_args()
    methods = options.methods.split(",")

    functions, stateful = read_liberty(options.liberty)
    frozen_top = read_top(options.frozen)
    patched_top = read_top(options.patched)
    frozen = Design(frozen_top, functions, stateful, options.patterns)
    patched = Design(patched_top, functions, stateful, options.patterns)
    print(f"frozen netlist: {len(frozen.cells)} cells, {len(frozen.registers)} registers")
    print(f"patched netlist: {len(patched.cells)} cells, {len(patched.registers)} registers")

    # CHANGED ENDPOINTS
    old_points = frozen.endpoints()
    new_points = patched.endpoints()
    added_registers = sorted(set(patched.registers) - set(frozen.registers))
    removed_registers = sorted(set(frozen.registers) - set(patched.registers))
    compared = []
    changed = []
    clocks = []
    for point, bit in sorted(new_points.items()):
        kind, name = point.split(" ")[:2]
        if kind == "port" and any(fnmatch.fnmatchcase(name, pattern) for pattern in options.inserted):
            continue
        if point in old_points:
            compared.append(point)
        elif kind == "register" and name in added_registers:
            (clocks if point.endswith(" CLK") else changed).append(point)
        else:
            raise SystemExit(f"{point} is not in the frozen netlist")
    differ = formal_differences(frozen, patched, [(point, old_points[point], new_points[point]) for point in compared],
                                f"{options.work}/endpoints")
    for point in differ:
        if point.endswith(" CLK"):
            raise SystemExit(f"the clock of {point.split(' ')[1]} changed, which this flow does not patch")
    changed = sorted(differ + changed)
    print(f"registers added {len(added_registers)}, removed {len(removed_registers)}")
    print(f"changed endpoints: {len(changed)}")
    for point in changed:
        print(f"  {point}")

    def point_scope(point):
        kind, name = point.split(" ")[:2]
        if kind == "register":
            return scope_of(patched.registers.get(name) or frozen.registers[name])
        return scope_of(name) if kind == "box" else ""

    # Patch logic is mapped as synthesis maps, with the same cells left out.
    map_script = f"{options.work}/map_patch.ys"
    with open(map_script, "w") as file:
        file.write("read_verilog patch.v\nsynth -top patch -flatten\n")
        for path in options.map_liberty:
            file.write(f"read_liberty -lib {os.path.abspath(path)}\n")
        liberty = " ".join(f"-liberty {os.path.abspath(path)}" for path in options.map_liberty)
        dont_use = " ".join(f"-dont_use {pattern}" for pattern in options.dont_use.split())
        file.write(f"abc {liberty} {dont_use}\nopt_clean -purge\n")
        file.write("hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L\n")
        file.write("write_json patch_mapped.json\n")

    # A copied cone is mapped again for area as well.
    # The count of cells, not their area, is the ECO's budget, so the same
    # scripts also map against copies of the libraries in which every cell
    # costs 100 plus its area: the fewest cells first, then the smallest.
    counted = []
    for path in options.map_liberty:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        text = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)", lambda m: f"{m.group(1)}{100 + float(m.group(2)):.6f}", text)
        counted_path = os.path.abspath(f"{options.work}/counted_{os.path.basename(path).removesuffix('.gz')}")
        with open(counted_path, "w") as file:
            file.write(text)
        counted.append(counted_path)
    counted_liberty = " ".join(f"-liberty {path}" for path in counted)
    area_scripts = []
    scripts = ("strash; dch -f; amap; topo", "strash; dch -f; map -a; topo", "strash; resyn2; dch -f; map -a; topo")
    for number, (script, costs) in enumerate([(script, costs) for costs in (liberty, counted_liberty)
                                              for script in scripts]):
        area_script = f"{options.work}/map_area{number}.ys"
        text = open(map_script).read()
        text = text.replace(f"abc {liberty}", f"abc -script +{script.replace(' ', ',')} {costs}")
        with open(area_script, "w") as file:
            file.write(text)
        area_scripts.append(area_script)
    text = open(map_script).read()
    with open(f"{options.work}/map_counted.ys", "w") as file:
        file.write(text.replace(f"abc {liberty}", f"abc {counted_liberty}"))
    area_scripts.append(f"{options.work}/map_counted.ys")

    # ECO PROBLEMS
    # All changed endpoints are patched together, because one change can
    # reach registers of several modules. Each variant is a choice of nets
    # to patch. The problem holds every endpoint that those nets reach, and
    # every endpoint of the modules that hold changed ones, whose cones give
    # runeco the nets to build patches from.
    cones = Cones(frozen)
    endpoint_at = defaultdict(list)
    for point, bit in old_points.items():
        if point in new_points and not point.endswith(" CLK"):
            endpoint_at[bit].append(point)
    jobs = []
    problems = {}
    variants = rectification_points(frozen, patched, cones, changed, old_points, new_points, options.inserted,
                                    f"{options.work}/names")
    scopes = set(point_scope(point) for point in changed)
    nearby = [point for point in new_points if point in old_points and not point.endswith(" CLK")
              and point_scope(point) in scopes]
    problem_list = [(variant, False) for variant in variants]
    problem_list += [(variant, True) for variant in variants if variant[0]]
    if "runeco" not in methods:
        problem_list = []
    for number, (variant, keep) in enumerate(problem_list):
        reached = set(changed) | set(nearby)
        for bit in variant[0]:
            gates, bits = cones.fanout(bit, len(frozen.cells))
            reached.update(point for b in bits for point in endpoint_at.get(b, []))
        folder = f"{options.work}/variant{number}"
        os.makedirs(folder, exist_ok=True)
        targets, support = write_problem(folder, frozen, patched, sorted(reached), old_points, new_points, variant,
                                         keep)
        problems[folder] = (variant, targets, support)
        jobs.append((folder, options.timeout, map_script))
        print(f"variant {number}: {len(variant[0])} nets and {len(variant[1])} endpoints patched, "
              f"{len(reached)} endpoints checked{', old values kept' if keep else ''}")

    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(solve, jobs))

    # The cone variant patches the nets of the first variant, and copies the
    # patched cones of those nets and of the endpoints that they leave.
    if "cone" in methods:
        nets, endpoints = variants[0]
        by_bit = {}
        for name, bit in sorted(frozen.names.items()):
            if bit in nets and name in patched.names:
                by_bit.setdefault(bit, patched.names[name])
        if set(by_bit) != set(nets):
            nets, endpoints = (), tuple(sorted(changed))
        # A net whose new value would reach an endpoint that must keep its
        # old value, such as the register that drives it, is not patched.
        # The changed endpoints behind it are patched instead.
        kept = []
        covered = set()
        for bit in nets:
            values = {bit: patched.value(by_bit[bit])}
            gates, bits = cones.fanout(bit, len(frozen.cells))
            for gate in sorted(gates, key=lambda gate: max(cones.depth(b) for b in cones.outputs(gate))):
                cones.evaluate(gate, values)
            reached = {point for b in bits for point in endpoint_at.get(b, [])}
            wrong = [point for point in reached if point not in changed
                     and values.get(old_points[point], frozen.value(old_points[point])) != patched.value(new_points[point])]
            if wrong:
                print(f"cone: {'/'.join(frozen.driver[bit])} is not patched, since {wrong[0]} would change")
            else:
                kept.append(bit)
                covered |= reached
        endpoints = tuple(sorted(point for point in changed if point not in covered))
        nets = tuple(kept)
        folder = f"{options.work}/cone"
        # A net that matched only on the random patterns is proved, and a
        # match that fails is left out in the next round.
        rejected = set()
        for attempt in range(20):
            targets, support, copied, cuts, banned = cone_problem(folder, frozen, patched,
                                                          [(bit, by_bit[bit]) for bit in nets], endpoints, new_points,
                                                          rejected)
            pairs = [(str(index), reference[1], bit, inverted) for index, (bit, reference, inverted) in enumerate(cuts)]
            wrong = formal_differences(frozen, patched, pairs, f"{folder}/cuts")
            print(f"cone: {len(cuts)} nets taken from the frozen netlist, {len(wrong)} not proved")
            if not wrong:
                break
            rejected |= {(cuts[int(label)][0], cuts[int(label)][1][1]) for label in wrong}
            for label in wrong:
                bit, reference, inverted = cuts[int(label)]
                print(f"  {'/'.join(patched.driver[bit])} is not {reference[0]} {'/'.join(frozen.driver[reference[1]])}"
                      f"{' inverted' if inverted else ''}")
        else:
            raise SystemExit("cone: nets still not proved after 20 rounds")
        mapped = map_patch(folder, [map_script] + area_scripts, options.timeout)
        if mapped is not None:
            mapped, support = complement_inputs(f"{folder}/complements", frozen, mapped, support, banned)
        if mapped is None:
            results.append((folder, None, "mapping failed"))
        else:
            results.append((folder, mapped, f"{len(mapped['cells'])} cells, {copied} cells copied"))
        problems[folder] = ((nets, endpoints), targets, support)
        print(f"cone: {len(nets)} nets and {len(endpoints)} endpoints patched")
    best = None
    for folder, mapped, message in results:
        print(f"{folder}: {message}")
        if mapped is not None and (best is None or len(mapped["cells"]) < len(best[1]["cells"])):
            best = (folder, mapped)

    # DATABASE REFERENCES
    # The frozen netlist is the database's own, so a net is found by its driver.
    def references(bit):
        name, pin = frozen.driver[bit]
        if name == "":
            return [("port", pin)]
        return [("driver", database_name(name), pin)]

    def free_reference(key):
        if key[0] == "port":
            return [("port", key[1])]
        if key[0] == "register":
            if key[1] in frozen.registers:
                return [("driver", database_name(frozen.registers[key[1]]), key[2])]
            return [("net", register_nets[key[1]])]
        return [("driver", database_name(key[1]), key[2])]

    register_nets = {base: f"{options.prefix}_register{index}" for index, base in enumerate(added_registers)}
    counter = iter(range(1_000_000))
    cells = []
    drives = []
    if options.given:
        cells, drives = given_patch(options.given, frozen, patched, register_nets)
        print(f"patch from {options.given}, {len(cells)} cells")
    elif best is None:
        print("no runeco patch, cone copy instead")
        by_signature = defaultdict(list)
        guard = 8
        for bit, signature in frozen.signature.items():
            if guard <= bin(signature).count("1") <= options.patterns - guard:
                by_signature[signature].append(bit)
        copied_cells, copied_drives = cone_copy(frozen, patched, changed, new_points, by_signature,
                                                references, options.prefix, counter)
        for cell in copied_cells:
            cell[2] = [(pin, [r if r[0] != "free" else free_reference(key_of(patched, r))[0] for r in refs])
                       for pin, refs in cell[2]]
        cells.extend(copied_cells)
        drives.extend((target, [r if r[0] != "free" else free_reference(key_of(patched, r))[0] for r in refs])
                      for target, refs in copied_drives)
    else:
        folder, mapped = best
        variant, targets, support = problems[folder]
        print(f"patch from {folder}, {len(mapped['cells'])} cells")
        port_bits = {port: data["bits"][0] for port, data in mapped["ports"].items()}
        bit_reference = {}
        for port, bit in port_bits.items():
            if mapped["ports"][port]["direction"] == "input":
                if port in ("c0", "c1"):
                    bit_reference[bit] = [("constant", port[1])]
                elif support[port][0] == "frozen":
                    bit_reference[bit] = references(support[port][1])
                elif support[port][0] == "old":
                    name, pin = frozen.driver[support[port][1]]
                    bit_reference[bit] = [("old", database_name(name), pin)]
                else:
                    bit_reference[bit] = free_reference(support[port])

        # A patch cell is named in the scope of the first target it feeds.
        target_scope = {}
        for port, target in targets.items():
            if target[0] == "net":
                target_scope[port_bits[port]] = scope_of(frozen.driver[target[1]][0])
            else:
                target_scope[port_bits[port]] = point_scope(target[1])
        readers = defaultdict(list)
        for name, cell in mapped["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    readers[bits[0]].append(name)

        def cell_scope(name, seen):
            for pin, bits in mapped["cells"][name]["connections"].items():
                if mapped["cells"][name]["port_directions"][pin] == "output":
                    if bits[0] in target_scope:
                        return target_scope[bits[0]]
                    for reader in readers.get(bits[0], []):
                        if reader not in seen:
                            seen.add(reader)
                            found = cell_scope(reader, seen)
                            if found is not None:
                                return found
            return None

        for name, cell in mapped["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output" and bits[0] not in bit_reference:
                    bit_reference[bits[0]] = [("net", f"{options.prefix}_net{next(counter)}")]
        for name, cell in sorted(mapped["cells"].items()):
            scope = cell_scope(name, {name})
            leaf = f"{options.prefix}_{next(counter)}"
            new_name = database_name(f"{scope}/{leaf}" if scope else leaf)
            connections = []
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                connections.append((pin, [("constant", bit)] if isinstance(bit, str) else bit_reference[bit]))
            cells.append([new_name, cell["type"], connections])
        for port, target in targets.items():
            bit = port_bits[port]
            reference = [("constant", bit)] if isinstance(bit, str) else bit_reference[bit]
            drives.append((target, reference))

    # CHECK
    # The patch is applied to the frozen netlist, and the result is proved
    # equal to the patched netlist at every endpoint.
    new_registers = [(patched.registers[base], patched.cells[patched.registers[base]]["type"],
                      next(pin for pin, d in patched.cells[patched.registers[base]]["port_directions"].items()
                           if d == "output"), register_nets[base]) for base in added_registers]
    differ = check_patch(frozen_top, patched, functions, stateful, options.patterns, options.inserted,
                         new_registers, cells, drives, f"{options.work}/check")
    for point in differ[:20]:
        print(f"patch check: {point} differs")
    if differ:
        raise SystemExit(f"patch check: {len(differ)} endpoints differ from the patched netlist")
    print("patch check: every endpoint is proved equal to the patched netlist")

    # PATCH FILE
    def formatted(reference):
        return "{" + " ".join("{" + " ".join(braced(part) for part in item) + "}" for item in reference) + "}"

    lines = []
    for base in added_registers:
        name = patched.registers[base]
        cell = patched.cells[name]
        output_pin = next(pin for pin, direction in cell["port_directions"].items() if direction == "output")
        lines.append(f"register {braced(database_name(name))} {braced(cell['type'])} {braced(output_pin)} "
                     f"{braced(register_nets[base])}")
    for name, master, connections in cells:
        lines.append(f"cell {braced(name)} {braced(master)}")
    for name, master, connections in cells:
        for pin, reference in connections:
            lines.append(f"pin {braced(name)} {braced(pin)} {formatted(reference)}")
    for target, reference in drives:
        if target[0] == "net":
            old_name, old_pin = frozen.driver[target[1]]
            lines.append(f"drive {braced(database_name(old_name))} {braced(old_pin)} {formatted(reference)}")
        else:
            kind, name, pin = target[1].split(" ")
            if kind == "port":
                lines.append(f"port {braced(name)} {formatted(reference)}")
            else:
                cell_name = (frozen.registers.get(name) or patched.registers[name]) if kind == "register" else name
                lines.append(f"endpoint {braced(database_name(cell_name))} {braced(pin)} {formatted(reference)}")
    for point in clocks:
        name = patched.registers[point.split(" ")[1]]
        reference = free_reference(key_of(patched, ("free",) + patched.driver[new_points[point]]))
        lines.append(f"clock {braced(database_name(name))} {braced('CLK')} {formatted(reference)}")
    for base in removed_registers:
        lines.append(f"remove {braced(database_name(frozen.registers[base]))}")
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    kinds = defaultdict(int)
    for name, master, connections in cells:
        kinds[FLAVOUR.sub("", master)] += 1
    print(f"patch: {len(cells)} cells, {len(added_registers)} registers, {len(drives)} nets or endpoints driven anew")
    print("patch masters: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    return 0


def given_patch(path, frozen, patched, register_nets):
    """Cells and drives of a written patch netlist.

    Each line is 'cell NAME MASTER PIN=REF ...', 'endpoint REGISTER REF' for
    a register's D pin, or 'drive INSTANCE@PIN REF' for a frozen net that
    gets a new driver. A REF is net:NAME, frozen:INSTANCE@PIN (the net on that
    pin, which may be an input), old:INSTANCE@PIN (the value that a redriven
    net had), reg:REGISTER (a new register's output), const:0 or const:1.
    Names are those of the frozen netlist."""
    def reference(text, line):
        kind, _, value = text.partition(":")
        if kind == "net":
            return [("net", value)]
        if kind in ("frozen", "old"):
            name, _, pin = value.rpartition("@")
            if name not in frozen.cells or pin not in frozen.cells[name]["connections"]:
                raise SystemExit(f"{path}: {value} is not a pin of the frozen netlist: {line}")
            return [("driver" if kind == "frozen" else "old", database_name(name), pin)]
        if kind == "reg":
            if value not in register_nets:
                raise SystemExit(f"{path}: {value} is not a new register: {line}")
            return [("net", register_nets[value])]
        if kind == "const" and value in ("0", "1"):
            return [("constant", value)]
        raise SystemExit(f"{path}: cannot read {text}: {line}")

    cells = []
    drives = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) >= 4:
            connections = []
            for item in words[3:]:
                pin, _, text = item.partition("=")
                connections.append((pin, reference(text, line.strip())))
            cells.append([database_name(words[1]), words[2], connections])
        elif words[0] == "endpoint" and len(words) == 3:
            if words[1] not in patched.registers:
                raise SystemExit(f"{path}: {words[1]} is not a register of the patched netlist")
            drives.append((("endpoint", f"register {words[1]} D"), reference(words[2], line.strip())))
        elif words[0] == "drive" and len(words) == 3:
            name, _, pin = words[1].rpartition("@")
            if name not in frozen.cells or pin not in frozen.cells[name]["connections"]:
                raise SystemExit(f"{path}: {words[1]} is not a pin of the frozen netlist")
            drives.append((("net", frozen.cells[name]["connections"][pin][0]), reference(words[2], line.strip())))
        else:
            raise SystemExit(f"{path}: cannot read the line: {line.strip()}")
    return cells, drives


def check_patch(frozen_top, patched, functions, stateful, width, inserted, registers, cells, drives, folder):
    """Endpoints where the frozen netlist with the patch applied is not proved equal to the patched one."""
    top = copy.deepcopy(frozen_top)
    by_database_name = {database_name(name): name for name in top["cells"]}
    driver = {}
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for index, bit in enumerate(bits):
                    driver[(name, pin if len(bits) == 1 else f"{pin}[{index}]")] = bit
    inputs = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            inputs[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit
    next_bit = [1 + max(bit for bits in [b for c in top["cells"].values() for b in c["connections"].values()]
                        for bit in bits if not isinstance(bit, str))]
    new_bits = {}
    old_outputs = {}

    def bit_of(reference):
        kind = reference[0][0]
        if kind == "old":
            name = by_database_name[reference[0][1]]
            return old_outputs.get((name, reference[0][2]), driver[(name, reference[0][2])])
        if kind == "net":
            if reference[0][1] not in new_bits:
                new_bits[reference[0][1]] = next_bit[0]
                next_bit[0] += 1
            return new_bits[reference[0][1]]
        if kind == "constant":
            return reference[0][1]
        if kind == "port":
            return inputs[reference[0][1]]
        name = by_database_name[reference[0][1]]
        if (name, reference[0][2]) in driver:
            return driver[(name, reference[0][2])]
        return top["cells"][name]["connections"][reference[0][2]][0]

    def reconnect(name, label, bit):
        pin, index = (label.split("[")[0], int(label.split("[")[1][:-1])) if "[" in label else (label, 0)
        top["cells"][name]["connections"][pin][index] = bit

    for target, reference in drives:
        if target[0] == "net" and reference[0][0] == "net" and reference[0][1] not in new_bits:
            new_bits[reference[0][1]] = target[1]
            name, label = frozen_driver_of(top, target[1])
            reconnect(name, label, next_bit[0])
            old_outputs[(name, label)] = next_bit[0]
            next_bit[0] += 1
    for name, master, output_pin, net in registers:
        pins = {"CLK": "input", "D": "input", output_pin: "output"}
        top["cells"][name] = {"type": master, "port_directions": pins,
                              "connections": {"CLK": ["0"], "D": ["0"], output_pin: [bit_of([("net", net)])]}}
    for name, master, connections in cells:
        outputs = functions[FLAVOUR.sub("", master)]
        top["cells"][name] = {"type": master,
                              "port_directions": {pin: "output" if pin in outputs else "input" for pin, _ in connections},
                              "connections": {pin: [bit_of(reference)] for pin, reference in connections}}
    for target, reference in drives:
        if target[0] == "net":
            if reference[0][0] == "net" and new_bits.get(reference[0][1]) == target[1]:
                continue
            other = bit_of(reference)
            for cell in top["cells"].values():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        cell["connections"][pin] = [other if bit == target[1] else bit for bit in bits]
        else:
            kind, name, pin = target[1].split(" ")
            if kind == "port":
                top["ports"][name]["bits"] = [bit_of(reference)]
                continue
            cell_name = name
            if kind == "register":
                cell_name = next(n for n in top["cells"] if REGISTER_SUFFIX.sub("", n) == name)
            reconnect(cell_name, pin, bit_of(reference))

    result = Design(top, functions, stateful, 64)
    old_points = result.endpoints()
    new_points = patched.endpoints()
    points = []
    for point in new_points:
        kind, name = point.split(" ")[:2]
        if kind == "port" and any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted):
            continue
        if point not in old_points:
            return [point]
        if not (point.endswith(" CLK") and old_points[point] == "0"):
            points.append(point)
    os.makedirs(folder, exist_ok=True)
    return formal_differences(result, patched, [(point, old_points[point], new_points[point]) for point in points],
                              folder)


def frozen_driver_of(top, target):
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and target in bits:
                return name, pin if len(bits) == 1 else f"{pin}[{bits.index(target)}]"
    raise SystemExit(f"net {target} has no driver")


def key_of(design, reference):
    """The shared name of a free variable of the patched netlist."""
    name, pin = reference[1], reference[2]
    if name == "":
        return ("port", pin)
    if design.kind[name] == "register":
        return ("register", REGISTER_SUFFIX.sub("", name), pin)
    return ("box", name, pin)


if __name__ == "__main__":
    sys.exit(main())
