#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, progress, run, run_check  # noqa: E402
from sim_models import write_cell_models  # noqa: E402

say = progress("reset_xcheck")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_PINS = ["A_MEN", "A_BIST_MEN", "A_WEN", "A_REN", "A_BIST_EN"]
BANDS = ["u_band_north", "u_band_south"]
COLUMNS = [f"u_{side}_column{column}" for side in ("even", "odd") for column in range(3)]
CHECK_CYCLES = 200
IN_CLK_PHASE_NS = 3.3
RESET_START_NS = 31.7


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


def reset_length_ns(interface_path, in_period_ns):
    # The rst_n row of the resets table gives a time and a count of in_clk periods.
    text = Path(interface_path).read_text()
    match = re.search(r"``rst_n`` low.*?(\d+(?:\.\d+)?) ns, and (\d+) periods of\s+``in_clk``", text, re.S)
    if match is None:
        raise CheckError(f"no minimum length of rst_n found in the resets table of {interface_path}")
    return max(float(match.group(1)), int(match.group(2)) * in_period_ns)


def watched_signals(flat=False):
    signals = [("out_valid", "out_valid"), ("out_first", "out_first")]
    signals += [(f"out_data[{bit}]", f"out_data[{bit}]") for bit in range(24)]
    signals += [("spi_miso", "spi_miso"), ("out_clk", "out_clk")]
    for band in BANDS:
        for column in COLUMNS:
            path = f"u_core.{band}.{column}.u_macro"
            instance = f"\\{path} " if flat else path
            for pin in MACRO_PINS:
                signals.append((f"{path}.{pin}", f"dut.{instance}.{pin}"))
    return signals


