# Pad table of the chip

import argparse
import csv
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROWS = {"IO_NORTH": "north", "IO_EAST": "east", "IO_SOUTH": "south", "IO_WEST": "west"}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power", "core 1.2 V"),
    "sg13g2_IOPadVss": ("VSS", "ground", "core 1.2 V"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power", "I/O 3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "I/O 3.3 V"),
}

# The pad-ring script is run in tclsh with its OpenROAD commands replaced, so that its own
# lists and start points give the order. Only place_pad records anything.
TCL_STUBS = r"""
namespace eval ord {
  proc get_db_block {} { return stub_block }
}
proc stub_block {method args} {
  switch $method {
    getDbUnitsPerMicron { return 1000 }
    getCoreArea { return stub_core }
    getDieArea { return stub_die }
    findBTerm { return NULL }
    getInsts { return {} }
  }
  error "pad_table: block method $method is not stubbed"
}
proc stub_core {method} {
  return [dict get {CORE} $method]
}
proc stub_die {method} {
  return [dict get {DIE} $method]
}
foreach command {add_global_connection make_fake_io_site make_io_sites place_corners place_io_fill
    connect_by_abutment place_bondpad remove_io_rows} {
  proc $command {args} {}
}
proc place_pad {option_row row option_location location instance} {
  puts "$row [expr {$location + $::env(IO_WIDTH) / 2.0}] $instance"
}

# Keep the script from redefining the lookup of a pad cell, which needs the netlist.
rename proc tcl_proc
tcl_proc proc {name arguments body} {
  if {$name ne "pad_instance"} {
    uplevel 1 [list tcl_proc $name $arguments $body]
  }
}
tcl_proc pad_instance {name} {
  return $name
}

array set ::env {IO_BONDPAD_SIZE 70 IO_SEALRING_OFFSET 70 IO_WIDTH 80 IO_LENGTH 180
  IO_FILLER_CELLS sg13g2_Filler200 IO_BONDPAD_NAME bondpad_70x70}
set ::env(FLOW_SCRIPTS) {SCRIPTS}
source {PAD_RING}
"""


