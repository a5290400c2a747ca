# Floorplan targets on a placed database

import os
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
ROW_ORIENT = ["R0", "MX", "R0", "MX"]
# Pins of B0 and B2 face down into the band below them, those of B1 and B3 face up.
ROW_PINS = ["down", "up", "down", "up"]
PIN_SIDES = [
    (r"^clk$", "north"),
    (r"^in_", "west"),
    (r"^out_", "east"),
    (r"^(spi_|rst_n$|test_mode$|scan_en$)", "south"),
]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# seal ring offset, bond pad and pad cell, from the die edge to the inner edge of the pads
PAD_RING_DEPTH = 70 + 70 + 180

failures = []


def check(ok, text):
    print(f"  {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def read_settings(path, settings):
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"\s*include\s+\$\(FLOW_ROOT\)/(\S+)", line)
            if match:
                read_settings(os.path.join(root, match.group(1)), settings)
    return settings


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit check_floorplan.py DATABASE.odb CONFIG.mk")
database, config = sys.argv[1:]
for path in (database, config):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no file {path}")
print(f"check_floorplan: {database} with {config}")

db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    sys.exit(f"check_floorplan: cannot read {database}")
block = db.getChip().getBlock()
settings = read_settings(config, {})
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().getName() == SRAM]

# measure the utilization
print("utilization (macros and cells over the core)")
cell_area = 0
for inst in insts:
    master = inst.getMaster()
    if master.getType() == "CORE" or master.isBlock():
        cell_area += master.getWidth() * master.getHeight()
core_area = core.dx() * core.dy()
utilization = 100.0 * cell_area / core_area
print(f"  core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um")
print(f"  macros and cells {cell_area / dbu**2 / 1e6:.3f} mm2 over {core_area / dbu**2 / 1e6:.3f} mm2: {utilization:.1f}%")
check(die.dx() == die.dy(), "the die is square")
# The tree and repairs still add cells after placement, so below the target is allowed by 6 points.
check(TARGET_UTILIZATION - 6.0 <= utilization <= TARGET_UTILIZATION + 0.5,
      f"utilization {utilization:.1f}% within {TARGET_UTILIZATION - 6.0:.0f}% to {TARGET_UTILIZATION + 0.5:.1f}%")

# check the macro rows and orientation
print("macros")
check(len(macros) == 12, f"{len(macros)} macros of {SRAM}, expected 12")
row_tops = sorted({inst.getBBox().yMax() for inst in macros}, reverse=True)
check(len(row_tops) == 4, f"macros stand in {len(row_tops)} rows, expected 4")
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    row = row_tops.index(box.yMax()) if box.yMax() in row_tops else -1
    match = re.search(r"u_band_(north|south)\.u_(even|odd)_column(\d)", name)
    bank = (2 if match.group(1) == "south" else 0) + (1 if match.group(2) == "odd" else 0) if match else -1
    pin_y = []
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            found, x, y = iterm.getAvgXY()
            if found:
                pin_y.append(y)
    centre = (box.yMin() + box.yMax()) / 2
    facing = "down" if pin_y and max(pin_y) < centre else "up" if pin_y and min(pin_y) > centre else "both"
    status = inst.getPlacementStatus()
    check(row == bank and row >= 0, f"{name} of bank {bank} in row B{row}")
    if 0 <= row < 4:
        check(inst.getOrient() == ROW_ORIENT[row], f"{name} orientation {inst.getOrient()}, row B{row} wants {ROW_ORIENT[row]}")
        check(facing == ROW_PINS[row], f"{name} pins face {facing}, row B{row} wants {ROW_PINS[row]}")
    check(status in ("FIRM", "LOCKED", "FIXED", "COVER"), f"{name} placement status {status} is fixed")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"{name} lies inside the core")

# check the keep-outs
print("keep-outs")
halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
check(halo > 0, f"MACRO_PLACE_HALO {halo} um")
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
metal5 = [obstruction.getBBox() for obstruction in block.getObstructions()
          if obstruction.getBBox().getTechLayer() is not None and obstruction.getBBox().getTechLayer().getName() == "Metal5"]
margin = round(halo * dbu)
for inst in macros:
    box = inst.getBBox()
    covered = any(b.xMin() <= box.xMin() - margin and b.yMin() <= box.yMin() - margin and
                  b.xMax() >= box.xMax() + margin and b.yMax() >= box.yMax() + margin for b in hard)
    check(covered, f"{inst.getName()} has a placement halo of {halo} um")
    covered = any(b.xMin() <= box.xMin() and b.yMin() <= box.yMin() and b.xMax() >= box.xMax() and b.yMax() >= box.yMax()
                  for b in metal5)
    check(covered, f"{inst.getName()} has a Metal5 signal keep-out")
