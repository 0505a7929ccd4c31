# Buffer plan along routed wires (flow/targeted_repair.tcl runs it)
#
# For each net named in TARGET_NETS, read its routed wire from TARGET_DATABASE as a
# tree from the driver's pin, and put a buffer wherever the wire reaches
# TARGET_SPACING um (of routed length) beyond the driver or the last buffer. Each
# buffer drives the part of the tree beyond it. The route, not the estimate, sets
# the places: r12's worst slew pins sat on nets that the route laid up to 2.4 times
# longer than the placement's estimate, and a repair on the estimate (probe x6's
# first try) put too few buffers on them.
#
# A net whose wire nowhere reaches the spacing gets one buffer at its driver's pin
# instead, which takes every load from a weak driver.
#
# Writes TARGET_PLAN, a line per buffer: net, number of the buffer, number of the
# buffer that drives it (-1 for the net's driver), x and y in database units, the
# kind (route, or driver for a buffer at the driver), and the pins that it drives,
# each as instance/pin or the port's name.

import heapq
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["TARGET_DATABASE"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
spacing = float(os.environ.get("TARGET_SPACING", "700")) * dbu
least_reach = 150 * dbu


def say(text):
    print(f"route_buffers: {text}", flush=True)


def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def pin_boxes(term):
    if isinstance(term, odb.dbBTerm):
        return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for bpin in term.getBPins() for box in bpin.getBoxes()]
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in term.getGeometries()]


# The wire as a graph of points, each a place on a layer. The router writes each
# segment and via as a path of its own, so the paths are joined where their points
# meet on a layer, also inside another segment, and through each via.
def wire_graph(wire, pins):
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        previous = (path.point.getX(), path.point.getY(), path.layer.getName())
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            here = (shape.point.getX(), shape.point.getY(), shape.layer.getName())
            segments.append((previous, here))
            previous = here
    # Sorted, so that ties fall the same way in every run (the hash of a layer's
    # name changes from one Python process to the next)
    points = sorted({point for segment in segments for point in segment})
    by_layer = {}
    for point in points:
        by_layer.setdefault(point[2], []).append(point)
    edges = {}

    def link(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges.setdefault(a, []).append((b, length))
        edges.setdefault(b, []).append((a, length))

    for a, b in segments:
        if a[2] != b[2] or a == b:
            link(a, b)
            continue
        x0, x1 = sorted((a[0], b[0]))
        y0, y1 = sorted((a[1], b[1]))
        inner = sorted(point for point in by_layer[a[2]]
                       if x0 <= point[0] <= x1 and y0 <= point[1] <= y1)
        for first, second in zip(inner, inner[1:]):
            link(first, second)

    # A pin joins the points that lie on its shapes: the router can reach a pin
    # by one via and leave it by another (net3963 of r12 at a diode)
    for boxes in pins:
        inside = [point for point in points
                  if any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in boxes)]
        for first, second in zip(inside, inside[1:]):
            link(first, second)

    # Join the pieces that meet off the centre lines, such as a via beside a
    # segment's end, at their nearest points within 2 um
    while True:
        piece = {}
        for start in points:
            if start in piece:
                continue
            piece[start] = start
            stack = [start]
            while stack:
                key = stack.pop()
                for other, length in edges.get(key, []):
                    if other not in piece:
                        piece[other] = start
                        stack.append(other)
        if len(set(piece.values())) < 2:
            break
        best = None
        for a in points:
            for b in points:
                if piece[a] != piece[b]:
                    distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
                    if best is None or distance < best[0]:
                        best = (distance, a, b)
        if best[0] > 2 * dbu:
            break
        link(best[1], best[2])
    return {point: point[:2] for point in points}, edges


# The point of the graph nearest a pin, one inside its shapes first
def nearest_point(points, boxes):
    best = None
    for key, (x, y) in points.items():
        distance = min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in boxes)
        if best is None or distance < best[0]:
            best = (distance, key)
    return best


