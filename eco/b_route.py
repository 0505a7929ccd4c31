# Route session of the B step

import os
import re
import time

import odb
from openroad import Design, Tech, thread_count

b_dir = os.environ["B_DIR"]
flow_dir = os.environ["FLOW_DIR"]
reports = os.path.join(b_dir, "reports")
iterations = int(os.environ.get("B_ROUTE_ITERATIONS", "16"))
stage_start = float(os.environ["B_STAGE_START"])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(b_dir, "views", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]


def say(text):
    print(f"b_route: {text}", flush=True)


def read_odb(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


# Patches of a wire, which the path iterator leaves out, as layer and box. Each is
# stored as four offsets from the path's last point.
def wire_patches(wire):
    code = odb.dbWireDecoder
    decoder = code()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != code.END_DECODE:
        if opcode in (code.PATH, code.JUNCTION, code.SHORT, code.VWIRE):
            layer = decoder.getLayer()
        elif opcode == code.POINT:
            point = decoder.getPoint()
        elif opcode == code.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (code.TECH_VIA, code.VIA):
            via = decoder.getTechVia() if opcode == code.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == code.RECT:
            index = decoder.getJunctionId()
            offsets = [wire.getData(index + step) for step in range(4)]
            yield layer, (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
        opcode = decoder.next()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# Read the nets that the change touched
touched = set(open(os.path.join(reports, "b_touched.txt")).read().split())
edit = read_odb(os.path.join(b_dir, "5_2_b_edit.odb"))
start = read_odb(os.environ["B_START"])

# Route in a copy of the design read from its DEF, which holds no access points.
# Pin access on a database read from the .odb stopped with a segmentation fault in
# the router's write-back of access points, once the other nets were held. The DEF
# carries no module instances, so the routed wires are copied back into the edited
# database, and that becomes the B step's database.

# Leave the placement blockages out of the copy, since the DEF writer gives a soft
# blockage a partial density as well, which the reader refuses. The edited database
# keeps them.
def_path = os.path.join(b_dir, "5_2_b_edit.def")
routing_def = os.path.join(b_dir, "5_2_b_route.def")
with open(def_path) as text, open(routing_def, "w") as copy:
    section = []
    for line in text:
        if line.startswith("BLOCKAGES ") or section:
            section.append(line)
            if line.startswith("END BLOCKAGES"):
                kept = [entry for entry in section[1:-1] if not entry.strip().startswith("- PLACEMENT")]
                if kept:
                    copy.write(f"BLOCKAGES {len(kept)} ;\n")
                    copy.writelines(kept)
                    copy.write(line)
                section = []
            continue
        copy.write(line)
tech = Tech()
for path in lef_files:
    tech.readLef(path)
design = Design(tech)
design.readDef(routing_def)

# Give the new design the session's threads, since it starts with one
design.evalTclString(f"set_thread_count {thread_count()}")
scratch = design.getBlock()
dbu = scratch.getDbUnitsPerMicron()
say(f"read the edited design, {len(touched)} touched nets")

# Hold every other net: its wires become special wiring, which the router keeps and
# routes around, and its pins get no access point. The router then accesses only
# the touched nets' pins, each with a via inside the pin's li1, so that no li1
# shape changes.
started = time.time()
held = []
boxes = 0
for net in scratch.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape.getType() == odb.dbShape.TECH_VIA:
                odb.dbSBox_create(swire, shape.getTechVia(), *shape.getViaXY(), "NONE")
            elif shape.getType() == odb.dbShape.VIA:
                odb.dbSBox_create(swire, shape.getVia(), *shape.getViaXY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
        for layer, box in wire_patches(wire):
            odb.dbSBox_create(swire, layer, *box, "NONE")
            boxes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held.append(net)
held_names = {net.getName() for net in held}
say(f"{len(held)} nets held with {boxes} shapes in {time.time() - started:.0f} s")

# Keep the A step's li1 vias at the touched nets' pins where they reach past the
# pin's li1. Each stays as special wiring of the net that owns the pin in the B
# step, and goes into that net's wire after the route. The global router gives a
# net with special wiring no guides, so they are added after it.
def li1_rects(iterm):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries() if layer.getName() == "li1"]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and b[2] <= a[2] and b[3] <= a[3]


via_pins = []


def keep_vias(names, skip=()):
    kept = []
    for name in sorted(names):
        net = start.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            if shape.getType() != odb.dbShape.TECH_VIA or shape.getTechVia().getBottomLayer().getName() != "li1":
                continue
            x, y = shape.getViaXY()
            via_li1 = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                       for box in shape.getTechVia().getBoxes() if box.getTechLayer().getName() == "li1"][0]
            for iterm in net.getITerms():
                rects = li1_rects(iterm)
                if not any(overlaps(rect, via_li1) for rect in rects):
                    continue
                if not any(contains(rect, via_li1) for rect in rects):
                    owner = edit.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()).getNet()
                    if (owner.getName(), shape.getTechVia().getName(), x, y) not in skip:
                        kept.append((owner.getName(), shape.getTechVia().getName(), x, y, pin_name(iterm)))
                break

    # Two kept vias of different nets whose met1 lie closer than its spacing were
    # one strap of a tie net in the A step, such as spare_80_flop_1's SCD and D on
    # spare_80_low; both are left to the router. Kept on r15's final database, the
    # two joined copy_pointer[60] and release_d1 on met1.
    def met1_box(via_name, x, y):
        via = scratch.getTech().findVia(via_name)
        return [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                for box in via.getBoxes() if box.getTechLayer().getName() == "met1"][0]
    spacing = scratch.getTech().findLayer("met1").getSpacing()
    clashing = set()
    for first in range(len(kept)):
        for second in range(first + 1, len(kept)):
            if kept[first][0] == kept[second][0]:
                continue
            a = met1_box(*kept[first][1:4])
            b = met1_box(*kept[second][1:4])
            if max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3]) < spacing:
                clashing |= {first, second}
    for index in sorted(clashing):
        owner, via_name, x, y, pin = kept[index]
        say(f"leaves the A step's {via_name} at {pin} to the router, since its met1 meets another net's kept via")
    kept = [entry for index, entry in enumerate(kept) if index not in clashing]

    # A held net keeps the via as special wiring. On a net that the router lays,
    # the via stands for its pin as a block pin of the via's met1 box, and
    # the pin leaves the net until the route is done: the router keeps other nets
    # off special wiring of a net that it lays no more than off its kept wire (on
    # r15's final database it laid release_d1's met1 over the via kept at
    # spare_80_flop_1/SCD for copy_pointer[60]), and it laid a second via beside it.
    for owner, via_name, x, y, pin in kept:
        net = scratch.findNet(owner)
        via = scratch.getTech().findVia(via_name)
        if net.isSpecial():
            swire = odb.dbSWire_create(net, "ROUTED")
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            bterm = odb.dbBTerm_create(net, f"b_via_{len(via_pins)}")
            bterm.setIoType("INOUT")
            bpin = odb.dbBPin_create(bterm)
            # The met1 box alone: given the li1 box as well, the router laid a via of
            # its own onto it, whose cut overlapped the kept one (Cut_Short on mcon
            # at spare_80_flop_1/D for release_d1)
            for layer, box in via_boxes(via, x, y):
                if layer != "li1":
                    odb.dbBox_create(bpin, scratch.getTech().findLayer(layer), *box)
            bpin.setPlacementStatus("PLACED")
            instance, terminal = pin.rsplit("/", 1)
            scratch.findInst(instance).findITerm(terminal).disconnect()
            via_pins.append((owner, bterm, pin))
        say(f"keeps the A step's {via_name} at {pin}, now on {owner}")
    return kept


