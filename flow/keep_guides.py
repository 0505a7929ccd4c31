# Guides of the nets that a timing round does not lay again (flow/timing.tcl runs it)
#
# The global router's antenna repair, which the timing stage's repair session runs,
# writes the guides of every net again from the router's own view of them. A net
# whose guides the router did not make, such as a clock net guided along a straight
# corridor by flow/straight_guides.py, then keeps only the guides over its pins,
# which no longer join (DRT-0218, guide not connected to design, when the detailed
# router reads them). Each net of KEEP_DATABASE that is also in KEEP_SOURCE, the
# database that the round started from, and that KEEP_LAID does not list gets the
# guides that it had in KEEP_SOURCE, those that its wires were laid from.

import os

import odb


def say(text):
    print(f"keep_guides: {text}", flush=True)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def guides(net):
    return sorted((guide.getLayer().getName(), guide.getViaLayer().getName() if guide.getViaLayer() else "",
                   guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax(),
                   guide.isConnectedToTerm(), guide.isCongested(), guide.isJumper())
                  for guide in net.getGuides())


source = read(os.environ["KEEP_SOURCE"]).getChip().getBlock()
database = read(os.environ["KEEP_DATABASE"])
block = database.getChip().getBlock()
tech = database.getTech()
with open(os.environ["KEEP_LAID"]) as listing:
    laid = set(listing.read().split())
for name in laid:
    if block.findNet(name) is None:
        raise SystemExit(f"keep_guides: no net {name}, which KEEP_LAID lists, in {os.environ['KEEP_DATABASE']}")

kept = 0
for old in source.getNets():
    name = old.getName()
    if name in laid or old.isSpecial():
        continue
    net = block.findNet(name)
    if net is None:
        continue
    before = guides(old)
    if guides(net) == before:
        continue
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for layer, via_layer, x_low, y_low, x_high, y_high, on_pin, congested, jumper in before:
        guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer) if via_layer else None,
                                   odb.Rect(x_low, y_low, x_high, y_high), congested)
        guide.setIsConnectedToTerm(on_pin)
        guide.setIsJumper(jumper)
    if guides(net) != before:
        raise SystemExit(f"keep_guides: the guides of net {name} differ from the source's after the copy")
    kept += 1

odb.write_db(database, os.environ["KEEP_DATABASE"])
say(f"{kept} nets not laid again given back the guides that they had, {len(laid)} nets laid again")