def plan_net(net):
    wire = net.getWire()
    if wire is None:
        return None, "no wire"
    driver = None
    sinks = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            driver = iterm
        else:
            sinks.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = bterm
        else:
            sinks.append(bterm)
    if driver is None:
        return None, "no driver"
    points, edges = wire_graph(wire, [pin_boxes(term) for term in [driver] + sinks])
    root_distance, root = nearest_point(points, pin_boxes(driver))
    if root_distance > 5 * dbu:
        return None, f"driver {root_distance / dbu:.1f} um from the wire"

    # The tree from the driver, by shortest routed distance
    parent = {root: None}
    distance = {root: 0}
    order = []
    queue = [(0, root)]
    while queue:
        reach, key = heapq.heappop(queue)
        if reach > distance[key]:
            continue
        order.append(key)
        for other, length in edges.get(key, []):
            if other not in distance or reach + length < distance[other]:
                distance[other] = reach + length
                parent[other] = key
                heapq.heappush(queue, (reach + length, other))
    children = {}
    for key in order[1:]:
        children.setdefault(parent[key], []).append(key)

    # Each sink hangs on its nearest point. One that the tree doesn't reach stays
    # on the driver's net, and is counted.
    hanging = {}
    unreached = 0
    for sink in sinks:
        away, key = nearest_point(points, pin_boxes(sink))
        if key not in distance:
            unreached += 1
            continue
        hanging.setdefault(key, []).append(sink)

    # The longest reach below each point, for skipping buffers with little to drive
    below = {}
    for key in reversed(order):
        below[key] = max([below[child] + abs(points[child][0] - points[key][0])
                          + abs(points[child][1] - points[key][1]) for child in children.get(key, [])]
                         + [0 if key in hanging else -10 ** 12])

    # Walk the tree; a buffer goes where the wire since the last one reaches the spacing
    buffers = []
    loads = {}
    stack = [(root, 0, -1)]
    while stack:
        key, since, owner = stack.pop()
        for sink in hanging.get(key, []):
            loads.setdefault(owner, []).append(pin_name(sink))
        for child in children.get(key, []):
            x0, y0 = points[key]
            x1, y1 = points[child]
            length = abs(x1 - x0) + abs(y1 - y0)
            start = 0
            current_owner = owner
            current_since = since
            while current_since + (length - start) > spacing:
                position = start + max(spacing - current_since, 0)
                if below[child] + (length - position) < least_reach:
                    break
                fraction = position / length if length else 1.0
                x = round(x0 + (x1 - x0) * fraction)
                y = round(y0 + (y1 - y0) * fraction)
                start = position
                buffers.append((current_owner, x, y))
                current_owner = len(buffers) - 1
                current_since = 0
            stack.append((child, current_since + (length - start), current_owner))
    # A net whose wire nowhere reaches the spacing has a weak driver: a buffer at
    # the driver's pin takes all its load
    kind = "route"
    if not buffers and any(hanging.values()):
        buffers.append((-1, *points[root]))
        loads = {0: [pin_name(sink) for key in order for sink in hanging.get(key, [])]}
        kind = "driver"
    return (buffers, loads, unreached, kind), None


names = [line.strip() for line in open(os.environ["TARGET_NETS"]) if line.strip()]
with open(os.environ["TARGET_PLAN"], "w") as plan:
    total = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"route_buffers: no net {name}")
        result, reason = plan_net(net)
        if result is None:
            say(f"{name}: left alone, {reason}")
            continue
        buffers, loads, unreached, kind = result
        if not buffers:
            say(f"{name}: no sink")
            continue
        for number, (owner, x, y) in enumerate(buffers):
            driven = loads.get(number, [])
            plan.write("\t".join([name, str(number), str(owner), str(x), str(y), kind] + driven) + "\n")
        say(f"{name}: {len(buffers)} buffers, {len(loads.get(-1, []))} pins left on the driver, "
            f"{unreached} pins that the wire's tree doesn't reach")
        total += len(buffers)
say(f"{total} buffers planned on {len(names)} nets")
