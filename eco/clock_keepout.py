# Bogor-MDS clock wire keep-out for the ECO route

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--reroute", required=True, help="file of the nets whose wires the route destroys")
parser.add_argument("--pins", default="", help="pins the router named, one a line, cell/pin")
parser.add_argument("--tracks", type=int, default=3)
parser.add_argument("--layers", default="M4,M5,M6,M7")
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
layers = args.layers.split(",")

# Read the nets that lose their wires
reroute = set()
with open(args.reroute) as handle:
    for line in handle:
        if line.strip():
            reroute.add(line.strip())
for pin in args.pins.split():
    cell, _, term = pin.rpartition("/")
    inst = block.findInst(cell)
    if inst is None:
        sys.exit(f"keepout: the router named {pin}, whose cell is not in the database")
    net = inst.findITerm(term).getNet()
    if net is not None:
        reroute.add(net.getName())


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# Collect every shape that stays, by layer, with the spacing it needs
# A net with a non-default rule, such as the clock trunk's double spacing,
# holds the router to that rule's spacing from an obstruction too, and
# rerouted the clk input net when its neighbour track was blocked.
def needed_spacing(net, layer_name):
    spacing = tech.findLayer(layer_name).getSpacing()
    rule = net.getNonDefaultRule()
    if rule is not None:
        layer_rule = rule.getLayerRule(tech.findLayer(layer_name))
        if layer_rule is not None:
            spacing = max(spacing, layer_rule.getSpacing())
    return spacing


kept = {name: [] for name in layers}
protected = {name: [] for name in layers}
clock_nets = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in reroute:
        continue
    is_clock = net.getSigType() == "CLOCK"
    clock_nets += is_clock
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            for layer in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                if layer in kept:
                    kept[layer].append(box(shape) + (needed_spacing(net, layer),))
            continue
        layer = shape.getTechLayer().getName()
        if layer in kept:
            kept[layer].append(box(shape) + (needed_spacing(net, layer),))
            if is_clock:
                protected[layer].append(box(shape))
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            layer = sbox.getTechLayer().getName()
            if layer in kept:
                kept[layer].append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), tech.findLayer(layer).getSpacing()))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            layer = pin_box.getTechLayer()
            if layer is not None and layer.getName() in kept:
                kept[layer.getName()].append((pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax(), layer.getSpacing()))
# Count a macro's whole outline on each layer where it has a shape
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "BLOCK":
        continue
    shapes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes.extend(mpin.getGeometry())
    outline = inst.getBBox()
    for layer_name in {shape.getTechLayer().getName() for shape in shapes if shape.getTechLayer() is not None}:
        if layer_name in kept:
            kept[layer_name].append((outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax(),
                                     tech.findLayer(layer_name).getSpacing()))


# Find the free stretches of each track beside a clock wire
# A new wire on the same layer within a few tracks of a clock wire adds its
# coupling to the clock's load (ECO 2's clk input net gained 1 fF so), and
# an obstruction on the free stretches keeps the router off them. Occupied
# stretches keep their wires, so no wire that stays meets an obstruction.
def tracks_of(layer_name, horizontal):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() != layer_name:
            continue
        if horizontal:
            return [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
        return [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    sys.exit(f"keepout: no track grid on {layer_name}")


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


rects = []
for layer_name in layers:
    layer = tech.findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    width = layer.getWidth()
    pitch = layer.getPitch()
    patterns = tracks_of(layer_name, horizontal)
    if len(patterns) != 1:
        sys.exit(f"keepout: {layer_name} has {len(patterns)} track patterns, one is expected")
    origin, count, step = patterns[0]
    if step != pitch:
        sys.exit(f"keepout: {layer_name} tracks step {step} against a pitch of {pitch}")

    # Index the kept shapes by track, across and along the track
    by_track = {}
    for x1, y1, x2, y2, shape_spacing in kept[layer_name]:
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        first = (across[0] - width // 2 - shape_spacing - origin) // step + 1
        last = -((origin - across[1] - width // 2 - shape_spacing) // step) - 1
        margin = max(pitch, shape_spacing + width)
        for index in range(first, last + 1):
            by_track.setdefault(index, []).append((along[0] - margin, along[1] + margin))

    # Mark the stretches of the tracks beside each clock wire
    wanted = {}
    for x1, y1, x2, y2 in protected[layer_name]:
        across = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        centre = (across[0] + across[1]) // 2
        index = round((centre - origin) / step)
        for offset in range(1, args.tracks + 1):
            for side in (index - offset, index + offset):
                if 0 <= side < count:
                    wanted.setdefault(side, []).append((along[0] - pitch, along[1] + pitch))

    # Keep the free parts
    for index, stretches in wanted.items():
        centre = origin + index * step
        busy = merge(by_track.get(index, []))
        for low, high in merge(stretches):
            cursor = low
            for busy_low, busy_high in busy:
                if busy_high <= cursor or busy_low >= high:
                    continue
                if busy_low > cursor:
                    rects.append((layer_name, horizontal, centre, cursor, busy_low))
                cursor = max(cursor, busy_high)
            if cursor < high:
                rects.append((layer_name, horizontal, centre, cursor, high))

# Write the obstructions, at least two widths long
die = block.getDieArea()
written = 0
with open(args.out, "w") as handle:
    for layer_name, horizontal, centre, low, high in rects:
        width = tech.findLayer(layer_name).getWidth()
        low = max(low, die.xMin() if horizontal else die.yMin())
        high = min(high, die.xMax() if horizontal else die.yMax())
        if high - low < 2 * width:
            continue
        if horizontal:
            box_out = (low, centre - width // 2, high, centre + width // 2)
        else:
            box_out = (centre - width // 2, low, centre + width // 2, high)
        handle.write(f"{layer_name} {box_out[0]} {box_out[1]} {box_out[2]} {box_out[3]}\n")
        written += 1
print(f"keepout: {written} obstructions within {args.tracks} tracks of {clock_nets} clock nets on {args.layers}, "
      f"{len(reroute)} nets to route ignored")
