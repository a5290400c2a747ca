# Share of clock-gated flip-flops

import argparse
import collections
import os
import re
import sys

from check_common import CheckError, read_used_spares, spare_faults

TARGET_PERCENT = 92.0
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
# The bond pads have no timing view and only join the pad cells' pad pins.
NO_VIEW_CELLS = ("bondpad_70x70",)
PDK_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LIBERTY = [
    f"{PDK_LIB}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK_LIB}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{PDK_LIB}/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib",
]


def fail(text):
    print(f"check_clock_gating: FAIL {text}")
    sys.exit(1)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse_group(tokens, position):
    # return (attributes, children, next position) of the group body after its "{"
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, children, position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            # Some kit views end a simple attribute at the line end without a semicolon.
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group_attributes, group_children, position = parse_group(tokens, position + 1)
                children.append((name, arguments, group_attributes, group_children))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise ValueError(f"unexpected Liberty token {token!r}")
    raise ValueError("Liberty file ends inside a group")


def read_liberty(path, cells):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path} is not a Liberty library")
    start = tokens.index("{")
    _, children, _ = parse_group(tokens, start + 1)
    count = 0
    for kind, arguments, attributes, body in children:
        if kind != "cell" or not arguments:
            continue
        cell = {"pins": {}, "functions": {}, "clock_pin": None,
                "gate": "clock_gating_integrated_cell" in attributes,
                "pad": attributes.get("pad_cell") == "true"}
        for child_kind, child_arguments, child_attributes, child_body in body:
            if child_kind in ("pin", "bus") and child_arguments:
                cell["pins"][child_arguments[0]] = child_attributes.get("direction", "").strip('"')
                if "function" in child_attributes:
                    cell["functions"][child_arguments[0]] = child_attributes["function"].replace(" ", "")
            elif child_kind == "ff":
                cell["clock_pin"] = child_attributes.get("clocked_on", "").strip('"')
        cells[arguments[0]] = cell
        count += 1
    return count


def is_buffer(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["pad"] or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[()\s]", "", cell["functions"].get(outputs[0], ""))
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]", re.S)


def verilog_tokens(text):
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot parse netlist text {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        yield token[1:] if token.startswith("\\") else token
    if position != len(text):
        raise ValueError(f"cannot parse netlist text {text[position:position + 40]!r}")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = list(verilog_tokens(handle.read()))
        self.position = 0
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.ports = set()
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r} and read {token!r} near token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def bits(self):
        # read one expression and return its bits, most significant first
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        if re.match(r"\d+'", token):
            return [f"const:{token}"]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        width = self.widths.get(token)
        if width is None:
            return [token]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if width is not None:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports.update(self.bits_of(name))
            if self.take() == ";":
                return

    def bits_of(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self):
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while self.peek() != "endmodule":
            token = self.take()
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} near token {self.position}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                cell = token
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.bits() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((cell, name, connections))
        self.take("endmodule")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# check

