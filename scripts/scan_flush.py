#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import random
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, progress, read_used_spares, run, run_check, spare_faults  # noqa: E402
from sim_models import netlist_from_database, write_cell_models  # noqa: E402

say = progress("scan_flush")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_MODELS = [KIT / f"sg13g2_sram/verilog/{MACRO}.v", KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
STAGES = ["final", "route", "grt", "cts", "place", "global_place"]
CHAIN_COUNT = 4
PERIOD_NS = 50.0
PATTERN_BITS = 96
Q_DELAY_NS = 0.1


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("flop", "latch"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, position, kind, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
        members.append((kind, instance))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def find_inputs(build):
    chain_file = build / "chains.txt"
    if not chain_file.is_file():
        raise CheckError(f"no scan chains yet: {chain_file} is missing, so the flow has not stitched the chains")
    chain_time = chain_file.stat().st_mtime

    # A netlist or database older than the chain file was written before stitching.
    netlist = build / "final.v"
    if netlist.is_file() and netlist.stat().st_mtime >= chain_time:
        return chain_file, netlist, None
    for stage in STAGES:
        database = build / f"{stage}.odb"
        if database.is_file() and database.stat().st_mtime >= chain_time:
            return chain_file, None, database
    raise CheckError(f"no netlist or database in {build} is newer than {chain_file}")


def read_netlist(netlist):
    # instances with their cells and pin nets, escapes removed
    text = Path(netlist).read_text()
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.lstrip("\\") for pin, net in connection.findall(body) if net}
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    aliases = {left.lstrip("\\"): right.lstrip("\\") for left, right in
               re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text, re.M)}
    return cells, pins, ports, aliases


def read_cell_pins(liberty):
    # pin directions of every cell, and the cells that pass one input through, inverted or not
    directions = {}
    kinds = {}
    for block in re.split(r"\n\s*cell\s*\(", Path(liberty).read_text())[1:]:
        cell = block.split(")", 1)[0].strip().strip('"')
        found = []
        for chunk in re.split(r"\bpin\s*\(", block)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
            found.append((name, direction.group(1) if direction else "", function.group(1) if function else ""))
        directions[cell] = {name: direction for name, direction, _ in found}
        inputs = [name for name, direction, _ in found if direction == "input"]
        outputs = [(name, function.replace(" ", "")) for name, direction, function in found if direction == "output"]
        if len(outputs) != 1:
            continue
        function = outputs[0][1]
        if not inputs and function in ("0", "1"):
            kinds[cell] = ("constant", None)
        elif len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
            kinds[cell] = ("buffer", inputs[0])
        elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            kinds[cell] = ("inverter", inputs[0])
    return directions, kinds


def set_spares_aside(cells, pins, directions, used):
    # Take the unused spare cells out of the netlist and list every spare output on a net. The
    # spares that the ECO connected stay as ordinary cells.
    spares = sorted(name for name in cells if name.startswith("spare_"))
    loads = {}
    for name, cell in cells.items():
        if name.startswith("spare_") and name not in used:
            continue
        for pin, net in pins[name].items():
            if directions.get(cell, {}).get(pin) != "output":
                loads[net] = loads.get(net, 0) + 1
    driving = []
    for name in spares:
        cell = cells[name]
        if cell not in directions:
            raise CheckError(f"spare {name} is a {cell}, which the Liberty does not describe")
        for pin, net in pins[name].items():
            if directions[cell].get(pin) == "output":
                driving.append((name, pin, net, loads.get(net, 0)))
    faults = spare_faults(spares, driving, used)
    for name in spares:
        if name not in used:
            del cells[name]
            del pins[name]
    return spares, driving, faults