def script_order(pad_ring, die_side, core):
    """Return the pads of each side in the order that the pad-ring script places them."""
    dbu = 1000
    box = dict(zip(("xMin", "yMin", "xMax", "yMax"), (round(value * dbu) for value in core)))
    die = {"xMin": 0, "yMin": 0, "xMax": round(die_side * dbu), "yMax": round(die_side * dbu)}
    script = (TCL_STUBS.replace("{CORE}", "{" + " ".join(f"{k} {v}" for k, v in box.items()) + "}")
              .replace("{DIE}", "{" + " ".join(f"{k} {v}" for k, v in die.items()) + "}")
              .replace("{SCRIPTS}", "{" + os.path.dirname(os.path.abspath(pad_ring)) + "}")
              .replace("{PAD_RING}", "{" + os.path.abspath(pad_ring) + "}"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit(f"pad_table: cannot run {pad_ring}: {result.stderr.strip()}")
    placed = {side: [] for side in ROWS.values()}
    for line in result.stdout.splitlines():
        row, centre, name = line.split(" ", 2)
        placed[ROWS[row]].append((float(centre), name))
    return {side: [name for _, name in sorted(pads)] for side, pads in placed.items()}


def centre_of(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def read_database(path):
    """Return the pads, die side and core box of a final database."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"pad_table: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_side = block.getDieArea().dx() / dbu
    core = block.getCoreArea()
    core_box = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]

    # index the chip pins by bond pad
    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins[centre_of(bpin.getBBox())] = bterm

    pads = []
    spacers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        box = inst.getBBox()
        extent = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        if master.getType() == "PAD_SPACER" and "Corner" in cell:
            spacers.append(extent)
        if not cell.startswith("sg13g2_IOPad"):
            continue
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            sys.exit(f"pad_table: no bond pad on {inst.getName()}")
        centre = centre_of(bond.getBBox())
        bterm = pins.get(centre)
        if bterm is None:
            sys.exit(f"pad_table: no chip pin on the bond pad of {inst.getName()}")
        x, y = centre[0] / dbu, centre[1] / dbu
        side = min((("west", x), ("east", die_side - x), ("south", y), ("north", die_side - y)),
                   key=lambda item: item[1])[0]
        if cell in SUPPLY_CELLS:
            signal, direction, supply = SUPPLY_CELLS[cell]
            name = inst.getName().split(".")[0]
            if bterm.getName() != signal:
                sys.exit(f"pad_table: {inst.getName()} carries {bterm.getName()}, not {signal}")
        else:
            signal = bterm.getName()
            direction = bterm.getIoType().lower()
            supply = "I/O 3.3 V"
            name = signal
        drive = re.search(r"(\d+)mA", cell)
        pads.append({
            "name": name, "side": side, "x": x, "y": y, "signal": signal, "cell": cell,
            "direction": direction, "drive": drive.group(1) if drive and direction == "output" else "",
            "supply": supply, "extent": extent,
        })
    return pads, spacers, die_side, core_box


def along(pad):
    return pad["x"] if pad["side"] in ("north", "south") else pad["y"]


def database_order(pads):
    """Return the pads of each side west to east or south to north, as the pad-ring script runs."""
    order = {side: [] for side in ROWS.values()}
    for pad in sorted(pads, key=along):
        order[pad["side"]].append(pad["name"])
    return order


def compare(found, expected):
    """List every place where the two orders differ."""
    differences = []
    for side in ROWS.values():
        if len(found[side]) != len(expected[side]):
            differences.append(f"{side}: {len(found[side])} pads, the pad-ring script places "
                               f"{len(expected[side])}")
        for index, (have, want) in enumerate(zip(found[side], expected[side])):
            if have != want:
                differences.append(f"{side} position {index + 1}: {have}, the pad-ring script has {want}")
    return differences


def number(pads):
    """Number the pads counterclockwise, seen from above, from the north end of the west side."""
    keys = {
        "west": lambda pad: (0, -pad["y"]),
        "south": lambda pad: (1, pad["x"]),
        "east": lambda pad: (2, pad["y"]),
        "north": lambda pad: (3, -pad["x"]),
    }
    ordered = sorted(pads, key=lambda pad: keys[pad["side"]](pad))
    for index, pad in enumerate(ordered):
        pad["number"] = index + 1
    return ordered


def supply_spacing(pads, spacers):
    """Return the smallest gap between a supply pad cell and the next cell along its row."""
    smallest = None
    for pad in pads:
        if pad["direction"] not in ("power", "ground"):
            continue
        low, high = (0, 2) if pad["side"] in ("north", "south") else (1, 3)
        across = 1 - low
        for other in [other["extent"] for other in pads if other is not pad] + spacers:
            if other[across] != pad["extent"][across] and other[across + 2] != pad["extent"][across + 2]:
                continue
            if other[low] >= pad["extent"][high]:
                gap = other[low] - pad["extent"][high]
            elif other[high] <= pad["extent"][low]:
                gap = pad["extent"][low] - other[high]
            else:
                gap = 0.0
            smallest = gap if smallest is None else min(smallest, gap)
    return smallest


def list_table(pads):
    header = ["pad", "side", "x (um)", "y (um)", "signal", "pad cell", "direction", "drive (mA)", "supply"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [header]
    for pad in pads:
        signal = pad["signal"] if pad["direction"] in ("power", "ground") else f"``{pad['signal']}``"
        rows.append([str(pad["number"]), pad["side"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", signal,
                     pad["cell"], pad["direction"], pad["drive"], pad["supply"]])
    for row in rows:
        for index, cell in enumerate(row):
            prefix = "   * -" if index == 0 else "     -"
            lines.append(f"{prefix} {cell}".rstrip())
    return lines


def pad_section(pads, spacers, run):
    counts = {}
    for pad in pads:
        counts[pad["signal"]] = counts.get(pad["signal"], 0) + 1
    words = {3: "three", 6: "six"}
    spacing = supply_spacing(pads, spacers)
    introduction = (
        f"The chip has {len(pads)} pads, numbered counterclockwise as seen from above from the north end "
        "of the west side. Positions are bond pad centres in um from the die origin. The table was "
        f"generated by ``scripts/pad_table.py`` from the final database of run {run}, and its order "
        "matches ``flow/scripts/pad_ring.tcl`` on every side.")
    lines = ["Pad order", "---------", ""] + textwrap.wrap(introduction, 100) + [""]
    lines += list_table(pads)
    supplies = (
        f"The core supply is 1.2 V on {words.get(counts['VDD'], counts['VDD'])} VDD and "
        f"{words.get(counts['VSS'], counts['VSS'])} VSS pads, and the I/O supply is 3.3 V on "
        f"{words.get(counts['IOVDD'], counts['IOVDD'])} IOVDD and "
        f"{words.get(counts['IOVSS'], counts['IOVSS'])} IOVSS pads. Both are joined all round the ring. "
        f"Every supply pad has at least {spacing:g} um of I/O filler to its neighbours.")
    lines += [""] + textwrap.wrap(supplies, 100) + [""]
    return lines


def replace_section(path, section):
    """Replace the Pad order section of a reStructuredText file."""
    with open(path) as document:
        lines = document.read().split("\n")
    start = lines.index("Pad order")
    end = start + 2
    while end + 1 < len(lines):
        title, underline = lines[end], lines[end + 1]
        if title and re.fullmatch(r"-+", underline) and len(underline) == len(title):
            break
        end += 1
    else:
        sys.exit(f"pad_table: no section after Pad order in {path}")
    with open(path, "w") as document:
        document.write("\n".join(lines[:start] + section + lines[end:]))


def read_order_file(path):
    """Read a pad order written by hand, with the die and core that the pad-ring script needs."""
    die_side, core, order = None, None, {side: [] for side in ROWS.values()}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "die":
                die_side = float(words[1])
            elif words[0] == "core":
                core = [float(word) for word in words[1:5]]
            else:
                order[words[0]] += words[1:]
    if die_side is None or core is None:
        sys.exit(f"pad_table: {path} gives no die or core")
    return order, die_side, core


def main():
    parser = argparse.ArgumentParser(description="Pad table of the chip")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="final database (run under openroad -python)")
    source.add_argument("--order", help="pad order file instead of a database")
    parser.add_argument("--pad-ring", default=os.path.join(ROOT, "flow", "scripts", "pad_ring.tcl"))
    parser.add_argument("--doc", help="reStructuredText file whose Pad order section is replaced")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--run", help="run that built the database, named in the document")
    arguments = parser.parse_args()

    # read the pads
    if arguments.order:
        print(f"pad_table: reading the order in {arguments.order}")
        found, die_side, core = read_order_file(arguments.order)
        pads = None
    else:
        print(f"pad_table: reading {arguments.database}")
        pads, spacers, die_side, core = read_database(arguments.database)
        found = database_order(pads)
        print(f"pad_table: {len(pads)} pads on a {die_side:g} um die")

    # compare with the pad-ring script
    print(f"pad_table: running {arguments.pad_ring} for its order")
    expected = script_order(arguments.pad_ring, die_side, core)
    differences = compare(found, expected)
    for side in ROWS.values():
        print(f"pad_table: {side}, {len(found[side])} pads, {len(expected[side])} in the pad-ring script")
    for difference in differences:
        print(f"pad_table: FAIL {difference}")
    if differences:
        sys.exit(1)
    print("pad_table: the order matches the pad-ring script on every side")
    if pads is None:
        return

    # write the table
    pads = number(pads)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["pad", "side", "x_um", "y_um", "signal", "cell", "direction", "drive_ma", "supply"])
            for pad in pads:
                writer.writerow([pad["number"], pad["side"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["signal"],
                                 pad["cell"], pad["direction"], pad["drive"], pad["supply"]])
        print(f"pad_table: wrote {arguments.csv}")
    if arguments.doc:
        if not arguments.run:
            sys.exit("pad_table: name the run of the database with --run")
        replace_section(arguments.doc, pad_section(pads, spacers, arguments.run))
        print(f"pad_table: wrote the Pad order section of {arguments.doc}")


if __name__ == "__main__":
    main()
