import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# The router rips up and moves the neighbours of what it routes, on any layer.
# To keep every other net as it is, each one is held for the run: its wires
# are taken off and its shapes stand in as fixed special wiring, read from the
# layout's DEF, and the wires go back once the changed nets are routed. The
# held nets lose their global-route guides, which only a new route would use.
build = Path(os.environ["BUILD_DIR"])
threads = int(os.environ.get("THREADS", "4"))
top_layer = os.environ.get("FIX_TOP_LAYER", "M4")

tech = Tech()
design = Design(tech)
design.readDb(str(build / "9_fix_edits.odb"))
block = design.getBlock()
db_tech = block.getDb().getTech()
touched = set((build / "fix" / "nets.txt").read_text().split())


def fail(message):
    print(f"FAIL eco route: {message}")
    sys.exit(1)




def tcl(command):
    result = design.evalTclString(
        f"if {{[catch {{{command}}} message]}} {{set message \"FAILED $message\"}} else {{set message $message}}")
    if result.startswith("FAILED"):
        fail(f"{command.split()[0]} stopped: {result[7:]}")
    return result


tcl(f"set_thread_count {threads}")

# shapes of every net from the DEF
design.evalTclString(f"write_def {build}/fix/held.def")
text = (build / "fix" / "held.def").read_text()
section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not section:
    fail("no NETS section in the DEF")
rules = {}
for rule in re.finditer(r"\n\s*- (\S+)\s*((?:\+ LAYER \S+ WIDTH \d+[^\n]*\n\s*)+)", text):
    rules[rule.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}


def shapes_of(entry, rule):
    """Rectangles and vias of one net's routing, in DEF terms."""
    rects = []
    vias = []
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return rects, vias
    body = re.split(r"\s\+ (?!ROUTED)", routing[1])[0]
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\([^)]*\)|\S+", path.strip().rstrip(";"))
        if not tokens:
            continue
        layer_name = tokens[0]
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            fail(f"unknown layer {layer_name}")
        width = rules.get(rule, {}).get(layer_name, layer.getWidth())
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
                x, y, _ = points[-1]
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token == "TAPER":
                width = layer.getWidth()
            elif token != "VIRTUAL":
                x, y, _ = points[-1]
                vias.append((token, x, y))
            index += 1
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x2 < x1:
                    low, high = high, low
                rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y2 < y1:
                    low, high = high, low
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                fail(f"a diagonal segment in {entry[:60]}")
    return rects, vias


held = []
boxes = 0
for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
    name = entry.split(None, 1)[0]
    if name in touched:
        continue
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        fail(f"net {name} of the DEF is not in the database")
    if net.isSpecial():
        continue
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rects, vias = shapes_of(entry, rule.group(1) if rule else None)
    swire = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in rects:
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
    for via_name, x, y in vias:
        via = db_tech.findVia(via_name) or block.findVia(via_name)
        if via is None:
            fail(f"unknown via {via_name}")
        odb.dbSBox_create(swire, via, x, y, "NONE")
    boxes += len(rects) + len(vias)
    wire = net.getWire()
    if wire is not None:
        wire.detach()
    # the router reads the guides of every net, so the held ones keep theirs
    # aside until they are back
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    net.clearGuides()
    net.setSpecial()
    held.append((net, wire, guides))
print(f"eco route: {len(held)} nets held as {boxes} fixed shapes, {len(touched)} nets to route")



# The access points that the release 1.2 route stored are dropped, so that the
# router finds them again for every cell: with the stored ones beside new
# ones it stops with a crash while writing them back.
slots = 0
for inst in block.getInsts():
    slots = max(slots, inst.getPinAccessIdx() + 1)
    inst.setPinAccessIdx(-1)
for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for slot in range(slots):
                mpin.clearPinAccess(slot)
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)

# the changed nets alone, on M2 to the top layer of the fix
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
tcl("global_route")
tcl(f"detailed_route -output_drc {build}/reports/9_fix_drc.rpt -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))

# every held net gets its own wires and guides back
for net, wire, guides in held:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)

unrouted = [name for name in touched if block.findNet(name) and block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
tcl(f"write_db {build}/9_fix_routed.odb")
print(f"eco route: {violations} router violations, {len(unrouted)} changed nets without wires")
if violations or unrouted:
    fail(f"{violations} violations; unrouted: {' '.join(sorted(unrouted)[:5])}")