def trace_scan_enable(cells, pins, ports, aliases, directions, kinds):
    # index the drivers of every net
    drivers = {}
    for name, cell in cells.items():
        for pin, net in pins[name].items():
            if cell.startswith("sg13g2_IOPad"):
                direction = "output" if pin == "p2c" else "input"
            else:
                direction = directions.get(cell, {}).get(pin)
            if direction != "input":
                drivers.setdefault(net, []).append((name, pin))

    # start from the port and the core side of its pad
    if "scan_en" not in ports:
        raise CheckError("the netlist has no scan_en input")
    pads = [name for name, cell in cells.items()
            if cell.startswith("sg13g2_IOPad") and pins[name].get("pad") == "scan_en" and pins[name].get("p2c")]
    reached = {"scan_en": (0, 0)}
    for pad in pads:
        reached[pins[pad]["p2c"]] = (0, 0)
    origin = pads[0] if pads else "the scan_en port"
    failed = {}

    # walk back from every SCE pin
    flops = [name for name, cell in cells.items() if cell.startswith("sg13g2_sdf")]
    faults = []
    deepest = (0, None)
    inverted = 0
    for flop in flops:
        net = pins[flop].get("SCE")
        path = []
        fault = None
        while fault is None and net not in reached:
            if not net:
                fault = "is unconnected"
            elif net in failed:
                fault = failed[net]
            elif re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                fault = f"is tied to {net}"
            elif net in [step[0] for step in path]:
                fault = f"lies on a loop through {net}"
            elif net in aliases:
                path.append((net, 0, 0))
                net = aliases[net]
            elif net.split("[")[0] in ports:
                fault = f"reaches the {net} port"
            elif len(drivers.get(net, [])) != 1:
                fault = f"reaches {net}, which has {len(drivers.get(net, []))} drivers"
            else:
                instance, pin = drivers[net][0]
                kind, input_pin = kinds.get(cells[instance], (None, None))
                if kind == "constant":
                    fault = f"is tied off by {cells[instance]} {instance}"
                elif kind is None:
                    fault = f"comes through {cells[instance]} {instance} (pin {pin})"
                else:
                    path.append((net, 1, int(kind == "inverter")))
                    net = pins[instance].get(input_pin)

        # keep the result of every net on the way, so that each branch is walked once
        if fault is not None:
            for step in path:
                failed[step[0]] = fault
            faults.append((flop, fault))
            continue
        depth, inversions = reached[net]
        for step_net, buffers, inverters in reversed(path):
            depth += buffers
            inversions += inverters
            reached[step_net] = (depth, inversions)
        if inversions % 2:
            faults.append((flop, f"sees {inversions} inverters on the way from scan_en"))
            continue
        inverted += inversions > 0
        if depth > deepest[0] or deepest[1] is None:
            deepest = (depth, flop)

    # report
    for flop, fault in faults[:10]:
        say(f"FAIL SCE of {flop} {fault}")
    if faults:
        raise CheckError(f"{len(faults)} of {len(flops)} scan flops do not take SCE from scan_en through buffers alone")
    if not flops:
        raise CheckError("the netlist has no scan flops to trace")
    found = f"{inverted} of them through an even number of inverters" if inverted else "no inverters"
    say(f"scan enable: {len(flops)} scan flops traced to {origin} through buffers alone, "
        f"deepest {deepest[0]} cells ({deepest[1]}), {found}")
    return len(flops), deepest[0]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def top_module(patterns, macros, cycles):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_top;",
        "  logic clk = 1'b0;",
        "  logic [7:0] in_data = 8'h00;",
        "  wire out_clk;",
        "  wire [23:0] out_data;",
        "  wire out_valid;",
        "  wire out_first;",
        "  wire spi_miso;",
        f"  wire [{max(len(macros) * 2, 1) - 1}:0] enables;",
        "  integer enable_misses = 0;",
        "  integer cycle;",
    ]
    for chain in range(CHAIN_COUNT):
        lines.append(f"  logic [{cycles - 1}:0] pattern{chain} = {cycles}'b{patterns[chain][::-1]};")
        lines.append(f"  logic [{cycles - 1}:0] seen{chain};")
    lines += [
        "",
        "  newburgh_chip dut (",
        "    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),",
        "    .in_clk(1'b0), .in_data(in_data), .in_valid(1'b0), .in_frame(1'b0), .in_ramp(1'b0),",
        "    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), .out_first(out_first),",
        "    .spi_sck(1'b0), .spi_csn(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso)",
        "  );",
        "",
    ]
    if macros:
        for index, name in enumerate(macros):
            lines.append(f"  assign enables[{2 * index}] = dut.{escaped(name)}.A_MEN;")
            lines.append(f"  assign enables[{2 * index + 1}] = dut.{escaped(name)}.A_BIST_MEN;")
    else:
        lines.append("  assign enables = 1'b0;")
    lines += [
        "",
        "  // count every macro enable that rises or is unknown",
        "  always @(enables) begin",
        "    for (int i = 0; i < $bits(enables); i++) begin",
        "      if (enables[i] !== 1'b0) begin",
        "        enable_misses++;",
        "        $display(\"SCAN ENABLE %0d %b %0.3f\", i, enables[i], $realtime);",
        "      end",
        "    end",
        "  end",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        "  // drive 20 ns after each rising edge and sample 5 ns before the next one",
        "  initial begin",
        f"    #{PERIOD_NS / 2 + 20};",
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for chain in range(CHAIN_COUNT):
        lines.append(f"      in_data[{chain}] = pattern{chain}[cycle];")
    lines.append("      #25;")
    for chain in range(CHAIN_COUNT):
        lines.append(f"      seen{chain}[cycle] = out_data[{chain}];")
    lines += [
        f"      #{PERIOD_NS - 25};",
        "    end",
    ]
    for chain in range(CHAIN_COUNT):
        lines.append(f"    $display(\"SCAN OUT {chain} %b\", seen{chain});")
    lines += [
        "    $display(\"SCAN DONE %0d %0d\", cycle, enable_misses);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def check(options):
    for tool in ("openroad",) if options.trace_only else ("iverilog", "vvp", "yosys", "openroad"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # find the chains and the netlist
    if bool(options.chains) != bool(options.netlist):
        raise CheckError("--chains and --netlist go together")
    if options.chains:
        chain_file, netlist, database = Path(options.chains), Path(options.netlist), None
        for path in (chain_file, netlist):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
    else:
        chain_file, netlist, database = find_inputs(Path(options.build))
    if database is not None:
        say(f"writing the netlist of {database}")
        try:
            netlist = netlist_from_database(database, work / f"{database.stem}.v", work / "write_netlist.log")
        except RuntimeError as error:
            raise CheckError(str(error))
    say(f"chains from {chain_file}, netlist {netlist}")

    # set the unused spare cells aside, none of which may drive a net
    used = read_used_spares(options.used_spares)
    if options.used_spares:
        say(f"{len(used)} used spares listed in {options.used_spares}")
    chains = read_chains(chain_file)
    instances, pins, ports, aliases = read_netlist(netlist)
    directions, kinds = read_cell_pins(LIBERTY)
    spares, driving, faults = set_spares_aside(instances, pins, directions, used)
    say(f"{sum(name not in used for name in spares)} spare instances left out")
    for name, pin, net, loads in driving:
        if name in used:
            say(f"used spare {name} pin {pin} drives {net} ({loads} loads)")
    for fault in faults[:10]:
        say(f"FAIL {fault}")
    if faults:
        raise CheckError(f"{len(faults)} faults in the spare cells")

    # compare the chain file with the netlist
    lengths = []
    for chain in range(CHAIN_COUNT):
        flops = 0
        for kind, name in chains[chain]:
            cell = instances.get(name)
            if cell is None:
                found = "is a spare cell" if name.startswith("spare_") else "is not in the netlist"
                raise CheckError(f"chain {chain}: {name} {found}")
            if kind == "flop" and not cell.startswith("sg13g2_sdf"):
                raise CheckError(f"chain {chain}: {name} is a {cell}, not a scan flop")
            flops += kind == "flop"
        latches = len(chains[chain]) - flops
        lengths.append(flops)
        say(f"chain {chain}: {flops} flops, {latches} lockup latches")
    scan_flops = sum(1 for cell in instances.values() if cell.startswith("sg13g2_sdf"))
    if scan_flops != sum(lengths):
        raise CheckError(f"the netlist has {scan_flops} scan flops, the chains hold {sum(lengths)}")
    macros = sorted(name for name, cell in instances.items() if cell == MACRO)
    if len(macros) != options.macros:
        raise CheckError(f"the netlist has {len(macros)} instances of {MACRO}, expected {options.macros}")
    say(f"{scan_flops} scan flops in {CHAIN_COUNT} chains, longest {max(lengths)}, {len(macros)} macros watched")

    # Prove that every SCE follows scan_en, which the hold cut to the D pins in the shift constraints
    # relies on. The simulation below drives scan_en high and would miss a gate that passes it.
    trace_scan_enable(instances, pins, ports, aliases, directions, kinds)
    if options.trace_only:
        say("PASS scan enable tree")
        return 0

    # make a pattern of 0011 and random bits for each chain
    generator = random.Random(options.seed)
    cycles = max(lengths) + PATTERN_BITS
    patterns = []
    for chain in range(CHAIN_COUNT):
        bits = "0011" * (PATTERN_BITS // 8) + "".join(generator.choice("01") for _ in range(cycles))
        patterns.append(bits[:cycles])

    # model the cells
    models = work / "cells.v"
    count = write_cell_models(LIBERTY, models, work / "cells.log", Q_DELAY_NS)
    say(f"{count} cell models from {LIBERTY.name}, flop and latch outputs {Q_DELAY_NS} ns after their clock")

    # build and run the shift
    top_path = work / "scan_flush_top.sv"
    top_path.write_text(top_module(patterns, macros, cycles))
    image = work / "scan_flush.vvp"
    sources = [str(netlist), str(models), str(top_path)]
    if macros:
        sources += [str(model) for model in MACRO_MODELS]
    say(f"shifting {cycles} cycles at {PERIOD_NS:.0f} ns with test_mode and scan_en high")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_top", "-o", str(image)] + sources, work / "compile.log")
    output = run(["vvp", "-n", str(image)], work / "simulation.log")

    # read what left each chain
    seen = dict(re.findall(r"SCAN OUT (\d+) ([01xz]+)", output))
    done = re.search(r"SCAN DONE (\d+) (\d+)", output)
    if done is None or len(seen) != CHAIN_COUNT:
        raise CheckError(f"simulation ended without its summary, see {work / 'simulation.log'}")
    failed = False
    for chain in range(CHAIN_COUNT):
        # Verilog prints the vector from its last cycle down
        observed = seen[str(chain)][::-1]
        expected = patterns[chain]
        length = lengths[chain]
        errors = [cycle for cycle in range(length, cycles) if observed[cycle] != expected[cycle - length]]
        if errors:
            delay = find_delay(observed, expected, cycles)
            failed = True
            first = errors[0]
            found = f"output matches a delay of {delay}" if delay is not None else "output matches no delay"
            say(f"chain {chain}: FAIL {len(errors)} of {cycles - length} bits wrong, first at cycle {first} "
                f"(expected {expected[first - length]}, got {observed[first]}); {found}")
        else:
            say(f"chain {chain}: {cycles - length} bits out after {length} cycles, as shifted in")
    enable_misses = int(done.group(2))
    for index, value, time_ns in re.findall(r"SCAN ENABLE (\d+) (\S+) ([\d.]+)", output)[:8]:
        pin = "A_MEN" if int(index) % 2 == 0 else "A_BIST_MEN"
        say(f"FAIL {macros[int(index) // 2]}.{pin} is {value} at {float(time_ns):.1f} ns")
    if enable_misses:
        failed = True
        say(f"FAIL macro enables rose or were unknown {enable_misses} times during the shift")
    else:
        say(f"no macro enable rose during the shift ({2 * len(macros)} pins)")
    if failed:
        say("FAIL")
        return 1
    say(f"PASS {CHAIN_COUNT} chains flushed")
    return 0


def find_delay(observed, expected, cycles):
    # name the delay that the output shows, to tell a wrong length from a broken chain
    for delay in range(cycles - 16):
        if all(observed[cycle] == expected[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of the netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "newburgh"), help="flow results with chains.txt")
    parser.add_argument("--chains", help="chain file, in place of the one in --build")
    parser.add_argument("--netlist", help="netlist, in place of the one found in --build")
    parser.add_argument("--macros", type=int, default=12, help="macro instances that the netlist must hold")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchecks" / "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", help="spare cells that the ECO connected, one name a line")
    parser.add_argument("--trace-only", action="store_true",
                        help="check the scan enable tree and stop before the simulation")
    options = parser.parse_args()
    return run_check(check, options, say)


if __name__ == "__main__":
    sys.exit(main())
