#!/usr/bin/env python3

import argparse
import gzip
import heapq
import os
import random
import re
import subprocess
import sys
import time
import zlib
from collections import defaultdict

sys.setrecursionlimit(100000)


# liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    group_re = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{")
    attr_re = re.compile(r"^\s*(direction|function|next_state|clock_gating_integrated_cell|clock_gate_enable_pin)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in liberty_text(path).splitlines():
            match = group_re.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "ff": None, "icg": False, "enable": None})
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus"):
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    pin_depth = depth
                elif cell is not None and kind == "ff":
                    state = [part.strip() for part in name.split(",")]
                    cell["ff"] = {"state": state, "next": None}
                elif cell is not None and kind in ("latch", "statetable"):
                    cell["latch"] = True
            attr = attr_re.match(line)
            if attr and cell is not None:
                key, value = attr.group(1), attr.group(2).strip()
                if key == "next_state" and cell["ff"] is not None:
                    cell["ff"]["next"] = value
                elif key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif key == "clock_gate_enable_pin" and value == "true" and pin is not None:
                    cell["enable"] = pin
                elif pin is not None and key in ("direction", "function"):
                    pin[key] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        for name, pin in cell["pins"].items():
            if pin is cell.get("enable"):
                cell["enable"] = name
    return cells


CODE = {}


def function_code(text):
    if text not in CODE:
        CODE[text] = compile(compile_function(text, set()), text, "eval")
    return CODE[text]


def compile_function(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M^%s)" % primary()
        if token == "(":
            inner = expression()
            take()
            value = "(%s)" % inner
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            names.add(token)
            value = "v['%s']" % token
        while peek() == "'":
            take()
            value = "(M^%s)" % value
        return value

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "&".join(terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "^".join(terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return "|".join(terms)

    return expression()


# netlists

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class LoopError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.insts = {}
        self.assigns = []
        with open(path) as handle:
            self.tokens = TOKEN_RE.findall(strip_comments(handle.read()))
        self.position = 0
        self.parse()
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def name(self, token):
        # the database keeps the brackets of an escaped name escaped, and those of a bus bit plain
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def reference(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                token = self.take()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = self.name(token)
        if self.position < len(self.tokens) and self.peek() == "[" and not token.startswith("\\"):
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take()
            low = int(self.take())
            self.take()
            width = (high, low)
        names = []
        while True:
            names.append(self.name(self.take()))
            token = self.take()
            if token == ";":
                break
        for name in names:
            if width is not None:
                self.widths[name] = width
                high, low = width
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def parse(self):
        while self.take() != "module":
            pass
        self.module = self.name(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.take()
                right = self.reference()
                self.take()
                self.assigns.extend(zip(left, right))
            else:
                master = token
                instance = self.name(self.take())
                self.take()
                pins = {}
                while True:
                    token = self.take()
                    if token == ")":
                        break
                    if token == ".":
                        pin = self.take()
                        self.take()
                        if self.peek() == ")":
                            bits = []
                        else:
                            bits = self.reference()
                        self.take()
                        pins[pin] = bits
                self.take()
                self.insts[instance] = (master, pins)


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance).replace("\\", "")


def gate_name(instance):
    return re.sub(r"_region[0-9]+$", "", instance)


# proofs over the shared register state

def cut_key(cut):
    if cut[0] == "port":
        return "port:" + cut[1]
    if cut[0] == "register":
        return "register:" + cut[1]
    if cut[0] == "clock":
        return "clock:" + cut[1]
    return "macro:%s/%s" % (cut[1], cut[2])


class Prover:
    def __init__(self, folder, held, threads, conflicts=100000, bdd_nodes=4000000, bdd_seconds=300, iprove_seconds=900):
        self.folder = folder
        self.held = held
        self.threads = threads
        self.conflicts = conflicts
        self.bdd_nodes = bdd_nodes
        self.bdd_seconds = bdd_seconds
        self.iprove_seconds = iprove_seconds
        self.quick_conflicts = 20000
        self.tables = {}
        self.calls = 0

    def rows(self, code, pins):
        key = (code, pins)
        if key not in self.tables:
            rows = []
            for index in range(1 << len(pins)):
                variables = {pin: (index >> position) & 1 for position, pin in enumerate(pins)}
                if eval(code, {"M": 1, "v": variables}) & 1:
                    rows.append("".join(str((index >> position) & 1) for position in range(len(pins))))
            self.tables[key] = rows
        return self.tables[key]

    def emit(self, output, inputs, code, pins):
        rows = self.rows(code, pins)
        self.lines.append(".names %s %s" % (" ".join(inputs), output))
        for row in rows:
            self.lines.append("%s 1" % row if row else "1")

    def constant(self, value):
        name = "k%d" % value
        if name not in self.constants:
            self.constants.add(name)
            self.lines.append(".names %s" % name)
            if value:
                self.lines.append("1")
        return name

    def cut_signal(self, key):
        if key not in self.inputs:
            self.inputs[key] = "i%d" % len(self.inputs)
        return self.inputs[key]

    def net(self, side, net):
        circuit, prefix, names = side
        if net in names:
            return names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                names[current] = self.constant(int(current[-1]))
                stack.pop()
                continue
            cut = circuit.cuts.get(current)
            if cut is not None:
                stack.pop()
                if cut[0] == "port" and cut[1] in self.held:
                    names[current] = self.constant(self.held[cut[1]])
                    continue
                signal = self.cut_signal(cut_key(cut))
                if cut[0] == "register":
                    # the state variable is shared, and the pin function may invert it
                    name = "%s%d" % (prefix, len(names))
                    inverse = name + "n"
                    self.lines.append(".names %s %s\n0 1" % (signal, inverse))
                    self.emit(name, [signal, inverse], function_code(cut[3]), (cut[2][0], cut[2][1]))
                    names[current] = name
                else:
                    names[current] = signal
                continue
            driver = circuit.driver.get(current)
            gate = circuit.gate_of.get(driver[0]) if driver else None
            if gate is None:
                names[current] = self.constant(0)
                stack.pop()
                continue
            waiting = [other for other in gate[2].values() if other not in names]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            pins = tuple(sorted(gate[2]))
            signals = [names[gate[2][pin]] for pin in pins]
            for pin, other in gate[3].items():
                if other not in names:
                    names[other] = "%s%d" % (prefix, len(names))
                    self.emit(names[other], signals, gate[4][pin], pins)
            if current not in names:
                names[current] = self.constant(0)
        return names[net]

    def endpoint(self, side, endpoint):
        if endpoint[0] == "net":
            return self.net(side, endpoint[1])
        circuit, prefix, names = side
        inputs = dict(endpoint[2])
        pins = tuple(sorted(set(inputs) | {"SE", "SI", "ENA", "D"}))
        signals = [self.net(side, inputs[pin]) if pin in inputs else self.constant(0) for pin in pins]
        name = "%se%d" % (prefix, len(self.lines))
        self.emit(name, signals, endpoint[3], pins)
        return name

    def check(self, base, revised, pairs, tag="proof", quick=False):
        self.lines = []
        self.inputs = {}
        self.constants = set()
        sides = {"base": (base, "b", {}), "revised": (revised, "r", {})}
        outputs = []
        for index, (label, base_item, revised_item, inverted) in enumerate(pairs):
            signals = []
            for side, item in (("base", base_item), ("revised", revised_item)):
                if item[0] == "net":
                    signals.append(self.net(sides[side], item[1]))
                else:
                    signals.append(self.endpoint(sides[side], item[1]))
            output = "o%d" % index
            self.lines.append(".names %s %s %s" % (signals[0], signals[1], output))
            self.lines.append("00 %d\n11 %d" % (int(inverted), int(inverted)) if inverted else "01 1\n10 1")
            outputs.append(output)
        self.calls += 1
        stem = "%s/%s%d" % (self.folder, tag, self.calls)
        with open(stem + ".blif", "w") as handle:
            handle.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(self.inputs.values()), " ".join(outputs)))
            handle.write("\n".join(self.lines))
            handle.write("\n.end\n")
        script = "read_blif %s.blif; strash; fraig -C 2000; &get -n; &sat -a -z -C %d; write_cex -a -n %s.cex; &w %s.rest.aig; &put; write_blif %s.out.blif" % (
            stem, self.quick_conflicts if quick else self.conflicts, stem, stem, stem)
        with open(stem + ".log", "w") as log:
            subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT, check=True)
        proved = set()
        with open(stem + ".out.blif") as handle:
            lines = handle.read().split("\n")
        for position, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 2 and fields[0] == ".names" and fields[1].startswith("o"):
                following = lines[position + 1].strip() if position + 1 < len(lines) else ""
                if not following or following.startswith(".") or following == "0":
                    proved.add(int(fields[1][1:]))
        names = {signal: key for key, signal in self.inputs.items()}
        counterexamples = []
        failed = set()
        if os.path.exists(stem + ".cex"):
            current = None
            with open(stem + ".cex") as handle:
                for line in handle:
                    line = line.strip()
                    if line.startswith("# FALSIFYING OUTPUTS:"):
                        current = {}
                        counterexamples.append(current)
                        failed.update(int(name[1:]) for name in line.split(":", 1)[1].split())
                    elif current is not None and "@0=" in line:
                        signal, value = line.split("@0=")
                        if signal in names:
                            current[names[signal]] = int(value)
        # XOR trees that the two syntheses built differently defeat SAT, while their BDDs stay small
        undecided = [index for index in range(len(pairs)) if index not in proved and index not in failed]
        jobs = []
        for index in undecided:
            script = "&r %s.rest.aig; &put; cone -O %d; collapse -B %d; write_blif %s.bdd%d.blif" % (stem, index, self.bdd_nodes, stem, index)
            jobs.append((index, subprocess.Popen(["timeout", str(10 if quick else self.bdd_seconds), "yosys-abc", "-c", script],
                                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)))
            while len([job for job in jobs if job[1].poll() is None]) >= self.threads:
                time.sleep(0.2)
        for index, job in jobs:
            job.wait()
            result = "%s.bdd%d.blif" % (stem, index)
            if os.path.exists(result):
                with open(result) as handle:
                    lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
                position = lines.index(".names o%d" % index) if ".names o%d" % index in lines else None
                if position is not None and lines[position + 1] in ("0", ".end"):
                    proved.add(index)

        # what the BDDs could not build goes to the iterated rewriting, fraiging and SAT of iprove
        jobs = []
        for index in undecided:
            if index in proved or quick:
                continue
            script = "&r %s.rest.aig; &put; cone -O %d; iprove; print_status" % (stem, index)
            log = open("%s.iprove%d.log" % (stem, index), "w")
            jobs.append((index, log, subprocess.Popen(["timeout", str(self.iprove_seconds), "yosys-abc", "-c", script],
                                                      stdout=log, stderr=subprocess.STDOUT)))
            while len([job for job in jobs if job[2].poll() is None]) >= self.threads:
                time.sleep(0.2)
        for index, log, job in jobs:
            job.wait()
            log.close()
            with open(log.name) as handle:
                if re.search(r"^Status = 1 ", handle.read(), re.M):
                    proved.add(index)
        results = {}
        for index, (label, base_item, revised_item, inverted) in enumerate(pairs):
            if index in failed:
                results[label] = "failed"
            elif index in proved:
                results[label] = "proved"
            else:
                results[label] = "undecided"
        return results, counterexamples


