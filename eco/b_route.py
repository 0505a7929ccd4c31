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


def keep_vias(names):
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
                    kept.append((owner.getName(), shape.getTechVia().getName(), x, y, pin_name(iterm)))
                break
    for owner, via_name, x, y, pin in kept:
        swire = odb.dbSWire_create(scratch.findNet(owner), "ROUTED")
        odb.dbSBox_create(swire, scratch.getTech().findVia(via_name), x, y, "NONE")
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
def net_pins(block, name):
    net = block.findNet(name)
    return sorted([pin_name(iterm) for iterm in net.getITerms()] + [bterm.getName() for bterm in net.getBTerms()])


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
kept_vias = keep_vias(touched)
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
halo = int(float(os.environ.get("B_RELEASE_HALO", "1.5")) * dbu)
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

# Add the kept vias to their nets' wires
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
say(f"the edited database has {len(edit.getModInsts())} module instances, the A step's "
    f"{len(start.getModInsts())} and the copy {len(scratch.getModInsts())}")

# Find the touched nets that have pins to join but no wire
unrouted = [name for name in sorted(routed)
            if edit.findNet(name).getWire() is None
            and len(edit.findNet(name).getITerms()) + len(edit.findNet(name).getBTerms()) >= 2]
say(f"{len(unrouted)} routed nets left without a wire: {' '.join(unrouted)}")

# Find the routed nets whose wires leave a pin apart
opens = {}
for name in sorted(routed):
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
    odb.write_db(edit.getDb(), os.path.join(b_dir, "5_2_b_refused.odb"))
    raise SystemExit(f"b_route: {'; '.join(faults)}; the route is in 5_2_b_refused.odb")

# Hand the routed database to the A step's final stage
odb.write_db(edit.getDb(), os.path.join(b_dir, routed_name + ".odb"))
say(f"wrote {routed_name}.odb, {time.time() - stage_start:.0f} s since the B step started")
