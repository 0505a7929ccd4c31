# Straight guides for detoured clock nets (flow/timing.tcl runs it)
#
# Each net named in STRAIGHT_NETS gets new guides in STRAIGHT_DATABASE in place of
# the global router's: a corridor on met3 to met5 along the driver's rows, from the
# westmost to the eastmost pin and STRAIGHT_ROWS gcell rows to the north and south
# of the driver but clear of the macros, a leg as wide to each load outside it, and
# a stack down to each pin. The global router laid r16's far
# express wires along the core's south edge, about twice their span
# (clock_express_24_repeated_net 3,060 um for 1,425 um), since no met5 track across
# the row gap is free over a whole span. The detailed router may then change layer
# along the corridor: a clock wire on met3 has about 20 times the resistance of one
# on met5, but its capacitance, which sets the driver's delay, is lower than that of
# the detour.

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["STRAIGHT_DATABASE"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
rows = int(os.environ.get("STRAIGHT_ROWS", "3"))
margin = 10 * dbu
layers = {name: tech.findLayer(name) for name in ("li1", "met1", "met2", "met3", "met4", "met5")}


def say(text):
    print(f"straight_guides: {text}", flush=True)


# Find mode: of the clock nets named in STRAIGHT_FIND, list in STRAIGHT_NETS those
# routed over half as long again as their span and at least 500 um longer
if "STRAIGHT_FIND" in os.environ:
    with open(os.environ["STRAIGHT_FIND"]) as listing:
        candidates = listing.read().split()
    detours = []
    for name in candidates:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"straight_guides: no net {name}")
        wire = net.getWire()
        boxes = [iterm.getBBox() for iterm in net.getITerms()]
        if wire is None or len(boxes) < 2:
            continue
        xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
        ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        length = wire.getLength() / dbu
        if length > 1.5 * span and length - span > 500:
            detours.append(name)
            say(f"{name} routed {length:.0f} um for a span of {span:.0f} um")
    with open(os.environ["STRAIGHT_NETS"], "w") as listing:
        listing.write("".join(f"{name}\n" for name in detours))
    raise SystemExit(0)

with open(os.environ["STRAIGHT_NETS"]) as listing:
    names = listing.read().split()

grid = block.getGCellGrid()
gcell_x = list(grid.getGridX())
gcell_y = list(grid.getGridY())
step_x = gcell_x[1] - gcell_x[0]
step_y = gcell_y[1] - gcell_y[0]

def gcell(x, y):
    column = max(0, min(len(gcell_x) - 1, (x - gcell_x[0]) // step_x))
    row = max(0, min(len(gcell_y) - 1, (y - gcell_y[0]) // step_y))
    return column, row


def box_of(column_low, row_low, column_high, row_high):
    return (gcell_x[0] + column_low * step_x, gcell_y[0] + row_low * step_y,
            gcell_x[0] + (column_high + 1) * step_x, gcell_y[0] + (row_high + 1) * step_y)


def add_guide(net, layer, via_layer, box, on_pin=False):
    guide = odb.dbGuide.create(net, layers[layer], layers[via_layer], odb.Rect(*box), False)
    if on_pin:
        guide.setIsConnectedToTerm(True)


macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# Replace each net's guides
straightened = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"straight_guides: no net {name}")
    if net.getBTerms():
        say(f"{name} has a port, left to the global router's guides")
        continue
    driver = None
    sinks = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if iterm.isOutputSignal():
            driver = centre
        else:
            sinks.append(centre)
    if driver is None or not sinks:
        say(f"{name} has no driver or no load, left to the global router's guides")
        continue
    pins = [driver] + sinks
    x_low = min(x for x, y in pins)
    x_high = max(x for x, y in pins)

    # A corridor along the driver's rows, kept clear of the macros across the span
    y_low = driver[1] - rows * step_y
    y_high = driver[1] + rows * step_y
    for box in macros:
        if box.xMin() - margin < x_high and box.xMax() + margin > x_low:
            if box.yMax() <= driver[1]:
                y_low = max(y_low, box.yMax() + margin)
            elif box.yMin() >= driver[1]:
                y_high = min(y_high, box.yMin() - margin)
    column_low, row_low = gcell(x_low, y_low)
    column_high, row_high = gcell(x_high, y_high)
    corridors = [(column_low, row_low, column_high, row_high)]

    # And a leg to each load outside it, which must miss the macros
    blocked = False
    for x, y in sinks:
        column, row = gcell(x, y)
        if row_low <= row <= row_high:
            continue
        leg = (max(0, column - rows), min(row, row_high), min(len(gcell_x) - 1, column + rows), max(row, row_low))
        leg_box = box_of(*leg)
        for box in macros:
            if box.xMin() < leg_box[2] and box.xMax() > leg_box[0] and box.yMin() < leg_box[3] and box.yMax() > leg_box[1]:
                blocked = True
        corridors.append(leg)
    if blocked:
        say(f"{name} would cross a macro, left to the global router's guides")
        continue
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)

    # The corridors on the clock layers and a stack down to each pin
    for corridor in corridors:
        for layer, via_layer in (("met3", "met4"), ("met4", "met5"), ("met5", "met5")):
            add_guide(net, layer, via_layer, box_of(*corridor))
    for x, y in pins:
        column, row = gcell(x, y)
        add_guide(net, "li1", "met1", box_of(column, row, column, row), True)
        for lower, upper in (("met1", "met2"), ("met2", "met3")):
            add_guide(net, lower, upper, box_of(column, row, column, row))
    straightened += 1
    say(f"{name}: {len(corridors)} corridors, along {(x_high - x_low) / dbu:.0f} um from y "
        f"{box_of(*corridors[0])[1] / dbu:.1f} to {box_of(*corridors[0])[3] / dbu:.1f} um")

odb.write_db(database, os.environ["STRAIGHT_DATABASE"])
say(f"{straightened} of {len(names)} nets guided straight")