class Circuit:

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = []
        self.cuts = {}
        self.endpoints = {}
        self.registers = {}
        self.clock_gates = {}
        for port in netlist.inputs:
            self.cuts[port] = ("port", port)
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.endpoints["port:" + port] = ("net", port)
        for left, right in netlist.assigns:
            self.gates.append(("assign:" + left, None, {"A": right}, {"Y": left}, {"Y": function_code("A")}))
            self.driver[left] = ("assign", left)
        for instance, (master, pins) in netlist.insts.items():
            cell = liberty.get(master)
            if cell is None and not any(pins.values()):
                continue
            if cell is None:
                raise SystemExit("cell %s of %s has no liberty view" % (master, instance))
            inputs = {}
            outputs = {}
            for pin, bits in pins.items():
                if pin not in cell["pins"]:
                    raise SystemExit("pin %s of %s is not in liberty" % (pin, master))
                direction = cell["pins"][pin]["direction"]
                for index, bit in enumerate(reversed(bits)):
                    key = pin if len(bits) == 1 else "%s#%d" % (pin, index)
                    if direction == "output":
                        outputs[key] = bit
                    else:
                        inputs[key] = bit
            if not inputs and not outputs:
                continue
            for pin, net in outputs.items():
                if net in self.driver:
                    raise SystemExit("net %s has two drivers" % net)
                self.driver[net] = (instance, pin)
            for pin, net in inputs.items():
                self.loads[net].append((instance, pin))
            if cell["ff"] is not None:
                register = register_name(instance)
                self.registers[register] = instance
                state = cell["ff"]["state"]
                for pin, net in outputs.items():
                    function = cell["pins"][pin]["function"]
                    self.cuts[net] = ("register", register, state, function)
                self.endpoints["register:" + register] = ("function", instance, inputs, function_code(cell["ff"]["next"]))
            elif cell["icg"]:
                gate = gate_name(instance)
                self.clock_gates.setdefault(gate, []).append(instance)
                for pin, net in outputs.items():
                    self.cuts[net] = ("clock", gate)
                self.endpoints["gate:" + instance] = ("function", instance, inputs, function_code("ENA + SE"))
            elif all(cell["pins"][pin.split("#")[0]]["function"] for pin in outputs) and outputs:
                functions = {}
                for pin in outputs:
                    functions[pin] = function_code(cell["pins"][pin]["function"])
                self.gates.append((instance, master, inputs, outputs, functions))
            else:
                for pin, net in outputs.items():
                    self.cuts[net] = ("macro", instance, pin)
                for pin, net in inputs.items():
                    self.endpoints["macro:%s/%s" % (instance, pin)] = ("net", net)
        self.order_gates()

    def order_gates(self):
        produced = set(self.cuts) | {"1'b0", "1'b1"}
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for index, gate in enumerate(self.gates):
            count = 0
            for net in set(gate[2].values()):
                if net not in produced and net in self.driver:
                    waiting[net].append(index)
                    count += 1
            missing[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(self.gates[index])
            for net in self.gates[index][3].values():
                for other in waiting.pop(net, []):
                    missing[other] -= 1
                    if missing[other] == 0:
                        ready.append(other)
        if len(order) != len(self.gates):
            self.unordered = [gate[0] for index, gate in enumerate(self.gates) if missing[index] > 0]
            raise LoopError("combinational loop: %d gates not ordered" % (len(self.gates) - len(order)))
        self.gates = order


def random_word(name, round_index, bits, bias_kind):
    seed = zlib.crc32(("%d:%s" % (round_index, name)).encode())
    generator = random.Random(seed)
    if bias_kind == "mixed":
        level = generator.choice([-4, -3, -2, -1, 0, 0, 1, 2, 3, 4])
    else:
        level = bias_kind
    word = generator.getrandbits(bits)
    for _ in range(abs(level)):
        if level > 0:
            word |= generator.getrandbits(bits)
        else:
            word &= generator.getrandbits(bits)
    return word


def simulate(circuit, round_index, bits, bias_kind, held, cleared=()):
    mask = (1 << bits) - 1
    forced = {}
    if isinstance(bias_kind, dict):
        forced = bias_kind
        bias_kind = 0

    def word(key):
        value = random_word(key, round_index, bits, bias_kind)
        if key in forced:
            ones, zeros = forced[key]
            value = (value | ones) & ~zeros & mask
        return value

    values = {"1'b0": 0, "1'b1": mask}
    for net, cut in circuit.cuts.items():
        kind = cut[0]
        if kind == "port":
            if cut[1] in held:
                values[net] = mask if held[cut[1]] else 0
            else:
                values[net] = word("port:" + cut[1])
        elif kind == "register":
            state = word("register:" + cut[1])
            # the stored bit is the inverse of D, so a register held at 0 stores ones
            if cut[1] in cleared:
                state = mask
            variables = {cut[2][0]: state, cut[2][1]: mask ^ state}
            values[net] = eval(function_code(cut[3]), {"M": mask, "v": variables})
        elif kind == "clock":
            values[net] = word("clock:" + cut[1])
        else:
            values[net] = word("macro:%s/%s" % (cut[1], cut[2]))
    environment = {"M": mask}
    for instance, master, inputs, outputs, functions in circuit.gates:
        variables = {pin: values.get(net, 0) for pin, net in inputs.items()}
        environment["v"] = variables
        for pin, net in outputs.items():
            values[net] = eval(functions[pin], environment)
    endpoint_values = {}
    for key, endpoint in circuit.endpoints.items():
        if endpoint[0] == "net":
            endpoint_values[key] = values.get(endpoint[1], 0)
        else:
            variables = {pin: values.get(net, 0) for pin, net in endpoint[2].items()}
            for pin in ("SE", "SI", "ENA", "D"):
                variables.setdefault(pin, 0)
            endpoint_values[key] = eval(endpoint[3], {"M": mask, "v": variables})
    return values, endpoint_values


ROUNDS = [0, 0, -1, 1, -2, 2, -3, 3, -4, 4, -5, 5, -6, 6, -8, 8, -10, 10, -13, 13, "mixed", "mixed", "mixed", "mixed"]

# rounds made of the counterexamples that the proofs return, one pattern each
# Those of matches refuted while a patch is built wait for the next attempt, because the
# revised signatures of the attempt must be simulated on the same patterns as the base.
COUNTEREXAMPLES = []
WAITING = []


def counterexample_rounds(bits):
    rounds = []
    for start in range(0, len(COUNTEREXAMPLES), bits):
        forced = {}
        for position, values in enumerate(COUNTEREXAMPLES[start:start + bits]):
            for key, value in values.items():
                ones, zeros = forced.get(key, (0, 0))
                if value:
                    ones |= 1 << position
                else:
                    zeros |= 1 << position
                forced[key] = (ones, zeros)
        rounds.append(forced)
    return rounds


def signatures(circuit, bits, held, cleared=(), keep=False):
    mask = (1 << bits) - 1
    plain = defaultdict(int)
    inverse = defaultdict(int)
    ones = defaultdict(int)
    endpoint_plain = defaultdict(int)
    joined = defaultdict(int)
    for round_index, bias in enumerate(ROUNDS + counterexample_rounds(bits)):
        values, endpoint_values = simulate(circuit, round_index, bits, bias, held, cleared)
        if keep:
            for net, word in values.items():
                joined[net] |= word << (round_index * bits)
        # an int hashes modulo a Mersenne prime, so sparse words collide; their bytes do not
        size = bits // 8
        for net, word in values.items():
            plain[net] = hash((plain[net], word.to_bytes(size, "little")))
            inverse[net] = hash((inverse[net], (mask ^ word).to_bytes(size, "little")))
            ones[net] |= (1 if word else 0) | (2 if word != mask else 0)
        for key, word in endpoint_values.items():
            endpoint_plain[key] = hash((endpoint_plain[key], word.to_bytes(size, "little")))
        del values
    constant = {net: ones[net] != 3 for net in plain}
    if keep:
        return plain, inverse, constant, endpoint_plain, joined
    return plain, inverse, constant, endpoint_plain


def cell_shape(liberty, master, cache={}):
    if master not in cache:
        if master is None:
            cache[master] = (("A",), (("Y", "A"),))
        else:
            pins = liberty[master]["pins"]
            inputs = tuple(sorted(pin for pin, data in pins.items() if data["direction"] == "input"))
            outputs = tuple(sorted((pin, data["function"]) for pin, data in pins.items() if data["direction"] == "output"))
            cache[master] = (inputs, outputs)
    return cache[master]


def is_buffer(liberty, master):
    inputs, outputs = cell_shape(liberty, master)
    return len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] == inputs[0]


