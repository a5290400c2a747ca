"""Wire shapes and wire copies"""

import collections
import re
from pathlib import Path

import odb

BIN = 5000

DECODER = odb.dbWireDecoder

# wide-wire rows of the kit's spacing tables: from this width on (nm), the spacing at a parallel
# run of 1 um and more (nm), which is taken for every run
WIDE_SPACING = {"Metal1": (300, 220), "Metal2": (390, 240), "Metal3": (390, 240), "Metal4": (390, 240),
                "Metal5": (390, 240)}

# The kit's metal fill must keep 0.42 um from every other shape of its layer (rules M1Fil.c to
# M5Fil.c), twice the wires' spacing.
FILL_SPACING = 420

PATCH = re.compile(r"(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def wire_patches(def_path):
    """Return the RECT patches of each net's wire in a DEF, by net name. The path iterator of the
    database leaves them out, and the Python decoder cannot return them."""
    text = Path(def_path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"no NETS section in {def_path}")
    patches = collections.defaultdict(list)
    for entry in text[start:end].split(" ;\n"):
        if " RECT " not in entry:
            continue
        name = entry.split("- ", 1)[1].split()[0]
        for match in PATCH.finditer(entry):
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            patches[name].append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return patches


def spacing_gaps(tech):
    """Return the spacing rule of each layer as (spacing, (wide width, wide spacing) or None)."""
    return {layer.getName(): (layer.getSpacing(), WIDE_SPACING.get(layer.getName())) for layer in tech.getLayers()}


def net_shapes(net, patches=None):
    """Return (layer, x1, y1, x2, y2) of every segment, via box and patch of the net's wire."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = list(patches.get(net.getName(), [])) if patches is not None else []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None:
                        shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                       y + box.yMax()))
            else:
                shapes.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return shapes


def instance_shapes(inst):
    """Return the signal pin and obstruction shapes of a placed instance."""
    master = inst.getMaster()
    box = inst.getBBox()
    left, bottom = box.xMin(), box.yMin()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
    shapes = []
    for item in boxes:
        layer = item.getTechLayer()
        if layer is None:
            continue
        x1, y1, x2, y2 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        if orient not in ("R0", "MX", "MY", "R180"):
            raise ValueError(f"{inst.getName()}: orientation {orient} not handled")
        shapes.append((layer.getName(), left + x1, bottom + y1, left + x2, bottom + y2))
    return shapes


class ShapeIndex:
    """Rectangles by layer, in square bins"""

    def __init__(self, size=BIN):
        self.size = size
        self.bins = collections.defaultdict(list)

    def add(self, owner, layer, x1, y1, x2, y2):
        size = self.size
        for i in range(x1 // size, x2 // size + 1):
            for j in range(y1 // size, y2 // size + 1):
                self.bins[layer, i, j].append((x1, y1, x2, y2, owner))

    def near(self, layer, x1, y1, x2, y2, gap, wide=None):
        """Return the owners of the shapes closer than gap, or than the wide spacing where either
        shape is at least the wide width across."""
        found = set()
        size = self.size
        reach = max(gap, wide[1]) if wide else gap
        width = min(x2 - x1, y2 - y1)
        for i in range((x1 - reach) // size, (x2 + reach) // size + 1):
            for j in range((y1 - reach) // size, (y2 + reach) // size + 1):
                for ox1, oy1, ox2, oy2, owner in self.bins.get((layer, i, j), ()):
                    space = gap
                    if wide and max(width, min(ox2 - ox1, oy2 - oy1)) >= wide[0]:
                        space = wide[1]
                    if ox1 < x2 + space and x1 < ox2 + space and oy1 < y2 + space and y1 < oy2 + space:
                        found.add(owner)
        return found


def wire_opcodes(wire):
    decoder = DECODER()
    decoder.begin(wire)
    codes = collections.Counter()
    while True:
        code = decoder.next()
        if code == DECODER.END_DECODE:
            return codes
        codes[code] += 1


def copy_wire(source_net, target_net):
    """Give the target net exactly the source net's wire. Both blocks must share the technology
    and the non-default rules, and the wire may name no terminal or block via, since those are
    numbered by block."""
    source = source_net.getWire()
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    if source is None:
        return
    codes = wire_opcodes(source)
    for code, name in ((DECODER.ITERM, "instance terminal"), (DECODER.BTERM, "block terminal"),
                       (DECODER.VIA, "block via")):
        if codes[code]:
            raise ValueError(f"{source_net.getName()}: the wire names a {name}, which a copy cannot carry")
    if codes[DECODER.RULE]:
        source_rules = [rule.getName() for rule in source_net.getBlock().getNonDefaultRules()]
        target_rules = [rule.getName() for rule in target_net.getBlock().getNonDefaultRules()]
        if source_rules != target_rules:
            raise ValueError(f"{source_net.getName()}: the non-default rules differ between the blocks")
    odb.dbWire_create(target_net).append(source)
