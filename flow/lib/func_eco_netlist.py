import gzip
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
        with open(stem + ".labels", "w") as handle:
            for index, pair in enumerate(pairs):
                handle.write("o%d %s\n" % (index, pair[0]))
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


def simulate(circuit, round_index, bits, bias_kind, held):
    mask = (1 << bits) - 1

    def word(key):
        return random_word(key, round_index, bits, bias_kind)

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

def signatures(circuit, bits, held, keep=False):
    # endpoint signatures, and with keep every net's values over all rounds
    endpoint_plain = defaultdict(int)
    joined = defaultdict(int)
    size = bits // 8
    for round_index, bias in enumerate(ROUNDS):
        values, endpoint_values = simulate(circuit, round_index, bits, bias, held)
        if keep:
            for net, word in values.items():
                joined[net] |= word << (round_index * bits)
        # an int hashes modulo a Mersenne prime, so sparse words collide; their bytes do not
        for key, word in endpoint_values.items():
            endpoint_plain[key] = hash((endpoint_plain[key], word.to_bytes(size, "little")))
        del values
    return endpoint_plain, joined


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
