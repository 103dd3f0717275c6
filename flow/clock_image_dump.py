import os
import odb
from openroad import Tech, Design

out = os.environ["FLOW_OUT"]
stage = os.environ["IMAGE_STAGE"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out}/{stage}.odb")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
os.makedirs(f"{out}/image", exist_ok=True)


# each routed segment of a net as layer and end points in um
def segments(net):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return found
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point[:2]) != last:
                found.append((layer, last[0] / unit, last[1] / unit, point[0] / unit, point[1] / unit))
            last = tuple(point[:2])
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if code == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom


# nets below the named ones, through the tree's buffers, delay cells and gates, drawn apart
def below(name):
    found, queue = [], [block.findNet(name)]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in found:
            continue
        found.append(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and any(kind in master for kind in ("buf", "dlygate", "gcp", "inv")):
                queue.extend(term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal())
    return found


marked = set()
for name in os.environ.get("IMAGE_NETS", "").split():
    if block.findNet(name) is None:
        raise SystemExit(f"clock image: no net {name} in {stage}")
    marked.update(below(name))

with open(f"{out}/image/{stage}.clock.csv", "w") as handle:
    core = block.getCoreArea()
    handle.write(f"core,-,{core.xMin() / unit},{core.yMin() / unit},{core.xMax() / unit},{core.yMax() / unit}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            handle.write(f"macro,-,{box.xMin() / unit},{box.yMin() / unit},{box.xMax() / unit},{box.yMax() / unit}\n")
    count = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        count += 1
        kind = "mark" if net.getName() in marked else "wire"
        for layer, x0, y0, x1, y1 in segments(net):
            handle.write(f"{kind},{layer},{x0},{y0},{x1},{y1}\n")
print(f"clock image: {count} clock nets of {stage}, {len(marked)} of them marked")
