#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Cells whose outputs start a cone and whose inputs end one. Tie cells from hilomap are
# constants, but the revision ties are kept cells and count as named leaves.
SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_slgcp|sg13g2_lgcp|sg13g2_IOPad|RM_IHPSG13)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REVISION = "u_core.u_registers.u_revision."


# Cones are compared by their values under random patterns of their leaves, since two syntheses map
# the same function to different gates.
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


def pattern(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    value = b""
    counter = 0
    while len(value) * 8 < PATTERNS:
        value += hashlib.sha256(seed + counter.to_bytes(4, "big")).digest()
        counter += 1
    return int.from_bytes(value, "big") & MASK


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin and "IQ" not in match.group(1):
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                FUNCTIONS[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return directions


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        expression = expression[1:]
    return re.sub(r"\s+", "", expression)


def register_name(instance):
    # Yosys adds the flop kind after a dollar sign, and it can differ between two syntheses.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = [net_name(bit) for bit in left.strip().strip("{}").split(",")]
            right_bits = [net_name(bit) for bit in right.strip().strip("{}").split(",")]
            for left_bit, right_bit in zip(left_bits, right_bits):
                aliases[left_bit] = right_bit
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco cones: FAIL unparsed statement in {path}: {statement[:120]}")
        kind, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit for bit in expression.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif expression:
                pins[pin] = net_name(expression)
        instances[net_name(name)] = (kind, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.aliases = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (kind, pins) in self.instances.items():
            if kind not in directions:
                sys.exit(f"eco cones: FAIL no Liberty cell {kind} for {name}")
            for pin, net in pins.items():
                net = self.resolve(net)
                direction = directions[kind].get(pin.split("[")[0])
                if direction is None:
                    sys.exit(f"eco cones: FAIL pin {kind}/{pin} not in Liberty")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}
        self.leaf_ids = {}
        self.by_leaf_id = {}
        self.common = set()

    def named_leaves(self):
        return {register_name(name) for name in self.instances
                if self.is_leaf(name) and not re.fullmatch(r"_\d+_", name)}

    def leaf_id(self, instance):
        """A register's name, or for a cell that synthesis named by number (a leaf clock gate), its kind
        and the cones of its inputs."""
        if instance in self.leaf_ids:
            return self.leaf_ids[instance]
        if not re.fullmatch(r"_\d+_", instance):
            identity = register_name(instance)
        else:
            kind, pins = self.instances[instance]
            inputs = sorted((pin, self.signature(net)) for pin, net in pins.items()
                            if self.directions[kind][pin.split("[")[0]] != "output")
            # Two gates can share an enable function, so the first register that each drives in both
            # netlists tells them apart.
            loads = sorted(register_name(other) for pin, net in pins.items() if self.directions[kind][pin.split("[")[0]] == "output"
                           for other, _ in self.loads.get(self.resolve(net), [])
                           if register_name(other) in self.common)
            identity = "auto:" + hashlib.sha1(repr((kind, [(pin, hex(value)) for pin, value in inputs])).encode()).hexdigest()
            identity += ":" + (loads[0] if loads else "")
        if identity in self.by_leaf_id and self.by_leaf_id[identity] != instance:
            sys.exit(f"eco cones: FAIL {instance} and {self.by_leaf_id[identity]} cannot be told apart")
        self.leaf_ids[instance] = identity
        self.by_leaf_id[identity] = instance
        return identity

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_leaf(self, instance):
        kind = self.instances[instance][0]
        return bool(SEQUENTIAL.match(kind)) or (TIE.match(kind) and instance.startswith(REVISION))

    def leaf_of(self, net):
        """The cone input that a net is: a named leaf pin, a constant, or a port."""
        net = self.resolve(net)
        if re.fullmatch(r"1'[hb][01]", net):
            return ("constant", int(net[-1]))
        if net not in self.driver:
            return ("port", net)
        instance, pin = self.driver[net]
        kind = self.instances[instance][0]
        if self.is_leaf(instance):
            return ("leaf", self.leaf_id(instance), pin)
        if TIE.match(kind):
            return ("constant", 1 if kind.endswith("hi") else 0)
        return None

    def signature(self, net):
        """The net's values under the random patterns of the cone's leaves."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.signatures[current] = pattern(leaf)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            kind, pins = self.instances[instance]
            inputs = {name: self.resolve(value) for name, value in pins.items()
                      if self.directions[kind][name.split("[")[0]] != "output"}
            waiting = [value for value in inputs.values() if value not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if (kind, pin) not in FUNCTIONS:
                sys.exit(f"eco cones: FAIL no function for {kind}/{pin}")
            values = {name: self.signatures[value] for name, value in inputs.items()}
            self.signatures[current] = eval(FUNCTIONS[(kind, pin)], {}, values) & MASK
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Input pins of every leaf cell, by register name."""
        result = {}
        for name, (kind, pins) in self.instances.items():
            if not self.is_leaf(name):
                continue
            for pin, net in pins.items():
                if self.directions[kind][pin.split("[")[0]] != "output":
                    result[(self.leaf_id(name), pin)] = (name, net)
        return result

    def cone(self, net):
        """The combinational gates behind a net, inputs first."""
        order = []
        seen = set()
        stack = [(self.resolve(net), False)]
        while stack:
            current, expanded = stack.pop()
            if self.leaf_of(current) is not None:
                continue
            instance, _ = self.driver[current]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((current, True))
            kind, pins = self.instances[instance]
            for name, value in pins.items():
                if self.directions[kind][name.split("[")[0]] != "output":
                    stack.append((self.resolve(value), False))
        return order


def tcl_source(source):
    if "net" in source:
        return ["net", source["net"]]
    if "constant" in source:
        return ["constant", str(source["constant"])]
    return ["leaf", source["leaf"], source["pin"]]


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_list(item) if isinstance(item, list) else tcl_word(item) for item in items).join("{}")


def write_tcl(result, path):
    lines = ["# Generated by flow/scripts/eco_cones.py from the two netlists"]
    cells = [[cell["name"], cell["master"], [[pin] + (["siblings", value["siblings"]] if "siblings" in value
                                                      else ["constant", str(value["constant"])])
                                               for pin, value in sorted(cell["pins"].items())]]
             for cell in result["new_cells"]]
    lines.append("set eco_new_cells " + tcl_list(cells))
    gates = [[gate["name"], gate["master"], [[pin] + tcl_source(source) for pin, source in sorted(gate["inputs"].items())],
              [[pin, net] for pin, net in sorted(gate["outputs"].items())]] for gate in result["gates"]]
    lines.append("set eco_gates " + tcl_list(gates))
    roots = [[root["instance"], root["pin"]] + tcl_source(root["source"]) for root in result["endpoints"]]
    lines.append("set eco_endpoints " + tcl_list(roots))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same lists for the layout session")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    print("eco cones: reading the netlists")
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old.common = new.common = old.named_leaves() & new.named_leaves()
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_leaves = {old.leaf_id(name) for name in old.instances if old.is_leaf(name)}

    # compare every endpoint's cone
    changed = []
    for key, (instance, net) in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append((key, instance, net, "new"))
        elif new.signature(net) != old.signature(old_endpoints[key][1]):
            changed.append((key, instance, net, "changed"))
    removed = sorted(f"{old.by_leaf_id[name]}/{pin}" for name, pin in old_endpoints if (name, pin) not in new_endpoints)
    for name in removed:
        print(f"eco cones: release endpoint {name} is not in the patched netlist and stays as it is")

    # new leaf cells, and where their clock and reset come from
    new_cells = []
    for name, (kind, pins) in sorted(new.instances.items()):
        if not new.is_leaf(name) or new.leaf_id(name) in old_leaves:
            continue
        if new.leaf_id(name).startswith("auto:"):
            sys.exit(f"eco cones: FAIL new cell {name} has no name to keep")
        cell = {"name": name, "master": kind, "pins": {}}

        def nearness(other):
            return (other.split(".")[:-1] != name.split(".")[:-1], other)

        def sharing(pin):
            net = pins.get(pin)
            if net is None:
                return []
            return [old.by_leaf_id[new.leaf_id(other)] for other, other_pin in new.loads.get(new.resolve(net), [])
                    if other_pin == pin and new.leaf_id(other) in old_leaves]

        # Take the clock, and the reset where there is one, from a release register on the same
        # nets, so that a new flop joins the leaf of its own clock gate.
        if "CLK" in pins:
            clock = sharing("CLK")
            if not clock:
                sys.exit(f"eco cones: FAIL no release register shares the clock of {name}")
            reset_leaf = new.leaf_of(pins["RESET_B"]) if "RESET_B" in pins else None
            if reset_leaf is not None and reset_leaf[0] == "constant":
                candidates = sorted(clock, key=nearness)
                cell["pins"]["RESET_B"] = {"constant": reset_leaf[1]}
            else:
                reset = set(sharing("RESET_B"))
                candidates = sorted(set(clock) & reset, key=nearness)
                if not candidates:
                    sys.exit(f"eco cones: FAIL no release register shares the clock and reset of {name}")
                cell["pins"]["RESET_B"] = {"siblings": candidates}
            cell["pins"]["CLK"] = {"siblings": candidates}
        new_cells.append(cell)

    # gates to copy, with their inputs
    gates = {}
    nets = {}
    roots = []

    def reference(net):
        leaf = new.leaf_of(net)
        if leaf is None:
            nets.setdefault(new.resolve(net), f"eco_net_{len(nets)}")
            return {"net": nets[new.resolve(net)]}
        if leaf[0] == "leaf":
            if leaf[1] in old.by_leaf_id:
                return {"leaf": old.by_leaf_id[leaf[1]], "pin": leaf[2]}
            return {"leaf": new.by_leaf_id[leaf[1]], "pin": leaf[2], "new": True}
        if leaf[0] == "constant":
            return {"constant": leaf[1]}
        sys.exit(f"eco cones: FAIL cone input {net} is a port without a pad")

    for (register, pin), instance, net, why in changed:
        if pin in ("CLK", "RESET_B") and why == "new":
            continue
        for gate in new.cone(net):
            if gate in gates:
                continue
            kind, pins = new.instances[gate]
            entry = {"master": kind, "inputs": {}, "outputs": {}}
            for gate_pin, value in sorted(pins.items()):
                if new.directions[kind][gate_pin] == "output":
                    entry["outputs"][gate_pin] = reference(value)["net"]
                else:
                    entry["inputs"][gate_pin] = reference(value)
            gates[gate] = entry
        target = old.by_leaf_id[register] if why == "changed" else new.by_leaf_id[register]
        roots.append({"instance": target, "pin": pin, "why": why, "source": reference(net)})

    # Leave out the buffers that mapping added, as the release's floorplan step removes them.
    through = {}
    for name, entry in gates.items():
        if entry["master"].startswith("sg13g2_buf_"):
            (output,) = entry["outputs"].values()
            through[output] = entry["inputs"]["A"]

    def bypass(source):
        while "net" in source and source["net"] in through:
            source = through[source["net"]]
        return source

    gates = {name: entry for name, entry in gates.items() if not entry["master"].startswith("sg13g2_buf_")}
    for entry in gates.values():
        entry["inputs"] = {pin: bypass(source) for pin, source in entry["inputs"].items()}
    for root in roots:
        root["source"] = bypass(root["source"])
    print(f"eco cones: {len(through)} buffers left out")

    result = {
        "endpoints": roots,
        "new_cells": new_cells,
        "gates": [dict(name=f"eco_gate_{index}", synth=name, **entry) for index, (name, entry) in enumerate(gates.items())],
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    if args.tcl:
        write_tcl(result, args.tcl)
    kinds = {}
    for entry in gates.values():
        kinds[entry["master"]] = kinds.get(entry["master"], 0) + 1
    print(f"eco cones: {len(roots)} endpoints changed or new, {len(new_cells)} new leaf cells, {len(gates)} gates to copy")
    for root in roots:
        print(f"eco cones:   {root['why']:8s} {root['instance']}/{root['pin']}")
    print("eco cones: gates by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