def main():
    parser = argparse.ArgumentParser(description="share of flip-flops behind a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's typical views)")
    parser.add_argument("--groups", type=int, default=8, help="ungated groups to print")
    parser.add_argument("--used-spares", help="spare cells that the ECO connected, one name a line")
    arguments = parser.parse_args()
    try:
        used = read_used_spares(arguments.used_spares)
    except CheckError as error:
        fail(str(error))
    if arguments.used_spares:
        print(f"check_clock_gating: {len(used)} used spares listed in {arguments.used_spares}")

    # read the libraries
    cells = {}
    for path in arguments.liberty or DEFAULT_LIBERTY:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        try:
            count = read_liberty(path, cells)
        except ValueError as error:
            fail(f"{path}: {error}")
        print(f"check_clock_gating: {count} cells from {path}")
    for gate in GATE_CELLS:
        if gate not in cells or not cells[gate]["gate"]:
            fail(f"{gate} is not a clock gate in the Liberty files")

    # read the netlist
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    print(f"check_clock_gating: reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        fail(f"{arguments.netlist}: {error}")
    print(f"  {len(netlist.instances)} instances, {len(netlist.aliases)} assigned bits")

    # find each net's driver
    drivers = {}
    flops = []
    spares = 0
    unknown = collections.Counter()
    for cell_name, name, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            if connections and cell_name not in NO_VIEW_CELLS:
                unknown[cell_name] += 1
            continue
        for pin, nets in connections.items():
            if pin not in cell["pins"]:
                fail(f"{name} ({cell_name}) has no pin {pin} in its Liberty")
            if cell["pins"][pin] == "output":
                for net in nets:
                    drivers[netlist.resolve(net)] = (name, cell_name, pin)
        if cell["clock_pin"] and name.startswith("spare_") and name not in used:
            spares += 1
            continue
        if cell["clock_pin"]:
            if cell["clock_pin"] not in connections or len(connections[cell["clock_pin"]]) != 1:
                fail(f"flip-flop {name} ({cell_name}) has no clock net on {cell['clock_pin']}")
            flops.append((name, cell_name, connections[cell["clock_pin"]][0]))
    if unknown:
        fail(f"cells with no Liberty view: {dict(unknown)}")

    # only the spares that the ECO connected may drive a net
    loads = collections.Counter()
    for cell_name, name, connections in netlist.instances:
        for pin, nets in connections.items():
            if cell_name in cells and cells[cell_name]["pins"].get(pin) == "input":
                loads.update(netlist.resolve(net) for net in nets)
    spare_names = []
    driving = []
    for cell_name, name, connections in netlist.instances:
        if not name.startswith("spare_"):
            continue
        spare_names.append(name)
        for pin, nets in connections.items():
            if cells[cell_name]["pins"][pin] == "output":
                driving += [(name, pin, net, loads[netlist.resolve(net)]) for net in nets]
    for name, pin, net, count in driving:
        if name in used:
            print(f"  used spare {name} pin {pin} drives {net} ({count} loads)")
    faults = spare_faults(spare_names, driving, used)
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in the spare cells")
    if not flops:
        fail("no flip-flops in the netlist")
    inputs = {name: next(pin for pin, direction in cells[cell]["pins"].items() if direction == "input")
              for cell, name, _ in netlist.instances if cell in cells and is_buffer(cells[cell])}
    connections_of = {name: connections for _, name, connections in netlist.instances}

    # trace each clock net back through buffers and inverters
    gated = 0
    gates_used = collections.Counter()
    ungated = collections.defaultdict(list)
    for name, cell_name, net in flops:
        net = netlist.resolve(net)
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None or driver[0] not in inputs:
                break
            net = netlist.resolve(connections_of[driver[0]][inputs[driver[0]]][0])
        else:
            fail(f"clock of {name} loops through buffers")
        if driver is not None and driver[1] in GATE_CELLS:
            gated += 1
            gates_used[driver[0]] += 1
        elif driver is None:
            root = f"port {net}" if net in netlist.ports else f"undriven net {net}"
            ungated[root].append(name)
        else:
            ungated[f"{driver[0]}/{driver[2]} ({driver[1]})"].append(name)

    # report the share
    total = len(flops)
    share = 100.0 * gated / total
    print(f"  {spares} spare flip-flops (spare_*) left out, their clock pins tied")
    print(f"  {total} flip-flops, {gated} behind {len(gates_used)} clock gates, {total - gated} ungated")
    print(f"  largest ungated groups, by clock root")
    for root, names in sorted(ungated.items(), key=lambda item: -len(item[1]))[:arguments.groups]:
        modules = collections.Counter(".".join(name.split(".")[:2]) if "." in name else "(top)" for name in names)
        listed = ", ".join(f"{module} {count}" for module, count in modules.most_common(3))
        print(f"    {len(names):6d}  {root}: {listed}")
    print(f"  largest gated groups")
    for gate, count in gates_used.most_common(5):
        print(f"    {count:6d}  {gate}")
    verdict = "pass" if share >= TARGET_PERCENT else "FAIL"
    print(f"check_clock_gating: {verdict} {share:.1f}% of flip-flops gated, target at least {TARGET_PERCENT:.0f}%")
    sys.exit(0 if share >= TARGET_PERCENT else 1)


if __name__ == "__main__":
    main()