check(len(soft) >= 8, f"{len(soft)} soft blockages over the alleys, expected 8")
intruders = []
for inst in insts:
    if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
        continue
    x, y = inst.getLocation()
    cx = x + inst.getMaster().getWidth() // 2
    cy = y + inst.getMaster().getHeight() // 2
    for macro in macros:
        box = macro.getBBox()
        if box.xMin() <= cx <= box.xMax() and box.yMin() <= cy <= box.yMax():
            intruders.append(inst.getName())
check(not intruders, f"{len(intruders)} cells placed over a macro {intruders[:3]}")

# check the pad sides
print("pad sides")
ring = PAD_RING_DEPTH * dbu
for port in block.getBTerms():
    name = port.getName()
    if port.getSigType() != "SIGNAL":
        continue
    want = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
    if len(pads) != 1:
        check(False, f"port {name} has {len(pads)} pad cells")
        continue
    box = pads[0].getBBox()
    if box.yMin() >= die.yMax() - ring:
        side = "north"
    elif box.yMax() <= die.yMin() + ring:
        side = "south"
    elif box.xMin() >= die.xMax() - ring:
        side = "east"
    elif box.xMax() <= die.xMin() + ring:
        side = "west"
    else:
        side = "inside"
    check(side == want, f"{name} on the {side} side, wants {want}")
clk_pad = [iterm.getInst() for iterm in block.findBTerm("clk").getNet().getITerms()][0].getBBox()
row0 = sorted([inst.getBBox() for inst in macros if inst.getBBox().yMax() == row_tops[0]], key=lambda box: box.xMin())
if len(row0) == 3:
    centre = (clk_pad.xMin() + clk_pad.xMax()) / 2
    check(row0[0].xMax() < centre < row0[1].xMin(), "clk pad stands above the west alley")

# check the signal layers
print("routing layers")
minimum = settings.get("MIN_ROUTING_LAYER")
maximum = settings.get("MAX_ROUTING_LAYER")
check(minimum in ROUTING_LAYERS, f"MIN_ROUTING_LAYER {minimum} within Metal1 to Metal5")
check(maximum == "Metal5", f"MAX_ROUTING_LAYER {maximum} is Metal5")
high = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    for guide in net.getGuides():
        if guide.getLayer().getName() not in ROUTING_LAYERS:
            high.add(net.getName())
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in ROUTING_LAYERS:
                high.add(net.getName())
check(not high, f"{len(high)} signal nets routed above Metal5 {sorted(high)[:3]}")

# Trace the scan chains from the in_data[3:0] pads through SCD and Q to the scan-out muxes.
print("scan chains")
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")]
scan_enable = block.findNet("core_scan_en")


def from_scan_enable(net):
    """Whether a net is core_scan_en or hangs below it on buffers: the scan enable tree is
    about 11 levels deep, with repeaters from the pad's buffer."""
    for _ in range(40):
        if net is None:
            return False
        if net == scan_enable:
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


unstitched = [inst.getName() for inst in scan_flops
              if not from_scan_enable(inst.findITerm("SCE").getNet()) or inst.findITerm("SCD").getNet() is None]
check(scan_flops and not unstitched, f"{len(scan_flops)} scan flops, {len(unstitched)} without scan enable or scan input")


def next_in_chain(net, depth=0):
    """The flop or lockup latch that reads a net on its scan input, else the scan-out mux, through
    the buffers and delay cells that repair put on the way."""
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and iterm.getMTerm().getName() == "A" and depth < 20:
            found = next_in_chain(iterm.getInst().findITerm("X").getNet(), depth + 1)
            if found is not None:
                return found
    for iterm in net.getITerms():
        name = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if (name == "SCD" and master.startswith("sg13g2_sdf")) or (name == "D" and master == "sg13g2_dllrq_1"):
            return iterm.getInst()
    for iterm in net.getITerms():
        if iterm.getInst().getName().startswith("u_scan_out_mux_") and iterm.getMTerm().getName() == "A1":
            return iterm.getInst()
    return None


lengths = []
for chain in range(4):
    pad = block.findInst(f"u_pad_in_data_{chain}.u_cell")
    net = pad.findITerm("p2c").getNet() if pad else None
    length = 0
    last = None
    inst = None
    while net is not None:
        inst = next_in_chain(net)
        if inst is None or inst.getName().startswith("u_scan_out_mux_") or length > len(insts):
            break
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            length += 1
            last = inst
        net = inst.findITerm("Q").getNet()
    ends = inst is not None and inst.getName() == f"u_scan_out_mux_{chain}"
    check(ends, f"chain {chain}: {length} flops from in_data[{chain}] to u_scan_out_mux_{chain}")
    if last is not None:
        check(".stage1" not in last.getName(), f"chain {chain} ends on {last.getName()}, not on a synchronizer's first stage")
    lengths.append(length)
check(lengths and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(scan_flops),
      f"chains of {lengths} flops cover all {len(scan_flops)} scan flops within one flop")

print(f"check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
