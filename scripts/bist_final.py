#!/usr/bin/env python3
# Memory BIST on the final netlist

import argparse
import os
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, progress, run, run_check  # noqa: E402
from sim_models import write_cell_models  # noqa: E402

say = progress("bist_final")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CORE_MODEL = "SRAM_1P_behavioral_bm_bist"
MACRO_MODELS = [KIT / f"sg13g2_sram/verilog/{MACRO}.v", KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
MACRO_COUNT = 12
OPERATIONS = 10 * 1024
PERIOD_NS = 10.0
SPI_HALF_NS = 25.0
RESET_NS = 100.0
TIMEOUT_NS = 150000.0
Q_DELAY_NS = 0.1
ID_VALUE = 0x4E52
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
PIPELINE_RESET = 0x0002
ADDRESS_STATUS = 0x09
ADDRESS_BIST = 0x0C
ADDRESS_BIST_FAIL = 0x0D
STATUS_RUNNING = 4
STATUS_DONE = 8
STATUS_PASSED = 16


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def find_macros(netlist):
    # BIST_FAIL bit 3b + c belongs to bank b, column c; the north band holds banks 0 and 1
    pattern = re.compile(rf"^\s*{MACRO}\s+(\\\S+|\w+)\s*\(", re.M)
    macros = {}
    for name in pattern.findall(Path(netlist).read_text()):
        name = name.lstrip("\\")
        match = re.search(r"u_band_(north|south)\.u_(even|odd)_column(\d)\.u_macro$", name)
        if match is None:
            raise CheckError(f"cannot place macro {name} in a bank")
        bank = (0 if match.group(1) == "north" else 2) + (match.group(2) == "odd")
        column = int(match.group(3))
        macros[3 * bank + column] = name
    if sorted(macros) != list(range(MACRO_COUNT)):
        raise CheckError(f"the netlist has macros for BIST_FAIL bits {sorted(macros)}, expected 0 to {MACRO_COUNT - 1}")
    return macros


def label(bit):
    return f"B{bit // 3}.{bit % 3}"


def stuck_models(work, data_bit):
    # Copy the kit's two model files under new module names, with one stored bit held at 0.
    top_text = MACRO_MODELS[0].read_text()
    core_text = MACRO_MODELS[1].read_text()
    stuck_macro = f"{MACRO}_stuck"
    stuck_core = f"{CORE_MODEL}_stuck"
    top_text, renamed = re.subn(rf"\bmodule {MACRO}\b", f"module {stuck_macro}", top_text)
    top_text, used = re.subn(rf"\b{CORE_MODEL}\b", stuck_core, top_text)
    core_text, core_renamed = re.subn(rf"\bmodule {CORE_MODEL}\b", f"module {stuck_core}", core_text)
    mask = f"~(64'd1 << {data_bit})"
    write = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
    core_text, writes = re.subn(re.escape(write), f"((memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)) & {mask};",
                                core_text)
    if renamed != 1 or used < 2 or core_renamed != 1 or writes != 2:
        raise CheckError(f"the kit's SRAM model has changed: {renamed} module, {used} core references, "
                         f"{core_renamed} core module and {writes} writes found")
    paths = [work / f"{stuck_macro}.v", work / f"{stuck_core}.v"]
    paths[0].write_text(top_text)
    paths[1].write_text(core_text)
    return stuck_macro, paths


def bind_instance(netlist, instance, module, target):
    # Give one instance the damaged model by naming its module in a copy of the netlist.
    text = Path(netlist).read_text()
    pattern = re.compile(rf"^(\s*){MACRO}(\s+\\{re.escape(instance)}\s)", re.M)
    text, count = pattern.subn(rf"\g<1>{module}\g<2>", text)
    if count != 1:
        raise CheckError(f"found {instance} {count} times in {netlist}")
    Path(target).write_text(text)


def top_module(macros, pipeline_reset):
    lines = [
        "`timescale 1ns/1ps",
        "module bist_final_top;",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b1;",
        "  logic spi_sck = 1'b0;",
        "  logic spi_csn = 1'b1;",
        "  logic spi_mosi = 1'b0;",
        "  wire spi_miso;",
        "  wire out_clk;",
        "  wire [23:0] out_data;",
        "  wire out_valid;",
        "  wire out_first;",
        "  longint cycle = 0;",
        "  longint edge7_cycle;",
        "  longint edge31_cycle;",
        "  longint start_cycle;",
        "  longint done_cycle;",
        "  logic [15:0] value;",
        "  logic [15:0] status;",
        "  int polls = 0;",
        f"  int operations [{MACRO_COUNT}];",
        f"  int enabled [{MACRO_COUNT}];",
        f"  int unknown [{MACRO_COUNT}];",
        "",
        "  newburgh_chip dut (",
        "    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),",
        "    .in_clk(1'b0), .in_data(8'h00), .in_valid(1'b0), .in_frame(1'b0), .in_ramp(1'b0),",
        "    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), .out_first(out_first),",
        "    .spi_sck(spi_sck), .spi_csn(spi_csn), .spi_mosi(spi_mosi), .spi_miso(spi_miso)",
        "  );",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        "  always @(posedge clk) cycle <= cycle + 1;",
        "",
        "  // count BIST operations at each macro's own pins",
        "  initial begin",
        f"    for (int i = 0; i < {MACRO_COUNT}; i++) begin",
        "      operations[i] = 0;",
        "      enabled[i] = 0;",
        "      unknown[i] = 0;",
        "    end",
        "  end",
        "",
    ]
    for bit in range(MACRO_COUNT):
        pins = f"dut.{escaped(macros[bit])}"
        lines += [
            f"  always @(posedge {pins}.A_BIST_CLK) begin",
            f"    if ({pins}.A_BIST_EN === 1'b1) enabled[{bit}]++;",
            f"    if ({pins}.A_BIST_MEN === 1'b1) operations[{bit}]++;",
            f"    if ({pins}.A_BIST_MEN === 1'bx || {pins}.A_BIST_EN === 1'bx) unknown[{bit}]++;",
            "  end",
            "",
        ]
    hold_reset = [
        "    // hold the pipeline reset through the run",
        f"    transfer(1'b1, 7'h{ADDRESS_CONTROL:02X}, 16'h{PIPELINE_RESET:04X}, value);",
        "",
    ] if pipeline_reset else []
    release_reset = [
        f"    transfer(1'b1, 7'h{ADDRESS_CONTROL:02X}, 16'h0000, value);",
    ] if pipeline_reset else []
    lines += [
        "  // Drive spi_mosi after each falling edge and sample spi_miso just before each rising edge.",
        "  // Note the cycles of edges 7 and 31, where the chip reads and writes its register.",
        "  task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] data,",
        "                          output logic [15:0] read_data);",
        "    logic [31:0] frame;",
        "    logic [31:0] seen;",
        "    frame = {write, address, 8'h00, write ? data : 16'h0000};",
        "    spi_csn = 1'b0;",
        "    spi_mosi = frame[31];",
        f"    #{SPI_HALF_NS};",
        "    for (int step = 0; step < 32; step++) begin",
        "      seen = {seen[30:0], spi_miso};",
        "      spi_sck = 1'b1;",
        "      if (step == 7) edge7_cycle = cycle;",
        "      if (step == 31) edge31_cycle = cycle;",
        f"      #{SPI_HALF_NS};",
        "      spi_sck = 1'b0;",
        "      if (step < 31) spi_mosi = frame[30 - step];",
        f"      #{SPI_HALF_NS};",
        "    end",
        "    spi_csn = 1'b1;",
        "    spi_mosi = 1'b0;",
        "    read_data = seen[15:0];",
        "    #100;",
        "  endtask",
        "",
        "  initial begin",
        "    // Assert the reset after time 0, so that every flop sees its edge.",
        "    #1;",
        "    rst_n = 1'b0;",
        f"    #{RESET_NS};",
        "    rst_n = 1'b1;",
        "    #100;",
        "",
        "    // read the identifier",
        f"    transfer(1'b0, 7'h{ADDRESS_ID:02X}, 16'h0000, value);",
        "    $display(\"BIST ID %04h\", value);",
        "",
    ] + hold_reset + [
        "    // start every macro at once",
        f"    transfer(1'b1, 7'h{ADDRESS_BIST:02X}, 16'h0001, value);",
        "    start_cycle = edge31_cycle;",
        "    $display(\"BIST START cycle %0d, write ended at %0.0f ns\", start_cycle, $realtime);",
        "",
        "    // poll STATUS until done",
        "    status = 16'h0000;",
        f"    while (status[3] !== 1'b1 && $realtime < {TIMEOUT_NS}) begin",
        f"      transfer(1'b0, 7'h{ADDRESS_STATUS:02X}, 16'h0000, status);",
        "      done_cycle = edge7_cycle;",
        "      polls++;",
        "      if (polls == 1) $display(\"BIST STATUS first %04h\", status);",
        "    end",
        "    $display(\"BIST STATUS %04h after %0d polls at %0.0f ns\", status, polls, $realtime);",
        "    $display(\"BIST CYCLES %0d\", done_cycle - start_cycle);",
        "",
        "    // read the result of each macro",
        f"    transfer(1'b0, 7'h{ADDRESS_BIST_FAIL:02X}, 16'h0000, value);",
        "    $display(\"BIST FAIL %04h\", value);",
        f"    for (int i = 0; i < {MACRO_COUNT}; i++)",
        "      $display(\"BIST MACRO %0d enabled %0d operations %0d unknown %0d\", i, enabled[i], operations[i],",
        "               unknown[i]);",
    ] + release_reset + [
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def check(options):
    started = time.monotonic()
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    for path in MACRO_MODELS + [LIBERTY]:
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")
    netlist = Path(options.netlist) if options.netlist else Path(options.build) / "final.v"
    if not netlist.is_file():
        raise CheckError(f"{netlist} is missing")
    work = Path(options.work) / (("stuck" if options.stuck else "normal") + ("_reset" if options.pipeline_reset else ""))
    work.mkdir(parents=True, exist_ok=True)
    macros = find_macros(netlist)
    say(f"netlist {netlist}, {len(macros)} macros")

    # damage one macro if asked
    stuck = None
    sources = [str(netlist)]
    macro_models = [str(path) for path in MACRO_MODELS]
    if options.stuck:
        match = re.fullmatch(r"(\d)\.(\d):(\d+)", options.stuck)
        if match is None or int(match.group(1)) > 3 or int(match.group(2)) > 2 or int(match.group(3)) > 63:
            raise CheckError(f"--stuck {options.stuck} is not BANK.COLUMN:BIT with bank 0 to 3, column 0 to 2, bit 0 to 63")
        stuck = 3 * int(match.group(1)) + int(match.group(2))
        data_bit = int(match.group(3))
        module, paths = stuck_models(work, data_bit)
        damaged = work / "final_stuck.v"
        bind_instance(netlist, macros[stuck], module, damaged)
        sources = [str(damaged)]
        macro_models += [str(path) for path in paths]
        say(f"data bit {data_bit} of {label(stuck)} ({macros[stuck]}) held at 0, in a copy of the kit's model "
            f"bound to that instance alone")

    # model the cells
    models = work / "cells.v"
    count = write_cell_models(LIBERTY, models, work / "cells.log", Q_DELAY_NS)
    say(f"{count} cell models from {LIBERTY.name}, flop and latch outputs {Q_DELAY_NS} ns after their clock")

    # build and run
    top_path = work / "bist_final_top.sv"
    top_path.write_text(top_module(macros, options.pipeline_reset))
    if options.pipeline_reset:
        say("PIPELINE_RESET held from before the start until after BIST_FAIL is read")
    image = work / "bist_final.vvp"
    say("compiling with Icarus")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_final_top", "-o", str(image)]
        + sources + [str(models)] + macro_models + [str(top_path)], work / "compile.log")
    compiled = time.monotonic()
    say(f"compiled in {compiled - started:.0f} s; running the BIST at {PERIOD_NS:.0f} ns, SPI at "
        f"{1000.0 / (2 * SPI_HALF_NS):.0f} MHz")
    output = run(["vvp", "-n", str(image)], work / "simulation.log")
    finished = time.monotonic()
    for line in output.splitlines():
        if line.startswith("BIST") or "$finish" in line:
            print(f"  {line}", flush=True)
    say(f"simulated in {finished - compiled:.0f} s")
    return judge(output, macros, stuck, work)


def judge(output, macros, stuck, work):
    identifier = re.search(r"^BIST ID ([0-9a-fA-FxXzZ]+)$", output, re.M)
    status = re.search(r"^BIST STATUS ([0-9a-fA-FxXzZ]+) after (\d+) polls", output, re.M)
    first = re.search(r"^BIST STATUS first ([0-9a-fA-FxXzZ]+)$", output, re.M)
    cycles = re.search(r"^BIST CYCLES (\d+)$", output, re.M)
    fail_bits = re.search(r"^BIST FAIL ([0-9a-fA-FxXzZ]+)$", output, re.M)
    counts = re.findall(r"^BIST MACRO (\d+) enabled (\d+) operations (\d+) unknown (\d+)$", output, re.M)
    if None in (identifier, status, first, cycles, fail_bits) or len(counts) != MACRO_COUNT:
        raise CheckError(f"simulation ended without its summary, see {work / 'simulation.log'}")
    problems = []
    if identifier.group(1) != f"{ID_VALUE:04x}":
        problems.append(f"ID read {identifier.group(1)}, expected {ID_VALUE:04x}")
    if re.search(r"[xXzZ]", status.group(1) + fail_bits.group(1) + first.group(1)):
        raise CheckError(f"unknown bits over SPI: STATUS {status.group(1)}, BIST_FAIL {fail_bits.group(1)}")
    status_value = int(status.group(1), 16)
    if not int(first.group(1), 16) & STATUS_RUNNING:
        problems.append(f"the first STATUS read after the start was {first.group(1)}, not running")
    if not status_value & STATUS_DONE or status_value & STATUS_RUNNING:
        problems.append(f"STATUS {status.group(1)}: the run did not finish in {TIMEOUT_NS / 1000:.0f} us")
    run_cycles = int(cycles.group(1))
    if run_cycles < OPERATIONS:
        problems.append(f"done after {run_cycles} cycles, too short for {OPERATIONS} operations")
    say(f"done {run_cycles} cycles after the start (STATUS {status.group(1)}, {status.group(2)} polls)")

    # each macro's result
    failed_bits = int(fail_bits.group(1), 16)
    for bit, enabled, operations, unknown in counts:
        bit = int(bit)
        result = "fail" if failed_bits >> bit & 1 else "pass"
        say(f"{label(bit)} {macros[bit]}: {result}, {operations} operations in {enabled} enabled cycles")
        if int(operations) != OPERATIONS or int(unknown) != 0:
            problems.append(f"{label(bit)} saw {operations} operations and {unknown} unknown enables")
    expected = 0 if stuck is None else 1 << stuck
    if failed_bits != expected:
        problems.append(f"BIST_FAIL {failed_bits:03x}, expected {expected:03x}")
    passed = bool(status_value & STATUS_PASSED)
    if passed != (stuck is None):
        problems.append(f"STATUS passed bit is {int(passed)} with BIST_FAIL {failed_bits:03x}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        return 1
    if stuck is None:
        say(f"PASS all {MACRO_COUNT} macros passed")
    else:
        say(f"PASS the damaged macro {label(stuck)} failed alone, the other {MACRO_COUNT - 1} passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="run the memory BIST of the final netlist over SPI")
    parser.add_argument("--build", default=str(ROOT / "build" / "newburgh"), help="flow results with final.v")
    parser.add_argument("--netlist", help="netlist, in place of final.v in --build")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchecks" / "bist"))
    parser.add_argument("--stuck", metavar="BANK.COLUMN:BIT",
                        help="hold one data bit of that macro at 0 and expect the run to fail on it alone")
    parser.add_argument("--pipeline-reset", action="store_true",
                        help="hold PIPELINE_RESET through the run, which must not change its result")
    options = parser.parse_args()
    return run_check(check, options, say)


if __name__ == "__main__":
    sys.exit(main())
