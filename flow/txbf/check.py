import os
import sys

import odb

failures = []


def check(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(a, b):
    return a.xMin() >= b.xMin() and a.xMax() <= b.xMax() and a.yMin() >= b.yMin() and a.yMax() <= b.yMax()


def box_of(shape):
    return odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def um(value):
    return value / dbu


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            start = last or (x, y)
            yield layer, odb.Rect(min(start[0], x), min(start[1], y), max(start[0], x) + 1, max(start[1], y) + 1)
            last = (x, y)
        else:
            layer = decoder.getLayer()
            if op not in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                last = None


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
beams = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "txbf_beam"}
srams = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
layer_number = {f"M{n}": n for n in range(1, 10)}

# macros
check("macros", len(beams) == 4 and len(srams) == 10, f"{len(beams)} partitions, {len(srams)} SRAMs")
outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), die)]
check("inside", not outside, f"outside the die: {outside}" if outside else "all macros inside the die")
clashes = []
for i, a in enumerate(macros):
    for b in macros[i + 1:]:
        if overlaps(a.getBBox(), b.getBBox()):
            clashes.append(f"{a.getName()}/{b.getName()}")
check("overlap", not clashes, f"overlapping: {clashes}" if clashes else "no two macros overlap")

# orientations
expected = {"u_beam0": "R0", "u_beam1": "MY", "u_beam2": "MX", "u_beam3": "R180"}
wrong = [f"{name} {beams[name].getOrient()}" for name in expected if name in beams and beams[name].getOrient() != expected[name]]
check("orientation", len(beams) == 4 and not wrong, f"wrong: {wrong}" if wrong else "u_beam0..3 at R0, MY, MX, R180")

# partition pins on the top's M5 tracks
m5 = tech.findLayer("M5")
origin, count, step = block.findTrackGrid(m5).getGridPatternX(0)
off_track = []
pins = 0
for name, inst in beams.items():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        centre = (box.xMin() + box.xMax()) // 2
        pins += 1
        if (box.xMin() + box.xMax()) % 2 or (centre - origin) % step or not 0 <= (centre - origin) // step < count:
            off_track.append(f"{name}/{iterm.getMTerm().getName()} at {um(centre):.3f}")
check("m5_tracks", pins > 0 and not off_track,
      f"{len(off_track)} of {pins} pins off the M5 grid, first {off_track[:3]}" if off_track
      else f"{pins} partition pin centres on M5 tracks ({um(origin):.3f} + k * {um(step):.3f} um)")

# sram pin sides face rows, not a macro or the edge
rows = [row.getBBox() for row in block.getRows()]
facing = []
for inst in srams:
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        for side, hit in (("west", pin.xMin() == box.xMin()), ("east", pin.xMax() == box.xMax()),
                          ("south", pin.yMin() == box.yMin()), ("north", pin.yMax() == box.yMax())):
            if hit:
                sides.add(side)
    band = 4 * dbu
    if sides != {"west"} and sides != {"east"}:
        facing.append(f"{inst.getName()} pins on {sorted(sides)}")
        continue
    side = sides.pop()
    if side == "west":
        strip = odb.Rect(box.xMin() - band, box.yMin(), box.xMin(), box.yMax())
    else:
        strip = odb.Rect(box.xMax(), box.yMin(), box.xMax() + band, box.yMax())
    blocked = [other.getName() for other in macros if other is not inst and overlaps(other.getBBox(), strip)]
    covered = sum(max(0, min(r.xMax(), strip.xMax()) - max(r.xMin(), strip.xMin()))
                  * max(0, min(r.yMax(), strip.yMax()) - max(r.yMin(), strip.yMin())) for r in rows)
    share = covered / (strip.dx() * strip.dy())
    if blocked or share < 0.5 or not inside(strip, core):
        facing.append(f"{inst.getName()} {side}: rows {share:.0%}, macros {blocked}")
check("sram_pins", len(srams) == 10 and not facing,
      f"{facing}" if facing else "every SRAM's pin edge faces a 4 um band of rows")