def top_module(signals, period_ns, in_period_ns, reset_ns):
    count = len(signals)
    lines = [
        "`timescale 1ns/1ps",
        "module reset_xcheck_top;",
        "  logic clk = 1'b0;",
        "  logic in_clk = 1'b0;",
        "  logic rst_n = 1'b1;",
        "  wire out_clk;",
        "  wire [23:0] out_data;",
        "  wire out_valid;",
        "  wire out_first;",
        "  wire spi_miso;",
        f"  wire [{count - 1}:0] watched;",
        "  integer samples = 0;",
        "  integer misses = 0;",
        "  integer unknown_before = 0;",
        f"  bit reported [{count}];",
        "",
        "  newburgh_chip dut (",
        "    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),",
        "    .in_clk(in_clk), .in_data(8'h00), .in_valid(1'b0), .in_frame(1'b0), .in_ramp(1'b0),",
        "    .out_clk(out_clk), .out_data(out_data), .out_valid(out_valid), .out_first(out_first),",
        "    .spi_sck(1'b0), .spi_csn(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso)",
        "  );",
        "",
    ]
    for index, (_, expression) in enumerate(signals):
        lines.append(f"  assign watched[{index}] = {expression};")
    lines += [
        "",
        f"  always #{period_ns / 2} clk = ~clk;",
        "",
        "  initial begin",
        f"    #{IN_CLK_PHASE_NS};",
        f"    forever #{in_period_ns / 2} in_clk = ~in_clk;",
        "  end",
        "",
        "  initial begin",
        f"    #{RESET_START_NS};",
        f"    for (int i = 0; i < {count}; i++) if ($isunknown(watched[i])) unknown_before++;",
        '    $display("XCHECK BEFORE %0d of %0d unknown", unknown_before, ' + str(count) + ");",
        "    rst_n = 1'b0;",
        f"    #{reset_ns};",
        "    rst_n = 1'b1;",
        '    $display("XCHECK RELEASE %0.3f", $realtime);',
        f"    repeat ({int(CHECK_CYCLES * period_ns)}) begin",
        "      #1;",
        "      samples++;",
        f"      for (int i = 0; i < {count}; i++) begin",
        "        if ($isunknown(watched[i])) begin",
        "          misses++;",
        "          if (!reported[i]) $display(\"XCHECK MISS %0d %b %0.3f\", i, watched[i], $realtime);",
        "          reported[i] = 1'b1;",
        "        end",
        "      end",
        "    end",
        '    $display("XCHECK DONE %0d %0d", samples, misses);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def check(options):
    for tool in ("iverilog", "vvp"):
        require_tool(tool)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # read the design
    design_path = Path(options.design)
    if not design_path.is_file():
        raise CheckError(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    top = design.get("top")
    if top != "newburgh_chip":
        raise CheckError(f"design top is {top}, expected newburgh_chip")
    periods = {entry.get("port"): entry.get("period_ns") for entry in design.get("clocks", [])}
    if not periods.get("clk") or not periods.get("in_clk"):
        raise CheckError("design.json gives no period for clk and in_clk")
    period_ns = float(periods["clk"])
    in_period_ns = float(periods["in_clk"])
    replacements = dict(item.split("=", 1) for item in options.replace)
    files = []
    for name in design["files"]:
        files.append(replacements.pop(name, name))
    if replacements:
        raise CheckError(f"--replace names files that design.json does not list: {', '.join(replacements)}")
    for name in files:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name} is missing")
    reset_ns = reset_length_ns(options.interface, in_period_ns)
    say(f"{len(files)} RTL files, clk at {period_ns} ns, in_clk at {in_period_ns} ns, rst_n low for {reset_ns} ns")

    # collect the kit models
    models = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              KIT / "sg13g2_io/verilog/sg13g2_io.v", KIT / f"sg13g2_sram/verilog/{MACRO}.v",
              KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"kit model {model} is missing")

    # simulate the RTL
    sources = [str(ROOT / name) for name in files]
    sources += [str(model) for model in models]
    misses = simulate("RTL", sources, watched_signals(), period_ns, in_period_ns, reset_ns, work / "rtl")

    # simulate the netlist, whose Liberty models pass X through logic that the RTL's if statements hide
    if options.netlist:
        netlist = Path(options.netlist)
        if not netlist.is_file():
            raise CheckError(f"{netlist} is missing")
        cells = work / "cells.v"
        write_cell_models(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", cells, work / "cells.log", 0.1)
        sources = [str(netlist), str(cells)] + [str(model) for model in models[3:]]
        misses += simulate(f"netlist {netlist.name}", sources, watched_signals(flat=True), period_ns, in_period_ns,
                           reset_ns, work / "netlist")

    if misses:
        say("FAIL")
        return 1
    say("PASS")
    return 0


def simulate(name, sources, signals, period_ns, in_period_ns, reset_ns, work):
    work.mkdir(parents=True, exist_ok=True)

    # write the wrapper top
    top_path = work / "reset_xcheck_top.sv"
    top_path.write_text(top_module(signals, period_ns, in_period_ns, reset_ns))
    macro_bits = len(BANDS) * len(COLUMNS) * len(MACRO_PINS)
    say(f"{name}: watching {len(signals) - macro_bits} chip output bits and {macro_bits} macro enables")

    # compile with the concurrent assertions left out, which Icarus cannot run
    image = work / "reset_xcheck.vvp"
    compile_log = run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "reset_xcheck_top",
                       "-o", str(image)] + sources + [str(top_path)], work / "compile.log")
    if re.search(r"\berror\b", compile_log, re.I):
        raise CheckError(f"iverilog reported errors, see {work / 'compile.log'}")
    say(f"{name}: compiled with iverilog -g2012")

    # simulate
    output = run(["vvp", "-n", str(image)], work / "simulation.log")
    before = re.search(r"XCHECK BEFORE (\d+) of (\d+) unknown", output)
    release = re.search(r"XCHECK RELEASE ([\d.]+)", output)
    done = re.search(r"XCHECK DONE (\d+) (\d+)", output)
    if before is None or release is None or done is None:
        raise CheckError(f"simulation ended without its summary, see {work / 'simulation.log'}")
    say(f"{name}: before reset {before.group(1)} of {before.group(2)} watched bits are X or Z")
    say(f"{name}: rst_n released at {float(release.group(1)):.1f} ns, {done.group(1)} samples at 1 ns "
        f"over {CHECK_CYCLES} clk cycles")

    # report every bit that was unknown after the release
    misses = re.findall(r"XCHECK MISS (\d+) (\S+) ([\d.]+)", output)
    for index, value, time_ns in misses:
        say(f"{name}: MISS {signals[int(index)][0]} is {value} at {float(time_ns):.1f} ns")
    unknown_samples = int(done.group(2))
    if unknown_samples or misses:
        say(f"{name}: FAIL {len(misses)} of {len(signals)} bits unknown after reset ({unknown_samples} samples)")
        return len(misses) or 1
    say(f"{name}: no X or Z on {len(signals)} bits after reset")
    return 0


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of newburgh_chip through its chip reset")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--netlist", help="also simulate this gate-level netlist of the chip")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchecks" / "reset"))
    options = parser.parse_args()
    return run_check(check, options, say)


if __name__ == "__main__":
    sys.exit(main())