# Read the markers of a router report, each as its type, layer, box in database
# units and nets
def read_markers(path, rename=lambda name: name):
    found = []
    if not os.path.isfile(path):
        return found
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = []
            elif line.startswith("srcs:"):
                sources = [rename(source[4:]) for source in line.split()[1:] if source.startswith("net:")]
            elif line.startswith("bbox ="):
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line.split("on Layer")[0])
                box = tuple(int(round(float(number) * dbu)) for number in numbers[:4])
                found.append((kind, line.split()[-1], box, sources))
    return found


# Take the router report that belongs to the database the A step's final stage
# read. A run that reuses another run's route links that database, and the report
# then stays in the other run's folder.
routed_database = os.path.realpath(os.path.join(flow_dir, os.environ["B_ROUTED"] + ".odb"))
report_names = {"5_5_timing.odb": "timing_drc.rpt", "5_4_antenna.odb": "antenna_drc.rpt", "5_3_eco.odb": "eco_drc.rpt", "5_2_route.odb": "route_drc.rpt"}
if os.path.basename(routed_database) not in report_names:
    raise SystemExit(f"b_route: no router report is known for {routed_database}")
a_report = os.path.join(os.path.dirname(routed_database), "reports", report_names[os.path.basename(routed_database)])
if not os.path.isfile(a_report):
    raise SystemExit(f"b_route: no router report {a_report} for the A step's {routed_database}")


