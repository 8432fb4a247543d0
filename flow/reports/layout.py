import argparse
import glob
import os

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--stub", type=float, required=True)
parser.add_argument("--leaf", type=float, required=True)
parser.add_argument("--extra-clocks", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

if os.path.exists(arguments.out):
    os.remove(arguments.out)
for path in (arguments.odb, arguments.sdc):
    if not os.path.isfile(path):
        raise SystemExit(f"layout: no {path}")

# kit and srams, slow corner
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
libraries = []
for vt in ("LVT", "SLVT"):
    libraries += sorted(glob.glob(f"{kit}/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
libraries += glob.glob(f"{kit}/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*") + [f"{kit}/fakeram_256x64.lib"]
tech = openroad.Tech()
for library in libraries:
    tech.readLiberty(library)
design = openroad.Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# clock nets
# Every net with a pin in the clock network of the func constraints. Extra
# clocks stopped by case analysis there, such as scan_clk, are started again
# so that their wires up to the clock muxes count as well.
design.evalTclString(f"read_sdc {arguments.sdc}")
for port in arguments.extra_clocks.split():
    design.evalTclString(f"unset_case_analysis [get_ports {port}]; create_clock -name {port}_wires -period 10000 [get_ports {port}]")
names = design.evalTclString("""
set names {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      lappend names [[sta::sta_to_db_net $net] getName]
      break
    }
  }
}
return [join $names \\n]
""")
nets = [block.findNet(name) for name in names.split("\n") if name]
if not nets or None in nets:
    raise SystemExit(f"layout: no clock net found in {arguments.odb}")

# wire by layer
# Each layer's wire, the part of it that lies within the stub distance of a
# pin of its net, and the straight pieces of leaf nets no longer than the leaf
# allowance. A leaf net drives clock pins of registers, SRAMs or partitions
# alone. The clock layers are applied to these figures later.
reach = round(arguments.stub * dbu)
allowance = round(arguments.leaf * dbu)
sink_pins = {"CLK", "clk", "core_clk", "half_clk", "qtr_clk"}
lengths = {}
far = {}
unrouted = []


# The tree builder's dummy loads, buffers with no output net, count as sinks.
def is_sink(iterm):
    if iterm.getMTerm().getName() in sink_pins:
        return True
    return all(pin.getNet() is None for pin in iterm.getInst().getITerms() if pin.isOutputSignal())


def is_leaf(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(is_sink(iterm) for iterm in loads)


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return [(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach) for box in boxes]


for net in nets:
    leaf = is_leaf(net)
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    near = pin_boxes(net)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and (x, y) != last:
                length = abs(x - last[0]) + abs(y - last[1])
                box = (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                total = lengths.setdefault(layer.getName(), [0, 0, 0])
                total[0] += length
                if any(box[0] >= pin[0] and box[1] >= pin[1] and box[2] <= pin[2] and box[3] <= pin[3] for pin in near):
                    total[1] += length
                elif leaf and length <= allowance:
                    total[2] += length
                else:
                    far.setdefault(layer.getName(), []).append((length, net.getName(), box[0], box[1]))
            last = (x, y)

# sram pin faces
# The side of each SRAM that holds its signal pins, as placed.
faces = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram_256x64":
        continue
    outline = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
            and iterm.getMTerm().getMPins()]
    low = min(box.xMin() for box in pins)
    high = max(box.xMax() for box in pins)
    side = "west" if low - outline.xMin() <= outline.xMax() - high else "east"
    edge = outline.xMin() if side == "west" else outline.xMax()
    faces.append((inst.getName(), side, edge, min(box.yMin() for box in pins), max(box.yMax() for box in pins)))

levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
with open(arguments.out, "w") as out:
    out.write(f"nets\t{len(nets)}\t{len(unrouted)}\t{' '.join(unrouted[:5])}\n")
    for name in sorted(lengths, key=levels.get):
        out.write(f"layer\t{name}\t{lengths[name][0] / dbu:.3f}\t{lengths[name][1] / dbu:.3f}\t{lengths[name][2] / dbu:.3f}\n")
        for length, net, x, y in sorted(far.get(name, []), reverse=True)[:3]:
            out.write(f"far\t{name}\t{net}\t{length / dbu:.3f}\t{x / dbu:.3f}\t{y / dbu:.3f}\n")
    for name, side, edge, low, high in faces:
        out.write(f"sram\t{name}\t{side}\t{edge / dbu:.3f}\t{low / dbu:.3f}\t{high / dbu:.3f}\n")
