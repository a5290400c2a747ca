#!/usr/bin/env python3
# Standard-cell power ratios

import argparse
import hashlib
import json
import mmap
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, progress, run, run_check  # noqa: E402
from sim_models import netlist_from_database, write_cell_models  # noqa: E402

say = progress("power_ratios")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CORNER = "typ_1p20V_25C"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_COUNT = 12
LIBERTY = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib",
           KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
           KIT / f"sg13g2_sram/lib/{MACRO}_{CORNER}.lib"]
MACRO_MODELS = [KIT / f"sg13g2_sram/verilog/{MACRO}.v", KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
THREADS = 3
TREE_STAGES = ["route", "grt", "cts"]
PLATFORM_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"

# bench run, window figures and the limit against full load
LOADS = [
    ("full_load", "full_load", None),
    ("idle", "idle", 0.15),
    ("quarter_rate", "quarter", 0.40),
]

WRAPPER = """`timescale 1ns/1ps
module power_ratios_top;
  newburgh_tb bench ();
  real from_ns;
  string dump_file;

  // The bench writes no files, so this wrapper starts the dump at the window.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_file=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, power_ratios_top.bench.dut);
    end
  end
endmodule
"""

# Select the kit's standard cells by name, because pads and fill cells share the prefix.
POWER_SCRIPT = """{libraries}
{design}
set ::clock_tree_built {tree}
source {sdc}
{parasitics}
read_vcd -scope power_ratios_top/bench/dut {vcd}
report_activity_annotation
set standard_cells [get_cells -filter "ref_name =~ sg13g2_* && ref_name !~ sg13g2_IOPad* && ref_name !~ sg13g2_Filler* && ref_name !~ sg13g2_Corner" *]
puts "POWER standard_cells [llength $standard_cells]"
puts "POWER macros [llength [get_cells -filter "ref_name == {macro}" *]]"
report_power -digits 6
report_power -instances $standard_cells -digits 9 > {instances}
"""


def choose_netlist(options, work):
    # Take the signed-off layout once its netlist and parasitics exist, else the latest database
    # of this flow run that has a clock tree, else the synthesized netlist.
    origin = None
    if options.netlist:
        netlist = Path(options.netlist)
        spef = Path(options.spef) if options.spef else None
    else:
        build = Path(options.build)
        signoff = Path(options.signoff)
        netlists = [build / "final.v"] + sorted(signoff.glob("**/final*.v"))
        extracted = sorted(signoff.glob(f"**/*{CORNER}*.spef"))
        final = next((path for path in netlists if path.is_file()), None)
        synthesized = build / "synth.v"
        if final is not None and extracted:
            netlist, spef = final, extracted[0]
            if spef.stat().st_mtime < netlist.stat().st_mtime:
                say(f"note: {spef} is older than {netlist}")
        else:
            if not synthesized.is_file():
                raise CheckError(f"{synthesized} is missing")
            netlist, spef = synthesized, None
            for stage in TREE_STAGES:
                database = build / f"{stage}.odb"
                if database.is_file() and database.stat().st_mtime >= synthesized.stat().st_mtime:
                    say(f"writing the netlist of {database}")
                    try:
                        netlist = netlist_from_database(database, work / f"{stage}.v", work / "write_netlist.log")
                    except RuntimeError as error:
                        raise CheckError(str(error))
                    origin = database
                    break
    for path in (netlist, spef):
        if path is not None and not path.is_file():
            raise CheckError(f"{path} is missing")
    return netlist, spef, origin


def bench_sources(design_path):
    if not design_path.is_file():
        raise CheckError(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    bench = design.get("bench") or {}
    if bench.get("top") != "newburgh_tb" or not bench.get("files"):
        raise CheckError("design.json names no bench newburgh_tb")
    files = [ROOT / name for name in bench["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"bench file {path} is missing")
    return files, bench.get("timescale", "1ns/1ps")


def build_simulation(netlist, work, design_path):
    models = work / "cells.v"
    count = write_cell_models(LIBERTY[0], models, work / "cells.log")
    say(f"{count} cell models from {LIBERTY[0].name}")
    wrapper = work / "power_ratios_top.sv"
    wrapper.write_text(WRAPPER)
    bench_files, timescale = bench_sources(design_path)
    sources = [str(path) for path in bench_files] + [str(netlist), str(models)] + [str(path) for path in MACRO_MODELS]
    sources.append(str(wrapper))
    for path in MACRO_MODELS:
        if not path.is_file():
            raise CheckError(f"kit model {path} is missing")

    # Reuse the last build while no source has changed. Optimizing the generated C++ takes ten
    # times longer than the whole simulation, so it is compiled at -O0.
    flags = ["--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", timescale, "-DFUNCTIONAL", "--top-module", "power_ratios_top", "-j", str(THREADS),
             "--build-jobs", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    digest = hashlib.sha256(" ".join(flags).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    key = digest.hexdigest()
    build_dir = work / "obj"
    binary = build_dir / "Vpower_ratios_top"
    stamp = work / "build.key"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        say(f"reusing the simulation built from {netlist.name}")
        return binary
    say(f"building the gate-level simulation of {netlist} with Verilator (a few minutes)")
    stamp.unlink(missing_ok=True)
    run(["verilator"] + flags + ["-Mdir", str(build_dir)] + sources, work / "build.log")
    if not binary.is_file():
        raise CheckError(f"Verilator built no {binary}")
    stamp.write_text(key)
    return binary


def simulate(binary, test, figure, run_dir, from_ns=None):
    run_dir.mkdir(parents=True, exist_ok=True)
    dump = run_dir / "activity.vcd"
    dump.unlink(missing_ok=True)
    command = [str(binary), f"+test={test}", "+period_ns=10"]
    if from_ns is not None:
        command += [f"+dump_from_ns={from_ns}", f"+dump_file={dump}"]
    output = run(command, run_dir / ("dump.log" if from_ns is not None else "bench.log"), cwd=ROOT)
    if from_ns is not None and not dump.is_file():
        raise CheckError(f"+test={test} wrote no {dump}")
    lines = output.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"+test={test} did not pass on the netlist, see {run_dir}")
    window = {}
    for edge in ("from", "to"):
        match = re.search(rf"^FIGURE {figure}_{edge}_ns (\d+(?:\.\d+)?)$", output, re.M)
        if match is None:
            raise CheckError(f"+test={test} printed no FIGURE {figure}_{edge}_ns")
        window[edge] = float(match.group(1))
    if window["to"] <= window["from"]:
        raise CheckError(f"+test={test} window {window['from']} to {window['to']} ns is empty")
    return window


def macro_energy_table(liberty):
    # Every internal power group of the macro has scalar energies in pJ, by pin and condition.
    table = {}
    pin = None
    text = Path(liberty).read_text()
    for match in re.finditer(r"\bpin\s*\(\s*([\w\[\]:]+)\s*\)|internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}",
                             text, re.S):
        if match.group(1):
            pin = match.group(1).split("[")[0]
            continue
        body = match.group(2)
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        rise = re.search(r'rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', body)
        fall = re.search(r'fall_power\("scalar"\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', body)
        if pin is None or rise is None or fall is None:
            raise CheckError(f"cannot read an internal power group of {pin} in {liberty}")
        condition = None
        if when:
            condition = when.group(1).replace("!", " not ").replace("&", " and ").replace("|", " or ")
        table.setdefault(pin, []).append((condition, float(rise.group(1)), float(fall.group(1))))
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
    if "A_CLK" not in table or "A_BIST_CLK" not in table or leakage is None:
        raise CheckError(f"no clock pin energies or leakage of the macro in {liberty}")
    return table, float(leakage.group(1)) * 1e-6


def macro_access_power(vcd, liberty, macro_count, from_ns=None, to_ns=None):
    # The timer weighs each conditional energy by the static probability of its condition, as if
    # it were independent of the clock. A gated macro clock rises only with an access, so that
    # would count a small fraction of the reads and writes. Count every edge at the macro pins
    # instead, with the values that the pins held before it.
    table, leakage_mw = macro_energy_table(liberty)
    signals = {}
    macros = 0
    with open(vcd) as dump:
        scope = []
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
                if re.search(r"u_band_\w+\.u_\w+_column\d\.u_macro$", fields[2]):
                    macros += 1
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and scope and scope[-1].endswith(".u_macro") and fields[4] in table:
                signals.setdefault(fields[3], []).append((scope[-1], fields[4], int(fields[2])))
            elif fields[0] == "$enddefinitions":
                break
        if macros != macro_count:
            raise CheckError(f"{vcd} holds {macros} macros, expected {macro_count}")
        if macro_count == 0:
            return 0.0

        # values by macro and pin, then the edges of each timestamp
        values = {}
        energy = 0.0
        time_ps = None
        changes = {}
        first_ps = None
        from_ps = -1.0 if from_ns is None else from_ns * 1000.0
        to_ps = float("inf") if to_ns is None else to_ns * 1000.0

        def settle():
            nonlocal energy
            counted = time_ps is not None and from_ps < time_ps <= to_ps
            before = {macro: dict(pins) for macro, pins in values.items()} if counted else None
            for code, new in changes.items():
                for macro, pin, width in signals[code]:
                    bits = new.zfill(width)
                    old = values.setdefault(macro, {}).get(pin)
                    values[macro][pin] = bits
                    if not counted or old is None or len(old) != len(bits):
                        continue
                    state = {name: value == "1" for name, value in before[macro].items() if len(value) == 1}
                    for bit_old, bit_new in zip(old, bits):
                        if bit_old == bit_new or bit_old not in "01" or bit_new not in "01":
                            continue
                        for condition, rise, fall in table[pin]:
                            if condition is None or eval(condition, {}, state):
                                energy += rise if bit_new == "1" else fall
            changes.clear()

        for line in dump:
            if line[0] == "#":
                settle()
                time_ps = int(line[1:])
                first_ps = time_ps if first_ps is None else first_ps
            elif line[0] in "01xz":
                code = line[1:].strip()
                if code in signals:
                    changes[code] = line[0]
            elif line[0] == "b":
                bits, code = line[1:].split()
                if code in signals:
                    changes[code] = bits
        settle()
    if energy == 0.0:
        say(f"note: no macro pin toggled in {vcd}")
    span_ns = (min(to_ps, time_ps) - max(from_ps, first_ps)) / 1000.0
    if span_ns <= 0.0:
        raise CheckError(f"{vcd} holds no time between {from_ns} and {to_ns} ns")
    return energy / span_ns + leakage_mw * macro_count


def cut_dump(vcd, to_ns, target):
    # keep the changes up to the end of the window, and close it with its end time
    to_ps = int(round(to_ns * 1000))
    with open(vcd, "rb") as source:
        if os.fstat(source.fileno()).st_size == 0:
            raise CheckError(f"{vcd} is empty")
        data = mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ)
        if not re.search(rb"\$timescale\s+1ps", data[:4096]):
            raise CheckError(f"{vcd} is not in picoseconds")
        cut = len(data)
        for match in re.finditer(rb"\n#(\d+)\n", data):
            if int(match.group(1)) > to_ps:
                cut = match.start() + 1
                break
        with open(target, "wb") as window:
            window.write(data[:cut])
            window.write(b"#%d\n" % to_ps)


def standard_cell_power(netlist, spef, vcd, work, name, macro_count, database=None):
    for library in LIBERTY:
        if not library.is_file():
            raise CheckError(f"Liberty {library} is missing")
    instances = work / f"{name}_instances.txt"
    script = work / f"{name}_power.tcl"
    if spef:
        design = f"read_verilog {netlist}\nlink_design newburgh_chip"
        parasitics = f"read_spef {spef}"
    elif database:
        design = f"read_db {database}"
        parasitics = f"source {PLATFORM_RC}\nestimate_parasitics -placement"
    else:
        design = f"read_verilog {netlist}\nlink_design newburgh_chip"
        parasitics = ""
    script.write_text(POWER_SCRIPT.format(
        libraries="\n".join(f"read_liberty {library}" for library in LIBERTY),
        design=design,
        parasitics=parasitics,
        tree=1 if spef or database else 0,
        sdc=ROOT / "flow" / "sdc" / "func.sdc",
        macro=MACRO,
        vcd=vcd,
        instances=instances))
    tool = "openroad" if database else "sta"
    output = run([tool, "-no_init", "-exit", str(script)], work / f"{name}_power.log")

    # every pin must take its activity from the dump
    annotated = re.search(r"^vcd\s+(\d+)", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", output, re.M)
    count = re.search(r"^POWER standard_cells (\d+)", output, re.M)
    if annotated is None or unannotated is None or count is None:
        raise CheckError(f"no activity annotation or cell count in {work / f'{name}_power.log'}")
    # OpenROAD can count a few pins twice on a database and then prints a negative count unsigned.
    missing = int(unannotated.group(1))
    missing = 0 if missing >= 2 ** 63 else missing
    if missing > 0.05 * int(annotated.group(1)):
        raise CheckError(f"{unannotated.group(1)} pins without activity against {annotated.group(1)} from the dump")

    total = 0.0
    rows = 0
    for line in instances.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"-?[\d.]+e[-+]\d+", fields[3]):
            total += float(fields[3])
            rows += 1
    if rows != int(count.group(1)) or rows == 0:
        raise CheckError(f"{instances} has {rows} rows for {count.group(1)} standard cells")

    # take the clock network, macros and pads from the tool's own groups
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M))
    macros = re.search(r"^POWER macros (\d+)", output, re.M)
    if len(groups) != 6 or macros is None or int(macros.group(1)) != macro_count:
        raise CheckError(f"no power groups or not {macro_count} macros in {work / f'{name}_power.log'}")
    figures = {group: float(value) * 1000.0 for group, value in groups.items()}
    figures["cells"] = total * 1000.0
    return figures, rows, int(annotated.group(1))


def describe(figures, cells):
    return (f"{figures['cells']:.3f} mW in {cells} standard cells, {figures['Clock']:.3f} mW of it in the clock network; "
            f"macros {figures['macros']:.3f} mW per access ({figures['Macro']:.3f} mW as the timer weighs them), "
            f"pads {figures['Pad']:.3f} mW")


def check(options):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "sta", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    netlist, spef, origin = choose_netlist(options, work)
    source = f"netlist written from {origin}" if origin else f"netlist {netlist}"
    if spef:
        source += f", parasitics {spef}"
    elif origin:
        source += ", parasitics estimated from placement (estimate, no SPEF)"
    else:
        source += ", no parasitics (estimate from pin loads alone)"
    say(f"corner {CORNER}, {source}")
    power = {}
    windows = {}
    if not options.activity:
        Path(options.output).unlink(missing_ok=True)

    # judge given windows of activity
    if options.activity:
        for test, _, _ in LOADS:
            vcd = Path(options.activity) / f"{test}.vcd"
            if not vcd.is_file():
                raise CheckError(f"{vcd} is missing")
            power[test], cells, pins = standard_cell_power(netlist, spef, vcd, work, test, options.macros)
            power[test]["macros"] = macro_access_power(vcd, LIBERTY[2], options.macros)
            windows[test] = vcd.name
            say(f"{test}: {describe(power[test], cells)} from {vcd.name}, {pins} pins annotated")

    # find each window in the bench, then dump it
    else:
        binary = build_simulation(netlist, work, Path(options.design))
        for test, figure, _ in LOADS:
            run_dir = work / test
            window = simulate(binary, test, figure, run_dir)
            again = simulate(binary, test, figure, run_dir, window["from"])
            if again != window:
                raise CheckError(f"+test={test} moved its window when dumped: {window} against {again}")
            vcd = run_dir / "window.vcd"
            cut_dump(run_dir / "activity.vcd", window["to"], vcd)
            (run_dir / "activity.vcd").unlink()
            power[test], cells, pins = standard_cell_power(netlist, spef, vcd, work, test, options.macros, origin)
            power[test]["macros"] = macro_access_power(vcd, LIBERTY[2], options.macros, window["from"], window["to"])
            vcd.unlink()
            windows[test] = f"{window['from']:.0f}-{window['to']:.0f}"
            say(f"{test}: {describe(power[test], cells)} over {window['from']:.0f} to {window['to']:.0f} ns, "
                f"{pins} pins annotated")

    # judge the standard-cell ratios against full load
    full = power["full_load"]["cells"]
    if full <= 0.0:
        raise CheckError(f"full-load power is {full} mW")
    lines = [f"Power at {CORNER} in mW, {source}",
             "The clock share is the clock network's part of the standard-cell power. Macros are counted per access",
             "from the Liberty's energies. Pads include the board load.",
             "",
             f"{'load':<14}{'window_ns':<16}{'cells':>8}{'clock':>8}{'share':>7}{'macros':>8}{'pads':>8}"
             f"{'ratio':>7}{'limit':>7}  result"]
    failed = False
    for test, _, limit in LOADS:
        figures = power[test]
        ratio = figures["cells"] / full
        row = (f"{test:<14}{windows[test]:<16}{figures['cells']:>8.3f}{figures['Clock']:>8.3f}"
               f"{figures['Clock'] / figures['cells']:>7.3f}{figures['macros']:>8.3f}{figures['Pad']:>8.3f}{ratio:>7.3f}")
        if limit is None:
            lines.append(row)
            continue
        result = "pass" if ratio <= limit else "FAIL"
        failed |= result == "FAIL"
        lines.append(f"{row}{limit:>7.2f}  {result}")
    lines += ["", "Macro power as the timer weighs it, by the static probability of each access condition: "
              + ", ".join(f"{test} {power[test]['Macro']:.3f}" for test, _, _ in LOADS)]
    report = "\n".join(lines) + "\n"
    for line in lines:
        if line:
            say(line)
    if not options.activity:
        Path(options.output).write_text(report)
        say(f"written to {options.output}")
    if failed:
        say("FAIL a ratio is over its limit")
        return 1
    say("PASS idle and quarter rate within their share of full load")
    return 0


def main():
    parser = argparse.ArgumentParser(description="standard-cell, macro and pad power of idle, quarter rate and full load")
    parser.add_argument("--build", default=str(ROOT / "build" / "newburgh"), help="flow results with final.v")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "newburgh"),
                        help="sign-off results with the typical parasitics")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description with the bench files")
    parser.add_argument("--netlist", help="gate-level netlist, in place of the one chosen from the build")
    parser.add_argument("--spef", help="parasitics of that netlist at the typical corner")
    parser.add_argument("--macros", type=int, default=MACRO_COUNT, help="macro instances that the netlist must hold")
    parser.add_argument("--activity", help="folder of LOAD.vcd windows to judge with --netlist, in place of simulating")
    parser.add_argument("--work", default=str(ROOT / "build" / "simchecks" / "power"))
    parser.add_argument("--output", default=str(ROOT / "build" / "newburgh" / "power_ratios.txt"))
    options = parser.parse_args()
    return run_check(check, options, say)


if __name__ == "__main__":
    sys.exit(main())