# keep-out, 30 x 30 um at the core's north-east corner up to the die edge
keepout = odb.Rect(core.xMax() - 30 * dbu, core.yMax() - 30 * dbu, die.xMax(), die.yMax())
found = []
found += [f"instance {inst.getName()}" for inst in block.getInsts()
          if inst.isPlaced() and overlaps(inst.getBBox(), keepout)]
found += ["row" for r in rows if overlaps(r, keepout)][:1]
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if overlaps(box_of(shape), keepout):
                layer = shape.getTechLayer() if not shape.isVia() else None
                found.append(f"{net.getName()} {'via' if layer is None else layer.getName()} strap")
    wire = net.getWire()
    if wire is not None:
        for layer, box in segments(wire):
            if layer is not None and layer_number.get(layer.getName(), 99) <= 6 and overlaps(box, keepout):
                found.append(f"{net.getName()} {layer.getName()} wire")
                break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(box, keepout):
                found.append(f"pin {bterm.getName()}")
blockages = [b for b in block.getBlockages() if not b.isSoft() and inside(keepout, b.getBBox())]
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if inside(keepout, box_of(o.getBBox()))}
missing = [f"M{n}" for n in range(1, 7) if f"M{n}" not in obstructed]
check("keepout", not found and blockages and not missing,
      f"found {found[:5]}, placement blockage {'set' if blockages else 'missing'}, routing blockages missing on {missing}"
      if found or not blockages or missing else
      f"({um(keepout.xMin()):.2f} {um(keepout.yMin()):.2f}) to the corner holds no cell, macro, row, strap or pin, blocked for placement and on M1 to M6")

# pins by edge and layer
def edge_of(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


spine_low = min(b.getBBox().yMax() for b in beams.values()) if beams else 0
spine_high = max(b.getBBox().yMin() for b in beams.values()) if beams else 0
beam_spans = [(b.getBBox().xMin(), b.getBBox().xMax()) for b in beams.values()]
counts = {}
misplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        misplaced.append(f"{name} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    edge = edge_of(box)
    counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    middle_x = (box.xMin() + box.xMax()) // 2
    middle_y = (box.yMin() + box.yMax()) // 2
    over_beam = any(low <= middle_x <= high for low, high in beam_spans)
    if name.startswith("ing_"):
        ok = edge == "west" and layer in ("M4", "M6") and spine_low < middle_y < spine_high
    elif name.startswith("egr_"):
        ok = edge == "east" and layer in ("M4", "M6") and spine_low < middle_y < min(spine_high, keepout.yMin())
    else:
        ok = edge == "south" and ((layer == "M5" and not over_beam) or (layer == "M7" and over_beam))
    if not ok:
        misplaced.append(f"{name} {edge} {layer}")
summary = ", ".join(f"{edge} {layer} {n}" for (edge, layer), n in sorted(counts.items()))
check("pins", block.getBTerms() and not misplaced, f"misplaced {misplaced[:5]}" if misplaced else summary)

# routing layers
high = []
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and layer_number.get(shape.getTechLayer().getName(), 0) > 7:
                high.append(net.getName())
    wire = net.getWire()
    if wire is not None:
        if any(layer is not None and layer_number.get(layer.getName(), 0) > 7 for layer, box in segments(wire)):
            high.append(net.getName())
routed = sum(1 for net in block.getNets() if net.getWire() is not None)
check("layers", not high, f"above M7: {sorted(set(high))[:5]}" if high else f"nothing above M7 ({routed} nets routed)")

# utilization
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
free = core.dx() * core.dy() - macro_area - 30 * dbu * 30 * dbu
share = cell_area / free
cells = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
check("utilization", share < 0.6,
      f"{um(um(cell_area)):.0f} um2 of cells (taps in) over {um(um(free)):.0f} um2 free, {share:.1%}; "
      f"{cells} cells besides taps; die {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

print(f"{len(failures)} failed" if failures else "top check passed", flush=True)
os._exit(1 if failures else 0)