class Patch:
    def __init__(self, base, revised, liberty, locations):
        self.base = base
        self.revised = revised
        self.liberty = liberty
        self.locations = locations
        self.edits = []
        self.served = {}
        self.resubstitute = False
        self.limit = float("inf")
        self.resubstitutions = 0
        self.current = "front"
        self.counter = 0
        self.carries = {}
        self.built = {}
        self.base.gate_of = {gate[0]: gate for gate in base.gates}
        self.revised.gate_of = {gate[0]: gate for gate in revised.gates}
        self.base.pins_of = dict(self.base.gate_of)
        for key, endpoint in base.endpoints.items():
            if endpoint[0] == "function":
                self.base.pins_of[endpoint[1]] = (endpoint[1], None, endpoint[2], {}, None)
        self.near = None
        self.matches = []
        self.blocked = set()
        self.prover = None
        self.proofs = 0

    def set_signatures(self, base_plain, base_inverse, base_constant, revised_plain, revised_constant, revised_cleared):
        self.base_plain = base_plain
        self.revised_plain = revised_plain
        self.revised_constant = revised_constant
        self.revised_cleared = revised_cleared
        self.by_function = defaultdict(list)
        self.by_inverse = defaultdict(list)
        for net, key in base_plain.items():
            if net.startswith("1'b") or net.startswith("eco_dead"):
                continue
            if base_constant[net] and not self.tied(net):
                continue
            self.by_function[key].append(net)
            self.by_inverse[base_inverse[net]].append(net)
        self.carries = {}
        self.built = {}

    def tied(self, net):
        driver = self.base.driver.get(net)
        gate = self.base.gate_of.get(driver[0]) if driver else None
        return gate is not None and gate[1] is not None and gate[1].startswith("TIE")

    def fresh(self, prefix):
        self.counter += 1
        return "eco_%s%d" % (prefix, self.counter)

    def distance(self, net):
        driver = self.base.driver.get(net)
        if self.near is None or driver is None or driver[0] not in self.locations:
            return 0.0
        x, y = self.locations[driver[0]]
        return abs(x - self.near[0]) + abs(y - self.near[1])

    def best(self, candidates):
        return min(candidates, key=lambda net: (self.distance(net), net))

    def gate(self, circuit, net):
        driver = circuit.driver.get(net)
        if driver is None:
            return None
        return circuit.gate_of.get(driver[0])

    def proved(self, base_net, revised_net, inverted, block):
        if block in self.blocked:
            return False
        if self.prover is None:
            return True
        self.proofs += 1
        results, counterexamples = self.prover.check(self.base, self.revised, [(block, ("net", base_net), ("net", revised_net), inverted)], "match", quick=True)
        if results[block] == "proved":
            return True
        self.blocked.add(block)
        self.refuted.append((results[block], (base_net, revised_net, inverted, block)))
        WAITING.extend(counterexamples)
        return False

    def same(self, net):
        candidates = [candidate for candidate in self.by_function.get(self.revised_plain[net], [])
                      if (candidate, net) not in self.blocked]
        if not candidates:
            return None
        if self.revised_constant[net]:
            candidates = [candidate for candidate in candidates if self.tied(candidate)]
            if not candidates:
                return None
        return self.best(candidates)

    # edits, applied to the base model as they are made
    def add_cell(self, master, inputs, outputs, origin):
        name = self.fresh("cell")
        functions = {pin: function_code(self.liberty[master]["pins"][pin]["function"]) for pin in outputs}
        gate = (name, master, dict(inputs), dict(outputs), functions)
        self.base.gates.append(gate)
        self.base.gate_of[name] = gate
        self.base.pins_of[name] = gate
        for pin, net in outputs.items():
            self.base.driver[net] = (name, pin)
        for net in inputs.values():
            self.load_count[net] += 1
        self.edits.append(("cell", name, master, {**inputs, **outputs}, origin))
        self.served[name] = self.current
        return name

    def redrive(self, net):
        instance, pin = self.base.driver[net]
        moved = self.fresh("net")
        self.base.pins_of[instance][3][pin] = moved
        self.base.driver[moved] = (instance, pin)
        del self.base.driver[net]
        key = self.base_plain.get(net)
        self.base_plain[moved] = key
        if net in self.by_function.get(key, []):
            self.by_function[key].remove(net)
            self.by_function[key].append(moved)
        self.edits.append(("move", instance, pin, moved))
        return moved

    def now_carries(self, base_net, revised_net):
        key = self.base_plain.get(base_net)
        if base_net in self.by_function.get(key, []):
            self.by_function[key].remove(base_net)
        self.base_plain[base_net] = self.revised_plain[revised_net]
        self.by_function[self.revised_plain[revised_net]].append(base_net)

    def reconnect(self, instance, pin, net):
        pins = self.base.pins_of[instance][2]
        if pins.get(pin) == net:
            return
        self.edits.append(("reconnect", instance, pin, net, pins.get(pin)))
        self.load_count[pins.get(pin)] -= 1
        self.load_count[net] += 1
        pins[pin] = net

    def pairs(self, base_gate, revised_gate):
        base_inputs = dict(base_gate[2])
        revised_inputs = dict(revised_gate[2])
        result = []
        for revised_pin, revised_net in list(revised_inputs.items()):
            for base_pin, base_net in list(base_inputs.items()):
                if self.base_plain.get(base_net) == self.revised_plain.get(revised_net) and (base_net, revised_net) not in self.blocked:
                    result.append((base_pin, base_net, revised_net))
                    del base_inputs[base_pin]
                    del revised_inputs[revised_pin]
                    break
        for revised_pin, revised_net in revised_inputs.items():
            if revised_pin in base_inputs:
                result.append((revised_pin, base_inputs[revised_pin], revised_net))
        return result

    def rectify_copy(self, base_net, revised_net):
        revised_gate = self.gate(self.revised, revised_net)
        if revised_gate is None or revised_gate[1] is None or self.base.driver.get(base_net, ("port",))[0] == "port":
            return False
        driver = self.base.driver[base_net][0]
        self.limit = min(self.limit, self.position.get(driver, self.limit))
        self.redrive(base_net)
        inputs = {pin: self.build(net) for pin, net in revised_gate[2].items()}
        output_pin = [pin for pin, net in revised_gate[3].items() if net == revised_net][0]
        self.add_cell(revised_gate[1], inputs, {output_pin: base_net}, revised_gate[0])
        self.now_carries(base_net, revised_net)
        self.limit = float("inf")
        return True

    def cost(self, net, limit=24):
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            other = stack.pop()
            if other in seen or other in self.built or other in ("1'b0", "1'b1") or self.same(other) is not None:
                continue
            seen.add(other)
            gate = self.gate(self.revised, other)
            if gate is not None:
                stack.extend(gate[2].values())
        return len(seen)

    def fanin(self, circuit, net, depth):
        found = set()
        level = {net}
        for _ in range(depth):
            following = set()
            for other in level:
                gate = self.gate(circuit, other)
                if gate is not None:
                    following.update(gate[2].values())
            following -= found
            found |= following
            level = following
        return found

    def resubstitution(self, net):
        mask = self.search_mask
        target = self.revised_values.get(net)
        if target is None:
            return None
        usable = [other for other in self.base_values if other in self.original and other not in self.carries
                  and not other.startswith("1'b") and self.base_driven(other)]
        close = sorted(usable, key=lambda other: min((self.base_values[other] ^ target).bit_count(),
                                                    (self.base_values[other] ^ target ^ mask).bit_count()))[:12]
        divisors = {}
        for first in close:
            for other in self.fanin(self.base, first, 6):
                if other in self.base_values and other in self.original and other not in self.carries and (self.base_driven(other) or other in self.base.cuts):
                    divisors[other] = ("base", self.base_values[other])
        for other in self.fanin(self.revised, net, 6):
            found = self.same(other)
            if found is not None and found in self.base_values and (self.base_driven(found) or found in self.base.cuts):
                divisors[found] = ("base", self.base_values[found])
            elif other in self.revised_values and self.cost(other, 10) <= 8:
                divisors[other] = ("revised", self.revised_values[other])
        best = None
        for first in close:
            first_value = self.base_values[first]
            for first_inverted in (False, True):
                a = first_value ^ mask if first_inverted else first_value
                for kind, other_kind, b in [(k, d, v) for k, (d, v) in divisors.items()]:
                    for second_inverted in (False, True):
                        value = b ^ mask if second_inverted else b
                        for function, master in (("and", "AND2x2_ASAP7_75t_L"), ("or", "OR2x2_ASAP7_75t_L"), ("xor", "XOR2x2_ASAP7_75t_L")):
                            if function == "and":
                                result = a & value
                            elif function == "or":
                                result = a | value
                            else:
                                result = a ^ value
                            if result != target:
                                continue
                            extra = int(first_inverted) + int(second_inverted) + (self.cost(kind, 6) if other_kind == "revised" else 0)
                            if best is None or extra < best[0]:
                                best = (extra, first, first_inverted, kind, other_kind, second_inverted, master)
        # the closest nets are also tried against every usable base net
        if best is None or best[0] > 0:
            for first in close[:3]:
                for first_inverted in (False, True):
                    a = self.base_values[first] ^ (mask if first_inverted else 0)
                    for wanted, inverted_output in ((target, False), (target ^ mask, True)):
                        and_fits = not (wanted & ~a & mask)
                        or_fits = not (a & ~wanted & mask)
                        if not and_fits and not or_fits:
                            continue
                        for other in usable:
                            b = self.base_values[other]
                            for second_inverted in (False, True):
                                value = b ^ mask if second_inverted else b
                                if and_fits and value & a == wanted:
                                    master = "NAND2x1_ASAP7_75t_L" if inverted_output else "AND2x2_ASAP7_75t_L"
                                elif or_fits and value | a == wanted:
                                    master = "NOR2x1_ASAP7_75t_L" if inverted_output else "OR2x2_ASAP7_75t_L"
                                else:
                                    continue
                                extra = int(first_inverted) + int(second_inverted)
                                if best is None or extra < best[0]:
                                    best = (extra, first, first_inverted, other, "base", second_inverted, master)
        if best is None or best[0] + 1 >= self.cost(net):
            return self.resubstitution_three(net, target, close, divisors)
        extra, first, first_inverted, second, second_kind, second_inverted, master = best
        first_net = first
        if first_inverted:
            first_net = self.fresh("net")
            self.add_cell("INVx1_ASAP7_75t_L", {"A": first}, {"Y": first_net}, "resubstitution")
        second_net = self.build(second) if second_kind == "revised" else second
        if second_inverted:
            inverted = self.fresh("net")
            self.add_cell("INVx1_ASAP7_75t_L", {"A": second_net}, {"Y": inverted}, "resubstitution")
            second_net = inverted
        name = self.fresh("net")
        self.add_cell(master, {"A": first_net, "B": second_net}, {"Y": name}, "resubstitution")
        self.resubstitutions += 1
        return name

    def resubstitution_three(self, net, target, close, divisors):
        mask = self.search_mask
        limit = self.cost(net)
        best = None
        options = []
        for first in close:
            for inverted in (False, True):
                options.append((first, inverted, self.base_values[first] ^ (mask if inverted else 0)))
        third_options = []
        for kind, (other_kind, value) in divisors.items():
            for inverted in (False, True):
                third_options.append((kind, other_kind, inverted, value ^ (mask if inverted else 0)))
        for index, (first, first_inverted, a) in enumerate(options):
            for second, second_inverted, b in options[index + 1:]:
                if second == first:
                    continue
                for inner, outer, master in (("and", "and", "AND3x1_ASAP7_75t_L"), ("or", "or", "OR3x1_ASAP7_75t_L"),
                                             ("and", "or", "AO21x1_ASAP7_75t_L"), ("or", "and", "OA21x2_ASAP7_75t_L")):
                    part = a & b if inner == "and" else a | b
                    if outer == "and":
                        if target & ~part & mask:
                            continue
                        wanted = target & part
                    else:
                        if part & ~target & mask:
                            continue
                        wanted = target & ~part & mask
                    care = part if outer == "and" else ~part & mask
                    for third, third_kind, third_inverted, c in third_options:
                        if c & care != wanted:
                            continue
                        extra = int(first_inverted) + int(second_inverted) + int(third_inverted) + (self.cost(third, 10) if third_kind == "revised" else 0)
                        if best is None or extra < best[0]:
                            best = (extra, master, [(first, "base", first_inverted), (second, "base", second_inverted), (third, third_kind, third_inverted)])
        if best is None or best[0] + 1 >= limit:
            return None
        extra, master, parts = best
        nets = []
        for other, kind, inverted in parts:
            source = self.build(other) if kind == "revised" else other
            if inverted:
                flipped = self.fresh("net")
                self.add_cell("INVx1_ASAP7_75t_L", {"A": source}, {"Y": flipped}, "resubstitution")
                source = flipped
            nets.append(source)
        pins = {"AND3x1_ASAP7_75t_L": ("A", "B", "C"), "OR3x1_ASAP7_75t_L": ("A", "B", "C"),
                "AO21x1_ASAP7_75t_L": ("A1", "A2", "B"), "OA21x2_ASAP7_75t_L": ("A1", "A2", "B")}[master]
        name = self.fresh("net")
        self.add_cell(master, dict(zip(pins, nets)), {"Y": name}, "resubstitution")
        self.resubstitutions += 1
        return name

    def base_driven(self, net):
        gate = self.gate(self.base, net)
        if gate is None or gate[1] is None or gate[1].startswith("TIE"):
            return False
        return self.position.get(gate[0], float("inf")) < self.limit

    def build(self, net):
        if net in self.built:
            return self.built[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit("a constant input is needed, and the patch adds no tie cells")
        found = self.same(net)
        while found is not None and not self.proved(found, net, False, (found, net)):
            found = self.same(net)
        if found is not None:
            self.built[net] = found
            self.matches.append((found, net, False, (found, net)))
            return found
        candidates = [candidate for candidate in self.by_inverse.get(self.revised_plain[net], [])
                      if (candidate, net, "inverse") not in self.blocked]
        source = None
        if not self.revised_constant[net]:
            for candidate in sorted(candidates, key=lambda other: (self.distance(other), other)):
                if self.proved(candidate, net, True, (candidate, net, "inverse")):
                    source = candidate
                    break
        if source is not None:
            name = self.fresh("net")
            self.built[net] = name
            self.add_cell("INVx1_ASAP7_75t_L", {"A": source}, {"Y": name}, "inverter")
            self.matches.append((source, net, True, (source, net, "inverse")))
            return name
        driver = self.revised.driver.get(net)
        if driver is None or driver[0] in ("port",):
            raise SystemExit("revised net %s has no driver and no match in the base" % net)
        instance = driver[0]
        if self.resubstitute and instance in self.revised.gate_of and ("resubstitution", net) not in self.blocked and self.cost(net) >= 3:
            found = self.resubstitution(net)
            if found is not None:
                self.built[net] = found
                self.matches.append((found, net, False, ("resubstitution", net)))
                return found
        name = self.fresh("net")
        self.built[net] = name
        if instance in self.revised.gate_of:
            gate = self.revised.gate_of[instance]
            if gate[1] is None:
                self.built[net] = self.build(gate[2]["A"])
                return self.built[net]
            outputs = {pin: (name if other == net else self.fresh("net")) for pin, other in gate[3].items()}
            inputs = {pin: self.build(other) for pin, other in gate[2].items()}
            self.add_cell(gate[1], inputs, outputs, instance)
            return name
        master, pins = self.revised.netlist.insts[instance]
        cell = self.liberty[master]
        if cell["ff"] is None:
            raise SystemExit("revised net %s is driven by %s (%s), which the patch cannot copy" % (net, instance, master))
        register = register_name(instance)
        if register in self.base.registers:
            raise SystemExit("register %s exists in the base but its output did not match" % register)
        clock = pins["CLK"][0]
        source = self.revised.driver.get(clock)
        if source is not None and source[0] == "port":
            clock_group = "port:" + clock
        elif source is not None and self.liberty[self.revised.netlist.insts[source[0]][0]]["icg"]:
            clock_group = gate_name(source[0])
        else:
            raise SystemExit("register %s is clocked from %s, neither a port nor a clock gate" % (instance, clock))
        output_pin = [pin for pin, bits in pins.items() if cell["pins"][pin]["direction"] == "output"][0]
        # the register joins the model as a cut point and an endpoint
        self.base.cuts[name] = ("register", register, cell["ff"]["state"], cell["pins"][output_pin]["function"])
        self.base.driver[name] = (instance, output_pin)
        self.base.registers[register] = instance
        inputs = {}
        self.base.endpoints["register:" + register] = ("function", instance, inputs, function_code(cell["ff"]["next"]))
        self.base.pins_of[instance] = (instance, master, inputs, {output_pin: name}, None)
        # inputs are joined like those of any changed register, once the base gives their nets
        self.edits.append(("register", instance, master, clock_group, inputs, output_pin, name))
        return name

    def forward(self, new_outputs):
        self.ready = set(new_outputs)
        for net in self.revised.cuts:
            if self.same(net) is not None:
                self.ready.add(net)
        deferred = set()
        changes = 0
        for instance, master, inputs, outputs, functions in self.revised.gates:
            for pin, net in outputs.items():
                if self.revised_plain[net] in self.by_function and not self.revised_constant[net]:
                    self.ready.add(net)
                    continue
                if self.same(net) is not None:
                    self.ready.add(net)
                    continue
                if any(other in deferred or (other not in self.ready and other not in ("1'b0", "1'b1")) for other in inputs.values()):
                    deferred.add(net)
                    continue
                targets = self.front_counterparts(net)
                if not targets:
                    self.ready.add(net)
                    continue
                for target in targets:
                    if self.trial(target, net):
                        self.rectify_point(target, net)
                        changes += 1
                        deferred.add(net)
                        break
                else:
                    self.ready.add(net)
        return changes

    def prepare_trials(self, base_values, revised_values):
        self.base_values = base_values
        self.revised_values = revised_values
        self.position = {}
        self.fanout = defaultdict(list)
        for index, gate in enumerate(self.base.gates):
            self.position[gate[0]] = index
            for net in gate[2].values():
                self.fanout[net].append(index)
        self.endpoint_nets = {}
        self.watchers = defaultdict(list)
        for key, endpoint in self.revised.endpoints.items():
            base_keys = self.base_keys(key)
            for base_key in base_keys:
                base_endpoint = self.base.endpoints[base_key]
                if endpoint[0] == "net":
                    pairs = [(base_endpoint[1], endpoint[1])]
                else:
                    pairs = [(base_endpoint[2].get(pin), net) for pin, net in endpoint[2].items() if pin not in ("CLK", "SE", "SI")]
                for base_net, revised_net in pairs:
                    if base_net is not None:
                        self.watchers[base_net].append((base_key, revised_net))

    def base_keys(self, key):
        kind, name = key.split(":", 1)
        if kind == "gate":
            return ["gate:" + instance for instance in self.base.clock_gates.get(gate_name(name), [])]
        return [key] if key in self.base.endpoints else []

    def trial(self, base_net, revised_net):
        overlay = {base_net: self.revised_values[revised_net]}
        pending = sorted(set(self.fanout.get(base_net, [])))
        queued = set(pending)
        heapq.heapify(pending)
        mask = self.search_mask
        while pending:
            index = heapq.heappop(pending)
            instance, master, inputs, outputs, functions = self.base.gates[index]
            variables = {pin: overlay.get(net, self.base_values.get(net, 0)) for pin, net in inputs.items()}
            for pin, net in outputs.items():
                value = eval(functions[pin], {"M": mask, "v": variables})
                if value != self.base_values.get(net, 0):
                    overlay[net] = value
                    for other in self.fanout.get(net, []):
                        if other not in queued:
                            queued.add(other)
                            heapq.heappush(pending, other)
        before = 0
        after = 0
        for net, value in overlay.items():
            for base_key, watched in self.watchers.get(net, []):
                target = self.revised_values.get(watched, 0)
                old = bin(self.base_values.get(net, 0) ^ target).count("1")
                new = bin(value ^ target).count("1")
                if old == 0 and new > 0:
                    return False
                before += old
                after += new
        if after >= before:
            return False
        self.base_values.update(overlay)
        return True

    def front_counterparts(self, net):
        key = self.revised_cleared.get(net)
        if key is None or key == self.revised_plain[net]:
            return []
        usable = []
        for candidate in self.by_function.get(key, []):
            if candidate not in self.original or candidate in self.carries:
                continue
            gate = self.gate(self.base, candidate)
            if gate is None or gate[1] is None or gate[1].startswith("TIE"):
                continue
            usable.append(candidate)

        def rank(candidate):
            gate = self.gate(self.base, candidate)
            return (is_buffer(self.liberty, gate[1]), -self.load_count.get(candidate, 0), self.distance(candidate), candidate)

        return sorted(usable, key=rank)[:8]

    def rectify_point(self, base_net, revised_net):
        previous = self.limit
        self.limit = min(previous, self.position.get(self.gate(self.base, base_net)[0], previous))
        try:
            self.rectify_point_below(base_net, revised_net)
        finally:
            self.limit = previous

    def rectify_point_below(self, base_net, revised_net):
        self.carries[base_net] = revised_net
        base_gate = self.gate(self.base, base_net)
        revised_gate = self.gate(self.revised, revised_net)
        if cell_shape(self.liberty, base_gate[1]) == cell_shape(self.liberty, revised_gate[1]):
            pairs = self.pairs(base_gate, revised_gate)
            if len(pairs) == len(revised_gate[2]):
                for pin, base_input, revised_input in pairs:
                    if self.equal(base_input, revised_input):
                        self.matches.append((base_input, revised_input, False, (base_input, revised_input)))
                    else:
                        self.reconnect(base_gate[0], pin, self.build(revised_input))
                return
        self.redrive(base_net)
        inputs = {pin: self.build(net) for pin, net in revised_gate[2].items()}
        output_pin = [pin for pin, net in revised_gate[3].items() if net == revised_net][0]
        self.add_cell(revised_gate[1], inputs, {output_pin: base_net}, revised_gate[0])

    def mend_available(self, key, base_key):
        self.current = re.sub(r"(\\\[[0-9]+\\\])+|#[0-9]+|\[[0-9]+\]", "", key)
        revised_endpoint = self.revised.endpoints[key]
        base_endpoint = self.base.endpoints[base_key]
        if revised_endpoint[0] == "net":
            revised_net = revised_endpoint[1]
            if revised_net in self.ready and self.base_plain.get(base_endpoint[1]) != self.revised_plain[revised_net]:
                if not self.rectify_copy(base_endpoint[1], revised_net):
                    raise SystemExit("endpoint %s changed and could not be mended in place" % key)
            return
        for pin, revised_net in sorted(revised_endpoint[2].items()):
            if pin in ("SE", "SI", "CLK"):
                continue
            base_net = base_endpoint[2].get(pin)
            if self.base_plain.get(base_net) == self.revised_plain[revised_net]:
                continue
            if revised_net in self.ready:
                if base_net is not None and self.local(base_net, revised_net):
                    continue
                self.reconnect(base_endpoint[1], pin, self.build(revised_net))

    def equal(self, base_net, revised_net):
        if self.base_plain.get(base_net) != self.revised_plain[revised_net]:
            return False
        return self.proved(base_net, revised_net, False, (base_net, revised_net))

    def local(self, base_net, revised_net):
        if self.equal(base_net, revised_net):
            self.matches.append((base_net, revised_net, False, (base_net, revised_net)))
            return True
        if self.load_count.get(base_net, 0) > 1 or base_net in self.carries:
            return False
        base_gate = self.gate(self.base, base_net)
        revised_gate = self.gate(self.revised, revised_net)
        if base_gate is None or revised_gate is None or base_gate[1] is None or base_gate[1].startswith("TIE"):
            return False
        if is_buffer(self.liberty, revised_gate[1]):
            return self.local(base_net, list(revised_gate[2].values())[0])
        if is_buffer(self.liberty, base_gate[1]):
            return self.local(list(base_gate[2].values())[0], revised_net)
        if cell_shape(self.liberty, base_gate[1]) != cell_shape(self.liberty, revised_gate[1]):
            return False
        if len(base_gate[3]) != 1:
            return False
        self.carries[base_net] = revised_net
        for pin, revised_input in sorted(revised_gate[2].items()):
            base_input = base_gate[2].get(pin)
            if base_input is not None and self.local(base_input, revised_input):
                continue
            # the new input must not come from behind the gate it feeds
            previous = self.limit
            self.limit = min(previous, self.position.get(base_gate[0], previous))
            source = self.build(revised_input)
            self.limit = previous
            self.reconnect(base_gate[0], pin, source)
        return True

def compare_endpoints(base, revised, base_endpoints, revised_endpoints):
    changed = []
    missing = []
    for key, signature in revised_endpoints.items():
        kind, name = key.split(":", 1)
        if kind == "gate":
            base_keys = ["gate:" + instance for instance in base.clock_gates.get(gate_name(name), [])]
        else:
            base_keys = [key] if key in base_endpoints else []
        if not base_keys:
            missing.append(key)
            continue
        for base_key in base_keys:
            if base_endpoints[base_key] != signature:
                changed.append((key, base_key))
    return changed, missing


def endpoint_pairs(base, revised, keys=None):
    pairs = []
    for key, endpoint in revised.endpoints.items():
        kind, name = key.split(":", 1)
        if kind == "gate":
            base_keys = ["gate:" + instance for instance in base.clock_gates.get(gate_name(name), [])]
        else:
            base_keys = [key] if key in base.endpoints else []
        for base_key in base_keys:
            if keys is None or (key, base_key) in keys:
                pairs.append(((key, base_key), ("endpoint", base.endpoints[base_key]), ("endpoint", endpoint), False))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--locations")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--bits", type=int, default=1024)
    parser.add_argument("--attempts", type=int, default=6)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--netlist")
    parser.add_argument("--proofs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--script", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)

    base_netlist = Netlist(arguments.base, liberty)
    base = Circuit(base_netlist, liberty)
    revised = Circuit(Netlist(arguments.revised, liberty), liberty)
    revised.gate_of = {gate[0]: gate for gate in revised.gates}
    print("base: %d gates, %d registers; revised: %d gates, %d registers" % (
        len(base.gates), len(base.registers), len(revised.gates), len(revised.registers)), flush=True)
    new_registers = sorted(set(revised.registers) - set(base.registers))
    unused_registers = sorted(set(base.registers) - set(revised.registers))

    locations = {}
    if arguments.locations:
        with open(arguments.locations) as handle:
            for line in handle:
                instance, x, y = line.rsplit(None, 2)
                locations[instance] = (float(x), float(y))

    os.makedirs(arguments.proofs, exist_ok=True)
    prover = Prover(arguments.proofs, held, arguments.threads)

    # Endpoints that simulation finds equal are proved first; the counterexamples of those that
    # differ join the patterns, so the comparison below sees them as changed.
    base.gate_of = {gate[0]: gate for gate in base.gates}
    _, _, _, base_endpoints = signatures(base, arguments.bits, held)
    _, _, _, revised_endpoints = signatures(revised, arguments.bits, held)
    changed, missing = compare_endpoints(base, revised, base_endpoints, revised_endpoints)
    different = set(changed)
    alike = [pair for pair in endpoint_pairs(base, revised) if pair[0] not in different]
    results, counterexamples = prover.check(base, revised, alike, "endpoints")
    hidden = sorted(label for label, result in results.items() if result != "proved")
    COUNTEREXAMPLES.extend(counterexamples)
    print("proved %d of %d endpoints that simulation finds equal; %d differ (%d counterexamples), %d undecided" % (
        len(alike) - len(hidden), len(alike), sum(1 for label in hidden if results[label] == "failed"),
        len(counterexamples), sum(1 for label in hidden if results[label] == "undecided")), flush=True)
    for label in hidden:
        print("  %s %s" % (results[label], label[0]))

    blocked = set()
    refuted = []
    for attempt in range(arguments.attempts):
        COUNTEREXAMPLES.extend(WAITING)
        del WAITING[:]
        base = Circuit(base_netlist, liberty)
        patch, changed, missing, passes = build_patch(arguments, base, revised, liberty, held, locations, new_registers, blocked, refuted, prover)
        print("matches proved as taken %d, refuted so far %d" % (patch.proofs, len(refuted)), flush=True)
        if changed or missing:
            for key, base_key in changed[:20]:
                print("  still differs: %s" % key)
            raise SystemExit("the patch does not reproduce the revised netlist")

        # every endpoint of the patched base and every match that the patch took is proved
        pairs = endpoint_pairs(base, revised)
        for base_net, revised_net, inverted, block in patch.matches:
            pairs.append((block, ("net", base_net), ("net", revised_net), inverted))
        results, counterexamples = prover.check(base, revised, pairs, "patch")
        failed_endpoints = [pair[0] for pair in pairs[:len(pairs) - len(patch.matches)] if results[pair[0]] != "proved"]
        failed_matches = [match for match in patch.matches if results[match[3]] != "proved"]
        print("attempt %d: %d cells; %d endpoints and %d matches proved, %d endpoints and %d matches not (%d counterexamples)" % (
            attempt + 1, sum(1 for edit in patch.edits if edit[0] in ("cell", "register")),
            len(pairs) - len(patch.matches) - len(failed_endpoints), len(patch.matches) - len(failed_matches),
            len(failed_endpoints), len(failed_matches), len(counterexamples)), flush=True)
        for label in failed_endpoints[:20]:
            print("  %s endpoint %s" % (results[label], label[0]))
        for match in failed_matches[:20]:
            print("  %s match %s for %s%s" % (results[match[3]], match[0], match[1], " inverted" if match[2] else ""))
        if not failed_endpoints and not failed_matches:
            write_outputs(arguments, patch, patch.first_changed, missing, new_registers, unused_registers, passes,
                          (len(pairs) - len(patch.matches), len(patch.matches), refuted))
            if arguments.netlist:
                clock_nets = {"port:" + port: port for port in base.netlist.inputs}
                for gate, instances in base.clock_gates.items():
                    clock_nets[gate] = base.netlist.insts[instances[0]][1]["GCLK"][0]
                write_netlist(arguments.netlist, base, patch, clock_nets)
            return
        if not counterexamples and all(match[3] in blocked for match in failed_matches):
            raise SystemExit("the proofs leave %d endpoints undecided and give no counterexample" % len(failed_endpoints))
        COUNTEREXAMPLES.extend(counterexamples)
        for match in failed_matches:
            blocked.add(match[3])
            refuted.append((results[match[3]], match))
    raise SystemExit("no proved patch in %d attempts" % arguments.attempts)