# Name a net of the A step's router report as the final stage renamed it apart
# from an instance
def final_name(name):
    if start.findNet(name) is None and start.findInst(name) is not None and start.findNet(name + "_net"):
        return name + "_net"
    return name


violated = set(re.findall(r"^Net: (\S+)", open(os.path.join(reports, "b_antennas_before.rpt")).read(), re.M))

# Boxes of a net's wires and special wires by layer, each via's boxes as one group
def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


def net_groups(net):
    groups = []
    if net.getWire() is not None:
        for shape in wire_shapes(net.getWire()):
            if shape.getType() == odb.dbShape.TECH_VIA:
                groups.append(via_boxes(shape.getTechVia(), *shape.getViaXY()))
            elif shape.getType() == odb.dbShape.VIA:
                groups.append(via_boxes(shape.getVia(), *shape.getViaXY()))
            else:
                groups.append([(shape.getTechLayer().getName(),
                                (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))])
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                groups.append(via_boxes(box.getTechVia(), *box.getViaXY()))
            else:
                groups.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))])
    return groups


# Name the pins of a net that its wires leave apart from the first pin
def open_pins(net):
    groups = net_groups(net)
    pins = []
    for iterm in net.getITerms():
        boxes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
        pins.append((pin_name(iterm), boxes))
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins.append((bterm.getName(), boxes))
    if len(pins) < 2:
        return []
    items = [boxes for name, boxes in pins] + groups
    parent = list(range(len(items)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    flat = [(layer, box, index) for index, boxes in enumerate(items) for layer, box in boxes]
    flat.sort(key=lambda item: (item[0], item[1][0]))
    for first in range(len(flat)):
        layer, box, index = flat[first]
        for second in range(first + 1, len(flat)):
            other_layer, other, other_index = flat[second]
            if other_layer != layer or other[0] > box[2]:
                break
            if other[1] <= box[3] and box[1] <= other[3]:
                parent[find(index)] = find(other_index)
    root = find(0)
    return [name for number, (name, boxes) in enumerate(pins) if find(number) != root]


def tech_layer(layer):
    return scratch.getTech().findLayer(layer.getName())


def net_pins(block, name):
    net = block.findNet(name)
    return sorted([pin_name(iterm) for iterm in net.getITerms()] + [bterm.getName() for bterm in net.getBTerms()])


# Each touched net that the A step routed keeps its A-step wire, less the pieces
# on li1 and met1 within 0.4 um of a pin that changed nets (and, from the second
# attempt, within B_RELEASE_HALO of the last attempt's markers) and the pieces
# left hanging from them. Routed again in full, such a net took other access
# points at its old pins than the A step had, beside held wires laid for the old
# ones (on r14's detailed route: spare_55_low and spare_56_low at tied spare
# inputs, clock_leaf_339_net at copy_pointer[10]/CLK). A net whose pins all stay
# joined is held as the others are. Otherwise its joined pins leave the net in the
# copy, and the router joins the pins left loose and block pins laid on the kept
# parts, which the copy alone has.
def wire_pieces(wire):
    pieces = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        point = (path.point.getX(), path.point.getY())
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            end = (shape.point.getX(), shape.point.getY())
            if item.getType() == odb.dbShape.TECH_VIA:
                x, y = item.getViaXY()
                pieces.append(("via", item.getTechVia().getName(), (x, y), via_boxes(item.getTechVia(), x, y)))
            elif item.getType() == odb.dbShape.VIA:
                x, y = item.getViaXY()
                pieces.append(("block via", item.getVia().getName(), (x, y), via_boxes(item.getVia(), x, y)))
            else:
                layer = item.getTechLayer().getName()
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                pieces.append(("segment", layer, (point, end), [(layer, box)]))
            point = end
    for layer, box in wire_patches(wire):
        pieces.append(("patch", layer.getName(), box, [(layer.getName(), box)]))
    return pieces


def pin_boxes(iterm):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]


def touching(first, second):
    return any(layer == other_layer and box[0] <= other[2] and other[0] <= box[2]
               and box[1] <= other[3] and other[1] <= box[3]
               for layer, box in first for other_layer, other in second)


def trim(name, keep_out):
    net = start.findNet(name)
    names = [pin for pin in net_pins(edit, name) if pin in set(net_pins(start, name))]
    pins = [pin_boxes(iterm) for iterm in net.getITerms() if pin_name(iterm) in names]
    names = [pin_name(iterm) for iterm in net.getITerms() if pin_name(iterm) in names]
    pieces = wire_pieces(net.getWire())
    count = len(pins)
    items = pins + [piece[3] for piece in pieces]
    neighbours = [set() for item in items]
    for first in range(len(items)):
        for second in range(max(first + 1, count), len(items)):
            if touching(items[first], items[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    # Take away the pieces in the given boxes, and the pieces left hanging from
    # them back to the first fork
    alive = set(range(len(items)))

    def remove(index):
        alive.discard(index)
        for other in neighbours[index]:
            neighbours[other].discard(index)
        return [other for other in neighbours[index] if other >= count]

    pending = []
    for index in range(count, len(items)):
        if touching(items[index], keep_out):
            pending += remove(index)
    while pending:
        index = pending.pop()
        if index in alive and len(neighbours[index]) <= 1:
            pending += remove(index)

    # Keep every part that still joins a pin, the one that joins the most first
    parts = []
    seen = set()
    driver = net.getFirstOutput()
    for root in range(count):
        if root in seen:
            continue
        reached = {root}
        pending = [root]
        while pending:
            for other in neighbours[pending.pop()]:
                if other not in reached:
                    reached.add(other)
                    pending.append(other)
        seen |= reached
        joined = [names[index] for index in sorted(reached) if index < count]
        kept = [pieces[index - count] for index in sorted(reached) if index >= count]
        if kept:
            leads = driver is not None and pin_name(driver) in joined
            parts.append((len(joined), leads, kept, joined))
    if not parts:
        return None
    parts.sort(key=lambda part: part[:2], reverse=True)
    return [(kept, joined) for size, leads, kept, joined in parts]


def find_via(block, kind, name):
    return block.getTech().findVia(name) if kind == "via" else block.findVia(name)


# Write pieces as a net's wire, one path each, as the router writes its own
def encode_pieces(block, net, pieces):
    tech = block.getTech()
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    for kind, name, where, boxes in pieces:
        if kind in ("via", "block via"):
            via = find_via(block, kind, name)
            encoder.newPath(tech.findLayer(via.getBottomLayer().getName()), "ROUTED")
            encoder.addPoint(*where)
            if kind == "via":
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
            continue
        layer = tech.findLayer(name)
        encoder.newPath(layer, "ROUTED")
        if kind == "patch" or where[0] == where[1]:
            box = where if kind == "patch" else boxes[0][1]
            x, y = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) if kind == "patch" else where[0]
            encoder.addPoint(x, y)
            encoder.addRect(box[0] - x, box[1] - y, box[2] - x, box[3] - y)
            continue
        (x0, y0), (x1, y1) = where
        box = boxes[0][1]
        for x, y in where:
            if y0 == y1:
                extension = x - box[0] if x == min(x0, x1) else box[2] - x
            else:
                extension = y - box[1] if y == min(y0, y1) else box[3] - y
            if extension == layer.getWidth() // 2:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, extension)
    encoder.end()


def hold_pieces(net, pieces):
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, piece_name, where, boxes in pieces:
        if kind in ("via", "block via"):
            odb.dbSBox_create(swire, find_via(scratch, kind, piece_name), *where, "NONE")
        else:
            odb.dbSBox_create(swire, scratch.getTech().findLayer(piece_name), *boxes[0][1], "NONE")


# Pins that changed nets, with the room that a via and its spacing take beside them
keep_out = []
for name in sorted(touched):
    old = set(net_pins(start, name)) if start.findNet(name) is not None else set()
    for iterm in edit.findNet(name).getITerms():
        if pin_name(iterm) not in old:
            keep_out += [(layer, (box[0] - 400, box[1] - 400, box[2] + 400, box[3] + 400))
                         for layer, box in pin_boxes(iterm) if layer == "li1"]
keep_out += [("met1", box) for layer, box in keep_out]

# Take the wires away as well within B_RELEASE_HALO of the markers that the
# attempts before left (B_PREVIOUS_MARKERS names their reports), the released
# nets' and the touched nets' alike, so that the router lays them again there alone
halo = int(float(os.environ.get("B_RELEASE_HALO", "1.5")) * dbu)
for path in os.environ.get("B_PREVIOUS_MARKERS", "").split():
    for kind, layer, box, sources in read_markers(path):
        keep_out += [(metal, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                     for metal in ("met1", "met2", "met3", "met4", "met5")]

# Nets that the last attempt left over the antenna ratio are routed in full, so
# that the global route and its jumpers see the whole net: on r15's final
# database, with its kept wire laid as block pins, spare[0] took a met3 route to
# spare_63_inv_0/A that broke the ratio (422 against 400) in every attempt.
full = set(os.environ.get("B_FULL_NETS", "").split())
trimmed = {}
extended = {}
for name in sorted(touched):
    if name in full:
        say(f"net {name} is routed in full, since the last attempt left it over the antenna ratio")
        continue
    net = start.findNet(name)
    if net is None or net.getWire() is None or edit.findNet(name) is None:
        continue
    old = set(net_pins(start, name))
    now = set(net_pins(edit, name))
    if len(now) < 2 or any(bterm.getName() in old | now for bterm in net.getBTerms()):
        continue
    parts = trim(name, keep_out)
    if parts is None:
        say(f"net {name} can't be trimmed, and is routed again")
        continue
    pieces = [piece for kept, joined in parts for piece in kept]
    joined = [pin for kept, pins in parts for pin in pins]
    copy = scratch.findNet(name)
    loose = sorted(now - set(joined))
    if len(parts) == 1 and not loose:
        trimmed[name] = pieces
        hold_pieces(copy, pieces)
        copy.setSpecial()
        continue

    # Each kept part becomes a block pin of the net, with a box for each of its
    # pieces on a routing layer, so that the router joins the parts and the pins
    # left loose anywhere on them, and keeps every other net off them. Held as
    # special wiring of a net that the router lays, the kept pieces were no
    # obstacle to the router: run r15's B route read no marker, and sign-off found
    # 12 met1 shorts of routed nets with them (release_d2 laid over spare_95_low's
    # strap at spare_95_flop_0's SCD and D). Block pins of a few small boxes near
    # the loose pins gave the router no way round the held wires beside them.
    for iterm in list(copy.getITerms()):
        if pin_name(iterm) in joined:
            iterm.disconnect()
    bterms = []
    boxes = 0
    for kept, pins in parts:
        bterm = odb.dbBTerm_create(copy, f"b_anchor_{len(extended)}_{len(bterms)}")
        bterm.setIoType("INOUT")
        # One pin with many boxes: the router refuses a block terminal with more than
        # one pin (DRT-0302)
        bpin = odb.dbBPin_create(bterm)
        for kind, piece_name, where, piece_boxes in kept:
            for layer, box in piece_boxes:
                odb.dbBox_create(bpin, scratch.getTech().findLayer(layer), *box)
                boxes += 1
        bpin.setPlacementStatus("PLACED")
        bterms.append(bterm)
    extended[name] = (pieces, bterms, joined)
    say(f"net {name} keeps {len(pieces)} pieces of its wire in {len(parts)} parts, laid as block pins "
        f"of {boxes} boxes, and {len(loose)} pins left loose are routed to them")
touched -= set(trimmed)
say(f"{len(trimmed)} nets trimmed and held: {' '.join(sorted(trimmed))}")
say(f"{len(extended)} nets keep part of their wire and are routed from it: {' '.join(sorted(extended))}")

# Route the touched nets globally, hop long wires up a layer where a gate would
# collect too much charge, and route them in detail. The jumpers follow the global
# route's estimate of each gate's charge, which can fall short of the detailed
# wires, so B_JUMPER_MARGIN sets a margin on the antenna ratios.
routed = set(touched)
design.evalTclString("set_routing_layers -signal met1-met5 -clock met3-met5")
for layer, adjustment in zip(("met1", "met2", "met3", "met4", "met5"), (0.0, 0.0, 0.0, 0.0, 0.1)):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
started = time.time()
design.evalTclString("global_route -congestion_iterations 10 -allow_congestion")
guides = sum(len(scratch.findNet(name).getGuides()) for name in routed)
margin = int(os.environ.get("B_JUMPER_MARGIN", "50"))
design.evalTclString(f"repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin {margin} -iterations 1")
jumped = sum(len(scratch.findNet(name).getGuides()) for name in routed)
say(f"global route of {len(routed)} nets with {guides} guides, {jumped} after jumper insertion at "
    f"{margin}% margin, in {time.time() - started:.0f} s")

# Guide each released net, whose pins the change left alone, by the A step's own
# guides. Guided afresh around the held wires, such a net took other corridors and
# met held wires there (run h_b4: 71 markers after a release, 31 of them on one
# released net up to 850 um from the change).
released = [name for name in sorted(routed)
            if start.findNet(name) is not None and net_pins(start, name) == net_pins(edit, name)]
copied = 0
for name in released:
    net = scratch.findNet(name)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    for guide in start.findNet(name).getGuides():
        via_layer = guide.getViaLayer()
        copy = odb.dbGuide_create(net, tech_layer(guide.getLayer()),
                                  tech_layer(via_layer) if via_layer is not None else None, guide.getBox(),
                                  guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        copied += 1
say(f"{len(released)} released nets keep the A step's {copied} guides")
held_vias = {(name, piece[1], *piece[2]) for name, pieces in trimmed.items() for piece in pieces if piece[0] == "via"}
held_vias |= {(name, piece[1], *piece[2]) for name, (pieces, bterms, pins) in extended.items()
              for piece in pieces if piece[0] == "via"}
kept_vias = keep_vias(touched | set(trimmed), skip=held_vias)
started = time.time()
design.evalTclString(f"detailed_route -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1 "
                     f"-output_drc {reports}/b_drc.rpt -verbose 1 -droute_end_iter {iterations}")
say(f"detailed route to iteration {iterations} took {time.time() - started:.0f} s")

# Count the markers on the routed nets
before = read_markers(a_report, final_name)
after = read_markers(os.path.join(reports, "b_drc.rpt"))
before_routed = [marker for marker in before if any(name in routed for name in marker[3])]
after_routed = [marker for marker in after if any(name in routed for name in marker[3])]
say(f"A step route has {len(before)} markers in {a_report}, {len(before_routed)} of them on the {len(routed)} routed nets")
say(f"B step route has {len(after)} markers, {len(after_routed)} of them on the routed nets")
for kind, layer, box, sources in after_routed:
    say(f"marker {kind} on {layer} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}): {' '.join(sources)}")

# Name the held nets with wires within B_RELEASE_HALO of a marker on the routed
# nets, for the next attempt to route as well. The nets that a marker names are
# seldom enough, because the router, once freed of them, runs into the held wire
# on the next track.
windows = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for kind, layer, box, sources in after_routed]
neighbours = set()
if len(after_routed) > len(before_routed):
    reach = (min(window[0] for window in windows), min(window[1] for window in windows),
             max(window[2] for window in windows), max(window[3] for window in windows))
    for net in held:
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if overlaps(shape, reach) and any(overlaps(shape, window) for window in windows):
                    neighbours.add(net.getName())
                    break
            if net.getName() in neighbours:
                break
    named = {name for marker in after_routed for name in marker[3] if name in held_names}
    say(f"{len(neighbours)} held nets within {halo / dbu:.1f} um of the markers, {len(named)} of them named by a marker")
with open(os.path.join(reports, "b_release_nets.txt"), "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(neighbours)))

# Give the kept vias' pins back to their nets, and add the vias to the nets' wires
for owner, bterm, pin in via_pins:
    odb.dbBTerm_destroy(bterm)
    instance, terminal = pin.rsplit("/", 1)
    scratch.findInst(instance).findITerm(terminal).connect(scratch.findNet(owner))
for name in {owner for owner, *rest in kept_vias}:
    net = scratch.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    for owner, via_name, x, y, pin in kept_vias:
        if owner == name:
            via = scratch.getTech().findVia(via_name)
            encoder.newPath(via.getTopLayer(), "ROUTED")
            encoder.addPoint(x, y)
            encoder.addTechVia(via)
    encoder.end()

# Join each extended net's new wires to its A-step wire, and give it back its old
# pins, so that the antenna check and the copy see the whole net
for name, (pieces, bterms, old_pins) in sorted(extended.items()):
    net = scratch.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    for bterm in bterms:
        odb.dbBTerm_destroy(bterm)
    for pin in old_pins:
        instance, terminal = pin.rsplit("/", 1)
        scratch.findInst(instance).findITerm(terminal).connect(net)
    encode_pieces(scratch, net, pieces)

# Check the antennas of the routed nets, since a repair would add diodes
antennas = []
for name in sorted(routed):
    if int(design.evalTclString(f"check_antennas -net {{{name}}}") or 0) > 0:
        antennas.append(name)
        design.evalTclString(f"check_antennas -net {{{name}}} -verbose")
new_antennas = [name for name in antennas if name not in violated]
say(f"antenna violations on {len(antennas)} routed nets, {len(new_antennas)} of them new: {' '.join(new_antennas)}")


# Copy a via of the copy into the edited database, by name
def edited_via(via):
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    copy = edit.findVia(via.getName())
    if copy is None:
        copy = odb.dbVia_create(edit, via.getName())
        for layer, *corners in boxes:
            odb.dbBox_create(copy, edit.getTech().findLayer(layer), *corners)
        say(f"via {via.getName()} created in the edited database")
    elif sorted(boxes) != sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                 for box in copy.getBoxes()):
        raise SystemExit(f"b_route: via {via.getName()} differs between the copy and the edited database")
    return copy


# Copy a net's wire from the copy into the edited database, path by path, mapping
# layers and vias by name and junctions by their order
def copy_wire(source, target):
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    if source.getWire() is None:
        return
    tech = edit.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    code = odb.dbWireDecoder
    opcode = decoder.next()
    while opcode != code.END_DECODE:
        if opcode == code.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == code.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == code.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == code.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == code.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == code.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension, 0)
        elif opcode == code.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == code.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(edited_via(decoder.getVia()))
        elif opcode == code.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getWire().getData(index + step) for step in range(4)])
        elif opcode == code.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(edit.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == code.BTERM:
            encoder.addBTerm(edit.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit(f"b_route: wire code {opcode} of {source.getName()} can't be copied")
        opcode = decoder.next()
    encoder.end()


def shape_list(net):
    if net.getWire() is None:
        return []
    listing = []
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
            listing.append((via.getName(), *shape.getViaXY()))
        else:
            listing.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    listing.extend(("patch", layer.getName(), *box) for layer, box in wire_patches(net.getWire()))
    return sorted(listing)


# Copy the routed nets' wires into the edited database, which keeps the A step's
# module instances, and check each copy shape by shape
started = time.time()
differ = []
for name in sorted(routed):
    copy_wire(scratch.findNet(name), edit.findNet(name))
    if shape_list(scratch.findNet(name)) != shape_list(edit.findNet(name)):
        differ.append(name)
say(f"wires of {len(routed)} routed nets copied into the edited database in {time.time() - started:.0f} s, "
    f"{len(differ)} differ from the route: {' '.join(differ)}")

# Write the trimmed nets' wires, and check each shape against the A step's
for name, pieces in sorted(trimmed.items()):
    net = edit.findNet(name)
    encode_pieces(edit, net, pieces)
    if sorted(piece[3] for piece in wire_pieces(net.getWire())) != sorted(piece[3] for piece in pieces):
        differ.append(name)
say(f"wires of {len(trimmed)} trimmed nets written, {len(differ)} nets differ in all")
say(f"the edited database has {len(edit.getModInsts())} module instances, the A step's "
    f"{len(start.getModInsts())} and the copy {len(scratch.getModInsts())}")

# Find the touched nets that have pins to join but no wire
unrouted = [name for name in sorted(routed)
            if edit.findNet(name).getWire() is None
            and len(edit.findNet(name).getITerms()) + len(edit.findNet(name).getBTerms()) >= 2]
say(f"{len(unrouted)} routed nets left without a wire: {' '.join(unrouted)}")

# Find the routed nets whose wires leave a pin apart
opens = {}
for name in sorted(routed | set(trimmed)):
    pins = open_pins(edit.findNet(name))
    if pins:
        opens[name] = pins
        say(f"net {name} leaves {len(pins)} pins apart: {' '.join(pins[:5])}")
say(f"{len(opens)} routed nets with pins left apart")

# Refuse a route that left nets open, or markers or antenna violations on them
faults = []
if differ:
    faults.append(f"{len(differ)} wires differ after the copy: {' '.join(differ)}")
if unrouted:
    faults.append(f"{len(unrouted)} unrouted nets")
if opens:
    faults.append(f"{len(opens)} nets with pins left apart: {' '.join(opens)}")
if len(after_routed) > len(before_routed):
    faults.append(f"{len(after_routed)} router markers on the routed nets against {len(before_routed)} before, "
                  f"{len(neighbours)} held nets within {halo / dbu:.1f} um of them")
if new_antennas:
    faults.append(f"antenna violations on {len(new_antennas)} routed nets: {' '.join(new_antennas)}")
routed_name = os.environ["B_ROUTED"]
if faults:
    with open(os.path.join(reports, "b_antenna_nets.txt"), "w") as listing:
        listing.write("".join(f"{name}\n" for name in new_antennas))
    odb.write_db(edit.getDb(), os.path.join(b_dir, "5_2_b_refused.odb"))
    raise SystemExit(f"b_route: {'; '.join(faults)}; the route is in 5_2_b_refused.odb")

# Hand the routed database to the A step's final stage
odb.write_db(edit.getDb(), os.path.join(b_dir, routed_name + ".odb"))
say(f"wrote {routed_name}.odb, {time.time() - stage_start:.0f} s since the B step started")
