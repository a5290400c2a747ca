"""Release 1.3 netlist edit"""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import FILL_SPACING, ShapeIndex, copy_wire, instance_shapes, net_shapes, spacing_gaps, wire_patches  # noqa: E402

WORK = os.environ["ECO13_WORK"]


def fail(message):
    print(f"eco13: FAIL {message}")
    sys.exit(1)


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def find_net(block, name):
    net = block.findNet(name) or block.findNet(escaped(name))
    if net is None:
        fail(f"no net {name}")
    return net


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0].getInst()


def master_of(inst):
    return inst.getMaster().getName()


def expect(inst, master):
    if master_of(inst) != master:
        fail(f"{inst.getName()} is {master_of(inst)}, not {master}")


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(first, second):
    (x1, y1), (x2, y2) = center(first), center(second)
    return abs(x1 - x2) + abs(y1 - y2)


block = read_block(os.environ["ECO13_START"])
dbu = block.getDbUnitsPerMicron()
changed_nets = set()
edited_cells = []
held = []


def release_hold(obj):
    if obj.isDoNotTouch():
        obj.setDoNotTouch(False)
        held.append(obj)


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    release_hold(inst)
    old = iterm.getNet()
    if old is not None:
        release_hold(old)
        changed_nets.add(old)
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net)
    print(f"eco13: {inst.getName()}/{pin} {old.getName() if old else '-'} -> {net.getName()}")


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    changed_nets.add(net)
    return net


# Trace each counter's write clear: bit 0's D input is a NOR2 of the bit and the buffered clear,
# and the clear is a NOR2 of the buffered inverse of register_write and the inverse of the
# address decode. The address decode's inverse is tapped for the read clear.
read_strobe = find_net(block, "u_core.register_read")
write_strobe = find_net(block, "u_core.register_write")
counters = []
for name, prefix, event in (("frame_errors", "u_core.u_registers.frame_errors", "u_core.frame_error"),
                            ("lost", "u_core.u_registers.lost_samples", "u_core.sample_lost")):
    flop = find_inst(block, f"{prefix}[0]$_DFFE_PN0P_")
    bit = flop.findITerm("Q").getNet()
    next_bit = flop.findITerm("D").getNet()
    bit_gate = driver(next_bit)
    expect(bit_gate, "sg13g2_nor2_1")
    others = [net for net in input_nets(bit_gate) if net != bit]
    if len(others) != 1:
        fail(f"{bit_gate.getName()} does not read bit 0 and one clear")
    clear_buffer = driver(others[0])
    expect(clear_buffer, "sg13g2_buf_1")
    clear = clear_buffer.findITerm("A").getNet()
    clear_gate = driver(clear)
    expect(clear_gate, "sg13g2_nor2_1")
    write_side = None
    decode_inverse = None
    for net in input_nets(clear_gate):
        trace = net
        for _ in range(3):
            cell = driver(trace)
            if master_of(cell) not in ("sg13g2_buf_1", "sg13g2_inv_1"):
                break
            trace = cell.findITerm("A").getNet()
            if trace == write_strobe:
                write_side = net
                break
        if write_side != net:
            decode_inverse = net
    if write_side is None or decode_inverse is None:
        fail(f"{clear_gate.getName()} is not the write clear of {name}")
    counters.append(dict(name=name, flop=flop, bit=bit, next_bit=next_bit, clear=clear, clear_gate=clear_gate,
                         decode_inverse=decode_inverse, event=find_net(block, event)))
    print(f"eco13: {name} clear {clear.getName()} from {clear_gate.getName()}, address decode inverse "
          f"{decode_inverse.getName()}, bit 0 next {next_bit.getName()}")

# Take the spare group nearest to both clear gates.
groups = {}
for inst in block.getInsts():
    parts = inst.getName().split("_", 2)
    if parts[0] == "spare" and len(parts) == 3:
        groups.setdefault(int(parts[1]), {})[parts[2]] = inst
needed = ["inv_1", "nor2_1", "a21oi_1", "mux2_1", "nand2_1", "o21ai_1"]
choice = None
for group, members in sorted(groups.items()):
    if any(kind not in members for kind in needed):
        continue
    if any(iterm.getNet() is not None for kind in needed for iterm in members[kind].getITerms()
           if iterm.isOutputSignal()):
        continue
    span = sum(distance(members["nor2_1"], counter["clear_gate"]) for counter in counters)
    if choice is None or span < choice[0]:
        choice = (span, group, members)
if choice is None:
    fail("no spare group has the cells that the change needs")
_, group, spares = choice
spans = [f"{distance(spares['nor2_1'], counter['clear_gate']) / dbu:.1f} um" for counter in counters]
print(f"eco13: spare group {group}, {' and '.join(spans)} from the clear gates")

# Clear on read: read_n = !register_read, frame_errors clear = NOR2(read_n, !decode 0x0A),
# lost clear = A21OI(read_n, read_n, !decode 0x0B), the old clears' loads moved to them.
frame_errors, lost = counters
read_inverse = new_net("eco13_read_n")
connect(spares["inv_1"], "A", read_strobe)
connect(spares["inv_1"], "Y", read_inverse)

for counter, cell, pins in ((frame_errors, spares["nor2_1"], ("A", "B", "Y")),
                            (lost, spares["a21oi_1"], ("A1", "B1", "Y"))):
    counter["read_clear"] = new_net(f"eco13_{counter['name']}_read_clear")
    loads = [iterm for iterm in counter["clear"].getITerms() if iterm.isInputSignal()]
    connect(cell, pins[0], read_inverse)
    if cell is spares["a21oi_1"]:
        connect(cell, "A2", read_inverse)
    connect(cell, pins[1], counter["decode_inverse"])
    connect(cell, pins[2], counter["read_clear"])
    for iterm in loads:
        connect(iterm.getInst(), iterm.getMTerm().getName(), counter["read_clear"])