def build_patch(arguments, base, revised, liberty, held, locations, new_registers, blocked, refuted, prover):
    base_plain, base_inverse, base_constant, base_endpoints, base_joined = signatures(base, arguments.bits, held, keep=True)
    revised_plain, _, revised_constant, revised_endpoints, revised_joined = signatures(revised, arguments.bits, held, keep=True)
    revised_cleared, _, cleared_constant, _ = signatures(revised, arguments.bits, held, set(new_registers))
    revised_cleared = {net: key for net, key in revised_cleared.items() if not cleared_constant[net]}
    rounds = len(ROUNDS) + len(counterexample_rounds(arguments.bits))
    print("simulated %d rounds of %d patterns" % (rounds, arguments.bits), flush=True)

    changed, missing = compare_endpoints(base, revised, base_endpoints, revised_endpoints)
    first_changed = list(changed)
    print("endpoints changed %d, new %d" % (len(changed), len(missing)), flush=True)

    patch = Patch(base, revised, liberty, locations)
    patch.blocked = blocked
    patch.refuted = refuted
    patch.prover = prover
    patch.first_changed = first_changed
    points = [locations[base.endpoints[base_key][1]] for key, base_key in changed
              if base.endpoints[base_key][0] == "function" and base.endpoints[base_key][1] in locations]
    if points:
        patch.near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Forward passes: in the order of the revised logic, a changed net whose inputs the base
    # already has and whose function with the new registers cleared is a base net replaces that
    # net's driver, so the base logic behind it follows. Nets that depend on such a change wait
    # for the next pass, in which the base may already give them.
    passes = []
    new_outputs = set()
    for name in new_registers:
        instance = revised.registers[name]
        master, pins = revised.netlist.insts[instance]
        for pin, bits in pins.items():
            if liberty[master]["pins"][pin]["direction"] == "output":
                new_outputs.add(bits[0])
    patch.original = set(base.driver)
    for attempt in range(12):
        patch.set_signatures(base_plain, base_inverse, base_constant, revised_plain, revised_constant, revised_cleared)
        load_count = defaultdict(int)
        for gate in base.gates:
            for net in gate[2].values():
                load_count[net] += 1
        for endpoint in base.endpoints.values():
            if endpoint[0] == "net":
                load_count[endpoint[1]] += 1
            else:
                for net in endpoint[2].values():
                    load_count[net] += 1
        patch.load_count = load_count
        edits_before = len(patch.edits)
        patch.search_mask = (1 << (arguments.bits * rounds)) - 1
        patch.prepare_trials(base_joined, revised_joined)
        patch.resubstitute = False
        changes = patch.forward(new_outputs)
        if changes == 0:
            patch.resubstitute = True
            for key, base_key in changed:
                patch.mend_available(key, base_key)
        for key in missing:
            instance = revised.registers[key.split(":", 1)[1]]
            master, pins = revised.netlist.insts[instance]
            for pin, bits in pins.items():
                if liberty[master]["pins"][pin]["direction"] == "output":
                    patch.build(bits[0])
        try:
            base.order_gates()
        except LoopError:
            involved = set(base.unordered)
            for edit in patch.edits:
                if edit[1] in involved:
                    print("  in loop: %s" % (edit[:4],))
            raise SystemExit("the patch made a combinational loop")
        base_plain, base_inverse, base_constant, base_endpoints, base_joined = signatures(base, arguments.bits, held, keep=True)
        changed, missing = compare_endpoints(base, revised, base_endpoints, revised_endpoints)
        passes.append((len(changed), len(missing), len(patch.edits)))
        print("resubstitutions so far %d" % patch.resubstitutions)
        print("pass %d: %d changes at the front, %d edits, %d endpoints still differ, %d missing" % (attempt + 1, changes, len(patch.edits), len(changed), len(missing)), flush=True)
        if not changed and not missing:
            break
        if len(patch.edits) == edits_before:
            break
    return patch, changed, missing, passes


