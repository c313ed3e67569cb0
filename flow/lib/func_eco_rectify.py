#!/usr/bin/env python3

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from func_eco_netlist import (ROUNDS, Circuit, Netlist, Prover, compare_endpoints, endpoint_pairs, function_code,
                              read_liberty, signatures, write_netlist)


class NoPoint(SystemExit):
    pass


class Spec:
    def __init__(self, path):
        self.lines = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] not in ("rectify", "cell", "register", "signal", "alias", "group"):
                    raise SystemExit("%s:%d: unknown line %s" % (path, number, fields[0]))
                self.lines.append((number, fields))


class Rectifier:
    def __init__(self, base, probe, revised, liberty, held, bits):
        self.base = base
        self.probe = probe
        self.revised = revised
        self.liberty = liberty
        self.edits = []
        self.bound = {}
        self.old = {}
        self.counter = 0
        self.resolved = []
        self.points = []
        self.proof_pairs = []
        self.new_registers = []
        self.tainted = set()
        self.signals = {}
        self.words = {}
        self.found = {}
        self.inverse = {}
        self.refuted = []
        self.reused = []
        self.reuse = True
        self.deferred = []
        self.choice = {}
        self.group = "patch"
        self.groups = {}
        self.signal_lines = {}
        self.prover = None

        # shared register states give both netlists the same patterns
        _, self.base_values = signatures(base, bits, held, keep=True)
        _, self.probe_values = signatures(probe, bits, held, keep=True)
        self.mask = (1 << (len(ROUNDS) * bits)) - 1
        self.by_value = defaultdict(list)
        for net, word in self.base_values.items():
            if not net.startswith("1'b"):
                self.by_value[word].append(net)
        self.base.gate_of = {gate[0]: gate for gate in base.gates}
        self.probe.gate_of = {gate[0]: gate for gate in probe.gates}
        self.base.pins_of = dict(self.base.gate_of)
        for key, endpoint in base.endpoints.items():
            if endpoint[0] == "function":
                self.base.pins_of[endpoint[1]] = (endpoint[1], None, endpoint[2], {}, None)
        self.register_nets = defaultdict(list)
        for net, cut in base.cuts.items():
            if cut[0] == "register":
                self.register_nets[cut[1]].append(net)

    def fresh(self, prefix):
        self.counter += 1
        return "eco_net_%s%d" % (prefix, self.counter)

    def driver_gate(self, net):
        driver = self.base.driver.get(net)
        if driver is None:
            return None
        return self.base.gate_of.get(driver[0])

    def roots(self, nets):
        # a net behind a buffer or inverter of another candidate follows that candidate
        chosen = set(nets)
        result = []
        for net in nets:
            gate = self.driver_gate(net)
            if gate is not None and gate[1] is not None and len(gate[2]) == 1 and list(gate[2].values())[0] in chosen:
                continue
            result.append(net)
        return sorted(result)

    def taint(self, net):
        # nets behind a rectified point carry the revised function and are not taken as base signals
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.tainted:
                continue
            self.tainted.add(current)
            for instance, pin in self.base.loads.get(current, []):
                gate = self.base.gate_of.get(instance)
                if gate is not None:
                    stack.extend(gate[3].values())

    def wanted(self, name):
        if name.startswith("probe:"):
            net = name[6:]
            if net not in self.probe_values:
                net = net.replace("[", "\\[").replace("]", "\\]")
            if net not in self.probe_values:
                raise SystemExit("probe net %s is not in the probe netlist" % name[6:])
            return self.probe_values[net], ("probe", net)
        if name.startswith("sig:"):
            if name[4:] not in self.signals:
                raise SystemExit("signal %s is not defined above its use" % name[4:])
            return self.signals[name[4:]], ("signal", name[4:])
        if name.startswith("reg:"):
            register = name[4:]
            nets = self.register_nets.get(register)
            if not nets:
                raise SystemExit("register %s is not in the base" % register)
            # the flops store the inverse of D and drive it on QN
            cut = self.base.cuts[nets[0]]
            if cut[3] != "IQN":
                raise SystemExit("register %s drives %s, not IQN" % (register, cut[3]))
            return self.mask ^ self.base_values[nets[0]], ("register", register)
        if name.startswith("d:"):
            net = self.d_net(name[2:])
            return self.base_values[net], ("direct", net)
        raise SystemExit("reference %s is not probe:, sig:, reg: or d:" % name)

    def d_net(self, register):
        endpoint = self.base.endpoints.get("register:" + register)
        if endpoint is None:
            raise SystemExit("register %s is not in the base" % register)
        return endpoint[2]["D"]

    def word(self, net):
        if net in self.words:
            return self.words[net]
        if net in self.tainted or net not in self.base_values:
            return None
        return self.base_values[net]

    def search(self, word, source, label, inverted=False):
        # untainted base nets of the wanted function, each proved before it is taken
        if word in (0, self.mask):
            return None
        candidates = [net for net in self.by_value.get(word, []) if net not in self.tainted]
        roots = set(self.roots(candidates))
        candidates.sort(key=lambda other: (other not in roots, other not in self.base.cuts, other))
        if self.prover is None:
            return candidates[0] if candidates else None
        if source[0] == "probe":
            other_circuit, target, inverted = self.probe, source[1], word != self.probe_values[source[1]]
        elif source[0] == "direct":
            return source[1] if source[1] in candidates else (candidates[0] if candidates else None)
        elif candidates:
            other_circuit, target = self.base, self.temporary(source)
        for net in candidates[:6]:
            results, _ = self.prover.check(self.base, other_circuit, [(label, ("net", net), ("net", target), inverted)], "resolve", quick=True)
            if results[label] == "proved":
                return net
            self.refuted.append((label, net, results[label]))
        return None

    def temporary_gate(self, master, inputs):
        # a gate in the model only, to prove a base net against a function that the patch need not build
        self.counter += 1
        name = "eco_temporary%d" % self.counter
        cell = self.liberty[master]
        output = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"][0]
        net = name + "_net"
        self.base.gate_of[name] = (name, master, dict(inputs), {output: net}, {output: function_code(cell["pins"][output]["function"])})
        self.base.driver[net] = (name, output)
        return net

    def temporary(self, source):
        if source[0] == "register":
            return self.temporary_gate("INVx1_ASAP7_75t_L", {"A": self.register_nets[source[1]][0]})
        if source[0] == "direct":
            return source[1]
        if source[0] == "cell":
            return self.temporary_gate(source[1], source[2])
        master, pins = self.signal_lines[source[1]]
        inputs = {}
        for pin, reference in pins.items():
            inverted = reference.startswith("!")
            name = reference[1:] if inverted else reference
            if name in self.bound:
                net = self.bound[name]
            elif name.startswith("old:"):
                net = self.old[name[4:]]
            else:
                word, inner = self.wanted(name)
                net = self.search(word, inner, name) if inner[0] in ("probe", "direct") else None
                if net is None and inner[0] == "probe":
                    net = self.search(self.mask ^ word, inner, name, True)
                    if net is None:
                        raise SystemExit("no base net carries %s" % name)
                    net = self.temporary_gate("INVx1_ASAP7_75t_L", {"A": net})
                elif net is None:
                    net = self.temporary(inner)
            inputs[pin] = self.temporary_gate("INVx1_ASAP7_75t_L", {"A": net}) if inverted else net
        return self.temporary_gate(master, inputs)

    def resolve(self, reference):
        inverted = reference.startswith("!")
        name = reference[1:] if inverted else reference
        if name in self.bound:
            return self.invert(self.bound[name]) if inverted else self.bound[name]
        if name.startswith("old:"):
            return self.invert(self.old[name[4:]]) if inverted else self.old[name[4:]]
        if name.startswith("d:"):
            net = self.d_net(name[2:])
            return self.invert(net) if inverted else net
        if reference in self.found:
            return self.found[reference]
        word, source = self.wanted(name)
        if inverted:
            word ^= self.mask
        net = self.search(word, source, reference, inverted)
        if net is not None:
            self.resolved.append((reference, net, False, source))
        else:
            other = self.search(self.mask ^ word, source, reference, not inverted)
            if other is None and source[0] == "signal":
                # a signal that the base does not have is built from its own line
                master, pins = self.signal_lines[source[1]]
                local = "signal_" + source[1]
                if local not in self.bound:
                    self.cell(local, master, dict(pins))
                net = self.bound[local]
                self.found[reference] = self.invert(net) if inverted else net
                return self.found[reference]
            if other is None:
                raise SystemExit("no base net carries %s" % reference)
            self.resolved.append((reference, other, True, source))
            net = self.invert(other)
        self.found[reference] = net
        return net

    def invert(self, net):
        if net in self.inverse:
            return self.inverse[net]
        word = self.word(net)
        if word is not None:
            others = [other for other in self.by_value.get(self.mask ^ word, []) if other not in self.tainted]
            if others:
                self.inverse[net] = sorted(others)[0]
                return self.inverse[net]
        name = self.fresh("inverse")
        self.add_cell("INVx1_ASAP7_75t_L", {"A": net}, {"Y": name}, "inverter")
        self.inverse[net] = name
        return name

    def add_cell(self, master, inputs, outputs, origin):
        self.counter += 1
        name = "eco_cell_%s%d" % (origin, self.counter)
        cell = self.liberty[master]
        functions = {pin: function_code(cell["pins"][pin]["function"]) for pin in outputs}
        gate = (name, master, dict(inputs), dict(outputs), functions)
        self.base.gates.append(gate)
        self.base.gate_of[name] = gate
        self.base.pins_of[name] = gate
        for pin, net in outputs.items():
            self.base.driver[net] = (name, pin)
        for pin, net in inputs.items():
            self.base.loads[net].append((name, pin))
        self.edits.append(("cell", name, master, {**inputs, **outputs}, origin))
        self.groups[name] = self.group
        words = {pin: self.word(net) for pin, net in inputs.items()}
        if all(word is not None for word in words.values()):
            for pin, net in outputs.items():
                self.words[net] = eval(functions[pin], {"M": self.mask, "v": words}) & self.mask
        return name

    def redrive(self, net):
        instance, pin = self.base.driver[net]
        moved = self.fresh("old")
        self.base.pins_of[instance][3][pin] = moved
        self.base.driver[moved] = (instance, pin)
        del self.base.driver[net]
        self.edits.append(("move", instance, pin, moved))
        return moved

    def reconnect(self, instance, pin, net):
        pins = self.base.pins_of[instance][2]
        self.edits.append(("reconnect", instance, pin, net, pins[pin]))
        self.base.loads[pins[pin]].remove((instance, pin))
        self.base.loads[net].append((instance, pin))
        pins[pin] = net

    def rectify(self, point, local):
        # the first alternative with a proved net of its own polarity is taken
        alternatives = point.split("|")
        if len(alternatives) > 1:
            for index, alternative in enumerate(alternatives):
                try:
                    self.rectify(alternative, local)
                except NoPoint:
                    continue
                self.choice[local] = index
                return
            raise SystemExit("no alternative of %s has a base net" % point)
        if point.startswith("d:"):
            return self.rectify_input(point[2:], local)
        inverted = point.startswith("!")
        name = point[1:] if inverted else point
        word, source = self.wanted(name)
        if inverted:
            word ^= self.mask
        exact = [net for net in self.by_value.get(word, []) if self.driver_gate(net) is not None]
        complement = [net for net in self.by_value.get(self.mask ^ word, []) if self.driver_gate(net) is not None]
        roots = self.roots(exact + complement)
        if source[0] in ("probe", "signal") and self.prover is not None:
            target, circuit = (source[1], self.probe) if source[0] == "probe" else (self.temporary(source), self.base)
            pairs = [((point, net), ("net", net), ("net", target), inverted != (net in complement)) for net in roots]
            results, _ = self.prover.check(self.base, circuit, pairs, "point", quick=True)
            self.refuted.extend((label, label[1], results[label]) for label, *_ in pairs if results[label] != "proved")
            roots = [label[1] for label, *_ in pairs if results[label] == "proved"]
        exact_roots = [net for net in roots if net in exact]
        complement_roots = [net for net in roots if net in complement]
        if not exact_roots:
            raise NoPoint("point %s has no base net of its own polarity (%d of the other)" % (point, len(complement_roots)))
        self.points.append((point, exact_roots, complement_roots, source))
        first = exact_roots[0]
        for net in roots:
            self.taint(net)
        self.old[local] = self.redrive(first)
        self.proof_pairs.append((("point", point), ("net", self.old[local]), source, inverted))
        self.bound[local] = first
        # Other copies of the point lose their drivers. A copy of the other polarity is driven by
        # an inverter of the rectified net, and the loads of a copy of the same polarity move to
        # that net. The router stops on a driver left alone on a net (DRT-0222), so each old
        # driver is taken off its net.
        inverse = None
        for net in exact_roots[1:] + complement_roots:
            self.redrive(net)
            if net in complement_roots:
                if inverse is None:
                    inverse = net
                    self.add_cell("INVx1_ASAP7_75t_L", {"A": first}, {"Y": net}, "copy")
                    continue
                source_net = inverse
            else:
                source_net = first
            for instance, pin in list(self.base.loads.get(net, [])):
                if instance not in self.base.pins_of or self.base.pins_of[instance][2].get(pin) != net:
                    raise SystemExit("copy %s of %s feeds %s/%s, which cannot be reconnected" % (net, point, instance, pin))
                self.reconnect(instance, pin, source_net)

    def rectify_input(self, register, local):
        # the register's D pin moves to the new net, and its old net stays with its other loads
        endpoint = self.base.endpoints["register:" + register]
        output = self.fresh("patch")
        self.old[local] = endpoint[2]["D"]
        self.reconnect(endpoint[1], "D", output)
        self.bound[local] = output
        self.points.append(("d:" + register, [self.old[local]], [], ("direct", self.old[local])))

    def cell(self, local, master, pins):
        cell = self.liberty.get(master)
        if cell is None:
            raise SystemExit("cell %s is not in the libraries" % master)
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if len(outputs) != 1:
            raise SystemExit("cell %s has %d outputs" % (master, len(outputs)))
        inputs = {}
        for pin, reference in pins.items():
            if pin not in cell["pins"] or cell["pins"][pin]["direction"] != "input":
                raise SystemExit("cell %s has no input %s" % (master, pin))
            inputs[pin] = self.resolve(reference)
        missing = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input" and pin not in inputs)
        if missing:
            raise SystemExit("cell %s for %s leaves %s open" % (master, local, " ".join(missing)))
        output = self.bound.get(local)
        if output is None and self.reuse:
            # a base net of the same function over the same inputs serves instead of a new cell
            words = {pin: self.word(net) for pin, net in inputs.items()}
            if all(word is not None for word in words.values()):
                function = function_code(cell["pins"][outputs[0]]["function"])
                word = eval(function, {"M": self.mask, "v": words}) & self.mask
                found = self.search(word, ("cell", master, inputs), local)
                if found is not None:
                    self.bound[local] = found
                    self.reused.append((local, master, found))
                    return
                other = self.search(self.mask ^ word, ("cell", "INVx1_ASAP7_75t_L", {"A": self.temporary_gate(master, inputs)}), local)
                if other is not None:
                    output = self.fresh("patch")
                    self.add_cell("INVx1_ASAP7_75t_L", {"A": other}, {"Y": output}, "inverter")
                    self.inverse[output] = other
                    self.bound[local] = output
                    self.reused.append((local, master, "!" + other))
                    return
        if output is None:
            output = self.fresh("patch")
            self.bound[local] = output
        elif output in self.base.driver:
            raise SystemExit("%s is driven already" % local)
        self.add_cell(master, inputs, {outputs[0]: output}, "patch")

    def signal(self, name, master, pins):
        cell = self.liberty.get(master)
        if cell is None:
            raise SystemExit("cell %s is not in the libraries" % master)
        output = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"][0]
        variables = {}
        for pin, reference in pins.items():
            inverted = reference.startswith("!")
            word, _ = self.wanted(reference[1:] if inverted else reference)
            variables[pin] = word ^ self.mask if inverted else word
        self.signal_lines[name] = (master, pins)
        self.signals[name] = eval(function_code(cell["pins"][output]["function"]), {"M": self.mask, "v": variables}) & self.mask

    def register(self, name, master, like, pins):
        instance = self.revised.registers.get(name)
        if instance is None:
            raise SystemExit("register %s is not in the revised netlist" % name)
        if name in self.base.registers:
            raise SystemExit("register %s is in the base already" % name)
        cell = self.liberty[master]
        output_pin = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"][0]
        group = self.clock_group(like)
        local = pins.pop(output_pin)
        # inputs are joined once every line has run, because they may read the register itself
        inputs = {}
        self.deferred.append((instance, inputs, pins))
        output = self.fresh("register")
        self.bound[local] = output
        self.base.cuts[output] = ("register", name, cell["ff"]["state"], cell["pins"][output_pin]["function"])
        self.base.driver[output] = (instance, output_pin)
        self.base.registers[name] = instance
        self.base.endpoints["register:" + name] = ("function", instance, inputs, function_code(cell["ff"]["next"]))
        self.base.pins_of[instance] = (instance, master, inputs, {output_pin: output}, None)
        self.edits.append(("register", instance, master, group, inputs, output_pin, output))
        self.groups[instance] = self.group
        self.new_registers.append(name)

    def clock_group(self, like):
        instance = self.base.registers.get(like)
        if instance is None:
            raise SystemExit("register %s is not in the base" % like)
        net = self.base.endpoints["register:" + like][2].get("CLK")
        for _ in range(64):
            cut = self.base.cuts.get(net)
            if cut is not None:
                if cut[0] == "clock":
                    return cut[1]
                if cut[0] == "port":
                    return "port:" + cut[1]
                break
            gate = self.driver_gate(net)
            if gate is None or len(gate[2]) != 1:
                break
            net = list(gate[2].values())[0]
        raise SystemExit("the clock of %s is neither a port nor a clock gate" % like)

    def apply(self, spec):
        for number, fields in spec.lines:
            pins = dict(item.split("=", 1) for item in fields if "=" in item)
            condition = pins.pop("when", None)
            if condition is not None:
                local, indices = condition.split(":")
                if str(self.choice.get(local)) not in indices.split(","):
                    continue
            words = [item for item in fields if "=" not in item]
            if words[0] == "rectify":
                self.rectify(words[1], words[2])
            elif words[0] == "cell":
                self.cell(words[1], words[2], pins)
            elif words[0] == "signal":
                self.signal(words[1], words[2], pins)
            elif words[0] == "group":
                self.group = words[1]
            elif words[0] == "alias":
                self.bound[words[1]] = self.resolve(words[2])
            else:
                self.register(words[1], words[2], words[3], pins)
        for instance, inputs, pins in self.deferred:
            for pin, reference in pins.items():
                net = self.resolve(reference)
                inputs[pin] = net
                self.base.loads[net].append((instance, pin))


