# Core clock insertion and skew

import argparse
import concurrent.futures
import os
import subprocess
import sys

from check_common import CheckError, read_used_spares, spare_faults

MAX_INSERTION_NS = 3.5
MAX_SKEW_NS = 0.6
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SET_RC = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "setRC.tcl")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")

# corner name as sign-off gives it, standard cells, pads, SRAM
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "bist", "shift", "capture"]
failures = []


def check(ok, text):
    print(f"  {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def stop(text):
    print(f"check_clock_tree: FAIL {text}")
    sys.exit(1)


def choose_database(stage_dir):
    final = os.path.join(stage_dir, "final.odb")
    if os.path.isfile(final):
        return final
    staged = [os.path.join(stage_dir, name) for name in ("grt.odb", "cts.odb") if os.path.isfile(os.path.join(stage_dir, name))]
    if not staged:
        stop(f"no final.odb, grt.odb or cts.odb in {stage_dir}")
    # take the later stage unless the clock tree was rebuilt after it
    return max(staged, key=lambda path: (os.path.getmtime(path), path.endswith("grt.odb")))


def corner_libraries(corner):
    _, cells, pads, sram = CORNERS[corner]
    return [f"{LIBRARY}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib",
            f"{LIBRARY}/sg13g2_io/lib/sg13g2_io_{pads}.lib",
            f"{LIBRARY}/sg13g2_sram/lib/{MACRO}_{sram}.lib"]


def run_session(job):
    mode, sdc, corner, environment, scratch, timeout = job
    output = os.path.join(scratch, f"{mode}.{corner}.tsv")
    log = os.path.join(scratch, f"{mode}.{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(environment, CLOCK_SDC=sdc, CLOCK_OUTPUT=output, CLOCK_LIBERTY=" ".join(corner_libraries(corner)))
    if environment.get("CLOCK_PARASITICS") == "spef":
        environment["CLOCK_SPEF"] = environment.pop("CLOCK_SPEF_DIR") + f"/{CORNERS[corner][0]}.spef"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {timeout} s, see {log}"
    if result.returncode != 0 or not os.path.isfile(output):
        return mode, corner, None, f"openroad exit {result.returncode}, see {log}"
    return mode, corner, output, log


def read_arrivals(path):
    header = {}
    sinks = []
    spare_outputs = []
    used_spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("parasitics", "period") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "spares" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
                header["spares"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "spare_output" and len(fields) == 5 and fields[4].isdigit():
                spare_outputs.append((fields[1], fields[2], fields[3], int(fields[4])))
            elif fields[0] == "used_spare" and len(fields) == 3 and fields[2] in ("0", "1"):
                used_spares.append((fields[1], fields[2] == "1"))
            elif fields[0] == "sink" and len(fields) == 6:
                kind, pin, nominal, derated, others = fields[1:]
                try:
                    nominal = float(nominal) if nominal else None
                    derated = float(derated) if derated else None
                except ValueError:
                    stop(f"{path}:{number}: cannot read {line.strip()}")
                sinks.append((kind, pin, nominal, derated, others))
            else:
                stop(f"{path}:{number}: cannot read {line.strip()}")
    for key in ("parasitics", "period", "spares"):
        if key not in header:
            stop(f"{path} has no {key} line")
    header["spare_outputs"] = spare_outputs
    header["used_spares"] = used_spares
    return header, sinks


def main():
    parser = argparse.ArgumentParser(description="core clock insertion and skew at every mode and corner")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--stage-dir", help="take final.odb, else the later of grt.odb and cts.odb")
    source.add_argument("--database")
    source.add_argument("--netlist", help="Verilog netlist, timed without parasitics")
    parser.add_argument("--top", default="newburgh_chip")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--mode", action="append", help="mode name, read from SDC_DIR/NAME.sdc")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--spef-dir", default="build/signoff/newburgh/parasitics")
    parser.add_argument("--macro-pins", type=int, default=24)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scratch", default="build/layoutchecks/clock_tree")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--used-spares", help="spare cells that the ECO connected, one name a line")
    arguments = parser.parse_args()
    modes = arguments.mode or MODES
    corners = arguments.corner or ["slow", "typical", "fast"]
    os.makedirs(arguments.scratch, exist_ok=True)

    # read the spares that the ECO connected
    try:
        used = read_used_spares(arguments.used_spares)
    except CheckError as error:
        stop(str(error))
    if arguments.used_spares:
        print(f"check_clock_tree: {len(used)} used spares listed in {arguments.used_spares}")

    # choose the layout and its parasitics
    environment = dict(os.environ, CLOCK_NAME=arguments.clock, CLOCK_MACRO=MACRO, CLOCK_SET_RC=SET_RC,
                       CLOCK_USED_SPARES=" ".join(used))
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            stop(f"no netlist {arguments.netlist}")
        environment.update(CLOCK_NETLIST=arguments.netlist, CLOCK_TOP=arguments.top, CLOCK_PARASITICS="none",
                           CLOCK_LEF=f"{LIBRARY}/sg13g2_stdcell/lef/sg13g2_tech.lef {LIBRARY}/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
        print(f"check_clock_tree: netlist {arguments.netlist}, no parasitics")
    else:
        database = arguments.database or choose_database(arguments.stage_dir)
        if not os.path.isfile(database):
            stop(f"no database {database}")
        environment.update(CLOCK_DATABASE=database, CLOCK_PARASITICS="estimate")
        spefs = [os.path.join(arguments.spef_dir, f"{CORNERS[corner][0]}.spef") for corner in corners]
        fresh = all(os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(database) for spef in spefs)
        if os.path.basename(database) == "final.odb" and fresh:
            environment.update(CLOCK_PARASITICS="spef", CLOCK_SPEF_DIR=arguments.spef_dir)
            print(f"check_clock_tree: database {database}, extracted parasitics from {arguments.spef_dir}")
        else:
            print(f"check_clock_tree: database {database}, no extracted parasitics newer than it, so they are estimated")
    for mode in modes:
        if not os.path.isfile(os.path.join(arguments.sdc_dir, f"{mode}.sdc")):
            stop(f"no constraints {arguments.sdc_dir}/{mode}.sdc")
    if not os.path.isfile(SCRIPT):
        stop(f"no script {SCRIPT}")

    # run one OpenROAD session for each mode and corner
    jobs = [(mode, os.path.join(arguments.sdc_dir, f"{mode}.sdc"), corner, environment, arguments.scratch, arguments.timeout)
            for mode in modes for corner in corners]
    print(f"check_clock_tree: {len(jobs)} sessions, {arguments.jobs} at a time, logs in {arguments.scratch}")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode, corner, output, note in pool.map(run_session, jobs):
            print(f"  {mode} {corner}: {'done' if output else note}")
            results[(mode, corner)] = (output, note)

    # Judge the spare cells once, from the first session, because every session reads the same design.
    first = next((output for output, _ in results.values() if output), None)
    if first:
        header, _ = read_arrivals(first)
        cells, registers = header["spares"]
        print(f"check_clock_tree: {cells} spare instances left out, {registers} of them registers")
        present = {name for name, found in header["used_spares"] if found}
        for name, pin, net, loads in header["spare_outputs"]:
            if name in used:
                print(f"    used spare {name}/{pin} drives {net} ({loads} loads)")
        faults = spare_faults(present, header["spare_outputs"], used)
        for fault in faults[:10]:
            print(f"    {fault}")
        check(not faults, f"{len(faults)} faults in the spare cells")

    # judge each mode and corner
    table = []
    for mode in modes:
        for corner in corners:
            output, note = results[(mode, corner)]
            print(f"{mode} at {corner}")
            if output is None:
                check(False, f"{mode} {corner}: {note}")
                continue
            header, sinks = read_arrivals(output)
            print(f"  parasitics {header['parasitics']}, period {float(header['period']) * 1e9:.1f} ns")
            registers = [sink for sink in sinks if sink[0] == "register"]
            macros = [sink for sink in sinks if sink[0] == "macro"]
            pads = [sink for sink in sinks if sink[0] == "pad" and sink[2] is not None]
            reached = [sink for sink in registers + macros if sink[2] is not None]
            other = [sink for sink in registers if sink[2] is None and sink[4]]
            unclocked = [sink for sink in registers if sink[2] is None and not sink[4]]
            print(f"  {len(registers)} registers: {len(registers) - len(other) - len(unclocked)} on {arguments.clock}, "
                  f"{len(other)} on other clocks, {len(unclocked)} on none")
            check(not unclocked, f"{len(unclocked)} registers reached by no clock " + " ".join(sink[1] for sink in unclocked[:3]))
            missing = [sink[1] for sink in macros if sink[2] is None]
            check(len(macros) == arguments.macro_pins and not missing,
                  f"{len(macros) - len(missing)} of {arguments.macro_pins} macro clock pins reached by {arguments.clock} "
                  + " ".join(missing[:3]))
            if not reached:
                check(False, f"no sink of {arguments.clock}")
                continue
            reached.sort(key=lambda sink: sink[2])
            earliest, latest = reached[0][2], reached[-1][2]
            skew = latest - earliest
            derated = max(sink[3] for sink in reached)
            if pads:
                print(f"  clk pad output at {pads[0][2]:.3f} ns")
            if macros and not missing:
                print(f"  macro clock pins {min(sink[2] for sink in macros):.3f} to {max(sink[2] for sink in macros):.3f} ns")
            print(f"  latest sinks")
            for kind, pin, nominal, _, _ in reached[::-1][:arguments.worst]:
                print(f"    {nominal:7.3f}  {pin}")
            print(f"  earliest sinks")
            for kind, pin, nominal, _, _ in reached[:arguments.worst]:
                print(f"    {nominal:7.3f}  {pin}")
            check(latest <= MAX_INSERTION_NS, f"{mode} {corner}: insertion {earliest:.3f} to {latest:.3f} ns over {len(reached)} sinks, "
                  f"at most {MAX_INSERTION_NS} ns ({derated:.3f} ns with the late derate)")
            check(skew <= MAX_SKEW_NS, f"{mode} {corner}: skew {skew:.3f} ns, at most {MAX_SKEW_NS} ns")
            table.append((mode, corner, len(reached), earliest, latest, skew))

    # summarize
    print("mode   corner    sinks  min ns  max ns  skew ns")
    for mode, corner, count, earliest, latest, skew in table:
        print(f"{mode:6s} {corner:8s} {count:6d} {earliest:7.3f} {latest:7.3f} {skew:8.3f}")
    print(f"check_clock_tree: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