def verilog_name(net, widths):
    if net.startswith("1'b"):
        return net
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", net)
    if match and match.group(1) in widths:
        return net
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
        return net
    return "\\%s " % net.replace("\\[", "[").replace("\\]", "]")


def write_netlist(path, base, patch, clock_nets):
    netlist = base.netlist
    insts = {name: (master, {pin: list(bits) for pin, bits in pins.items()}) for name, (master, pins) in netlist.insts.items()}
    for edit in patch.edits:
        if edit[0] == "cell":
            insts[edit[1]] = (edit[2], {pin: [net] for pin, net in edit[3].items()})
        elif edit[0] == "register":
            pins = {pin: [net] for pin, net in edit[4].items()}
            pins[edit[5]] = [edit[6]]
            pins["CLK"] = [clock_nets[edit[3]]]
            insts[edit[1]] = (edit[2], pins)
        elif edit[0] == "reconnect" and edit[1] in insts:
            insts[edit[1]][1][edit[2]] = [edit[3]]
        elif edit[0] == "move":
            insts[edit[1]][1][edit[2]] = [edit[3]]
    for edit in patch.edits:
        if edit[0] == "register":
            insts[edit[1]][1].update({pin: [net] for pin, net in edit[4].items()})
    widths = netlist.widths
    ports = []
    for bit in netlist.inputs + netlist.outputs:
        name = re.sub(r"\[\d+\]$", "", bit) if re.sub(r"\[\d+\]$", "", bit) in widths else bit
        if name not in ports:
            ports.append(name)
    nets = set()
    for master, pins in insts.values():
        for bits in pins.values():
            nets.update(bits)
    for left, right in netlist.assigns:
        nets.update((left, right))
    buses = set()
    scalars = set()
    for net in nets:
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", net)
        if match and match.group(1) in widths:
            buses.add(match.group(1))
        elif not net.startswith("1'b"):
            scalars.add(net)
    with open(path, "w") as handle:
        handle.write("module %s (%s);\n" % (netlist.module, ", ".join(verilog_name(port, widths) for port in ports)))
        for kind, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
            declared = set()
            for bit in bits:
                name = re.sub(r"\[\d+\]$", "", bit)
                if name in widths:
                    if name not in declared:
                        handle.write("  %s [%d:%d] %s;\n" % (kind, widths[name][0], widths[name][1], name))
                        declared.add(name)
                else:
                    handle.write("  %s %s;\n" % (kind, verilog_name(bit, widths)))
        for name in sorted(buses - set(ports)):
            handle.write("  wire [%d:%d] %s;\n" % (widths[name][0], widths[name][1], name))
        for net in sorted(scalars - set(ports)):
            handle.write("  wire %s;\n" % verilog_name(net, widths))
        for left, right in netlist.assigns:
            handle.write("  assign %s = %s;\n" % (verilog_name(left, widths), verilog_name(right, widths)))
        for name, (master, pins) in sorted(insts.items()):
            connections = []
            for pin, bits in pins.items():
                if not bits:
                    connections.append(".%s()" % pin)
                elif len(bits) == 1:
                    connections.append(".%s(%s)" % (pin, verilog_name(bits[0], widths)))
                else:
                    connections.append(".%s({%s})" % (pin, ", ".join(verilog_name(bit, widths) for bit in bits)))
            handle.write("  %s %s (%s);\n" % (master, verilog_name(name, widths), ", ".join(connections)))
        handle.write("endmodule\n")