def write_script(path, rectifier):
    def braces(text):
        return "{%s}" % text

    used = set()
    for edit in rectifier.edits:
        if edit[0] == "cell":
            used.update(edit[3].values())
        elif edit[0] == "register":
            used.update(edit[4].values())
            used.add(edit[6])
    created = set()
    with open(path, "w") as handle:
        for edit in rectifier.edits:
            nets = []
            if edit[0] == "cell":
                nets = edit[3].values()
            elif edit[0] == "register":
                nets = list(edit[4].values()) + [edit[6]]
            elif edit[0] == "move" and edit[3] in used:
                nets = [edit[3]]
            elif edit[0] == "reconnect":
                nets = [edit[3]]
            for net in nets:
                if net.startswith("eco_net_") and net not in created:
                    created.add(net)
                    handle.write("eco_net %s\n" % net)
        for edit in rectifier.edits:
            if edit[0] == "move":
                if edit[3] in used:
                    handle.write("eco_move %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3])))
                else:
                    handle.write("eco_disconnect %s %s\n" % (braces(edit[1]), edit[2]))
        for edit in rectifier.edits:
            if edit[0] == "register":
                pins = {**edit[4], edit[5]: edit[6]}
                handle.write("eco_register %s %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3]),
                                                            braces(" ".join("%s %s" % (pin, braces(net)) for pin, net in sorted(pins.items())))))
        for edit in rectifier.edits:
            if edit[0] == "cell":
                handle.write("eco_cell %s %s %s\n" % (edit[1], edit[2],
                                                      braces(" ".join("%s %s" % (pin, braces(net)) for pin, net in sorted(edit[3].items())))))
        for edit in rectifier.edits:
            if edit[0] == "reconnect":
                handle.write("eco_reconnect %s %s %s\n" % (braces(edit[1]), edit[2], braces(edit[3])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--bits", type=int, default=1024)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--proofs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--no-reuse", action="store_true")
    parser.add_argument("--scope", choices=("all", "patch"), default="all")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    base = Circuit(Netlist(arguments.base, liberty), liberty)
    probe = Circuit(Netlist(arguments.probe, liberty), liberty)
    revised = Circuit(Netlist(arguments.revised, liberty), liberty)
    revised.gate_of = {gate[0]: gate for gate in revised.gates}
    print("base: %d gates, %d registers; probe: %d gates; revised: %d gates, %d registers" % (
        len(base.gates), len(base.registers), len(probe.gates), len(revised.gates), len(revised.registers)), flush=True)

    # endpoints that the revision changes, from simulation of the unpatched base
    base_endpoints, _ = signatures(base, arguments.bits, held)
    revised_endpoints, _ = signatures(revised, arguments.bits, held)
    changed, missing = compare_endpoints(base, revised, base_endpoints, revised_endpoints)
    print("endpoints changed %d, new registers %d" % (len(changed), len(missing)), flush=True)

    os.makedirs(arguments.proofs, exist_ok=True)
    prover = Prover(arguments.proofs, held, arguments.threads)
    rectifier = Rectifier(base, probe, revised, liberty, held, arguments.bits)
    rectifier.prover = prover
    rectifier.reuse = not arguments.no_reuse
    rectifier.apply(Spec(arguments.spec))
    print("patch: %d cells, %d registers, %d points rectified, %d base nets reused for patch cells" % (
        sum(1 for edit in rectifier.edits if edit[0] == "cell"), len(rectifier.new_registers),
        len(rectifier.points), len(rectifier.reused)), flush=True)
    base.order_gates()
    still = sorted(set(missing) - {"register:" + name for name in rectifier.new_registers})
    if still:
        raise SystemExit("the spec adds no register for %s" % " ".join(still))

    # the base nets that stand for probed signals, then every endpoint of the patched base
    pairs = []
    for reference, net, inverted, source in rectifier.resolved:
        # a signal behind a rectified point carries the revised function on purpose
        if source[0] == "probe" and net not in rectifier.tainted:
            pairs.append((("reference", reference), ("net", net), ("net", source[1]), inverted != reference.startswith("!")))
    for label, base_item, source, inverted in rectifier.proof_pairs:
        if source[0] == "probe":
            pairs.append((label, base_item, ("net", source[1]), inverted))
    results, _ = prover.check(base, probe, pairs, "points")
    failed_points = [label for label, *_ in pairs if results[label] != "proved"]
    print("points proved %d of %d" % (len(pairs) - len(failed_points), len(pairs)), flush=True)
    for label in failed_points:
        print("  %s %s %s" % (results[label], label[0], label[1]))

    pairs = endpoint_pairs(base, revised)
    if arguments.scope == "patch":
        near = patch_fanout(base, rectifier) | {base_key for key, base_key in changed}
        pairs = [pair for pair in pairs if pair[0][1] in near]
        print("endpoints behind the patch %d" % len(pairs), flush=True)
    results, counterexamples = prover.check(base, revised, pairs, "endpoints")
    failed = sorted(label for label, *_ in pairs if results[label] != "proved")
    print("endpoints proved %d of %d, %d failed, %d undecided" % (
        len(pairs) - len(failed), len(pairs), sum(1 for label in failed if results[label] == "failed"),
        sum(1 for label in failed if results[label] == "undecided")), flush=True)
    for label in failed[:40]:
        print("  %s %s" % (results[label], label[0]))

    # the endpoints that the revision changes, proved on the unpatched base behind the patch
    original = Circuit(Netlist(arguments.base, liberty), liberty)
    original.gate_of = {gate[0]: gate for gate in original.gates}
    near = patch_fanout(base, rectifier) | {base_key for key, base_key in changed}
    before = [pair for pair in endpoint_pairs(original, revised) if pair[0][1] in near]
    before_results, _ = prover.check(original, revised, before, "unpatched", quick=True)
    changed = sorted(label for label, *_ in before if before_results[label] != "proved")
    print("endpoints that the revision changes %d (%d of them undecided on the unpatched base)" % (
        len(changed), sum(1 for label in changed if before_results[label] == "undecided")), flush=True)

    undecided = [label for label in changed if before_results[label] == "undecided"]
    write_report(arguments.report, rectifier, changed, undecided, pairs, failed, results, failed_points)
    write_script(arguments.script, rectifier)
    if arguments.netlist:
        clock_nets = {"port:" + port: port for port in base.netlist.inputs}
        for gate, instances in base.clock_gates.items():
            clock_nets[gate] = base.netlist.insts[instances[0]][1]["GCLK"][0]
        write_netlist(arguments.netlist, base, rectifier, clock_nets)
    if failed or failed_points:
        raise SystemExit("the patch is not proved")


def patch_fanout(base, rectifier):
    # endpoints whose cone holds a net that the patch drives, moves or connects
    nets = set()
    for edit in rectifier.edits:
        if edit[0] == "cell":
            master = rectifier.liberty[edit[2]]
            nets.update(net for pin, net in edit[3].items() if master["pins"][pin]["direction"] == "output")
        elif edit[0] == "register":
            nets.add(edit[6])
    reconnected = {edit[1] for edit in rectifier.edits if edit[0] == "reconnect"}
    loads = defaultdict(list)
    for gate in base.gates:
        for net in gate[2].values():
            loads[net].append(gate)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for gate in loads.get(net, []):
            for other in gate[3].values():
                if other not in nets:
                    nets.add(other)
                    stack.append(other)
    keys = set()
    for key, endpoint in base.endpoints.items():
        inputs = [endpoint[1]] if endpoint[0] == "net" else list(endpoint[2].values())
        if any(net in nets for net in inputs) or endpoint[1] in reconnected:
            keys.add(key)
    return keys


def write_report(path, rectifier, changed, undecided, pairs, failed, results, failed_points):
    cells = [edit for edit in rectifier.edits if edit[0] == "cell"]
    registers = [edit for edit in rectifier.edits if edit[0] == "register"]
    moves = [edit for edit in rectifier.edits if edit[0] == "move"]
    by_master = defaultdict(int)
    by_origin = defaultdict(int)
    for edit in cells + registers:
        by_master[edit[2]] += 1
    for edit in cells:
        by_origin[edit[4]] += 1
    touched = set()
    for edit in cells:
        touched.update(edit[3].values())
    for edit in registers:
        touched.update(edit[4].values())
        touched.add(edit[6])
    for edit in moves:
        touched.add(edit[3])

    # a changed endpoint whose own pins keep their nets changes through the rectified points alone
    own = set()
    for edit in rectifier.edits:
        if edit[0] == "reconnect":
            own.add(edit[1])
    through_points = [key for key, base_key in changed
                      if rectifier.base.endpoints[base_key][0] != "function" or rectifier.base.endpoints[base_key][1] not in own]
    with open(path, "w") as handle:
        handle.write("endpoints_changed %d\n" % len(changed))
        handle.write("endpoints_changed_undecided %d\n" % len(undecided))
        handle.write("endpoints_changed_through_points %d\n" % len(through_points))
        handle.write("registers_added %d\n" % len(registers))
        handle.write("logic_cells_added %d\n" % len(cells))
        handle.write("cells_added %d\n" % (len(cells) + len(registers)))
        handle.write("points_rectified %d\n" % len(rectifier.points))
        handle.write("drivers_moved %d\n" % len(moves))
        handle.write("nets_touched %d\n" % len(touched))
        handle.write("endpoints_proved %d\n" % (len(pairs) - len(failed)))
        handle.write("endpoints_not_proved %d\n" % len(failed))
        handle.write("points_not_proved %d\n" % len(failed_points))
        handle.write("\ncells added by type\n")
        for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
            handle.write("  %-28s %d\n" % (master, count))
        handle.write("\ncells added by use\n")
        for origin, count in sorted(by_origin.items()):
            handle.write("  %-28s %d\n" % (origin, count))
        handle.write("\ncells added by function\n")
        by_group = defaultdict(lambda: [0, 0])
        for edit in cells + registers:
            by_group[rectifier.groups.get(edit[1], "patch")][0 if edit[0] == "cell" else 1] += 1
        for group, (logic, flops) in by_group.items():
            handle.write("  %-28s %d logic, %d registers\n" % (group, logic, flops))
        handle.write("\nbase nets that serve as patch cells\n")
        for local, master, net in rectifier.reused:
            handle.write("  %s (%s) on %s\n" % (local, master, net))
        handle.write("\nrectified points\n")
        for point, exact, complement, source in rectifier.points:
            handle.write("  %s on %s%s\n" % (point, " ".join(exact), "".join(" !" + net for net in complement)))
        handle.write("\nsignals found in the base\n")
        for reference, net, inverted, source in rectifier.resolved:
            handle.write("  %s on %s%s\n" % (reference, "!" if inverted else "", net))
        handle.write("\nregisters added\n")
        for edit in registers:
            handle.write("  %s %s clock %s\n" % (edit[1], edit[2], edit[3]))
        handle.write("\nendpoints not proved\n")
        for label in failed:
            handle.write("  %s %s\n" % (results[label], label[0]))
        handle.write("\nchanged endpoints\n")
        for key, base_key in sorted(changed):
            handle.write("  %s\n" % key)


if __name__ == "__main__":
    main()