# Start the count at 1 on an event in the read's cycle: frame_errors bit 0 through MUX2, lost
# bit 0 through NAND2 and O21AI (rclr ? sample_lost : !bit).
frame_errors_next = new_net("eco13_frame_errors_next0")
connect(spares["mux2_1"], "A0", frame_errors["next_bit"])
connect(spares["mux2_1"], "A1", frame_errors["event"])
connect(spares["mux2_1"], "S", frame_errors["read_clear"])
connect(spares["mux2_1"], "X", frame_errors_next)
connect(frame_errors["flop"], "D", frame_errors_next)

lost_event = new_net("eco13_lost_event_n")
lost_next = new_net("eco13_lost_next0")
connect(spares["nand2_1"], "A", lost["read_clear"])
connect(spares["nand2_1"], "B", lost["event"])
connect(spares["nand2_1"], "Y", lost_event)
connect(spares["o21ai_1"], "A1", lost["bit"])
connect(spares["o21ai_1"], "A2", lost["read_clear"])
connect(spares["o21ai_1"], "B1", lost_event)
connect(spares["o21ai_1"], "Y", lost_next)
connect(lost["flop"], "D", lost_next)
changed_nets.add(lost["next_bit"])

# Move REVISION bit 0 to the tie-high cell of its pair.
low = find_inst(block, "u_core.u_registers.u_revision.g_bit[0].g_low.u_drive")
high = find_inst(block, "u_core.u_registers.u_revision.g_bit[0].g_low.u_other")
expect(low, "sg13g2_tielo")
expect(high, "sg13g2_tiehi")
revision = low.findITerm("L_LO").getNet()
if revision is None or high.findITerm("L_HI").getNet() is not None:
    fail("revision bit 0 is not on its tie-low cell")
release_hold(low)
release_hold(revision)
low.findITerm("L_LO").disconnect()
connect(high, "L_HI", revision)

with open(os.path.join(WORK, "used_spares.txt"), "w") as out:
    out.write("# spare cells connected by the release 1.3 edit (flow/scripts/metal_eco_edit.py)\n")
    for kind in needed:
        out.write(spares[kind].getName() + "\n")

# Unroute every changed net.
for net in changed_nets:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Give the planned clock nets release 1.1's wires. Each must have the same pins in both.
reference = read_block(os.environ["ECO13_REFERENCE"])
restored = []
with open(os.environ["ECO13_RESTORE"]) as plan:
    for line in plan:
        name = line.split("#")[0].strip()
        if not name:
            continue
        target = find_net(block, name)
        source = find_net(reference, name)

        def pins(net):
            return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())

        if pins(target) != pins(source):
            fail(f"clock net {name} has other pins than in release 1.1")
        if target in changed_nets:
            fail(f"clock net {name} is also changed by the edit")
        copy_wire(source, target)
        restored.append(target)
print(f"eco13: {len(restored)} clock nets given release 1.1's wires")

# Find what now lies within spacing of the given-back wires. Nets there are routed again, and
# metal fill there is removed. A cell there stops the edit. The wires' patches come from the
# DEFs of the two releases.
spacing = spacing_gaps(block.getTech())
start_patches = wire_patches(os.environ["ECO13_START_DEF"])
reference_patches = wire_patches(os.environ["ECO13_REFERENCE_DEF"])
restored_names = {net.getName() for net in restored}
index = ShapeIndex()
for net in block.getNets():
    if net.getName() in restored_names or net.isSpecial():
        continue
    for shape in net_shapes(net, start_patches):
        index.add(("net", net.getName()), *shape)
reference_cells = {inst.getName() for inst in reference.getInsts()}
for inst in block.getInsts():
    if inst.getName() not in reference_cells and inst.getMaster().getType() == "CORE":
        for shape in instance_shapes(inst):
            index.add(("cell", inst.getName()), *shape)
restored_index = ShapeIndex()
conflicts = set()
for net in restored:
    for shape in net_shapes(net, reference_patches):
        restored_index.add(net.getName(), *shape)
        for kind, owner in index.near(*shape, *spacing.get(shape[0], (0, None))):
            if kind == "cell":
                fail(f"the release 1.1 wire of {net.getName()} meets cell {owner}")
            conflicts.add(owner)
for name in sorted(conflicts):
    net = block.findNet(name)
    changed_nets.add(net)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"eco13: {len(conflicts)} nets in the way of the given-back wires, to be routed again")

removed = 0
for fill in list(block.getFills()):
    rect = fill.getRect()
    layer = fill.getTechLayer().getName()
    if restored_index.near(layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), FILL_SPACING):
        odb.dbFill_destroy(fill)
        removed += 1
print(f"eco13: {removed} metal fill shapes removed beside the given-back wires")

# Hold the edited cells and nets again and write the lists.
for obj in held:
    obj.setDoNotTouch(True)
with open(os.path.join(WORK, "route_nets.txt"), "w") as out:
    for net in sorted(changed_nets, key=lambda item: item.getName()):
        out.write(net.getName() + "\n")
with open(os.path.join(WORK, "restored.txt"), "w") as out:
    for net in restored:
        out.write(net.getName() + "\n")
print(f"eco13: {len(changed_nets)} nets to route, {len(held)} held objects set again")
odb.write_db(block.getDb(), os.environ["ECO13_OUTPUT"])