def write_outputs(arguments, patch, changed, missing, new_registers, unused_registers, passes, proofs):
    cells = [edit for edit in patch.edits if edit[0] == "cell"]
    registers = [edit for edit in patch.edits if edit[0] == "register"]
    reconnections = [edit for edit in patch.edits if edit[0] == "reconnect"]
    used = set()
    for edit in cells:
        used.update(edit[3].values())
    for edit in registers:
        used.update(edit[4].values())
    for edit in reconnections:
        used.add(edit[3])
    moves = [edit for edit in patch.edits if edit[0] == "move"]
    disconnections = [edit for edit in moves if edit[3] not in used]
    kept = [edit for edit in moves if edit[3] in used]
    added = defaultdict(int)
    for edit in cells + registers:
        added[edit[2]] += 1
    nets = set(used)
    for edit in cells:
        nets.update(edit[3].values())
    for edit in registers:
        nets.add(edit[6])
    for edit in reconnections:
        if edit[4]:
            nets.add(edit[4])
    with open(arguments.report, "w") as handle:
        handle.write("endpoints_changed %d\n" % len(changed))
        handle.write("registers_added %d\n" % len(registers))
        handle.write("logic_cells_added %d\n" % len(cells))
        handle.write("cells_added %d\n" % (len(cells) + len(registers)))
        handle.write("pins_reconnected %d\n" % len(reconnections))
        handle.write("drivers_replaced %d\n" % len(moves))
        handle.write("old_drivers_still_used %d\n" % len(kept))
        handle.write("nets_touched %d\n" % len(nets))
        handle.write("passes %s\n" % " ".join("%d/%d/%d" % item for item in passes))
        handle.write("base_registers_unused %d\n" % len(unused_registers))
        handle.write("endpoints_proved %d\n" % proofs[0])
        handle.write("matches_proved %d\n" % proofs[1])
        handle.write("matches_refuted %d\n" % len(proofs[2]))
        handle.write("\ncells added by type\n")
        for master, count in sorted(added.items(), key=lambda item: (-item[1], item[0])):
            handle.write("  %-28s %d\n" % (master, count))
        handle.write("\ncells added by the endpoints that first needed them\n")
        groups = defaultdict(int)
        for edit in cells:
            groups[patch.served.get(edit[1], "front")] += 1
        for group, count in sorted(groups.items(), key=lambda item: -item[1]):
            handle.write("  %-40s %d\n" % (group, count))
        handle.write("\nregisters added\n")
        for edit in registers:
            handle.write("  %s %s clock %s\n" % (edit[1], edit[2], edit[3]))
        handle.write("\nchanged endpoints\n")
        for key, base_key in sorted(changed):
            handle.write("  %s\n" % (key if key == base_key else "%s (%s)" % (key, base_key)))
        handle.write("\ndrivers replaced\n")
        for edit in moves:
            handle.write("  %s/%s%s\n" % (edit[1], edit[2], " kept on " + edit[3] if edit in kept else ""))
        handle.write("\npins reconnected\n")
        for edit in reconnections:
            handle.write("  %s/%s from %s to %s\n" % (edit[1], edit[2], edit[4], edit[3]))
        handle.write("\nnets touched\n")
        for net in sorted(nets):
            handle.write("  %s\n" % net)
        handle.write("\nbase registers the revision does not have\n")
        for name in unused_registers:
            handle.write("  %s\n" % name)
        handle.write("\nmatches refuted by proof and not taken again\n")
        for result, (base_net, revised_net, inverted, block) in proofs[2]:
            handle.write("  %s %s for %s%s\n" % (result, base_net, revised_net, " inverted" if inverted else ""))

    def braces(text):
        return "{%s}" % text

    def pin_list(pins):
        return braces(" ".join("%s %s" % (pin, braces(net)) for pin, net in sorted(pins.items())))

    with open(arguments.script, "w") as handle:
        new_nets = sorted(net for net in nets if net.startswith("eco_net"))
        for net in new_nets:
            handle.write("eco_net %s\n" % net)
        for edit in disconnections:
            handle.write("eco_disconnect %s %s\n" % (braces(edit[1]), edit[2]))
        for edit in kept:
            handle.write("eco_move %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3])))
        for edit in registers:
            handle.write("eco_register %s %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3]), pin_list({**edit[4], edit[5]: edit[6]})))
        for edit in cells:
            handle.write("eco_cell %s %s %s\n" % (edit[1], edit[2], pin_list(edit[3])))
        for edit in reconnections:
            handle.write("eco_reconnect %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3])))

    with open(arguments.report) as handle:
        print(handle.read().split("\ncells added by type")[0])


if __name__ == "__main__":
    main()
