#!/usr/bin/env python3
"""Simultaneous switching of the east outputs"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from string import Template

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
PAD_RTL = REPO / "rtl/rfp_pad_output.sv"

BOND_INDUCTANCE = 2e-9
BOND_RESISTANCE = 0.1
LOAD = "8p"
TRACE_INDUCTANCE = "5n"
TRACE_HALF_CAP = "1p"
INPUT_EDGE = "100p"
SWITCHING = 24

# Ohms of ring rail per mm, from the rail widths in the I/O cell LEF and the kit's sheet resistances
RAIL_IOVSS_PER_MM = 0.125
RAIL_IOVDD_PER_MM = 0.1425

# Length of ring rail in mm from the east pad of each kind to the pad of another side
PLAN_PAIRS = {
    "east": (0.0, 0.0),
    "north": (3.1, 2.1),
    "west": (5.1, 4.9),
}
INTERLEAVED_PAIRS = {
    "east_low": (0.0, 0.0),
    "east_middle": (0.0, 0.0),
    "east_high": (0.0, 0.0),
}

# The chip case takes its output cell from the pad wrapper in the RTL, so that it follows the RTL.
# The 4 mA cell holds its level for 30 ns, because its slow corner edge is longer than a cycle.
CASES = {
    "chip": (None, PLAN_PAIRS, SWITCHING, 10),
    "plan_30mA": ("sg13g2_IOPadOut30mA", PLAN_PAIRS, SWITCHING, 10),
    "interleaved_30mA": ("sg13g2_IOPadOut30mA", INTERLEAVED_PAIRS, SWITCHING, 10),
    "plan_4mA": ("sg13g2_IOPadOut4mA", PLAN_PAIRS, SWITCHING, 30),
    "single_30mA": ("sg13g2_IOPadOut30mA", PLAN_PAIRS, 1, 10),
}

CORNERS = {
    "slow": {"mos": "ss", "res": "wcs", "vcore": "1.08", "vio": "3.0", "temp": "125"},
    "typical": {"mos": "tt", "res": "typ", "vcore": "1.2", "vio": "3.3", "temp": "25"},
    "fast": {"mos": "ff", "res": "bcs", "vcore": "1.32", "vio": "3.6", "temp": "-40"},
}

MEASURES = [
    "delay_rise", "delay_fall", "edge_rise", "edge_fall",
    "clock_delay_data_rise", "clock_delay_data_fall",
    "ground_high", "ground_low", "supply_low", "supply_high", "rail_low",
    "quiet_low_max", "quiet_low_min", "quiet_high_min", "quiet_high_max",
    "quiet_low_pad_max", "load_low", "load_high", "pad_under", "pad_over",
    "ground_current_peak", "supply_current_peak",
]


def chip_cell(path):
    if not Path(path).is_file():
        raise SystemExit(f"{path} is missing")
    cells = set(re.findall(r"^\s*(sg13g2_IOPadOut\w+)\s+\w+\s*\(", Path(path).read_text(), re.MULTILINE))
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one output cell, found {', '.join(sorted(cells)) or 'none'}")
    return cells.pop()


def supply_lines(pairs, scale):
    lines = []
    for name, (vss_mm, vdd_mm) in pairs.items():
        rail_vss = max(vss_mm * RAIL_IOVSS_PER_MM * scale, 1e-3)
        rail_vdd = max(vdd_mm * RAIL_IOVDD_PER_MM * scale, 1e-3)
        bond_inductance = BOND_INDUCTANCE * scale
        bond_resistance = BOND_RESISTANCE * scale
        lines += [
            f"* {name} pair, {vss_mm} mm and {vdd_mm} mm of ring rail",
            f"Vgnd_{name} gnd_bond_{name} 0 0",
            f"Rgnd_{name} gnd_bond_{name} gnd_wire_{name} {bond_resistance:.4g}",
            f"Lgnd_{name} gnd_wire_{name} iovss_{name} {bond_inductance:.4g}",
            f"Rgnd_rail_{name} iovss_{name} iovss {rail_vss:.4g}",
            f"Vvdd_{name} board_iovdd vdd_bond_{name} 0",
            f"Rvdd_{name} vdd_bond_{name} vdd_wire_{name} {bond_resistance:.4g}",
            f"Lvdd_{name} vdd_wire_{name} iovdd_{name} {bond_inductance:.4g}",
            f"Rvdd_rail_{name} iovdd_{name} iovdd {rail_vdd:.4g}",
            f"Xiovss_{name} vss vdd iovss_{name} iovdd_{name} sg13g2_IOPadIOVss",
            f"Xiovdd_{name} vss vdd iovss_{name} iovdd_{name} sg13g2_IOPadIOVdd",
            "",
        ]
    return "\n".join(lines)


def build_deck(case, corner, folder, simulated, chip_output_cell):
    cell, pairs, switching, high_time = CASES[case]
    cell = cell or chip_output_cell
    settings = CORNERS[corner]

    # Simulate fewer outputs where asked, with each supply path as many times weaker.
    scale = 1.0
    if simulated and simulated < switching:
        scale = switching / simulated
        switching = simulated
    outputs = "\n".join(
        f"Xout{index} vdd vss iovss iovdd c2p_switch pad{index} load{index} slice"
        for index in range(switching)
    )
    text = Template((HERE / "sso.cir.in").read_text()).substitute(
        case=case,
        corner=corner,
        cell=cell,
        lbond=BOND_INDUCTANCE,
        rbond=BOND_RESISTANCE,
        scale=f"{scale:g}",
        cload=LOAD,
        trace_inductance=TRACE_INDUCTANCE,
        trace_half_cap=TRACE_HALF_CAP,
        in_edge=INPUT_EDGE,
        fall=f"{2 + high_time}",
        clock_fall=f"{2 + high_time / 2:g}",
        stop=f"{2 + 2 * high_time}",
        supplies=supply_lines(pairs, scale),
        ground_sum=" + ".join(f"i(Vgnd_{name})" for name in pairs),
        supply_sum=" + ".join(f"i(Vvdd_{name})" for name in pairs),
        outputs=outputs,
        raw="sso.raw",
        **settings,
    )
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "sso.cir").write_text(text)
    return scale


def run_deck(case, corner, folder, scale, timeout):
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    spiceinit = pdk_root / "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
    if not spiceinit.is_file():
        raise SystemExit(f"missing {spiceinit}")

    # Copy the kit's start-up file beside the deck, where ngspice looks for it.
    shutil.copyfile(spiceinit, folder / ".spiceinit")

    env = dict(os.environ, PDK_ROOT=str(pdk_root), PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    print(f"running {case} at {corner}", flush=True)
    try:
        result = subprocess.run(
            ["ngspice", "-b", "sso.cir", "-o", "ngspice.log"],
            cwd=folder, env=env, timeout=timeout,
            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
        )
    except subprocess.TimeoutExpired:
        return case, corner, None, f"timed out after {timeout} s"
    if result.returncode != 0:
        return case, corner, None, f"ngspice exit code {result.returncode}"
    log = (folder / "ngspice.log").read_text(errors="replace")

    values = {}
    for name in MEASURES:
        match = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)", log, re.MULTILINE)
        if match:
            values[name] = float(match.group(1))
    missing = [name for name in MEASURES if name not in values]
    if missing:
        return case, corner, None, "missing " + ", ".join(missing)
    values["ground_current_peak"] *= scale
    values["supply_current_peak"] *= scale
    print(f"finished {case} at {corner}", flush=True)
    return case, corner, values, None


def report(case, corner, values):
    vio = float(CORNERS[corner]["vio"])
    return (
        f"{case:<17} {corner:<8}"
        f" {values['ground_high']:6.3f} {values['ground_low']:7.3f}"
        f" {vio - values['supply_low']:6.3f} {vio - values['rail_low']:6.3f}"
        f" {values['quiet_low_max']:6.3f} {values['quiet_low_min']:7.3f}"
        f" {vio - values['quiet_high_min']:6.3f}"
        f" {values['ground_current_peak']:6.3f}"
        f" {values['load_low']:6.2f} {values['load_high'] - vio:6.2f}"
        f" {values['delay_rise'] * 1e9:6.2f} {values['delay_fall'] * 1e9:6.2f}"
        f" {values['edge_rise'] * 1e9:6.2f} {values['edge_fall'] * 1e9:6.2f}"
        f" {values['clock_delay_data_rise'] * 1e9:6.2f} {values['clock_delay_data_fall'] * 1e9:6.2f}"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
    parser.add_argument("--corners", nargs="+", default=["fast", "slow"], choices=list(CORNERS))
    parser.add_argument("--build", type=Path, default=REPO / "build/sso")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--outputs", type=int, default=8,
                        help="switching outputs to simulate, with the supply scaled to match")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--pad-rtl", type=Path, default=PAD_RTL,
                        help="output pad wrapper whose cell the chip case uses")
    parser.add_argument("--quiet-low-limit", type=float,
                        help="fail when a quiet low output rises above this many volts")
    arguments = parser.parse_args()

    if shutil.which("ngspice") is None:
        raise SystemExit("ngspice not found")

    # Find the chip's output cell
    chip_output_cell = chip_cell(arguments.pad_rtl)
    print(f"chip case uses {chip_output_cell} from {arguments.pad_rtl}", flush=True)

    # Write every deck first
    runs = []
    for case in arguments.cases:
        for corner in arguments.corners:
            folder = arguments.build / f"{case}_{corner}"
            scale = build_deck(case, corner, folder, arguments.outputs, chip_output_cell)
            runs.append((case, corner, folder, scale))

    # Run them side by side, one thread each
    with ThreadPoolExecutor(max_workers=min(arguments.jobs, 3)) as pool:
        results = list(pool.map(lambda run: run_deck(*run, arguments.timeout), runs))

    # Print the figures in volts, amperes and nanoseconds
    print()
    print(f"{'case':<17} {'corner':<8} {'gnd+':>6} {'gnd-':>7} {'vdd-':>6} {'rail-':>6}"
          f" {'qlow+':>6} {'qlow-':>7} {'qhigh-':>6} {'ignd':>6} {'load-':>6} {'load+':>6}"
          f" {'tpr':>6} {'tpf':>6} {'tr':>6} {'tf':>6} {'clk_r':>6} {'clk_f':>6}")
    failed = 0
    for case, corner, values, error in results:
        if error:
            failed += 1
            print(f"{case:<17} {corner:<8} FAILED: {error}")
        else:
            print(report(case, corner, values))
    if failed:
        print(f"{failed} of {len(results)} runs failed")
        sys.exit(1)
    print(f"all {len(results)} runs passed")

    # Hold the quiet low output to the receiver's input low level
    if arguments.quiet_low_limit is None:
        return
    over = 0
    for case, corner, values, _ in results:
        peak = values["quiet_low_max"]
        verdict = "FAIL" if peak > arguments.quiet_low_limit else "pass"
        over += verdict == "FAIL"
        print(f"{case} {corner}: quiet low output {peak:.3f} V against {arguments.quiet_low_limit} V, {verdict}")
    if over:
        print(f"sso quiet low: FAIL in {over} of {len(results)} runs")
        sys.exit(1)
    print("sso quiet low: PASS")


if __name__ == "__main__":
    main()
